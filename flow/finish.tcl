define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/detail_route.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_arrival.tcl
source flow/extract.tcl

# every gap in the rows gets a filler, and every new cell its supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# wiring and spacing of the routed design
drt::check_drc -output_file $::env(BUILD)/finish_drc.rpt
set report [open $::env(BUILD)/finish_drc.rpt]
puts "router drc markers: [regexp -all {violation type} [read $report]]"
close $report
if {[info exists ::env(ROUTE_CHECKS)]} {
  source $::env(ROUTE_CHECKS)
}

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/final.v

# extracted timing, after the database is written, since extraction drops the router's patches
extract_wires $::env(BUILD)/final.spef
read_wires $::env(BUILD)/final.spef
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
