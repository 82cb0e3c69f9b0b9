#!/usr/bin/env bash
# ==============================================================================
# handoff.sh : collect both levels' hand-off files and their manifest
# ==============================================================================
# Usage: scripts/handoff.sh OUT SLICE_FINAL SLICE_VIEWS TOP_FINAL TOP_VIEWS FLAT_DIR
set -uo pipefail

if [ "$#" -ne 6 ]; then
    echo "handoff: usage: handoff.sh OUT SLICE_FINAL SLICE_VIEWS TOP_FINAL TOP_VIEWS FLAT_DIR"
    exit 2
fi
out=$1
slice_final=$2
slice_views=$3
top_final=$4
top_views=$5
flat=$6

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

# destination, sources (joined with '+', in order), step that made them
list=$(mktemp)
trap 'rm -f "$list"' EXIT
{
    echo "dbu_slice/dbu_slice.gds $slice_final/dbu_slice.gds slice-final,stream_of_the_final_DEF"
    echo "dbu_slice/dbu_slice.lef $slice_views/dbu_slice.lef slice-views,SS_session"
    echo "dbu_slice/dbu_slice.v $slice_views/dbu_slice.v slice-views,SS_session"
    for corner in SS TT FF; do
        echo "dbu_slice/dbu_slice_$corner.lib $slice_views/dbu_slice_$corner.lib slice-views,${corner}_session"
        echo "dbu_slice/dbu_slice_$corner.spef $slice_views/dbu_slice_$corner.spef slice-views,${corner}_session"
    done
    for mode in func shift; do
        for corner in SS TT FF; do
            echo "dbu_slice/dbu_slice_${mode}_$corner.lib $slice_views/dbu_slice_${mode}_$corner.lib slice-mode-views,${mode}_${corner}_session"
        done
        echo "dbu_slice/dbu_slice_$mode.sdc $slice_views/dbu_slice_$mode.sdc slice-mode-sdc,$mode"
    done
    echo "dbu_slice/dbu_slice_budget.sdc $slice_views/dbu_slice.sdc slice-views,SS_session,layout_mode"

    echo "dbu_top/dbu_top.gds $top_final/dbu_top.gds top-final,stream_with_the_slice_GDS_merged"
    echo "dbu_top/dbu_top.lef $top_views/dbu_top.lef top-views,SS_session"
    echo "dbu_top/dbu_top.v $top_views/dbu_top.v+$slice_views/dbu_slice.v top-views_and_slice-views,SS_sessions"
    for corner in SS TT FF; do
        echo "dbu_top/dbu_top_$corner.lib $top_views/dbu_top_$corner.lib top-views,${corner}_session"
        echo "dbu_top/dbu_top_$corner.spef $top_views/dbu_top_$corner.spef top-views,${corner}_session"
    done
    for mode in func shift; do
        echo "dbu_top/dbu_top_$mode.sdc $top_views/dbu_top_$mode.sdc top-mode-sdc,$mode"
    done
    for run in func_slow func_fast shift_slow shift_fast; do
        for kind in summary setup_ends.rpt hold_ends.rpt setup_paths.rpt hold_paths.rpt boundary.rpt; do
            echo "dbu_top/flat_timing/$run.$kind $flat/$run.$kind flat-timing,$run"
        done
    done
} > "$list"

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/dbu_slice" "$out/dbu_top/flat_timing"
missing=0
while read -r destination sources step; do
    target=$out/$destination
    : > "$target"
    for source in ${sources//+/ }; do
        if [ ! -s "$source" ]; then
            echo "handoff: FAIL missing or empty $source"
            missing=$((missing + 1))
            continue
        fi
        cat "$source" >> "$target"
    done
done < "$list"
if [ "$missing" -gt 0 ]; then
    echo "handoff: FAIL $missing source files missing or empty"
    exit 1
fi

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

commit=$(git rev-parse HEAD) || { echo "handoff: FAIL no commit"; exit 1; }
if [ -z "$(git status --porcelain)" ]; then
    tree=clean
else
    tree=modified
fi
manifest=$out/MANIFEST.txt
{
    echo "# Multihull-DBU hand-off"
    echo "commit     $commit"
    echo "tree       $tree"
    echo "grade      ${DBU_GRADE:-1125}"
    echo "collected  $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    for level in dbu_slice dbu_top; do
        if [ "$level" = dbu_slice ]; then stamp=$slice_final/build.stamp; else stamp=$top_final/build.stamp; fi
        if [ -s "$stamp" ]; then
            printf "%-10s %s\n" "$level" "$(tr '\n' ' ' < "$stamp")"
        else
            printf "%-10s %s\n" "$level" "no build stamp in $(dirname "$stamp")"
        fi
    done
    echo
    printf '%-44s %12s  %-64s  %s\n' file bytes sha256 "made by"
    while read -r destination sources step; do
        target=$out/$destination
        size=$(stat -c %s "$target")
        sum=$(sha256sum "$target" | cut -d ' ' -f 1)
        printf '%-44s %12s  %-64s  %s\n' "$destination" "$size" "$sum" "${step//_/ }"
    done < "$list"
} > "$manifest"

empty=$(find "$out" -type f -empty | wc -l)
count=$(wc -l < "$list")
if [ "$empty" -gt 0 ]; then
    echo "handoff: FAIL $empty empty files"
    exit 1
fi
echo "handoff: PASS, $count files of both levels in $out, commit ${commit:0:7} ($tree)"
