#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/stitch/dnr.v}
chains=${2:-build/stitch/scan_chains.txt}
work=${CHECK_WORK:-build/checks}/scan_shift/$(basename "$(dirname "$netlist")")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

for file in "$netlist" "$chains"; do
    [[ -s $file ]] || { echo "SCAN SHIFT FAIL: $file is missing"; exit 1; }
done
mkdir -p "$work"

# File list
{
    python3 scripts/cell_models.py "$netlist" --platform "$platform" --alias "$work/cell_aliases.v"
    echo sim/fakeram_256x128.v
    echo "$netlist"
    echo tb/scan_shift_tb.sv
} > "$work/files.f"

# Chain lengths from the stitch
plusargs=$(awk '!/^#/ { count[$1]++ } END { for (chain in count) printf "+chain_length%d=%d ", chain, count[chain] }' "$chains")
chain_count=$(wc -w <<< "$plusargs")
if [[ $chain_count -ne 16 ]]; then
    echo "SCAN SHIFT FAIL: $chains lists $chain_count chains, not 16"
    exit 1
fi

status=0
make --no-print-directory -s -f tools/checks.mk sim-check SIM_FILES="$work/files.f" SIM_TOP=scan_shift_tb \
    SIM_PLUSARGS="$plusargs" SIM_LOG="$work/sim.log" || status=$?

sed -n '/^chain  length/,/^SCAN SHIFT/p' "$work/sim.log"
if [[ $status -eq 0 ]] && grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    exit 0
fi
if ! grep -q "^SCAN SHIFT FAIL" "$work/sim.log"; then
    tail -20 "$work/sim.log"
    echo "SCAN SHIFT FAIL: the simulation ended with status $status"
fi
exit 1
