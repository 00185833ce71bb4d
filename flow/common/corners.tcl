# Kit views at the slow and fast corners

set kit $::env(FLOW_HOME)/platforms/asap7
define_corners SS FF

# Read the cells of each corner, RVT first
foreach corner {SS FF} {
  foreach flavour {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
}

# Read the memories into both corners. Their one view is typical, and the SDC widens its derate
foreach corner {SS FF} {
  foreach memory {fakeram7_256x32 fakeram7_64x256} {
    read_liberty -corner $corner $kit/lib/NLDM/$memory.lib
  }
}

# Bar weak cells, flops without a scan twin, and cells that only scan and gating place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Set the wire values of the kit
source $kit/setRC.tcl
