#!/usr/bin/env bash
# Lane restart check over the bench runs

set -eu -o pipefail
cd "$(dirname "$0")/.."

lane=${1:-rtl/acc_lane.v}
work=${2:-build/formal/restart_check}
tests=${3:-"$(python3 -c "import json; print(' '.join(p.split('=', 1)[1] for p in json.load(open('design.json'))['bench']['plusargs']))") restarts"}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the tools and the memory models
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || { echo "restart_check: FAIL, $tool not found"; exit 1; }
done
models="$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
    [ -f "$model" ] || { echo "restart_check: FAIL, $model not found"; exit 1; }
done

# Build the bench on the RTL with the check bound into every lane
rtl=$(ls rtl/*.v | grep -v '^rtl/acc_lane.v$')
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "restart_check: building the bench with $lane into $work"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --cc --main --exe --build -j 2 \
        --top-module acc_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
        $models tb/acc_rtl_cells.sv "$lane" $rtl tb/acc_tb.sv tb/acc_lane_restart_check.sv >"$work/build.log" 2>&1; then
    echo "restart_check: FAIL, the build failed (see $work/build.log)"
    exit 1
fi

# Run every case and collect the check's counts
restarts=0
stops=0
operands=0
failed=0
for test in $tests; do
    log="$work/$test.log"
    status=0
    cases=.

    # Write the restart case, which the bench reads from tests/cases below its own folder
    if [ "$test" = restarts ]; then
        cases=$work/stress
        python3 formal/make_restart_case.py --out "$cases/tests/cases" || { echo "restart_check: FAIL, no restart case"; exit 1; }
    fi

    (cd "$cases" && timeout 600 "$work/obj/bench" +test="$test" +period_ns=7.518) >"$log" 2>&1 || status=$?
    counts=$(grep -c '^acc_lane_restart_check: lane [0-9]*: ' "$log" || true)
    if grep -q 'LANE RESTART CHECK FAIL' "$log"; then
        grep '^acc_lane_restart_check: ERROR' "$log" | head -1
        echo "restart_check: $test FAIL, a restart pass read a non-zero update operand"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || [ "$counts" -ne 2 ]; then
        echo "restart_check: $test FAIL, the run did not finish with BENCH PASS and two lane counts (exit $status)"
        failed=1
    else
        grep '^acc_lane_restart_check: lane' "$log" | sed "s/^acc_lane_restart_check/restart_check: $test/"
        lines=$(grep '^acc_lane_restart_check: lane' "$log")
        restarts=$((restarts + $(echo "$lines" | awk '{s += $4} END {print s}')))
        stops=$((stops + $(echo "$lines" | awk '{gsub(/\(/, "", $7); s += $7} END {print s}')))
        operands=$((operands + $(echo "$lines" | awk '{s += $11} END {print s}')))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "restart_check: FAIL"
    exit 1
fi
if [ "$operands" -eq 0 ] || [ "$stops" -eq 0 ]; then
    echo "restart_check: FAIL, no restart pass after a stop was seen, so the condition was not tested"
    exit 1
fi
echo "restart_check: PASS, $restarts lane restart passes ($stops after a stop), $operands update operands read as zero"
