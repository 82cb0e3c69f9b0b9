#!/usr/bin/env bash
# ============================================================================
# eqcheck_release.sh : current RTL against a release's, from reset, by eqcheck
# ============================================================================
# usage: eqcheck_release.sh DIR TOP EXPECT -- GOLDEN_SOURCES -- CANDIDATE_SOURCES
# TOP is the port wrapper that both sides are built under, EXPECT 0 for a
# proof or 1 for a self-test that must end NOT-EQUIVALENT. The environment
# gives GATESYN, EQCHECK, YOSYS, THREADS, WALL, RESET, RESET_CYCLES,
# CLOCKS, BOXES (modules kept as black boxes, as words), LIBS (the Liberty
# files, as words), LIB_LIST (the same as a job list) and JOB, the job file
# (tools/eqcheck_release.yaml unless given).
set -uo pipefail

dir=$1
top=$2
expect=$3
shift 3
[ "${1:-}" = "--" ] || { echo "usage: eqcheck_release.sh DIR TOP EXPECT -- GOLDEN -- CANDIDATE"; exit 1; }
shift
golden=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    golden+=("$1")
    shift
done
shift
candidate=("$@")

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
yosys=${YOSYS:-yosys}
here=$(pwd)
libs=()
for lib in $LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for box in ${BOXES:-}; do
    boxes+=(--blackbox "$box")
done

say() {
    echo "$1 $top: $2 ($(( $(date +%s) - start )) s, $dir)"
}

start=$(date +%s)
rm -rf "$dir"
mkdir -p "$dir/in"

# References of both releases
if ! "$gatesyn" ref --top "$top" "${boxes[@]}" "${libs[@]}" --findings "$dir/golden.findings" \
        -o "$dir/in/golden.v" "${golden[@]}" > "$dir/golden.log" 2>&1 \
   || ! "$gatesyn" ref --top "$top" "${boxes[@]}" "${libs[@]}" --findings "$dir/candidate.findings" \
        --json "$dir/candidate.json" -o "$dir/candidate_ref.v" "${candidate[@]}" > "$dir/candidate.log" 2>&1; then
    say FAIL "a reference failed, see the logs"
    exit 1
fi

# The candidate side of a job takes gate cells only. Yosys maps the word
# cells to its gate cells one for one and ties its x bits to 0, which the
# golden's x (golden_x: free) covers.
stubs=("$dir/candidate_ref.v.boxes")
[ -s "$dir/candidate_ref.v.boxes" ] || stubs=()
if ! "$yosys" -q -l "$dir/lower.log" -p "read_json $dir/candidate.json; \
        $(for stub in "${stubs[@]}"; do echo "read_verilog -lib $stub;"; done) \
        $(for lib in $LIBS; do case $lib in *SEQ_RVT*|*fakeram*) echo "read_liberty -lib $lib;";; esac; done) \
        hierarchy -top $top; techmap; setundef -zero; opt_clean; \
        write_verilog -noattr -noexpr $dir/in/candidate.v" > /dev/null 2>&1; then
    say FAIL "lowering the candidate failed, see $dir/lower.log"
    exit 1
fi

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
sed -e "s|@LIBS@|$LIB_LIST|" -e "s|@THREADS@|${THREADS:-3}|" -e "s|@TOP@|$top|" \
    -e "s|@RESET@|$RESET|" -e "s|@RESET_CYCLES@|$RESET_CYCLES|" -e "s|@CLOCKS@|$CLOCKS|" \
    -e "s|@WALL@|${WALL:-1200}|" "$here/${JOB:-tools/eqcheck_release.yaml}" > "$dir/release.yaml"
cd "$(realpath "$dir")" || exit 1
"$eqcheck" --config release.yaml > release.out 2>&1
status=$?
cd "$here" || exit 1

verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit.*/\1/p' "$dir/release.out" | tail -n 1)
difference=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$dir/release.out" | head -n 1)
echo "${verdict:-no verdict} (exit $status, $(( $(date +%s) - start )) s)" > "$dir/answer.txt"

if [ "$expect" = "0" ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]; then
        say PASS "equal to the release from reset"
        exit 0
    fi
    say FAIL "${verdict:-no verdict}, exit $status"
    exit 1
fi
if [ $status -eq 1 ] && [ "$verdict" = "NOT-EQUIVALENT" ] && [ -n "$difference" ]; then
    say PASS "fails as it must, $difference differs"
    exit 0
fi
say FAIL "expected NOT-EQUIVALENT, got ${verdict:-no verdict}, exit $status"
exit 1
