# Kit views of one corner, with SLVT

# Read RVT and LVT as the flow does, then SLVT for the swaps
source flow/common/libraries.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib*]] 0]
}

# Read the partition's own view of the corner at the top
if {[info exists ::env(PART_VIEWS)]} {
  read_liberty $::env(PART_VIEWS)/bin_engine_$corner.lib
}
