proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# midway between early and late arrival of the clock's rising edge, or "" where it arrives inverted
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# {net arrival x y} for every net of the clock's tree above its clock gates that carries the rising edge
proc ungated_tree_nets {clock} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $clock]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        lappend nets [$output getNet]
        set arrival [rise_arrival [get_pins "[$inst getName]/[[$output getMTerm] getName]"] slow]
        if {$arrival ne ""} {
          lappend found [$output getNet] $arrival {*}[iterm_location $output]
        }
      }
    }
  }
  return $found
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock input of the gate that the SRAM's wrapper puts in front of the macro's clock pin
proc sram_clock_gate {macro_pin} {
  set gate [[driver_iterm [$macro_pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[[$macro_pin getInst] getName]: no clock gate in front of the SRAM"
  }
  return [$gate findITerm CLK]
}

proc driver_pin {net} {
  set iterm [driver_iterm $net]
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the count taps nearest to x y whose arrivals are near the aim, best first, a micron counting as 0.1 ps
proc nearest_taps {taps x y aim count} {
  set ranked {}
  foreach {net arrival tap_x tap_y} $taps {
    lappend ranked [list [expr {abs($arrival - $aim) + 0.1 * (abs($tap_x - $x) + abs($tap_y - $y))}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# registers that launch to an output port or capture from an input port, against their clock's mean
proc report_port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set registers {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] $pin
      }
    }
  }
  foreach corner {slow fast} {
    set means {}
    foreach clock {clk_core clk_ctrl} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    set worst 0.0
    set worst_name ""
    dict for {name pin} $registers {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        continue
      }
      set offset [expr {($early + $late) / 2.0 - [dict get $means $clock]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "port registers at %s: %d, farthest from its mean %.1f ps (%s)" $corner [dict size $registers] $worst $worst_name]
  }
}
