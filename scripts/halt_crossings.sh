#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 2 ]; then
    echo "usage: $0 [RTL_DIR] [PERIOD_NS]" >&2
    exit 2
fi

RTL_DIR=${1:-rtl}
PERIOD=${2:-8.5106}
WORK=${WORK:-build/checks/halt_crossings}
BENCH=tb/kowari_dfe_halt_tb.sv
CASES=(overflow_arm first_cycle_arm first_cycle_transfer)
RUN_LIMIT_S=${RUN_LIMIT_S:-90}

fail_all() {
    for name in "${CASES[@]}"; do
        echo "halt crossings FAIL $name: $1"
    done
    exit 1
}

# INPUTS
# The lane count decides the macros: six lanes use both, nine only the 256x32 ring and banks.
if [ -z "${PDK_ROOT:-}" ]; then
    fail_all "PDK_ROOT is not set"
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
command -v verilator > /dev/null || fail_all "verilator not found"
[ -f "$RTL_DIR/kowari_dfe.v" ] || fail_all "missing $RTL_DIR/kowari_dfe.v"
LANES=$(sed -nE 's/^\s*parameter LANES = ([0-9]+).*/\1/p' "$RTL_DIR/kowari_dfe.v" | head -n 1)
case "$LANES" in
    6) MODELS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v") ;;
    9) MODELS=("$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v") ;;
    *) fail_all "cannot read the lane count from $RTL_DIR/kowari_dfe.v" ;;
esac
MODELS+=("$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$CELLS/sg13g2_udp.v")
DESIGN=("$RTL_DIR"/*.v)
for file in "$BENCH" "${DESIGN[@]}" "${MODELS[@]}" "$CELLS/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail_all "missing $file"
done
mkdir -p "$WORK" || fail_all "cannot make $WORK"

# CELL MODELS
# The lane clock gates use the kit's gating cell. Its model is used without the specify
# blocks, as in the four-state check: the delayed_* nets that the timing checks drove are tied
# to their pins, and flop and latch outputs get 100 ps.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/s/delayed_(\w+)/& = \1/g' \
    -e 's/^(\s*buf) \((Q|Q_N),/\1 #0.1 (\2,/' \
    "$CELLS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell.v" || fail_all "cannot write $WORK/sg13g2_stdcell.v"

# BUILD
# Flops and SRAM words start at random values, so that a flop left out of a reset is seen. The
# C++ is compiled without optimization: the bench's processes are long, and optimizing them
# costs more time than it saves in the runs.
rm -rf "$WORK/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module kowari_dfe_halt_tb -Mdir "$WORK/obj" -o sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$BENCH" "${DESIGN[@]}" "${MODELS[@]}" "$WORK/sg13g2_stdcell.v" > "$WORK/build.log" 2>&1; then
    tail -n 20 "$WORK/build.log"
    fail_all "build error, see $WORK/build.log"
fi
[ -x "$WORK/obj/sim" ] || fail_all "build gave no simulator"

# RUNS
# The long sweep runs beside the other two cases, which run one after the other.
run_case() {
    local name=$1
    local status=0
    timeout "$RUN_LIMIT_S" "$WORK/obj/sim" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 \
        +case="$name" +period_ns="$PERIOD" > "$WORK/$name.log" 2>&1 || status=$?
    echo "$status" > "$WORK/$name.status"
}

for name in "${CASES[@]}"; do
    rm -f "$WORK/$name.log" "$WORK/$name.status"
done
run_case overflow_arm &
sweep=$!
run_case first_cycle_arm
run_case first_cycle_transfer
wait "$sweep"

# RESULTS
failed=0
for name in "${CASES[@]}"; do
    log=$WORK/$name.log
    status=$(cat "$WORK/$name.status" 2>/dev/null || echo missing)
    grep "^FIGURE $name:" "$log" 2>/dev/null | sed 's/^FIGURE /  /'
    result=$(grep -m 1 "^RESULT " "$log" 2>/dev/null || true)
    if [ "$status" = 124 ]; then
        echo "halt crossings FAIL $name: no result within $RUN_LIMIT_S s, see $log"
        failed=1
    elif [ "$result" = "RESULT PASS $name" ] && [ "$status" = 0 ]; then
        echo "halt crossings PASS $name"
    elif [ -n "$result" ] && [ "${result#RESULT FAIL }" != "$result" ]; then
        echo "halt crossings FAIL ${result#RESULT FAIL }"
        failed=1
    else
        echo "halt crossings FAIL $name: the simulation ended without a result (exit $status), see $log"
        failed=1
    fi
done
exit $failed
