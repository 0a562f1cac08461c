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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE)
source flow/clock_arrival.tcl
source flow/extract.tcl

# timing on the extracted wires of the routed design
read_wires $::env(BUILD)/final.spef
report_worst_slack -max
report_worst_slack -min

# pins, their cells' footprints and places of every net, to find the nets that the repair touches;
# a resized cell's pins have new shapes, so its nets are routed again too, while the threshold
# voltages of one size share a layout
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      regsub {_(R|L|SL)$} [[[$iterm getInst] getMaster] getName] "" footprint
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $footprint {*}[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}

# the tree builder hangs the strip window's clock gates on weak leaves of the ungated tree, and
# routing lengthens their wires, so that their registers arrive up to 20 ps after the flops' mean
# (route-7); while flops arrive outside a window round the mean as wide as the aim, the buffers and
# gates on the clock path of the one farthest out are sized up one or two steps or take a faster
# threshold voltage (a late flop), or are slowed in the same way (an early one), leaf first, and a
# step stays only where it brings the flops nearer the window in sum; sizing keeps every net and
# its extracted wires, so each step is timed on them; the SRAM clocks then follow the new mean.
# A threshold step comes first, because it keeps the cell's layout and so its wires, while a new
# size is routed again
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_steps {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}

proc clock_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $master] && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the flops' arrivals, and how far in sum they lie outside the window
proc clock_excess {pins low high} {
  set arrivals {}
  set excess 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {$arrival > $high} {
      set excess [expr {$excess + $arrival - $high}]
    } elseif {$arrival < $low} {
      set excess [expr {$excess + $low - $arrival}]
    }
  }
  return [list $excess $arrivals]
}

# buffers and gates from the flop's clock pin towards the root, nearest first
proc clock_path_cells {pin depth} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set cells {}
  while {$net ne "NULL" && [llength $cells] < $depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^BUF} $master]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}

# the master some steps faster (positive) or slower along the cell's ladder of sizes, or of
# threshold voltages for a buffer's threshold step, or ""
proc sized_master {inst step kind} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    if {$kind eq "vt"} {
      return ""
    }
    set ladder $::gate_steps
    set at [lsearch -exact $ladder $name]
    set prefix ""
    set suffix ""
  } elseif {$kind eq "vt"} {
    regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(.*)$} $name -> prefix vt
    set ladder {R L SL}
    set at [lsearch -exact $ladder $vt]
    set suffix ""
  } else {
    regexp {^(BUFx[0-9]+f?)(_.*)$} $name -> size suffix
    set ladder $::buffer_steps
    set at [lsearch -exact $ladder $size]
    set prefix ""
  }
  set next [expr {$at + $step}]
  if {$at < 0 || $next < 0 || $next >= [llength $ladder]} {
    return ""
  }
  set master [[ord::get_db] findMaster $prefix[lindex $ladder $next]$suffix]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# the AR clock gate is clocked late on purpose, for its enable from m_axi_arready
set port_gates [lmap cell [get_fanout -from [get_ports m_axi_arready] -endpoints_only -only_cells] {get_full_name $cell}]

# the flops' window round their mean, and how far in sum they lie outside it
proc clock_window {flops} {
  lassign [clock_excess $flops 0 1e9] excess arrivals
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [expr {$mean - $::env(CLOCK_SKEW_AIM) / 2.0}]
  set high [expr {$mean + $::env(CLOCK_SKEW_AIM) / 2.0}]
  lassign [clock_excess $flops $low $high] excess arrivals
  puts [format "eco: clk_core flops %.1f to %.1f ps, %.0f ps in sum outside %.1f to %.1f" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $excess $low $high]
  return [list $excess $arrivals $low $high]
}

# how far in sum the SRAM clocks lie outside the ECO's tolerance round their lead
proc sram_miss {} {
  set target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_CLOCK_LEAD)}]
  set miss 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set late [expr {abs([rise_arrival [get_pins "[$inst getName]/clk"] slow] - $target)}]
      set miss [expr {$miss + max(0.0, $late - $::env(SRAM_ECO_TOLERANCE))}]
    }
  }
  puts [format "eco: SRAM clocks %.1f ps in sum outside their tolerance" $miss]
  return $miss
}

# nets whose pins changed lose their wires and are routed again
proc route_changes {before} {
  set block [ord::get_db_block]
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
}

