#!/bin/sh
# Equivalence of an ECO netlist against the frozen netlist

# Take the work folder, the frozen netlist and the ECO's
[ $# -eq 3 ] || { echo "usage: eco.sh FOLDER FROZEN.v ECO.v" >&2; exit 2; }
root=$(pwd)
top=${ECO_TOP:-bin_engine}
clocks=${ECO_CLOCKS:-"'clk_core'"}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, since the checker refuses paths through links, with inputs one below
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$2" "$work/in/frozen.v" || exit 4
cp "$3" "$work/in/eco.v" || exit 4

# Give every flavour of the slow corner, and the memories, and the partition's view at the top
extra=$(for file in $ECO_EXTRA_LIBS; do realpath "$root/$file"; done)
libraries=$(ls $kit/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $kit/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
  $kit/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* $kit/fakeram7_256x32.lib $kit/fakeram7_64x256.lib $extra \
  | sed "s/.*/'&'/" | paste -sd, -)
sed -e "s|@LIBERTY@|$libraries|" -e "s|@TOP@|$top|" -e "s|@CLOCKS@|$clocks|" \
  "$root/tools/eqcheck/eco.yaml.in" > "$work/job.yaml"
echo "eqcheck: proving $3 against $2 in $work"
cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
grep 'Verdict' "$work/eqcheck.log" || tail -n 5 "$work/eqcheck.log"
exit $status
