# Partition taps and power grid

set build $::env(BUILD_DIR)
read_db $build/1_floorplan.odb
source flow/common/libraries.tcl

# Place taps and row-end caps, keeping the macro halos free of rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# Join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, rails on M1 and M2, straps on M5 and M6, with the pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

write_db $build/2_power.odb
write_def $build/2_power.def
