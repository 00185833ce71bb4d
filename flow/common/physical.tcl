# Kit LEF

set kit $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells of each flavour and the memories
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram7_64x256} {
  read_lef $kit/lef/$memory.lef
}
