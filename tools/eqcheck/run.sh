#!/bin/sh
# Equivalence of the partition netlist against its RTL

# Take the work folder, the netlist, the synthesis stages and the RTL
[ $# -ge 4 ] || { echo "usage: run.sh FOLDER NETLIST STAGES RTL..." >&2; exit 2; }
root=$(pwd)
work=$1
label=$2
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, since the checker refuses paths through links, with inputs one below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
sources=$(for file in "$@"; do realpath "$file"; done)

# Write the reference, without the scan outputs that stitching drives
echo "eqcheck: reference from $# RTL files"
gatesyn ref --top bin_engine --lib "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$kit/fakeram7_256x32.lib" --lib "$kit/fakeram7_64x256.lib" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources || exit 4

# Copy the netlist without its scan outputs, and the stages as hints
python3 "$root/tools/eqcheck/drop_port.py" "$netlist" "$work/in/net.v" --port scan_out || exit 4
cp -r "$stages" "$work/in/stages"

# Fill in the libraries and prove
libraries=$(ls $kit/asap7sc7p5t_AO_RVT_SS_nldm_*.lib* $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* \
  $kit/asap7sc7p5t_OA_RVT_SS_nldm_*.lib* $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib* $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib \
  $kit/asap7sc7p5t_AO_LVT_SS_nldm_*.lib* $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib* \
  $kit/asap7sc7p5t_OA_LVT_SS_nldm_*.lib* $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib* $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib \
  $kit/fakeram7_256x32.lib $kit/fakeram7_64x256.lib | sed "s/.*/'&'/" | paste -sd, -)
sed "s|@LIBERTY@|$libraries|" "$root/tools/eqcheck/bin_engine.yaml.in" > "$work/job.yaml"
echo "eqcheck: proving $label in $work"
cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
grep 'Verdict' "$work/eqcheck.log" || tail -n 5 "$work/eqcheck.log"
exit $status
