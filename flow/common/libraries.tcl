# Kit views by corner

set kit $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}

# Read the cells of the corner, RVT first
foreach flavour {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}

# Read the memories. Their one view is typical, and the SDC widens its derate
foreach memory {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$memory.lib
}

# Bar weak cells, flops without a scan twin, and cells that only scan and gating place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Set the wire values of the kit
source $kit/setRC.tcl
