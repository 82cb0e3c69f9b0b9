#!/usr/bin/env bash
# ==============================================================================
# spine_cells_selftest.sh : the cell count must fail on bad netlists
# ==============================================================================

set -u
netlist=${1:?netlist}
shift
work=${SELFTEST_DIR:-build/selftest/spine_cells}
mkdir -p "$work"

# truncated inside an instance, and a line that is no Verilog
head -n "$(( $(wc -l < "$netlist") / 2 ))" "$netlist" > "$work/truncated.v"
awk 'NR == 200 { print "  this is not verilog (" } { print }' "$netlist" > "$work/garbled.v"

status=0
for bad in "$work/missing.v" "$work/truncated.v" "$work/garbled.v"; do
    if python3 scripts/spine_cells.py "$bad" --lib "$@" > "$work/out.log" 2>&1; then
        echo "spine_cells_selftest: FAIL the count passed on $bad"
        status=1
    elif ! grep -q '^spine_cells: FAIL' "$work/out.log"; then
        echo "spine_cells_selftest: FAIL no FAIL line for $bad"
        status=1
    else
        echo "spine_cells_selftest: $(basename "$bad"): $(head -n 1 "$work/out.log" | cut -c 1-110)"
    fi
done
[ $status -eq 0 ] && echo "spine_cells_selftest: the count failed on all three bad netlists"
exit $status
