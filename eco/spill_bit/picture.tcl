# Picture of the spill bit's cells and wires

# Read the kit LEF, the partition's abstract and the final DEF
source flow/common/physical.tcl
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# Highlight the ECO's cells and nets over the routed top around them: the spine from the
# counters down to the bottom channel, the channel and the AXI slave in the foot
select -type Inst -name eco_spilled_* -highlight 0
select -type Net -name eco_spilled_* -highlight 1
save_image -area {150 0 390 240} -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_OUT)
