set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# wire length of the signal nets on each layer and 2 um tile
set tile [expr {2 * $dbu}]
set columns [expr {int(ceil([$die dx] / double($tile)))}]
set tile_rows [expr {int(ceil([$die dy] / double($tile)))}]
set groups {{M2 M3} {M4 M5} {M6 M7} {M2 M3 M4 M5 M6 M7}}
foreach layer [lindex $groups end] {
  set pitch($layer) [[$tech findLayer $layer] getPitch]
  set total($layer) 0
}

proc add_length {layer column row length} {
  global wire total
  if {[info exists wire($layer,$column,$row)]} {
    set wire($layer,$column,$row) [expr {$wire($layer,$column,$row) + $length}]
  } else {
    set wire($layer,$column,$row) $length
  }
  set total($layer) [expr {$total($layer) + $length}]
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire_object [$net getWire]
  if {$wire_object eq "NULL"} {
    continue
  }
  $decoder begin $wire_object
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && $point ne $previous && [info exists pitch($layer)]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$y0 == $y1} {
          set from [expr {min($x0, $x1)}]
          set to [expr {max($x0, $x1)}]
          set fixed [expr {$y0 / $tile}]
        } else {
          set from [expr {min($y0, $y1)}]
          set to [expr {max($y0, $y1)}]
          set fixed [expr {$x0 / $tile}]
        }
        for {set start $from} {$start < $to} {set start $end} {
          set end [expr {min(($start / $tile + 1) * $tile, $to)}]
          if {$y0 == $y1} {
            add_length $layer [expr {$start / $tile}] $fixed [expr {$end - $start}]
          } else {
            add_length $layer $fixed [expr {$start / $tile}] [expr {$end - $start}]
          }
        }
      }
      set previous $point
    } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
      set previous ""
    }
  }
}

# Use is the wire length over the track length that the layers' pitch gives in a tile, in ten steps
# from dark blue to red.
set scale {10103a 1a2f7a 2048b0 2078d0 20a8b0 30b860 90c830 e8c020 f07818 e02020}
foreach group $groups {
  set colours {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set use 0.0
      foreach layer $group {
        if {[info exists wire($layer,$column,$row)]} {
          set use [expr {$use + $wire($layer,$column,$row) * double($pitch($layer)) / $tile / $tile / [llength $group]}]
        }
      }
      lappend line [lindex $scale [expr {min(int($use * [llength $scale]), [llength $scale] - 1)}]]
    }
    lappend colours $line
  }
  set tile_colours($group) $colours
}

set panel_width 600
set body_height [expr {int(round($panel_width * $die_height / $die_width))}]

# Titles and legends are labels far off the die, each drawn on its own with nothing else shown.
gui::set_display_controls Layers/* visible false
gui::set_display_controls Instances/StdCells/* visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls Instances/Macro visible false
gui::set_display_controls {Misc/Scale bar} visible false
set micron_per_pixel 0.5
set band_count 0

# save_image rounds the height of an area, and the panels must line up to the pixel
proc sized {rows height} {
  set rows [lrange $rows 0 [expr {$height - 1}]]
  while {[llength $rows] < $height} {
    lappend rows [lrepeat [llength [lindex $rows 0]] 000000]
  }
  return $rows
}
proc band {width height labels} {
  global micron_per_pixel band_count
  set y0 [expr {-5000 - 100 * [incr band_count]}]
  foreach {x y colour size text} $labels {
    add_label -position [list [expr {$x * $micron_per_pixel}] [expr {$y0 - $y * $micron_per_pixel}]] \
      -anchor "left center" -color #$colour -size $size $text
  }
  return [sized [render [list 0 [expr {$y0 - $height * $micron_per_pixel}] [expr {$width * $micron_per_pixel}] $y0] $width] $height]
}

# SRAM outlines in die pixels
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set die_area [list 0 0 $die_width $die_height]
proc die_pixel {x y} {
  global die_area panel_width body_height
  return [pixel $die_area $panel_width $body_height $x $y]
}

set panels {}
foreach group $groups {
  set length [expr {([tcl::mathop::+ {*}[lmap layer $group {set total($layer)}]]) / double($dbu) / 1000.0}]
  set tracks 0.0
  foreach layer $group {
    set tracks [expr {$tracks + [$die dx] * double([$die dy]) / $pitch($layer) / $dbu / 1000.0}]
  }
  set caption [expr {[llength $group] == 2 ? "[lindex $group 0] and [lindex $group 1]" : "[lindex $group 0] to [lindex $group end]"}]
  set title [format "%s: %.0f mm of wire, %.0f%% of their tracks" $caption $length [expr {100.0 * $length / $tracks}]]
  puts $title
  set rows [band $panel_width 28 [list 6 14 ffffff 12 $title]]

  # one tile colour for each pixel
  set colours $tile_colours($group)
  set tile_of_column {}
  for {set x 0} {$x < $panel_width} {incr x} {
    lappend tile_of_column [expr {min(int(($x + 0.5) / $panel_width * $die_width / 2.0), $columns - 1)}]
  }
  for {set y 0} {$y < $body_height} {incr y} {
    set line [lindex $colours [expr {min(int(($body_height - 0.5 - $y) / $body_height * $die_height / 2.0), $tile_rows - 1)}]]
    lappend rows [lmap column $tile_of_column {lindex $line $column}]
  }
  set body [lrange $rows 28 end]
  foreach box $srams {
    lassign [die_pixel [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0
    lassign [die_pixel [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] x1 y1
    outline_box body $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}] c0c0c0
  }
  outline_box body 0 0 [expr {$panel_width - 1}] [expr {$body_height - 1}] 808080
  set rows [lrange $rows 0 27]
  lappend rows {*}$body

  # colour scale
  set legend [band $panel_width 36 [list 7 25 ffffff 10 0 158 25 ffffff 10 50% 314 25 ffffff 10 100% \
    350 9 ffffff 10 "of the track length used"]]
  set step 0
  foreach colour $scale {
    fill_box legend [expr {10 + 32 * $step}] 4 [expr {10 + 32 * $step + 31}] 14 $colour
    incr step
  }
  lappend rows {*}$legend
  lappend panels $rows
}

# two panels a row under a title
set picture_rows [band [expr {2 * $panel_width}] 30 [list 6 15 ffffff 14 \
  "Routing of elr ($::env(STAGE).def): signal wire use in 2 um tiles, SRAMs outlined"]]
foreach {left right} $panels {
  foreach left_row $left right_row $right {
    lappend picture_rows [concat $left_row $right_row]
  }
}
write_png $picture $picture_rows