# Rounds of clock sizing on the extracted wires, each routed and extracted again before the next.
# A resized cell's nets are routed anew, which moves their flops by a few ps, so a round is judged
# on its new wires, and another round follows only where this one left at most CLOCK_SKEW_GAIN of
# the excess that it started from. Hold repair waits for the last round, because repair against the
# skew of a round that is then undone left thousands of buffers (run record clock-2).
set flops [clock_flops clk_core]
lassign [clock_window $flops] excess arrivals low high
for {set round 1} {$round <= $::env(CLOCK_SKEW_ROUNDS) && $excess > $::env(CLOCK_SKEW_SETTLED)} {incr round} {
  remove_fillers
  set before [net_shapes]
  global_route -start_incremental
  set start_excess [expr {$excess + [sram_miss]}]
  set changes {}
  set stuck [dict create]
  set resized 0
  for {set trial 0} {$trial < $::env(CLOCK_SKEW_STEPS) && $excess > 0} {incr trial} {
    # the flops farthest outside the window that no step has helped yet
    set outside {}
    foreach pin $flops arrival $arrivals {
      if {($arrival > $high || $arrival < $low) && ![dict exists $stuck [get_full_name $pin]]} {
        lappend outside [list [expr {max($arrival - $high, $low - $arrival)}] $pin [expr {$arrival > $high ? 1 : -1}]]
      }
    }
    set kept 0
    foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 19] {
      lassign $entry miss pin direction
      foreach {inst step kind} [concat {*}[lmap inst [clock_path_cells $pin $::env(CLOCK_SKEW_DEPTH)] {
        list $inst $direction vt $inst $direction size $inst [expr {2 * $direction}] size
      }]] {
        set master [sized_master $inst $step $kind]
        if {$master eq ""} {
          continue
        }
        set previous [$inst getMaster]
        $inst swapMaster $master
        lassign [clock_excess $flops $low $high] new_excess new_arrivals
        if {$new_excess < $excess - 0.05} {
          puts [format "eco: %s %s to %s, %.0f ps outside" [$inst getName] [$previous getName] [$master getName] $new_excess]
          set excess $new_excess
          set arrivals $new_arrivals
          lappend changes [list size $inst $previous]
          incr resized
          set kept 1
          break
        }
        $inst swapMaster $previous
      }
      if {$kept} {
        break
      }
      dict set stuck [get_full_name $pin] 1
    }
    if {!$kept && ![llength $outside]} {
      break
    }
  }
  puts [format "eco: %d clock cells resized, clk_core flops %.1f to %.1f ps, %.0f ps in sum outside the window" \
    $resized [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $excess]

  # routing moves each SRAM clock by its own few ps; a clock gate whose SRAM misses the lead by more
  # than the tolerance moves to the tap that arrives earlier or later by the miss
  set block [ord::get_db_block]
  set sram_target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_CLOCK_LEAD)}]
  set taps [ungated_tree_nets clk_core]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set late [expr {[rise_arrival [get_pins "[$inst getName]/clk"] slow] - $sram_target}]
    if {abs($late) <= $::env(SRAM_ECO_TOLERANCE)} {
      continue
    }
    set gate_input [sram_clock_gate [$inst findITerm clk]]
    set aim [expr {[rise_arrival [driver_pin [$gate_input getNet]] slow] - $late}]
    lassign [iterm_location $gate_input] x y
    set tap [lindex [nearest_taps $taps $x $y $aim 1] 0]
    lappend changes [list move $gate_input [$gate_input getNet]]
    $gate_input disconnect
    $gate_input connect $tap
    puts [format "eco: %s clock %.1f ps late, its clock gate moved to %s" [$inst getName] $late [$tap getName]]
  }

  # a register clock gate whose flops sizing leaves outside the window by more than a few ps moves in
  # the same way, by their mean miss: a larger gate loads its leaf more and gains nothing where the
  # leaf itself is late
  set gate_misses [dict create]
  foreach pin $flops arrival $arrivals {
    if {$arrival <= $high && $arrival >= $low} {
      continue
    }
    foreach inst [clock_path_cells $pin $::env(CLOCK_SKEW_DEPTH)] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gate_misses [$inst getName] [expr {$arrival > $high ? $arrival - $high : $arrival - $low}]
        break
      }
    }
  }
  dict for {name misses} $gate_misses {
    if {$name in $port_gates} {
      continue
    }
    set gate_input [[$block findInst $name] findITerm CLK]
    set late [expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}]
    if {abs($late) < $::env(CLOCK_GATE_MOVE)} {
      continue
    }
    set aim [expr {[rise_arrival [driver_pin [$gate_input getNet]] slow] - $late}]
    lassign [iterm_location $gate_input] x y
    set tap [lindex [nearest_taps $taps $x $y $aim 1] 0]
    if {$tap eq [$gate_input getNet]} {
      continue
    }
    lappend changes [list move $gate_input [$gate_input getNet]]
    $gate_input disconnect
    $gate_input connect $tap
    incr resized
    puts [format "eco: %s, %d flops %.1f ps late, moved to %s" $name [llength $misses] $late [$tap getName]]
  }

  # a larger size overlaps its neighbours until placed again
  detailed_placement
  route_changes $before
  extract_wires $::env(BUILD)/eco_round.spef
  read_wires $::env(BUILD)/eco_round.spef
  lassign [clock_window $flops] excess arrivals low high
  set judged [expr {$excess + [sram_miss]}]

  # A moved gate hangs its wire on another tree net and slows that net's other sinks, which only the
  # routed round shows: a round that leaves more excess than it found, the SRAM clocks' misses
  # counted in, is taken back whole.
  if {$judged > $start_excess} {
    set before [net_shapes]
    global_route -start_incremental
    foreach change [lreverse $changes] {
      lassign $change kind object previous
      if {$kind eq "size"} {
        $object swapMaster $previous
      } else {
        $object disconnect
        $object connect $previous
      }
    }
    detailed_placement
    route_changes $before
    extract_wires $::env(BUILD)/eco_round.spef
    read_wires $::env(BUILD)/eco_round.spef
    puts "eco: round $round taken back"
    lassign [clock_window $flops] excess arrivals low high
    break
  }
  if {[llength $changes] == 0 || $judged > $::env(CLOCK_SKEW_GAIN) * $start_excess} {
    break
  }
}

# setup and hold repair once, on the clocks that the rounds left; sizing and gate moves shifted the
# mean arrival that the port budgets count from
remove_fillers
set before [net_shapes]
global_route -start_incremental
read_constraints
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
route_changes $before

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

extract_wires $::env(BUILD)/eco.spef
read_wires $::env(BUILD)/eco.spef
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
