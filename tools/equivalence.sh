#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh    Final netlist proved against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

top=$1
netlist=$2
synth_dir=$3
work=$4
file_list=${5:-rtl/files.f}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equivalence.log"
mkdir -p "$work/in"

# Libraries of every cell in the netlist, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for master in ${GRADE_SRAMS:-fakeram_256x64 fakeram7_64x256}; do
    libraries+=("$lib_dir/$master.lib")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Reference, with the top parameters of a derivative (GRADE_PARAMETERS)
sources=$(grep -v -e '^\s*\(//\|#\|$\)' -e '^[-+]' "$file_list")
parameter_options=()
for parameter in ${GRADE_PARAMETERS:-}; do
    parameter_options+=(-G "$parameter")
done
gatesyn ref --top "$top" "${library_options[@]}" "${parameter_options[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Netlist with the scan outputs made inner wires. The layout writes one port
# a line, synthesis several.
sed -e '/^module /,/);/{/^ *scan_out,$/d; s/, scan_out);$/);/}' \
    -e 's/^\( *\)output \[31:0\] scan_out;$/\1wire [31:0] scan_out;/' \
    "$netlist" > "$work/in/netlist.v"
if grep -q 'output.*scan_out' "$work/in/netlist.v"; then
    echo "the scan outputs are still ports of the netlist copy" >&2
    exit 1
fi
cp -r "$synth_dir/stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${quoted%, }|" tools/equivalence.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
