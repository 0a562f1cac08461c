# scan chains by location: each chain in one clock domain, the chains of a
# domain of equal length, the last SCAN_CTRL_CHAINS chains on clk_ctrl

# clock port behind a clock pin, through clock gates and buffers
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
    } elseif {[string match BUF* $master]} {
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

set block [ord::get_db_block]
set domains {clk_core {} clk_ctrl {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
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
  set flops [snake_order [dict get $domains $clock] $band]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set from [expr {$total * $chain / $count}]
    set to [expr {$total * ($chain + 1) / $count - 1}]
    set members [lrange $flops $from $to]

    # scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # last flop to the scan output port, in place of its tie cell
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $old
    }
    $scan_out connect $previous
    puts "scan: chain $index on $clock, [llength $members] flops"
  }
}
