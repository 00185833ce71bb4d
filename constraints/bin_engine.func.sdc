# Bin-engine partition, functional mode

# Take the period from the caller, else the upper speed bin
if {![info exists PERIOD]} {
  set PERIOD [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1111}]
}

# Core clock
create_clock -name clk_core -period $PERIOD [get_ports clk_core]
source constraints/margins.sdc

# Widen the SRAM derate to 10%, because their Liberty has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# Hold the shift enable low unless the layout flow asks for it free
if {![info exists SCAN_FREE] || !$SCAN_FREE} {
  # Functional mode has scan_en at 0, which leaves the shift paths untimed
  set_case_analysis 0 [get_ports scan_en]
}

# Group the ports
set spine_inputs [get_ports {bc_valid bc_data[*] rt_valid rt_data[*] sp_credit tr_req tr_addr[*] cfg_skip part_id[*] rst_n scan_en}]
set spine_outputs [get_ports {bc_credit sp_valid sp_last sp_data[*] tr_ack tr_data[*] st_idle st_drain}]
set render_outputs [get_ports {rc_valid rc_last rc_end rc_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drive and load the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $render_outputs

# Budget the ports against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Spine registers beside the right edge
set_input_delay {*}$outside -max [expr {0.30 * $PERIOD}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.30 * $PERIOD}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Render port, which spends most of the cycle on M7 in the top
set_input_delay {*}$outside -max [expr {0.75 * $PERIOD}] [get_ports rc_ready]
set_input_delay {*}$outside -min 0 [get_ports rc_ready]
set_output_delay {*}$outside -max [expr {0.80 * $PERIOD}] $render_outputs
set_output_delay {*}$outside -min 0 $render_outputs

# Scan chain ends, which run up to the top's scan ports over the partitions above
set_input_delay {*}$outside -max [expr {0.70 * $PERIOD}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.70 * $PERIOD}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
