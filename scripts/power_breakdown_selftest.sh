#!/usr/bin/env bash
# ==============================================================================
# power_breakdown_selftest.sh : the breakdown must fail on bad reports
# ==============================================================================

set -u
top=${1:?top sign-off folder}
slice=${2:?slice sign-off folder}
work=${SELFTEST_DIR:-build/selftest/power_breakdown}
rm -rf "$work" && mkdir -p "$work"

# copies of the slice with one fault each
make_level() {
    mkdir -p "$work/$1/power"
    cp "$slice/report.json" "$work/$1/report.json"
    cp "$slice/power/instances.tsv" "$work/$1/power/instances.tsv"
}
make_level no_power
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["power_mw"]; json.dump(r, open(sys.argv[1], "w"))' \
    "$work/no_power/report.json"
make_level short_line
awk 'NR == 100 { print $1 "\t" $2 } NR != 100 { print }' "$slice/power/instances.tsv" > "$work/short_line/power/instances.tsv"
make_level bad_number
awk -F'\t' -v OFS='\t' 'NR == 100 { $6 = "n/a" } { print }' "$slice/power/instances.tsv" > "$work/bad_number/power/instances.tsv"
make_level no_table
rm "$work/no_table/power/instances.tsv"

status=0
for bad in no_power short_line bad_number no_table; do
    if python3 scripts/power_breakdown.py level "$work/$bad" > "$work/$bad.log" 2>&1; then
        echo "power_breakdown_selftest: FAIL the breakdown passed on $bad"
        status=1
    elif ! grep -q '^power_breakdown: FAIL' "$work/$bad.log"; then
        echo "power_breakdown_selftest: FAIL no FAIL line for $bad"
        status=1
    else
        echo "power_breakdown_selftest: $bad: $(grep '^power_breakdown: FAIL' "$work/$bad.log" | sed "s|$work/||g" | cut -c 1-100)"
    fi
done

# logic power: within a limit just above it, over one just below it
logic=$(python3 scripts/power_breakdown.py logic "$top" "$slice" | awk '$1 == "logic_power_mw" {print $2}')
if [ -z "$logic" ]; then
    echo "power_breakdown_selftest: FAIL no logic power from $top"
    exit 1
fi
above=$(awk -v x="$logic" 'BEGIN {printf "%.3f", x + 0.01}')
below=$(awk -v x="$logic" 'BEGIN {printf "%.3f", x - 0.01}')
if ! python3 scripts/power_breakdown.py logic "$top" "$slice" --limit "$above" > "$work/logic_above.log"; then
    echo "power_breakdown_selftest: FAIL logic power $logic failed a limit of $above"
    status=1
fi
if python3 scripts/power_breakdown.py logic "$top" "$slice" --limit "$below" > "$work/logic_below.log"; then
    echo "power_breakdown_selftest: FAIL logic power $logic passed a limit of $below"
    status=1
else
    echo "power_breakdown_selftest: limit $below: $(tail -n 1 "$work/logic_below.log")"
fi
if python3 scripts/power_breakdown.py logic "$work/no_power" "$slice" --limit 1000 > "$work/logic_missing.log" 2>&1; then
    echo "power_breakdown_selftest: FAIL logic power passed on a top report without power_mw"
    status=1
else
    echo "power_breakdown_selftest: logic, no_power: $(grep FAIL "$work/logic_missing.log" | sed "s|$work/||g")"
fi
[ $status -eq 0 ] && echo "power_breakdown_selftest: the scripts failed on every bad input"
exit $status
