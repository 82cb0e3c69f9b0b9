#!/usr/bin/env bash
# ============================================================================
# run_proof.sh : one proof run, judged from its own log
# ============================================================================
# usage: run_proof.sh DIR NAME SBY_FILE TASK pass|fail [VARIABLE=VALUE ...]
# TASK is '-' for a file without tasks. The variables name the generated
# files that the proof reads.
set -uo pipefail

dir=$1
name=$2
sby_file=$3
task=$4
expect=$5
shift 5

[ "$task" = "-" ] && task=""
mkdir -p "$dir"
start=$(date +%s)
env "$@" "${SBY:-sby}" -f -j "${PROOF_JOBS:-2}" -d "$dir/$name" "$sby_file" $task > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/$name.log" | tail -n 1)
failed=$(sed -n 's/.*summary: *failed assertion .* at \(.*\) step \([0-9]*\).*/\1 at step \2/p' "$dir/$name.log" | sort -u | tr '\n' ' ')

# A proof passes only on a pass of both the base case and the induction.
# A self-test passes only on a counterexample, never on an error, a time-out
# or an undecided induction.
if [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "PASS" ]; then
        echo "PASS $name ($seconds s)"
        exit 0
    fi
    echo "FAIL $name: ${verdict:-no verdict}, exit $status, ${failed:-no counterexample} ($seconds s, $dir/$name.log)"
    exit 1
fi

if [ $status -ne 0 ] && [ "$verdict" = "FAIL" ] && [ -n "$failed" ]; then
    echo "PASS $name fails as it must: $failed($seconds s)"
    exit 0
fi
echo "FAIL $name: expected a counterexample, got ${verdict:-no verdict}, exit $status ($seconds s, $dir/$name.log)"
exit 1
