#!/usr/bin/env bash
# Strict antenna check

set -eu -o pipefail

if [ $# -ne 3 ]; then
    echo "antenna_strict: usage: antenna_strict.sh GDS TOP_CELL FOLDER"
    exit 1
fi
gds=$1
top=$2
folder=$3
decks=${ANTENNA_DECKS:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}
may_stand=${ANTENNA_MAY_STAND:-220}
python=${ANTENNA_PYTHON:-python3}
kit_deck=$decks/antenna.drc

fail() {
    echo "antenna_strict: FAIL: $1"
    exit 1
}

# Count the lines of a file that hold a fixed string
count_lines() {
    grep -cF -- "$1" "$2" || true
}

expect_once() {
    local found
    found=$(count_lines "$1" "$2")
    [ "$found" = 1 ] || fail "'$1' is on $found lines of $2, expected 1"
    echo "antenna_strict: '$1' on 1 line of $2"
}

expect_none() {
    local found
    found=$(count_lines "$1" "$2")
    [ "$found" = 0 ] || fail "'$1' is still on $found lines of $2"
}

for tool in klayout /usr/bin/time "$python"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -r "$kit_deck" ] || fail "no antenna deck at $kit_deck"
[ -r "$gds" ] || fail "no layout at $gds"
mkdir -p "$folder"
folder=$(realpath "$folder")
deck=$folder/strict.drc
report=$folder/strict.lyrdb
rm -f "$deck" "$report" "$folder/strict.rpt"

# Check that every substitution finds its line in the kit's deck
expect_once "area(d) > 0.16 ? 1 : 0" "$kit_deck"
expect_once "{ var =>" "$kit_deck"
expect_once "area(#{var})" "$kit_deck"
[ "$(grep -c '^ *script_dir = ' "$kit_deck" || true)" = 1 ] || fail "no single script_dir line in $kit_deck"

# Write the strict copy
# The diode flag is cleared, so every net is held to the limit without a diode, and a layer's ratio
# counts until diffusion joins the net on that layer or below. A driver that only a higher metal
# reaches then leaves the lower metals unprotected, as they are while the wafer is processed.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" >"$deck"

# Check the copy for each change
expect_none "area(d) > 0.16 ? 1 : 0" "$deck"
expect_once "put('has_diode', 0)" "$deck"
expect_none "{ var =>" "$deck"
expect_once "{ \"d\" => diode, var =>" "$deck"
expect_once "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck"
expect_once "script_dir = '$decks'" "$deck"
changed=$(diff "$kit_deck" "$deck" | grep -c '^>' || true)
[ "$changed" = 4 ] || fail "$changed lines of the deck changed, expected 4"
echo "antenna_strict: wrote $deck, 4 lines changed"

# Run the deck on one thread
echo "antenna_strict: running the deck on $gds, top cell $top"
/usr/bin/time -v -o "$folder/klayout.time" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$report" -rd threads=1 2>&1 | tee "$folder/klayout.log" ||
    fail "klayout stopped, see $folder/klayout.log"

# Search the log for errors, because KLayout exits 0 after an error in a deck
! grep -q '^ERROR' "$folder/klayout.log" || fail "klayout reported an error, see $folder/klayout.log"
[ -s "$report" ] || fail "the deck wrote no report at $report"

# Print the run time and memory peak
elapsed=$(sed -n 's/^\s*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$folder/klayout.time")
memory=$(sed -n 's/^\s*Maximum resident set size (kbytes): //p' "$folder/klayout.time")
[ -n "$elapsed" ] && [ -n "$memory" ] || fail "no time or memory in $folder/klayout.time"
echo "antenna_strict: deck ran in $elapsed, peak memory $((memory / 1024)) MiB"

# Judge the report
"$python" "$(dirname "$0")/antenna_report.py" "$report" --top "$top" --may-stand "$may_stand" \
    --output "$folder/strict.rpt"
