#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: $0 NETLIST.v" >&2
    exit 2
fi

WORK=${WORK:-build/checks/scan_shift}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=tests/scan/scan_shift_tb.v

MODELS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$CELLS/sg13g2_udp.v")
for file in "$BENCH" tests/scan/scan_chains.py "$1" "${MODELS[@]}" "$CELLS/sg13g2_stdcell.v"; do
    if [ ! -f "$file" ]; then
        echo "scan shift FAIL: missing $file"
        exit 1
    fi
done
mkdir -p "$WORK"

# CHAIN LENGTHS
# Each chain is traced back from its scan output through buffers and scan flops.
PLUSARGS=$(python3 tests/scan/scan_chains.py "$1")

# CELL MODELS
# Icarus rejects the kit's specify blocks, so a copy without them is used. The
# delayed_* nets that the timing checks drove are tied to their pins, and flop
# and latch outputs get 100 ps so that zero-delay clock buffers cannot race them.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/s/delayed_(\w+)/& = \1/g' \
    -e 's/^(\s*buf) \((Q|Q_N),/\1 #0.1 (\2,/' \
    "$CELLS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell.v"

# COMPILE AND RUN
if ! iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb -o "$WORK/sim" \
        "$BENCH" "$1" "${MODELS[@]}" "$WORK/sg13g2_stdcell.v" > "$WORK/compile.log" 2>&1; then
    tail -20 "$WORK/compile.log"
    echo "scan shift FAIL: compile error"
    exit 1
fi

status=0
timeout 600 vvp -n "$WORK/sim" $PLUSARGS > "$WORK/sim.log" 2>&1 || status=$?
cat "$WORK/sim.log"
if [ $status -eq 124 ]; then
    echo "scan shift FAIL: no result within 600 s"
    exit 1
fi
if [ $status -ne 0 ] || grep -q "FAIL" "$WORK/sim.log" || ! grep -q "^scan shift PASS" "$WORK/sim.log"; then
    exit 1
fi
