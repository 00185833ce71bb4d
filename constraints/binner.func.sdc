# Binner top level, functional mode

# Take the period from the caller, else the upper speed bin
if {![info exists PERIOD]} {
  set PERIOD [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1111}]
}

# Core clock
create_clock -name clk_core -period $PERIOD [get_ports clk_core]

# AXI clock. The chip divides clk_core by two and delivers it on its own port, rising with
# every other clk_core edge, so it is declared as generated from clk_core. Paths between the
# two domains are then timed as synchronous.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
source constraints/margins.sdc

# Hold the test controls low unless the layout flow asks for them free
if {![info exists SCAN_FREE] || !$SCAN_FREE} {
  # Functional mode has scan_en and scan_mode at 0, which leaves the shift paths untimed
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Group the ports
set gaussian_inputs [get_ports {gs_valid gs_data[*] sp_ready}]
set gaussian_outputs [get_ports {gs_ready sp_valid sp_last sp_data[*]}]
set render_inputs [get_ports {rc*_ready rt_valid rt_data[*]}]
set render_outputs [get_ports {rc*_valid rc*_last rc*_end rc*_data[*] rt_ready}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Split the chains by clock. Chains 76 to 78 hold the clk_axi registers
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 76} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set scan_core_inputs [get_ports [concat scan_en scan_mode $core_chain_in]]
set scan_core_outputs [get_ports $core_chain_out]
set scan_axi_inputs [get_ports {scan_in[76] scan_in[77] scan_in[78]}]
set scan_axi_outputs [get_ports {scan_out[76] scan_out[77] scan_out[78]}]

# Drive and load the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $render_outputs

# Budget the ports against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_axi [at_mean_arrival clk_axi]

# Gaussian input and spill, from and to the projection unit
set_input_delay {*}$outside -max [expr {0.4005 * $PERIOD}] $gaussian_inputs
set_input_delay {*}$outside -min 0 $gaussian_inputs
set_output_delay {*}$outside -max [expr {0.4005 * $PERIOD}] $gaussian_outputs
set_output_delay {*}$outside -min 0 $gaussian_outputs

# Render cores and the return stream, across a channel
set_input_delay {*}$outside -max [expr {0.4995 * $PERIOD}] $render_inputs
set_input_delay {*}$outside -min 0 $render_inputs
set_output_delay {*}$outside -max [expr {0.4995 * $PERIOD}] $render_outputs
set_output_delay {*}$outside -min 0 $render_outputs

# AXI4-Lite, against clk_axi
set_input_delay {*}$outside_axi -max [expr {0.45 * 2 * $PERIOD}] $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max [expr {0.45 * 2 * $PERIOD}] $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Scan ports, each on the clock of its chain
set_input_delay {*}$outside -max [expr {0.40 * $PERIOD}] $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max [expr {0.40 * $PERIOD}] $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs
set_input_delay {*}$outside_axi -max [expr {0.40 * 2 * $PERIOD}] $scan_axi_inputs
set_input_delay {*}$outside_axi -min 0 $scan_axi_inputs
set_output_delay {*}$outside_axi -max [expr {0.40 * 2 * $PERIOD}] $scan_axi_outputs
set_output_delay {*}$outside_axi -min 0 $scan_axi_outputs

# Bound the resets to one core period. Both are asynchronous at the pins and reach only the
# first stage of their synchronizer, so the arrival is taken at the clock edge and hold is
# not checked there.
set_input_delay {*}$outside 0 [get_ports rst_core_n]
set_input_delay {*}$outside_axi 0 [get_ports rst_axi_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] $PERIOD
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
