define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_RULES)]} {
  source $::env(ESTIMATE_RULES)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE)
source flow/clock_arrival.tcl
foreach {layer adjustment} [concat $::env(ROUTING_LAYER_ADJUSTMENT) $::env(GLOBAL_ROUTE_ADJUSTMENT)] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the router writes its congestion report only where overflow is left after its extra iterations,
# and detailed routing must not start on such a plan
set congestion_report $::env(BUILD)/global_route_congestion.rpt
proc stop_on_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global route: overflow left after the extra iterations, see $report"
  }
  puts "global route: no overflow left"
}

# a count of rounds turns off the router's early end, which gives up while overflow still falls
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on routed wire lengths
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# every port that switches keeps a buffer of its own, which repair may have removed;
# scan_en, held constant in func, never got one at placement
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {![llength $iterms] || [llength [lsearch -all -glob $masters TIE*]]} {
    continue
  }
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [lindex $masters 0]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "global route: $port_buffers ports buffered again"
detailed_placement
# the incremental router gives the repaired nets only a few passes; where they leave overflow,
# every net is routed again with the full count of rounds
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  # the markers of the incremental route would stand in the new route's report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $congestion_report
  global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
}
stop_on_overflow $congestion_report
check_placement

estimate_parasitics -global_routing
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
write_db $::env(BUILD)/global_route.odb
