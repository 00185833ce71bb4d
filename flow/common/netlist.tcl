# Netlist of a saved stage

# Write the logic of the stage, leaving out taps and row-end caps
read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL_*} $::env(NETLIST_OUT)
