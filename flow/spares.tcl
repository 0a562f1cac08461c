set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lines_per_group 4

# free intervals [lo hi] minus one interval
proc cut_interval {intervals lo hi} {
  set left {}
  foreach interval $intervals {
    lassign $interval a b
    if {$hi <= $a || $lo >= $b} {
      lappend left $interval
      continue
    }
    if {$a < $lo} {
      lappend left [list $a $lo]
    }
    if {$hi < $b} {
      lappend left [list $hi $b]
    }
  }
  return $left
}

proc common_intervals {first second} {
  set common {}
  foreach one $first {
    foreach other $second {
      set lo [expr {max([lindex $one 0], [lindex $other 0])}]
      set hi [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$lo < $hi} {
        lappend common [list $lo $hi]
      }
    }
  }
  return $common
}

# keep-outs: the fabric band under the north edge, and the pin channel between each pair of
# macros that face each other across PIN_CHANNEL
set keepouts [list [list [$core xMin] [expr {[$core yMax] - [ord::microns_to_dbu $::env(FABRIC_BAND)]}] [$core xMax] [$core yMax]]]
set channel [ord::microns_to_dbu $::env(PIN_CHANNEL)]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    if {abs($gap - $channel) <= 2 * $site && $bottom < $top} {
      lappend keepouts [list [$west xMax] $bottom [$east xMin] $top]
    }
  }
}

# free sites of each row height, less the cells placed so far (taps)
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend placed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y < $y1 && $y + $row_height > $y0} {
      set intervals [cut_interval $intervals $x0 $x1]
    }
  }
  if {[dict exists $placed $y]} {
    foreach cell [dict get $placed $y] {
      set intervals [cut_interval $intervals {*}$cell]
    }
  }
  dict set free $y [concat [expr {[dict exists $free $y] ? [dict get $free $y] : {}}] $intervals]
  dict set orients $y [$row getOrient]
}

# the group's cells shared out over its lines, widest first onto the emptiest line
set cells {}
foreach {master count} $::env(SPARE_CELLS) {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list [[$db findMaster $master] getWidth] $master [string tolower $kind]_$index]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
lappend cells [list [$tie_master getWidth] $::env(SPARE_TIE) tie]
set lines [lrepeat $lines_per_group {}]
set fills [lrepeat $lines_per_group 0]
foreach cell [lsort -integer -decreasing -index 0 $cells] {
  set emptiest [lsearch -exact $fills [tcl::mathfunc::min {*}$fills]]
  lset lines $emptiest [concat [lindex $lines $emptiest] [list $cell]]
  lset fills $emptiest [expr {[lindex $fills $emptiest] + [lindex $cell 0]}]
}
set group_width [tcl::mathfunc::max {*}$fills]

# one group a region, in the free block of rows nearest its centre
lassign $::env(SPARE_GRID) columns rows
set heights [lsort -integer [dict keys $free]]
set groups 0
set empty {}
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set x0 [expr {[$core xMin] + [$core dx] * $c / $columns}]
    set x1 [expr {[$core xMin] + [$core dx] * ($c + 1) / $columns}]
    set y0 [expr {[$core yMin] + [$core dy] * $r / $rows}]
    set y1 [expr {[$core yMin] + [$core dy] * ($r + 1) / $rows}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best ""
    foreach y $heights {
      set top [expr {$y + $lines_per_group * $row_height}]
      if {$y < $y0 || $top > $y1} {
        continue
      }
      set intervals [list [list $x0 $x1]]
      for {set line 0} {$line < $lines_per_group} {incr line} {
        set line_y [expr {$y + $line * $row_height}]
        set intervals [common_intervals $intervals [expr {[dict exists $free $line_y] ? [dict get $free $line_y] : {}}]]
      }
      foreach interval $intervals {
        # lowest and highest start on the site grid
        set lo [expr {[$core xMin] + ([lindex $interval 0] - [$core xMin] + $site - 1) / $site * $site}]
        set hi [expr {[$core xMin] + ([lindex $interval 1] - $group_width - [$core xMin]) / $site * $site}]
        if {$hi < $lo} {
          continue
        }
        set want [expr {[$core xMin] + ($centre_x - $group_width / 2 - [$core xMin]) / $site * $site}]
        set x [expr {min(max($want, $lo), $hi)}]
        set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs(($y + $top) / 2 - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    set prefix spare_r${r}c${c}
    if {$best eq ""} {
      lappend empty r${r}c${c}
      continue
    }
    lassign [lrange $best 1 2] x y

    # Inputs go on the group's tie-low cell and outputs stay open. The dont_touch mark keeps later
    # repairs from sizing, moving or removing the cells, and it comes last because it refuses connections.
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    for {set line 0} {$line < $lines_per_group} {incr line} {
      set line_y [expr {$y + $line * $row_height}]
      set line_x $x
      foreach cell [lindex $lines $line] {
        lassign $cell width master name
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        $inst setOrient [dict get $orients $line_y]
        $inst setLocation $line_x $line_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ($name eq "tie" && [$iterm isOutputSignal])} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
        incr line_x $width
      }
      dict set free $line_y [cut_interval [dict get $free $line_y] $x [expr {$x + $group_width}]]
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
global_connect

set area [expr {$groups * [tcl::mathop::+ {*}$fills] * $row_height / double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "spares: %d groups of %d cells on a %d x %d grid, %.1f um2" $groups [llength $cells] $columns $rows $area]
puts "spares: [llength $empty] regions without room: [join $empty { }]"
