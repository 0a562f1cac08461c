# plan targets, ps
set skew_limit 30.0
set insertion_gap_limit 30.0
set sram_lead 60.0
set sram_lead_tolerance 15.0

# a built tree drives its leaves in clusters of tens of sinks; before the tree, the clock
# ports and the clock gates drive thousands
set leaf_fanout_limit 100

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock_tree: $text"
  exit [expr {$passed ? 0 : 1}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# database: LAYOUT in LAYOUT_DIR, else the newest stage; a placement newer than every tree stage has no tree
set build $::env(BUILD)
if {[info exists ::env(CLOCK_TREE_DEF)]} {
  set layout $::env(CLOCK_TREE_DEF)
} elseif {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
  set folder [expr {[info exists ::env(LAYOUT_DIR)] && $::env(LAYOUT_DIR) ne "" ? $::env(LAYOUT_DIR) : $build}]
  set layout $folder/$::env(LAYOUT).def
} else {
  set layout ""
  foreach stage {place cts global_route detail_route final eco} {
    set path $build/$stage.def
    if {[file exists $path] && ($layout eq "" || [file mtime $path] > [file mtime $layout])} {
      set layout $path
    }
  }
  if {$layout eq "" || [file tail $layout] eq "place.def"} {
    verdict 0 "no clock tree yet: the newest layout in $build is [expr {$layout eq "" ? "none" : [file tail $layout]}]"
  }
}
if {![file exists $layout]} {
  verdict 0 "no layout $layout"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]

# clocks as the functional constraints define them, without derates
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ctrl -period 1418 [get_ports clk_ctrl]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ctrl}]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

proc is_flop {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match fakeram* $master] && ![string match ICG* $master]}]
}

# broken on purpose: one clk_core flop on the root net, which the skew limit must catch
if {[info exists ::env(CLOCK_TREE_FAULT)]} {
  set moved [lindex [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    expr {[is_flop $pin] ? $pin : [continue]}
  }] 0]
  set name [get_full_name [get_cells -of_objects $moved]]
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet clk_core]
  puts "fault: $name clocked from the clk_core port"
}

# parasitics: the stage's own extraction, else extracted from the wires once routed, else
# estimated with the tree on M5; a moved flop has no wire, so the broken copy is estimated
set spef [file rootname $layout].spef
set routed [expr {[[$block findNet clk_core] getWire] ne "NULL" && ![info exists ::env(CLOCK_TREE_FAULT)]}]
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $layout]} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# arrival at every flop, and the largest group of flops on one clock net
set failures {}
set means {}
foreach clock {clk_core clk_ctrl} {
  set arrivals {}
  set fanout [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![is_flop $pin]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
  }
  if {![llength $arrivals]} {
    lappend failures "$clock reaches no flop"
    continue
  }
  set largest [tcl::mathfunc::max {*}[dict values $fanout]]
  lassign [stats $arrivals] mean early late
  set skew [expr {$late - $early}]
  dict set means $clock $mean
  puts [format "%s: %d flops on %d nets (at most %d a net), insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" \
    $clock [llength $arrivals] [dict size $fanout] $largest $mean $early $late $skew]
  if {$largest > $leaf_fanout_limit} {
    lappend failures "$clock has no tree ($largest flops on one net)"
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit]
  }
}

if {[dict size $means] == 2} {
  set gap [expr {[dict get $means clk_ctrl] - [dict get $means clk_core]}]
  puts [format "clk_ctrl insertion %+.1f ps from clk_core's" $gap]
  if {abs($gap) > $insertion_gap_limit} {
    lappend failures [format "clk_ctrl insertion %+.1f ps from clk_core's, limit %.0f" $gap $insertion_gap_limit]
  }
}

# SRAM clock pins ahead of the clk_core flops' mean
set leads {}
if {[dict exists $means clk_core]} {
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set lead [expr {[dict get $means clk_core] - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    lappend leads $lead
    set name [string map {\\ ""} [$inst getName]]
    puts [format "%s: %.1f ps ahead" $name $lead]
    if {abs($lead - $sram_lead) > $sram_lead_tolerance} {
      lappend failures [format "%s %.1f ps ahead, not %.0f +/- %.0f" $name $lead $sram_lead $sram_lead_tolerance]
    }
  }
}

set summary [file tail $layout]
foreach clock {clk_core clk_ctrl} {
  if {[dict exists $means $clock]} {
    append summary [format ", %s insertion %.1f ps" $clock [dict get $means $clock]]
  }
}
if {[llength $leads]} {
  lassign [stats $leads] mean early late
  append summary [format ", SRAM clocks %.1f to %.1f ps ahead" $early $late]
}
append summary ", parasitics $parasitics"
if {[llength $failures]} {
  verdict 0 "$summary; [join [lrange $failures 0 5] {; }][expr {[llength $failures] > 6 ? "; and [expr {[llength $failures] - 6}] more" : ""}]"
}
verdict 1 $summary
