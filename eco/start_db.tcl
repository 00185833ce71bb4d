# The frozen base's routed layout as a database that sign-off's OpenROAD opens
#
# The layout tool writes its own database in a newer schema, which sign-off's OpenROAD
# refuses, so the frozen check starts from this database, read from the same routed DEF.

source flow/common/physical.tcl
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(START_LEFS) { read_lef $lef }
read_def $::env(START_DEF)
write_db $::env(START_ODB)
puts "start database: [llength [[ord::get_db_block] getInsts]] instances from $::env(START_DEF)"
