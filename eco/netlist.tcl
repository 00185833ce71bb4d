# Logic netlist of a routed database

# Write the cells that the equivalence tool can read, without taps and fill
read_db $::env(ECO_DB)
write_verilog -remove_cells {TAPCELL_* FILLER*} $::env(NETLIST_OUT)
