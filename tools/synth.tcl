# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out sdc
set rtl [lrange $argv 2 end]

# libraries in the order of the settings, the SRAMs last
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers keep their names and stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimised across module borders, cells named after the module that holds them
set_keep_hierarchy -all -across

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) $rtl
read_sdc -read_dir /opt/signoff $sdc

set_thread_count $::env(THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/synth.v
