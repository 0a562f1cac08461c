define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE)
source flow/clock_arrival.tcl

# the platform's clock wire values are four times M5's, on which the trunks run
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_RULES)]} {
  source $::env(ESTIMATE_RULES)
}

# each SRAM's clock gate stays off the tree and joins it afterwards; the gate that synthesis gave
# the wrapper is too weak for the macro's clock pin of 25 fF, so it takes a stronger one
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    set gate_input [sram_clock_gate $pin]
    [$gate_input getInst] swapMaster $gate_master
    $gate_input disconnect
  }
}

# the AR clock gate samples m_axi_arready, which leaves it no time for a wire across the fabric
# band; its registers gather round it, so that the tree under it stays shallow and the gate is
# clocked late enough for its enable
foreach cell [get_fanout -from [get_ports m_axi_arready] -endpoints_only -only_cells] {
  set gate [$block findInst [get_full_name $cell]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [port_location m_axi_arready] x y
  set x [ord::microns_to_dbu $x]
  set y [expr {[[$block getCoreArea] yMax] - [[$gate getMaster] getHeight]}]
  $gate setLocation $x $y
  set registers 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
      incr registers
    }
  }
  puts "cts: [$gate getName] and its $registers registers moved to the m_axi_arready pin"
}
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)
set ::clock_tree_built 1
estimate_parasitics -placement

# clk_ctrl starts earlier than clk_core, so delay its root until both means agree
for {set step 0} {$step < 12} {incr step} {
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_ctrl slow]}]
  puts [format "cts: clk_ctrl mean arrival %.1f ps before clk_core" $gap]
  if {$gap < $::env(CLOCK_BALANCE_MARGIN)} {
    break
  }
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net clk_ctrl -location [port_location clk_ctrl] \
    -buffer_name clk_ctrl_delay -net_name clk_ctrl_delay
  estimate_parasitics -placement
}

# each SRAM's clock gate from the ungated clk_core tree, ahead of the registers; the gate then
# tries the taps nearest to what its first tap missed by, and keeps the best
proc sram_late {pin} {
  estimate_parasitics -placement
  return [expr {[rise_arrival [get_pins "[[$pin getInst] getName]/clk"] slow] - $::sram_target}]
}

proc move_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set sram_target [expr {[mean_clock_arrival clk_core slow] - $::env(SRAM_CLOCK_LEAD)}]
set taps [ungated_tree_nets clk_core]
foreach pin $sram_clocks {
  set gate_input [sram_clock_gate $pin]
  lassign [iterm_location $gate_input] x y
  $gate_input connect [lindex [nearest_taps $taps $x $y [expr {$sram_target - $::env(SRAM_GATE_DELAY)}] 1] 0]
}
foreach pin $sram_clocks {
  set gate_input [sram_clock_gate $pin]
  set best [$gate_input getNet]
  set best_late [sram_late $pin]
  set aim [expr {[rise_arrival [driver_pin $best] slow] - $best_late}]
  lassign [iterm_location $gate_input] x y
  foreach tap [nearest_taps $taps $x $y $aim $::env(SRAM_TAP_TRIALS)] {
    if {abs($best_late) <= $::env(SRAM_CLOCK_TOLERANCE)} {
      break
    }
    move_input $gate_input $tap
    set late [sram_late $pin]
    if {abs($late) < abs($best_late)} {
      set best $tap
      set best_late $late
    }
  }
  move_input $gate_input $best
}
estimate_parasitics -placement
foreach pin $sram_clocks {
  set name "[[$pin getInst] getName]/clk"
  puts [format "cts: %s at %.1f ps, aim %.1f ps" $name [rise_arrival [get_pins $name] slow] $sram_target]
}

# chains again, with the flops of each clock leaf next to each other
set scan_order leaf_order
source flow/scan_stitch.tcl

# port budgets now count from the tree's mean arrival
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
estimate_parasitics -placement
report_clock_skew
report_port_registers

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Spare cells go in once the trees and their repair stand, on sites left free; other cells move only
# where the repairs left no free site in a region. Spare flops in the design while the trees were built changed them by hundreds of cells on
# one placement, and groups fixed before placement raised the routing estimate.
source flow/spares.tcl
check_placement

estimate_parasitics -placement
source flow/timing_report.tcl
report_worst_slack -min
report_tns -min
report_port_registers
write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
