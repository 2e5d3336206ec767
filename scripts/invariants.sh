#!/usr/bin/env bash
# Bench runs of design.json on the RTL with the design invariants bound in
#   scripts/invariants.sh            the RTL
#   scripts/invariants.sh PATCH      scratch copies of the RTL and the testbench with PATCH applied
#   INVARIANT_RUNS=...               other runs than those of design.json
set -euo pipefail
cd "$(dirname "$0")/.."

patch=${1:-}
label=rtl${patch:+-$(basename "${patch%.*}")}${INVARIANT_RUNS:+-runs}
work=${CHECK_WORK:-build/checks}/invariants/$label
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

# Design files
sources=rtl
bench=tb
if [[ -n $patch ]]; then
    [[ -s $patch ]] || { echo "INVARIANTS FAIL: $patch is missing"; exit 1; }
    cp -r rtl tb "$work/"
    patch -s -p1 -d "$work" < "$patch"
    sources=$work/rtl
    bench=$work/tb
fi
read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
files=("${files[@]/#rtl\//$sources/}")

# File list
{
    echo "+incdir+$sources"
    python3 scripts/cell_models.py "${files[@]}" --platform "$platform" --alias "$work/cell_aliases.v"
    echo sim/fakeram_256x128.v
    printf '%s\n' "${files[@]}"
    echo "$bench/dnr_tb.sv"
    echo "$bench/dnr_invariants.sv"
    echo "$bench/dnr_invariants_bind.sv"
} > "$work/files.f"

# Runs and clock period as the sign-off gives them
# INVARIANT_RUNS, one run a line, takes the place of the list for a check
# of the bench itself
if [[ -n ${INVARIANT_RUNS:-} ]]; then
    mapfile -t runs <<< "$INVARIANT_RUNS"
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[[ ${#runs[@]} -gt 0 ]] || { echo "INVARIANTS FAIL: design.json lists no bench runs"; exit 1; }

failed=0
for run in "${runs[@]}"; do
    name=$(tr ' +=/' '_._-' <<< "${run# }")
    name=${name#.}
    log=$work/$name.log
    status=0
    make --no-print-directory -s -f tools/checks.mk sim-check SIM_FILES="$work/files.f" SIM_TOP=dnr_tb \
        SIM_PLUSARGS="$run +period_ns=$period" SIM_LOG="$log" || status=$?

    broken=$(grep -c "INVARIANT" "$log" || true)

    # Record of the frame closes and of the steps under the exception of
    # the staging invariant; a run that must reach the exception fails
    # without it, and a missing record fails any run
    cover=$(grep -m 1 -oE "COVER frames closed: [0-9]+, at [0-9]+ of 32 phases" "$log" || true)
    steps1=$(grep -m 1 -oE "EXCEPTION pass 1: [0-9]+ window steps" "$log" | grep -oE "[0-9]+ window" | grep -oE "[0-9]+" || true)
    steps2=$(grep -m 1 -oE "EXCEPTION pass 2: [0-9]+ window steps" "$log" | grep -oE "[0-9]+ window" | grep -oE "[0-9]+" || true)
    record="${cover#COVER }; window steps under the exception: pass 1 ${steps1:-?}, pass 2 ${steps2:-?}"
    reach=""
    if [[ -z $cover || -z $steps1 || -z $steps2 ]]; then
        reach="the record of frame closes or exception steps is missing"
    elif [[ $run == *case=abort* ]]; then
        if [[ $cover != *"at 32 of 32 phases"* ]]; then
            reach="the frame closes do not reach every phase"
        elif [[ $((steps1 + steps2)) -eq 0 ]]; then
            reach="no window step came under the exception"
        fi
    fi

    if [[ $status -eq 0 && $broken -eq 0 && -z $reach ]] && [[ $(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1) == "BENCH PASS" ]]; then
        echo "$run: pass ($record)"
        continue
    fi
    failed=$((failed + 1))
    if [[ -n $reach && $broken -eq 0 && $status -eq 0 ]]; then
        echo "$run: $reach ($record)"
    elif [[ $broken -gt 0 ]]; then
        echo "$run: $broken invariant failures, first:"
        grep -m 3 "INVARIANT" "$log" | sed 's/^.*INVARIANT/  INVARIANT/'
    else
        echo "$run: the bench did not pass (simulator status $status)"
        tail -5 "$log"
    fi
done

if [[ $failed -ne 0 ]]; then
    echo "INVARIANTS FAIL: $failed of ${#runs[@]} runs${patch:+ with $patch}"
    exit 1
fi
echo "INVARIANTS PASS: ${#runs[@]} runs${patch:+ with $patch}"
