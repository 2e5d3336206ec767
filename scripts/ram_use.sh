#!/usr/bin/env bash
# RAM accesses against capture loads in one bench run of the RTL
#   scripts/ram_use.sh [RUN]    RUN defaults to +case=workload
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-+case=workload}
work=${CHECK_WORK:-build/checks}/ram_use
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

# File list: the bench of design.json with the monitors bound in
read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
{
    echo "+incdir+rtl"
    python3 scripts/cell_models.py "${files[@]}" --platform "$platform" --alias "$work/cell_aliases.v"
    echo sim/fakeram_256x128.v
    printf '%s\n' "${files[@]}"
    echo tb/dnr_tb.sv
    echo tb/dnr_ram_use.sv
    echo tb/dnr_ram_use_bind.sv
} > "$work/files.f"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
log=$work/run.log
status=0
make --no-print-directory -s -f tools/checks.mk sim-check SIM_FILES="$work/files.f" SIM_TOP=dnr_tb \
    SIM_PLUSARGS="$run +period_ns=$period" SIM_LOG="$log" SIM_THREADS="${THREADS:-2}" || status=$?

# A run that fails, or that reports fewer than the six RAMs, gives no figures
if [[ $status -ne 0 || $(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1) != "BENCH PASS" ]]; then
    echo "RAM USE FAIL: the bench did not pass (simulator status $status), see $log"
    tail -5 "$log"
    exit 1
fi
count=$(grep -c "^RAM USE " "$log" || true)
if [[ $count -ne 6 ]]; then
    echo "RAM USE FAIL: $count of 6 RAMs reported, see $log"
    exit 1
fi
grep "^RAM USE " "$log"
