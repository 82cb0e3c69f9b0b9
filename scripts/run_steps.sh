#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh : run make targets as checks and count them
# ==============================================================================
# Each argument is a make target. Every target runs, even after a failure, and
# its log goes to build/ci/TARGET.log. The last line counts the results.
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-24s %s  %4d s\n' "$target" "$result" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -n 40 "build/ci/$target.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
