#!/usr/bin/env bash
# Four-state reset check of the RTL or of a netlist
#   scripts/xcheck.sh rtl [PATCH]    the RTL, or a scratch copy with PATCH applied
#   scripts/xcheck.sh NETLIST
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/synth/dnr.v}
patch=${2:-}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
if [[ $design == rtl ]]; then
    label=rtl${patch:+-$(basename "${patch%.*}")}
else
    label=$(basename "$(dirname "$design")")
fi
work=${CHECK_WORK:-build/checks}/xcheck/$label
rm -rf "$work"
mkdir -p "$work"

# Design files
if [[ $design == rtl ]]; then
    sources=rtl
    if [[ -n $patch ]]; then
        [[ -s $patch ]] || { echo "XCHECK FAIL: $patch is missing"; exit 1; }
        cp -r rtl "$work/rtl"
        patch -s -p1 -d "$work" < "$patch"
        sources=$work/rtl
    fi
    files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))')
    files=${files//rtl\//$sources/}
    include="+incdir+$sources"
else
    [[ -s $design ]] || { echo "XCHECK FAIL: $design is missing"; exit 1; }
    files=$design
    include=
fi

# File list
{
    [[ -n $include ]] && echo "$include"
    python3 scripts/cell_models.py $files --platform "$platform" --alias "$work/cell_aliases.v"
    echo sim/fakeram_256x128.v
    printf '%s\n' $files
    echo tb/xcheck_tb.sv
} > "$work/files.f"

status=0
make --no-print-directory -s -f tools/checks.mk sim-check SIM_FILES="$work/files.f" SIM_TOP=xcheck_tb \
    SIM_LOG="$work/sim.log" || status=$?

grep -E "^(edge|edges) " "$work/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^XCHECK PASS" "$work/sim.log"; then
    grep -q "^XCHECK" "$work/sim.log" || { echo "the simulation ended with status $status"; tail -20 "$work/sim.log"; }
    echo "XCHECK FAIL: $design${patch:+ with $patch}"
    exit 1
fi
echo "XCHECK PASS: $design${patch:+ with $patch}"
