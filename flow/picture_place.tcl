set block [ord::get_db_block]

# Units are listed in legend order, and a cell takes the first unit that matches. The colours are those
# that the GUI gives each highlight group, and a0a0a4 is its grey for cell outlines. The legend and the
# palette below repeat them.
set units {
  "upsampling path"      0  00ff00  {u_il_path.*}
  "reference cache"      1  ffff00  {u_tp_path.u_cache.*}
  "interpolation path"   2  00ffff  {u_tp_path.*}
  "fabric port"          3  ff00ff  {u_fabric_port.*}
  "combiner and output"  8  ffa500  {u_combiner.* u_rec_out.* u_bipred_park.*}
}
set other_colour a0a0a4

set sram_labels {
  u_il_path.u_cache.g_memory  base
  u_tp_path.u_cache.u_tags    tags
  u_tp_path.u_cache.g_data    way
  u_bipred_park.halves        park
  u_desc_queue                desc
  u_resid_buf                 resid
}

set matches {}
foreach {caption group colour patterns} $units {
  set cells($caption) 0
  foreach pattern $patterns {
    lappend matches $pattern $caption $group
  }
}
set cells(other) 0
set srams 0
set spares {}
set spare_count 0

# unit colours, groups of spare cells and SRAM labels
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    foreach {prefix label} $sram_labels {
      if {[string match $prefix* $name]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        add_label -position [list $x [expr {$y + 2}]] -anchor "bottom center" -color white -size 11 $label
        if {[regexp {^\\\[(\d+)\\\]} [string range $name [string length $prefix] end] -> index]} {
          add_label -position [list $x [expr {$y - 2}]] -anchor "top center" -color white -size 11 $index
        }
        incr srams
        break
      }
    }
    continue
  }
  if {[string match spare_* $name]} {
    set group [expr {[regexp {^(spare_[^_]+)_} $name -> prefix] ? $prefix : $name}]
    set box [$inst getBBox]
    if {[dict exists $spares $group]} {
      lassign [dict get $spares $group] x0 y0 x1 y1
      dict set spares $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spares $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr spare_count
    continue
  }
  set unit other
  foreach {pattern caption group} $matches {
    if {[string match $pattern $name]} {
      gui::highlight_inst $name $group
      set unit $caption
      break
    }
  }
  incr cells($unit)
}

set legend [concat $units [list other - $other_colour {}]]
foreach {caption group colour patterns} $legend {
  puts [format "%-20s %7d cells, #%s" $caption $cells($caption) $colour]
}
puts "$spare_count spare cells in [dict size $spares] groups marked"
puts "$srams SRAMs labelled"

# Title over the die and the legend under it, in four columns. The image is 1200 pixels wide, and the
# labels are placed in microns, so a column is 300 pixels of the area's width.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set area [list -6 -22 [expr {$die_width + 6}] [expr {$die_height + 15}]]
set width 1200
set micron_per_pixel [expr {($die_width + 12) / $width}]
set column [expr {300 * $micron_per_pixel}]
set line [expr {24 * $micron_per_pixel}]

add_label -position [list 0 [expr {$die_height + 10}]] -anchor "left center" -color white -size 14 \
  "Placement of elr ($::env(STAGE).def): [llength [$block getInsts]] instances, $srams SRAMs"

set entries {}
foreach {caption group colour patterns} $legend {
  lappend entries "$caption $cells($caption)" $colour
}
lappend entries "spare cells $spare_count in [dict size $spares] groups" ffffff
set index 0
foreach {text colour} $entries {
  set x [expr {($index % 4) * $column + 3}]
  set y [expr {-8 - ($index / 4) * $line}]
  add_label -position [list $x $y] -anchor "left center" -color #$colour -size 11 $text
  incr index
}

# Detailed view draws every cell, so the cells of no unit show as grey outlines. Without it, cells under
# a pixel high are left out.
set rows [render $area $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Blockages/Placement false} \
  -display_option {{Misc/Detailed view} true} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Instances/Pins} false} -display_option {{Misc/Instances/Blockages} false} \
  -display_option {{Misc/Scale bar} false}]
set height [llength $rows]

# The outlines shade every colour, which makes save_image's own PNG about 700 KB. Each pixel is mapped to
# the nearest colour of a small palette (background, cells of no unit, labels, units, pins on M4 and M5)
# and written as an 8-bit palette PNG.
set palette [list 000000 $other_colour ffffff]
foreach {caption group colour patterns} $units {
  lappend palette $colour
}
lappend palette bef451 de2060
set rows [quantize $rows $palette]

# each group of spare cells as a white square edged in black, which no unit colour hides
set white [lsearch -exact $palette ffffff]
proc mark {rows_name x y} {
  upvar $rows_name rows
  fill_box rows [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}] 0
  fill_box rows [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}] $::white
}
dict for {group box} $spares {
  lassign $box x0 y0 x1 y1
  mark rows {*}[pixel $area $width $height [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
}
lassign [pixel $area $width $height [expr {2 * $column + 3}] [expr {-8 - $line}]] x y
mark rows [expr {$x - 9}] $y

write_png $picture $rows $palette
