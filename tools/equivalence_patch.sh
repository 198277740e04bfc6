#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence_patch.sh    Patched layout netlist proved against new synthesis
# ----------------------------------------------------------------------------
set -euo pipefail

top=$1
golden=$2
candidate=$3
work=$4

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

# Both netlists with the scan outputs made inner wires. Synthesis ties them
# low and the layout drives them from the chains.
for side in golden candidate; do
    sed -e '/^module /,/);/{s/,[[:space:]]*scan_out\b//;s/\bscan_out,[[:space:]]*//}' \
        -e 's/^\([[:space:]]*\)output \[31:0\] scan_out;$/\1wire [31:0] scan_out;/' \
        "${!side}" > "$work/in/$side.v"
    if grep -q 'output.*scan_out' "$work/in/$side.v"; then
        echo "the scan outputs are still ports of the $side copy" >&2
        exit 1
    fi
done

quoted=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${quoted%, }|; s|@TOP@|$top|g" "$(dirname "$0")/equivalence_patch.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
