#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh : run make targets as checks and count them
# ==============================================================================
# Arguments are make targets in lanes separated by '::'. The lanes run side by
# side, the targets of one lane one after another. Every target runs, even
# after a failure, and its log goes to build/ci/TARGET.log.
set -uo pipefail

mkdir -p build/ci
rm -f build/ci/*.result

run_lane() {
    local target start status
    for target in "$@"; do
        start=$(date +%s)
        if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
            status=PASS
        else
            status=FAIL
        fi
        echo "$status $(( $(date +%s) - start ))" >"build/ci/$target.result"
    done
}

# lanes
lane=()
targets=()
pids=()
for word in "$@" "::"; do
    if [ "$word" = "::" ]; then
        if [ "${#lane[@]}" -gt 0 ]; then
            run_lane "${lane[@]}" &
            pids+=($!)
        fi
        lane=()
    else
        lane+=("$word")
        targets+=("$word")
    fi
done
wait "${pids[@]}"

# results in the order given
passed=0
failed=0
for target in "${targets[@]}"; do
    if [ -f "build/ci/$target.result" ]; then
        read -r status seconds <"build/ci/$target.result"
    else
        status=FAIL
        seconds=0
    fi
    printf '%-26s %s  %4d s\n' "$target" "$status" "$seconds"
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 40 "build/ci/$target.log" 2>/dev/null | sed 's/^/    /'
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
