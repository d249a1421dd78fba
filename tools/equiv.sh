#!/usr/bin/env bash
# tools/equiv.sh WORK_DIR NETLIST STAGES CHANNELS_PER_CYCLE SOURCE..
set -euo pipefail
trap "exit 5" ERR
netlist=$2
channels=$4
sources=("${@:5}")

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$1")
stages=$(realpath -e "$3")
[ -f "$netlist" ] || { echo "equiv: no netlist $netlist"; exit 5; }
rm -rf "$work"
mkdir -p "$work/inputs"

# slow corner libraries as in synthesis, slvt for the routed netlists, with the srams
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram_256x128.lib")
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done

# reference and netlist without the scan outputs, which the rtl ties to 0
gatesyn ref --top dab_engine -G "CHANNELS_PER_CYCLE=$channels" "${library_options[@]}" \
    --remove-port scan_out --threads 4 --findings "$work/inputs/reference.findings" \
    -o "$work/inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { grep ERROR "$work/reference.log"; exit 4; }
python3 scripts/remove_ports.py "$netlist" "$work/inputs/netlist.v" scan_out || exit 4

list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${list%, }|" -e "s|@STAGES@|$stages|" tools/equiv.yaml.in > "$work/job.yaml"

# register clock gates from synthesis stand for the rtl's enables, and layout may clone them; off
# unless a revision asks, so that the other proofs and their pass lines stay as they are
if [ "${EQUIV_CLOCK_GATES:-}" = enables ]; then
    printf 'clock_gates: as_enables\ncloned_gates: allow\n' >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Found difference for|Verdict:" run.log | sed 's/^.*\] //' || echo "eqcheck: no verdict, exit $status"
exit $status
