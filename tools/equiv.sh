#!/usr/bin/env bash
# Proves a layout netlist equal to the RTL in function mode: gatesyn writes
# the reference and eqcheck compares, with scan_en held low.
set -euo pipefail

netlist=$1
work=$2
stages=$3
libdir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links, so the work folder is resolved first
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$libdir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)
    done
done
libs+=("$libdir/fakeram_256x128.lib")

# The stitch rewires scan_out, so both sides are compared without it
gatesyn ref --top dnr $(printf -- '--lib %s ' "${libs[@]}") -I rtl --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL
python3 tools/drop_ports.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" tools/equiv.yaml.in > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
