#!/usr/bin/env bash
# Full sign-off

set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff
summary=build/signoff/own_checks.txt
: >"$summary"
status=0

# Run the signoff command on every check
echo "signoff: running every check"
signoff run signoff/acc.toml --out build/signoff/acc ${SIGNOFF_ARGS:-} 2>&1 | tee build/signoff/acc.log
if ! grep -Eq '^SIGNOFF (PASS|OPEN)' build/signoff/acc.log; then
    status=1
fi

# Run each own check and hold its miss to the pending list
own_check() {
    local key=$1
    shift
    echo "=== own check $key"
    if "$@"; then
        echo "PASS  $key" | tee -a "$summary"
    elif grep -Eq "^$key[[:space:]]" signoff/pending; then
        echo "OPEN  $key  (listed in signoff/pending)" | tee -a "$summary"
    else
        echo "FAIL  $key" | tee -a "$summary"
        status=1
    fi
}

own_check scan_flush make scan-flush
own_check four_state make four-state
own_check idle_power make idle-power
own_check gated_share make gated-share
own_check utilization make utilization
own_check clock_trunks make clock-report
own_check clock_branches make clock-branches
own_check spare_cells make spare-cells
own_check grade make grade-check
own_check handoff_sdc make handoff-sdc-check
own_check handoff_derates make handoff-derates

echo "=== summary"
tail -1 build/signoff/acc.log
cat "$summary"
exit $status
