# times in ps, loads in fF

# clocks
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ctrl -period 1418 [get_ports clk_ctrl]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the block's registers, which the caller gives by a proc, because a
# top that holds only the block's timing model has no registers to measure
set core [arrival clk_core]
set ctrl [arrival clk_ctrl]

# fabric read port
set fabric_in [get_ports {m_axi_arready m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set fabric_out [get_ports {m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready}]
set_input_delay -clock clk_core -max [expr {461 + $core}] $fabric_in
set_input_delay -clock clk_core -min [expr {0 + $core}] $fabric_in
set_output_delay -clock clk_core -max [expr {461 - $core}] $fabric_out
set_output_delay -clock clk_core -min [expr {0 - $core}] $fabric_out

# descriptors and residuals
set links_in [get_ports {desc_valid desc_data* resid_valid resid_data*}]
set links_out [get_ports {desc_ready resid_ready}]
set_input_delay -clock clk_core -max [expr {320 + $core}] $links_in
set_input_delay -clock clk_core -min [expr {0 + $core}] $links_in
set_output_delay -clock clk_core -max [expr {320 - $core}] $links_out
set_output_delay -clock clk_core -min [expr {0 - $core}] $links_out

# reconstructed samples
set_input_delay -clock clk_core -max [expr {285 + $core}] [get_ports rec_ready]
set_input_delay -clock clk_core -min [expr {0 + $core}] [get_ports rec_ready]
set_output_delay -clock clk_core -max [expr {285 - $core}] [get_ports {rec_valid rec_data*}]
set_output_delay -clock clk_core -min [expr {0 - $core}] [get_ports {rec_valid rec_data*}]

# core reset and scan, chains 0 to 12
set core_in [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay -clock clk_core -max [expr {320 + $core}] $core_in
set_input_delay -clock clk_core -min [expr {0 + $core}] $core_in
set_output_delay -clock clk_core -max [expr {320 - $core}] $core_out
set_output_delay -clock clk_core -min [expr {0 - $core}] $core_out

# register slave
set axil_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp*
  s_axil_rvalid}]
set_input_delay -clock clk_ctrl -max [expr {700 + $ctrl}] $axil_in
set_input_delay -clock clk_ctrl -min [expr {0 + $ctrl}] $axil_in
set_output_delay -clock clk_ctrl -max [expr {700 - $ctrl}] $axil_out
set_output_delay -clock clk_ctrl -min [expr {0 - $ctrl}] $axil_out

# control reset and scan, chains 13 to 15
set ctrl_in [get_ports {rst_ctrl_n scan_in[13] scan_in[14] scan_in[15]}]
set ctrl_out [get_ports {scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -clock clk_ctrl -max [expr {320 + $ctrl}] $ctrl_in
set_input_delay -clock clk_ctrl -min [expr {0 + $ctrl}] $ctrl_in
set_output_delay -clock clk_ctrl -max [expr {320 - $ctrl}] $ctrl_out
set_output_delay -clock clk_ctrl -min [expr {0 - $ctrl}] $ctrl_out
