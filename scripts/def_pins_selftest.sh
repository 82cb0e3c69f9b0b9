#!/usr/bin/env bash
# ==============================================================================
# def_pins_selftest.sh : the pin table must fail on bad DEF files
# ==============================================================================

set -u
def=${1:?DEF}
work=${SELFTEST_DIR:-build/selftest/def_pins}
mkdir -p "$work"

# PINS section cut short, and one pin without a placement
awk '/^PINS/ { inside = 1 } inside && ++count == 40 { exit } { print }' "$def" > "$work/truncated.def"
awk '/^PINS/ { inside = 1 } inside && /PLACED/ && !done { done = 1; next } { print }' "$def" > "$work/unplaced.def"

status=0
for bad in "$work/missing.def" "$work/truncated.def" "$work/unplaced.def"; do
    if python3 scripts/def_pins.py "$bad" > "$work/out.log" 2>&1; then
        echo "def_pins_selftest: FAIL the table was written from $bad"
        status=1
    elif ! grep -q '^def_pins: FAIL' "$work/out.log"; then
        echo "def_pins_selftest: FAIL no FAIL line for $bad"
        status=1
    else
        echo "def_pins_selftest: $(basename "$bad"): $(head -n 1 "$work/out.log" | cut -c 1-110)"
    fi
done
[ $status -eq 0 ] && echo "def_pins_selftest: the table failed on all three bad DEF files"
exit $status
