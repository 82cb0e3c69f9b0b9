#!/usr/bin/env bash
# ============================================================================
# eqcheck_mutant.sh : a mutant against its RTL module, from reset, by eqcheck
# ============================================================================
# usage: eqcheck_mutant.sh DIR NAME pass|fail TOP RESET MUTANT [-G P=V ..] -- SOURCES
# TOP is the original module, RESET the job's reset map, such as
# '{rst_n: 0}', MUTANT the generated file of the mutant module, and SOURCES
# the RTL files of TOP. The environment gives GATESYN, EQCHECK, THREADS,
# LIBS (the Liberty files, as words) and LIB_LIST (the same as a job list).
#
# The mutant is synthesized, and two jobs run in DIR/NAME: 'synth' proves
# the netlist equal to the mutant's RTL, 'reset' proves it equal to TOP's
# RTL from a reset. A proof passes when both jobs exit 0. A self-test
# (fail) passes only when the synth job exits 0 and the reset job ends
# NOT-EQUIVALENT with exit 1, never on no answer (2) or a refusal.
set -uo pipefail

dir=$1
name=$2
expect=$3
top=$4
reset=$5
mutant=$6
shift 6
parameters=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    parameters+=("$1")
    shift
done
shift
sources=("$@")

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-8}
here=$(pwd)
run=$dir/$name
mutant_top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$mutant" | head -n 1)
libs=()
for lib in $LIBS; do
    libs+=(--lib "$lib")
done

say() {
    echo "$1 $name: $2 ($(( $(date +%s) - start )) s, $run)"
}

start=$(date +%s)
rm -rf "$run"
mkdir -p "$run/in"

# References of both modules, and the mutant's netlist with every register
# kept under its name and polarity, as synth.tcl builds the design.
if ! "$gatesyn" ref --top "$top" "${parameters[@]}" "${libs[@]}" --findings "$run/in/ref.findings" \
        -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
   || ! "$gatesyn" ref --top "$mutant_top" "${parameters[@]}" "${libs[@]}" --findings "$run/in/mutant_ref.findings" \
        -o "$run/in/mutant_ref.v" "${sources[@]}" "$mutant" > "$run/mutant_ref.log" 2>&1 \
   || ! "$gatesyn" --top "$mutant_top" "${parameters[@]}" "${libs[@]}" --threads "$threads" --period 889 \
        --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'DFFHQx4*' --dont-use 'DFFLQx4*' \
        --registers keep --same-polarity --stages "$run/in/stages" -o "$run/in/synth.v" \
        "${sources[@]}" "$mutant" > "$run/gatesyn.log" 2>&1; then
    say FAIL "synthesis or a reference failed, see the logs"
    exit 1
fi

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
job() {
    sed -e "s|@LIBS@|$LIB_LIST|" -e "s|@THREADS@|$threads|" -e "s|@TOP@|$top|" \
        -e "s|@MUTANT@|$mutant_top|" -e "s|@RESET@|$reset|" \
        "$here/tools/eqcheck_mutant_$1.yaml" > "$1.yaml"
    "$eqcheck" --config "$1.yaml" > "$1.out" 2>&1
}

cd "$(realpath "$run")" || exit 1
job synth
synth_status=$?
job reset
reset_status=$?
cd "$here" || exit 1

verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\) (exit.*/\1/p' "$run/reset.out" | tail -n 1)
difference=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$run/reset.out" | head -n 1)

if [ $synth_status -ne 0 ]; then
    say FAIL "the netlist is not proved equal to the mutant's RTL, synth job exit $synth_status"
    exit 1
fi
if [ "$expect" = "pass" ]; then
    if [ $reset_status -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]; then
        say PASS "equal to $top from reset"
        exit 0
    fi
    say FAIL "${verdict:-no verdict}, reset job exit $reset_status"
    exit 1
fi
if [ $reset_status -eq 1 ] && [ "$verdict" = "NOT-EQUIVALENT" ] && [ -n "$difference" ]; then
    say PASS "fails as it must, $difference differs"
    exit 0
fi
say FAIL "expected NOT-EQUIVALENT, got ${verdict:-no verdict}, reset job exit $reset_status"
exit 1
