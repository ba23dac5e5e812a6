#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: $0 NETLIST.v" >&2
    exit 2
fi

WORK=${WORK:-build/checks/clip_netlist}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=build/kowari_dfe9/tb/kowari_dfe_tb.sv
CASES=tests/cases/kowari_dfe9_clipped
TESTS=(clip_status clip_reset_core clip_reset_smp)

MODELS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$CELLS/sg13g2_udp.v")
for file in "$BENCH" "$1" "${MODELS[@]}" "$CELLS/sg13g2_stdcell.v"; do
    if [ ! -f "$file" ]; then
        echo "clip netlist FAIL: missing $file"
        exit 1
    fi
done
for test in "${TESTS[@]}"; do
    if [ ! -f "$CASES/$test.hex" ]; then
        echo "clip netlist FAIL: missing $CASES/$test.hex"
        exit 1
    fi
done
rm -rf "$WORK"
mkdir -p "$WORK"

# CELL MODELS
# The kit's models are used without their specify blocks, as in the scan shift
# check. The delayed_* nets that the timing checks drove are tied to their pins,
# and flop and latch outputs get 100 ps so that zero-delay clock buffers cannot
# race them.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/s/delayed_(\w+)/& = \1/g' \
    -e 's/^(\s*buf) \((Q|Q_N),/\1 #0.1 (\2,/' \
    "$CELLS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell.v"

# BUILD
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --top-module kowari_dfe_tb -Mdir "$WORK/obj" -o sim \
        "$BENCH" "$1" "${MODELS[@]}" "$WORK/sg13g2_stdcell.v" > "$WORK/build.log" 2>&1; then
    tail -20 "$WORK/build.log"
    echo "clip netlist FAIL: build error"
    exit 1
fi

# RUNS
# Flops and SRAM words start at random values rather than at 0, so that a flop
# left out of a reset is seen.
failed=0
for test in "${TESTS[@]}"; do
    status=0
    timeout 1800 "$WORK/obj/sim" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
        +test=$test +case_dir=$CASES +period_ns=7.2727 > "$WORK/$test.log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$WORK/$test.log" | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$WORK/$test.log"; then
        echo "clip netlist PASS $test"
    else
        grep -m 1 "BENCH FAIL" "$WORK/$test.log" || tail -n 5 "$WORK/$test.log"
        echo "clip netlist FAIL $test (exit $status)"
        failed=1
    fi
done
exit $failed
