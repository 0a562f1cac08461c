define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
source flow/clock_arrival.tcl

# timing on the extracted wires of the routed design
read_spef $::env(BUILD)/final.spef
report_worst_slack -max
report_worst_slack -min

# pins and places of every net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}

remove_fillers
set before [net_shapes]
global_route -start_incremental

# routing moves each SRAM clock by its own few ps; a buffer whose SRAM misses the lead by more
# than the tolerance moves to the tap that arrives earlier or later by the miss
set block [ord::get_db_block]
set sram_target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_CLOCK_LEAD)}]
# the SRAM clock buffers' own nets are no taps: a buffer moved onto one drives itself
set taps {}
foreach {net arrival x y} [ungated_tree_nets clk_core] {
  if {![string match sram_clock* [$net getName]]} {
    lappend taps $net $arrival $x $y
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set late [expr {[rise_arrival [get_pins "[$inst getName]/clk"] slow] - $sram_target}]
  if {abs($late) <= $::env(SRAM_CLOCK_TOLERANCE)} {
    continue
  }
  set buffer_input [[[driver_iterm [[$inst findITerm clk] getNet]] getInst] findITerm A]
  set aim [expr {[rise_arrival [driver_pin [$buffer_input getNet]] slow] - $late}]
  lassign [iterm_location $buffer_input] x y
  set tap [lindex [nearest_taps $taps $x $y $aim 1] 0]
  $buffer_input disconnect
  $buffer_input connect $tap
  puts [format "eco: %s clock %.1f ps late, its buffer moved to %s" [$inst getName] $late [$tap getName]]
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# touched nets lose their wires and are routed again
set rerouted 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(BUILD)/eco_check_drc.rpt
set report [open $::env(BUILD)/eco_check_drc.rpt]
puts "router drc markers: [regexp -all {violation type} [read $report]]"
close $report
if {[info exists ::env(ROUTE_CHECKS)]} {
  source $::env(ROUTE_CHECKS)
}

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/eco.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/eco.spef
read_spef $::env(BUILD)/eco.spef
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
