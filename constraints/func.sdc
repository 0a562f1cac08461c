# times in ps, loads in fF

# clocks
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ctrl -period 1418 [get_ports clk_ctrl]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# scan chains on clk_ctrl, the rest on clk_core
set ctrl_chains {13 14 15}
set core_scan_in {}
set core_scan_out {}
set ctrl_scan_in {}
set ctrl_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $ctrl_chains} {
    lappend ctrl_scan_in "scan_in\[$chain\]"
    lappend ctrl_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

# fabric read port
set fabric_in [get_ports {m_axi_arready m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set fabric_out [get_ports {m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core -max 461 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 461 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# descriptors and residuals
set links_in [get_ports {desc_valid desc_data* resid_valid resid_data*}]
set links_out [get_ports {desc_ready resid_ready}]
set_input_delay {*}$core -max 320 $links_in
set_input_delay {*}$core -min 0 $links_in
set_output_delay {*}$core -max 320 $links_out
set_output_delay {*}$core -min 0 $links_out

# reconstructed samples
set_input_delay {*}$core -max 285 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 285 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data*}]

# core reset and scan
set core_other_in [get_ports [concat rst_core_n scan_en $core_scan_in]]
set_input_delay {*}$core -max 320 $core_other_in
set_input_delay {*}$core -min 0 $core_other_in
set_output_delay {*}$core -max 320 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# register slave
set axil_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$ctrl -max 700 $axil_in
set_input_delay {*}$ctrl -min 0 $axil_in
set_output_delay {*}$ctrl -max 700 $axil_out
set_output_delay {*}$ctrl -min 0 $axil_out

# control reset and scan
set ctrl_other_in [get_ports [concat rst_ctrl_n $ctrl_scan_in]]
set_input_delay {*}$ctrl -max 320 $ctrl_other_in
set_input_delay {*}$ctrl -min 0 $ctrl_other_in
set_output_delay {*}$ctrl -max 320 [get_ports $ctrl_scan_out]
set_output_delay {*}$ctrl -min 0 [get_ports $ctrl_scan_out]
