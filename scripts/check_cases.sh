#!/usr/bin/env bash
# Bench case check

set -eu
cd "$(dirname "$0")/.."

out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

echo "check_cases: regenerating into $out"
python3 model/make_cases.py --out "$out" >"$out/make_cases.log"

if diff -r -q tests/cases "$out" --exclude make_cases.log; then
    echo "check_cases: PASS, tests/cases equals the model's output"
else
    echo "check_cases: FAIL, tests/cases differs from the model's output"
    exit 1
fi
