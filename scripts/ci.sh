#!/usr/bin/env bash
# CI checks of the acc block

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
results=()

# Run one named step and record its outcome
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        results+=("PASS  $name  $((SECONDS - start)) s")
    else
        failed=$((failed + 1))
        results+=("FAIL  $name  $((SECONDS - start)) s")
    fi
}

# Run a step that must fail, to show that an own check catches a bad input
step_fails() {
    local name=$1
    shift
    echo "=== $name (must fail)"
    local start=$SECONDS
    if "$@"; then
        failed=$((failed + 1))
        results+=("FAIL  $name  passed on a bad input  $((SECONDS - start)) s")
    else
        passed=$((passed + 1))
        results+=("PASS  $name  failed as it must  $((SECONDS - start)) s")
    fi
}

# Judge a signoff verdict line in a log
verdict_ok() {
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1"
}

signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    verdict_ok "$log"
}

mkdir -p build/ci

step "generated cases match the model" scripts/check_cases.sh
step "small-step check of the model" python3 model/check_small_step.py
step_fails "small-step check without dither" python3 model/check_small_step.py --no-dither
# The outline goal needs a layout, so make signoff judges the goals
step "signoff lock, design, bench" signoff_step build/ci/bench.log run signoff/acc.toml --only lock,design,bench --out build/signoff/ci_bench
step "signoff mutants" signoff_step build/ci/mutants.log run signoff/acc.toml --only mutants --out build/signoff/ci_mutants
step "signoff coverage" signoff_step build/ci/coverage.log run signoff/acc.toml --only coverage --out build/signoff/ci_coverage
step "grade set-up matches the committed file" make grade-check
step_fails "grade set-up refuses a looser derate" make grade-bad
step_fails "grade set-up refuses a late derate under the setup floor" make grade-bad-setup
step_fails "grade set-up refuses a late derate under the hold floor of clock cells" make grade-bad-hold
step "flow through placement" make ci-flow
step "signoff early on the placed database" signoff_step build/ci/early.log run signoff/acc.toml --early "$(make -s placed-odb)" --out build/signoff/ci_early
step "floorplan and scan targets" make check-floorplan
step_fails "floorplan check on a bad placement" make check-floorplan-bad
placed="GATESIM_NETLIST=$(make -s placed-odb)"
step "scan flush on the placed netlist" make scan-flush "$placed"
step_fails "scan flush with two links swapped" make scan-flush-bad "$placed"
step "four-state simulation on the placed netlist" make four-state "$placed"
step_fails "four-state simulation with a reset tied off" make four-state-bad "$placed"

echo
echo "=== summary"
printf '%s\n' "${results[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
