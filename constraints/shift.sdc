# times in ps, loads in fF

# both clock ports carry the shift clock
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_ctrl}]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# every port, scan enable included, against the shift clock
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set_input_delay {*}$shift -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
