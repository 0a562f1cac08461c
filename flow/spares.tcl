set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

# row segments less the cells that stand on them
proc free_sites {segments cells} {
  set free {}
  set cells [lsort -integer -index 0 $cells]
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment lo hi
    foreach cell $cells {
      lassign $cell a b
      if {$b <= $lo} {
        continue
      }
      if {$a >= $hi} {
        break
      }
      if {$a > $lo} {
        lappend free [list $lo $a]
      }
      set lo [expr {max($lo, $b)}]
    }
    if {$lo < $hi} {
      lappend free [list $lo $hi]
    }
  }
  return $free
}

proc site_floor {x} {
  set origin [$::core xMin]
  return [expr {$origin + ($x - $origin) / $::site * $::site}]
}

proc site_ceiling {x} {
  set origin [$::core xMin]
  return [expr {$origin + ($x - $origin + $::site - 1) / $::site * $::site}]
}

# free sites of the rows that lie wholly between y0 and y1, clipped to x0 and x1
proc free_in {free x0 x1 y0 y1} {
  set local [dict create]
  dict for {y intervals} $free {
    if {$y < $y0 || $y + $::row_height > $y1} {
      continue
    }
    dict set local $y [lmap interval $intervals {
      set lo [expr {max([lindex $interval 0], $x0)}]
      set hi [expr {min([lindex $interval 1], $x1)}]
      expr {$lo < $hi ? [list $lo $hi] : [continue]}
    }]
  }
  return $local
}

# {distance x y} of the free site nearest a target for a cell of the width, or ""
proc nearest_site {pool want width target_x target_y} {
  set best ""
  set heights [lsort -integer -command [list apply {{centre a b} {
    expr {abs(2 * $a + $::row_height - 2 * $centre) - abs(2 * $b + $::row_height - 2 * $centre)}
  }} $target_y] [dict keys $pool]]
  foreach y $heights {
    set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    foreach interval [dict get $pool $y] {
      set lo [site_ceiling [lindex $interval 0]]
      set hi [site_floor [expr {[lindex $interval 1] - $width}]]
      if {$hi < $lo} {
        continue
      }
      set x [expr {min(max($want, $lo), $hi)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

# the group's cells, widest first, so that the flops stand nearest the region's centre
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
set cells [lsort -integer -decreasing -index 0 $cells]
set group_width [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]]

# rows, and the free sites on them
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend placed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
dict for {y row} $segments {
  dict set free $y [free_sites $row [expr {[dict exists $placed $y] ? [dict get $placed $y] : {}}]]
}

# sites that no fixed cell holds, for a spare that finds no free site in its region
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock] && [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set movable [dict create]
dict for {y row} $segments {
  dict set movable $y [free_sites $row [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]]
}

# A region has room when its rows are SPARE_ROOM times as long as the group's cells. Such a region
# must take its group, so a missing group stops the flow rather than leaving cells out of reach.
# lattice points of a group, nearest the centre first, SPARE_PITCH apart in x and y (um)
set units [$block getDbUnitsPerMicron]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set spare_lattice {}
for {set i -4} {$i <= 4} {incr i} {
  for {set j -3} {$j <= 3} {incr j} {
    lappend spare_lattice [list [expr {round($i * $pitch_x * $units)}] [expr {round($j * $pitch_y * $units)}]]
  }
}
set spare_lattice [lsort -command {apply {{a b} {
  set da [expr {abs([lindex $a 0]) + abs([lindex $a 1])}]
  set db [expr {abs([lindex $b 0]) + abs([lindex $b 1])}]
  expr {$da == $db ? 0 : ($da < $db ? -1 : 1)}
}}} $spare_lattice]

lassign $::env(SPARE_GRID) columns rows
set groups 0
set displaced 0
set empty {}
set farthest 0
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set x0 [expr {[$core xMin] + [$core dx] * $c / $columns}]
    set x1 [expr {[$core xMin] + [$core dx] * ($c + 1) / $columns}]
    set y0 [expr {[$core yMin] + [$core dy] * $r / $rows}]
    set y1 [expr {[$core yMin] + [$core dy] * ($r + 1) / $rows}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]

    # free sites clipped to the region, rows nearest the centre first
    set length 0
    dict for {y intervals} $free {
      if {$y < $y0 || $y + $row_height > $y1} {
        continue
      }
      foreach segment [dict get $segments $y] {
        incr length [expr {max(0, min([lindex $segment 1], $x1) - max([lindex $segment 0], $x0))}]
      }
    }
    set local [free_in $free $x0 $x1 $y0 $y1]
    set prefix spare_r${r}c${c}
    if {$length < $::env(SPARE_ROOM) * $group_width} {
      lappend empty r${r}c${c}
      continue
    }

    # Each cell goes on the free site nearest its own point of a lattice around the centre. Packed
    # side by side, a group's tied inputs crowded the router by up to a track in the gcells it filled.
    set spots {}
    foreach cell $cells offset [lrange $::spare_lattice 0 [expr {[llength $cells] - 1}]] {
      set width [lindex $cell 0]
      set target_x [expr {$centre_x + [lindex $offset 0]}]
      set target_y [expr {$centre_y + [lindex $offset 1]}]
      set want [site_floor [expr {$target_x - $width / 2}]]
      # where the repairs have filled every row of the region, the cell takes the site of its lattice
      # point and the detailed placement below moves the cells that it covers
      set best [nearest_site $local $want $width $target_x $target_y]
      if {$best eq ""} {
        set best [nearest_site [free_in $movable $x0 $x1 $y0 $y1] $want $width $target_x $target_y]
        if {$best eq ""} {
          error "spares: region r${r}c${c} has room but no site for [lindex $cell 1]"
        }
        incr displaced
      }
      lassign $best distance x y
      set farthest [expr {max($farthest, abs($x + $width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y))}]
      dict set local $y [cut_interval [dict get $local $y] $x [expr {$x + $width}]]
      dict set free $y [cut_interval [dict get $free $y] $x [expr {$x + $width}]]
      dict set movable $y [cut_interval [dict get $movable $y] $x [expr {$x + $width}]]
      lappend spots [list $cell $x $y]
    }

    # Inputs go on the group's tie-low cell and outputs stay open. The dont_touch mark keeps later
    # repairs from sizing, moving or removing the cells, and it comes last because it refuses connections.
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach spot $spots {
      lassign $spot cell x y
      lassign $cell width master name
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($name eq "tie" && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
global_connect
if {$displaced} {
  detailed_placement
}

set units [$block getDbUnitsPerMicron]
set area [expr {$groups * $group_width * $row_height / double($units) ** 2}]
puts [format "spares: %d groups of %d cells on a %d x %d grid, %.1f um2, cells at most %.1f um from their region's centre" \
  $groups [llength $cells] $columns $rows $area [expr {$farthest / double($units)}]]
puts "spares: [llength $empty] regions without room: [join $empty { }]"
puts "spares: $displaced cells placed over other cells, which detailed placement moved"
