# Binner top level, scan shift mode

# Tester clock on both clock ports
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
source constraints/margins.sdc

# Shift mode holds scan_en and scan_mode at 1, so every flop loads from its chain
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Split the chains by clock. Chains 76 to 78 hold the clk_axi registers
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 76} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {gs_valid gs_data[*] sp_ready rc*_ready rt_valid rt_data[*] scan_en scan_mode} $core_chain_in]]
set core_outputs [get_ports [concat {gs_ready sp_valid sp_last sp_data[*] rc*_valid rc*_last rc*_end rc*_data[*] rt_ready} $core_chain_out]]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[76] scan_in[77] scan_in[78]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[76] scan_out[77] scan_out[78]}]

# Drive and load the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {rc*_valid rc*_last rc*_end rc*_data[*] rt_ready}]

# Budget every port at 40% of the tester clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_axi [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside_axi -max 2000 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 2000 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Bound the resets to one tester period. Both are asynchronous at the pins and reach only
# the first stage of their synchronizer, so the arrival is taken at the clock edge and hold
# is not checked there.
set_input_delay {*}$outside 0 [get_ports rst_core_n]
set_input_delay {*}$outside_axi 0 [get_ports rst_axi_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] 5000
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
