#!/usr/bin/env bash
# Bench runs of design.json on the RTL with the design invariants bound in
#   scripts/invariants.sh            the RTL
#   scripts/invariants.sh PATCH      a scratch copy of the RTL with PATCH applied
set -euo pipefail
cd "$(dirname "$0")/.."

patch=${1:-}
label=rtl${patch:+-$(basename "${patch%.*}")}
work=${CHECK_WORK:-build/checks}/invariants/$label
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

# Design files
sources=rtl
if [[ -n $patch ]]; then
    [[ -s $patch ]] || { echo "INVARIANTS FAIL: $patch is missing"; exit 1; }
    cp -r rtl "$work/rtl"
    patch -s -p1 -d "$work" < "$patch"
    sources=$work/rtl
fi
read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
files=("${files[@]/#rtl\//$sources/}")

# File list
{
    echo "+incdir+$sources"
    python3 scripts/cell_models.py "${files[@]}" --platform "$platform" --alias "$work/cell_aliases.v"
    echo sim/fakeram_256x128.v
    printf '%s\n' "${files[@]}"
    echo tb/dnr_tb.sv
    echo tb/dnr_invariants.sv
    echo tb/dnr_invariants_bind.sv
} > "$work/files.f"

# Runs and clock period as the sign-off gives them
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[[ ${#runs[@]} -gt 0 ]] || { echo "INVARIANTS FAIL: design.json lists no bench runs"; exit 1; }

failed=0
for run in "${runs[@]}"; do
    name=$(tr ' +=' '_._' <<< "${run# }")
    name=${name#.}
    log=$work/$name.log
    status=0
    make --no-print-directory -s -f tools/checks.mk sim-check SIM_FILES="$work/files.f" SIM_TOP=dnr_tb \
        SIM_PLUSARGS="$run +period_ns=$period" SIM_LOG="$log" || status=$?

    broken=$(grep -c "INVARIANT" "$log" || true)
    if [[ $status -eq 0 && $broken -eq 0 ]] && [[ $(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1) == "BENCH PASS" ]]; then
        echo "$run: pass"
        continue
    fi
    failed=$((failed + 1))
    if [[ $broken -gt 0 ]]; then
        echo "$run: $broken invariant failures, first:"
        grep -m 3 "INVARIANT" "$log" | sed 's/^.*INVARIANT/  INVARIANT/'
    else
        echo "$run: the simulation ended with status $status"
        tail -5 "$log"
    fi
done

if [[ $failed -ne 0 ]]; then
    echo "INVARIANTS FAIL: $failed of ${#runs[@]} runs${patch:+ with $patch}"
    exit 1
fi
echo "INVARIANTS PASS: ${#runs[@]} runs${patch:+ with $patch}"
