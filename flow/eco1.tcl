define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/eco.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/clock_arrival.tcl
set block [ord::get_db_block]
set out $::env(BUILD_ECO1)

# release 1.1 as signed off, on its extracted wires
read_spef $::env(BUILD)/eco.spef
puts "eco1: release 1.1"
report_worst_slack -max
report_worst_slack -min

proc eco1_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# The spares and their group's tie-low net carry a dont_touch mark, which refuses connections, so it
# is lifted for each change and set again after it.
proc eco1_reconnect {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $inst_name/$pin"
  }
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set touched {}
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  set net [eco1_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $mark
  lappend touched $net_name
  return $touched
}

# worst setup and hold slack at each endpoint that the patch reaches
proc eco1_endpoint_report {label pins} {
  foreach pin $pins {
    set line [format "eco1 endpoint %-9s %-80s" $label $pin]
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
      append line [expr {[llength $paths] ? [format " %8.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]] : "     none"}]
    }
    puts $line
  }
}

# the patch: spare pins onto their nets, then loads that move to the new nets
source $out/patch.tcl
set trial [expr {[info exists ::env(ECO1_TRIAL)] && $::env(ECO1_TRIAL)}]
eco1_endpoint_report extracted $eco1_endpoints
if {$trial} {
  estimate_parasitics -placement
  eco1_endpoint_report estimate $eco1_endpoints
}
global_route -start_incremental
set touched {}
foreach connection $eco1_gates {
  lassign $connection inst pin net
  lappend touched {*}[eco1_reconnect $inst $pin $net]
}
foreach move $eco1_moves {
  lassign $move inst pin old new
  set net [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "eco1: $inst/$pin is not on $old"
  }
  lappend touched {*}[eco1_reconnect $inst $pin $new]
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $eco1_gates] spare pins and [llength $eco1_moves] loads connected, [llength $touched] nets touched"
global_route -end_incremental

# the patch's paths by name: worst setup and hold through each new net in the functional mode, at
# both corners; the sign-off times the shift mode too
proc eco1_path_report {nets} {
  foreach name $nets {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "eco1 path: %-16s %s none" $name $delay]
        continue
      }
      set path [lindex $paths 0]
      puts [format "eco1 path: %-16s %s %7.1f ps %s -> %s" $name $delay \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
  }
}

# a trial times the patch on wires estimated from the placement, before any routing is kept
if {$trial} {
  estimate_parasitics -placement
  puts "eco1: trial on placement estimates"
  eco1_endpoint_report patched $eco1_endpoints
  eco1_path_report $eco1_new_paths
  report_worst_slack -max
  report_worst_slack -min
  foreach name $eco1_new_paths {
    report_checks -through [get_nets $name] -path_delay max -fields {cap slew fanout}
  }
  exit
}

detailed_route -output_drc $out/eco1_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

check_antennas
drt::check_drc -output_file $out/eco1_check_drc.rpt
set report [open $out/eco1_check_drc.rpt]
puts "router drc markers: [regexp -all {violation type} [read $report]]"
close $report
if {[info exists ::env(ROUTE_CHECKS)]} {
  source $::env(ROUTE_CHECKS)
}

write_db $out/eco1.odb
write_def $out/eco1.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/eco1.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco1.spef
read_spef $out/eco1.spef
puts "eco1: release 1.2"
eco1_endpoint_report routed $eco1_endpoints
eco1_path_report $eco1_new_paths
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
