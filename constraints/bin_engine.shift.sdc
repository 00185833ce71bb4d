# Bin-engine partition, scan shift mode

# Tester clock
create_clock -name clk_core -period 5000 [get_ports clk_core]
source constraints/margins.sdc

# Widen the SRAM derate to 10%, because their Liberty has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# Shift mode holds scan_en at 1, so every flop loads from its chain
set_case_analysis 1 [get_ports scan_en]

# Drive and load the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {rc_valid rc_last rc_end rc_data[*]}]

# Budget every port at 40% of the tester clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
