# scan chains by location: each chain in one clock domain, the chains of a
# domain of equal length, the last SCAN_CTRL_CHAINS chains on clk_ctrl. Once
# the clock trees stand, the chains are stitched again with the flops of one
# leaf next to each other, because a shift from a flop on another leaf meets
# that leaf's skew and needs hold buffers.

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# a net that nothing reads goes, with the tie cell or buffer that drove it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver ne ""} {
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# snake through horizontal bands so that neighbours in a chain are neighbours on the die
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

# flops of one clock net together, the nets in snake order of their centres
proc leaf_order {insts band} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [snake_order $members $band]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

# where a port's own buffer stands, the chain starts or ends at the buffer
proc through_port_buffer {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == ($direction eq "out")} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1 || ![string match BUF* [[[lindex $found 0] getMaster] getName]]} {
    return ""
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
if {![info exists scan_order]} {
  set scan_order snake_order
}

# chains already stitched are taken apart first, keeping the ports' buffers
set heads {}
set tails {}
set old_nets {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$head ne "NULL"} {
    set buffer [through_port_buffer $head in]
    if {$buffer ne ""} {
      set head [[$buffer findITerm Y] getNet]
    }
  }
  lappend heads $head
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tail_net [$scan_out getNet]
  set buffer [expr {$tail_net eq "NULL" ? "" : [through_port_buffer $tail_net out]}]
  lappend tails [expr {$buffer eq "" ? $scan_out : [$buffer findITerm A]}]
}
if {$scan_order ne "snake_order"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
  }
  foreach tail $tails {
    if {[$tail getNet] ne "NULL"} {
      lappend old_nets [[$tail getNet] getName]
    }
    $tail disconnect
  }
}

set domains {clk_core {} clk_ctrl {}}
# spare flops stay out of the chains, with their scan pins tied low
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

set ctrl_count $::env(SCAN_CTRL_CHAINS)
set core_count [expr {$::env(SCAN_CHAINS) - $ctrl_count}]
set plan [list clk_core 0 $core_count clk_ctrl $core_count $ctrl_count]
set band 10.0

foreach {clock first count} $plan {
  set flops [$scan_order [dict get $domains $clock] $band]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set from [expr {$total * $chain / $count}]
    set to [expr {$total * ($chain + 1) / $count - 1}]
    set members [lrange $flops $from $to]

    # scan input port to the first flop
    set previous [lindex $heads $index]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $previous
    }

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # last flop to the scan output port or its buffer, in place of the tie cell
    set tail [lindex $tails $index]
    set old [$tail getNet]
    if {$old ne "NULL"} {
      $tail disconnect
      remove_unloaded $old
    }
    $tail connect $previous
    puts "scan: chain $index on $clock, [llength $members] flops, $scan_order"
  }
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
