#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: $0 rtl | NETLIST.v" >&2
    exit 2
fi

WORK=${WORK:-build/checks/four_state}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=tests/four_state/four_state_tb.v

if [ "$1" = rtl ]; then
    DESIGN=(rtl/*.v)
else
    DESIGN=("$1")
fi
MODELS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$CELLS/sg13g2_udp.v")
for file in "$BENCH" "${DESIGN[@]}" "${MODELS[@]}" "$CELLS/sg13g2_stdcell.v"; do
    if [ ! -f "$file" ]; then
        echo "four-state FAIL: missing $file"
        exit 1
    fi
done
mkdir -p "$WORK"

# CELL MODELS
# Icarus rejects the kit's specify blocks, so a copy without them is used. The
# delayed_* nets that the timing checks drove are tied to their pins, and flop
# and latch outputs get 100 ps so that zero-delay clock buffers cannot race them.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/s/delayed_(\w+)/& = \1/g' \
    -e 's/^(\s*buf) \((Q|Q_N),/\1 #0.1 (\2,/' \
    "$CELLS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell.v"

# COMPILE AND RUN
if ! iverilog -g2005 -DFUNCTIONAL -s four_state_tb -o "$WORK/sim" \
        "$BENCH" "${DESIGN[@]}" "${MODELS[@]}" "$WORK/sg13g2_stdcell.v" > "$WORK/compile.log" 2>&1; then
    tail -20 "$WORK/compile.log"
    echo "four-state FAIL: compile error"
    exit 1
fi

status=0
timeout 120 vvp -n "$WORK/sim" > "$WORK/sim.log" 2>&1 || status=$?
cat "$WORK/sim.log"
if [ $status -eq 124 ]; then
    echo "four-state FAIL: no result within 120 s"
    exit 1
fi
if [ $status -ne 0 ] || grep -q "FAIL" "$WORK/sim.log" || ! grep -q "^four-state PASS" "$WORK/sim.log"; then
    exit 1
fi
