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

# unit colours and SRAM labels
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    foreach {prefix label} $sram_labels {
      if {[string match $prefix* $name]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        add_label -position [list $x [expr {$y + 2}]] -anchor "bottom center" -color white -size 9 $label
        if {[regexp {^\\\[(\d+)\\\]} [string range $name [string length $prefix] end] -> index]} {
          add_label -position [list $x [expr {$y - 2}]] -anchor "top center" -color white -size 9 $index
        }
        incr srams
        break
      }
    }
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
puts "$srams SRAMs labelled"

# legend under the die, about 2.6 um a character
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set characters 0
foreach {caption group colour patterns} $legend {
  incr characters [string length $caption]
}
set gap [expr {($die_width - 2.6 * $characters) / ([llength $legend] / 4 - 1)}]
set x 0
foreach {caption group colour patterns} $legend {
  add_label -position [list $x -11] -anchor "left center" -color #$colour -size 9 $caption
  set x [expr {$x + 2.6 * [string length $caption] + $gap}]
}

# Detailed view draws every cell, so the cells of no unit show as grey outlines. Without it, cells under
# a pixel high are left out.
set raw [file rootname $picture].ppm
save_image -area [list -6 -18 [expr {$die_width + 6}] [expr {$die_height + 6}]] -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Blockages/Placement false} \
  -display_option {{Misc/Detailed view} true} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Instances/Pins} false} -display_option {{Misc/Instances/Blockages} false} \
  $raw

# The outlines shade every colour, which makes save_image's own PNG about 700 KB. Each pixel is mapped to
# the nearest colour of a small palette (background, cells of no unit, labels, units, pins on M4 and M5)
# and written as an 8-bit palette PNG of about 40 KB.
set palette [list 000000 $other_colour ffffff]
foreach {caption group colour patterns} $units {
  lappend palette $colour
}
lappend palette bef451 de2060

set file [open $raw rb]
set data [read $file]
close $file
file delete $raw
regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
set offset [string length $header]

set scanlines ""
for {set row 0} {$row < $height} {incr row} {
  binary scan $data @[expr {$offset + $row * $width * 3}]H[expr {$width * 6}] hex
  set indices 0
  foreach pixel [regexp -all -inline {.{6}} $hex] {
    if {![info exists nearest($pixel)]} {
      scan $pixel %2x%2x%2x red green blue
      set best_distance inf
      set index 0
      foreach entry $palette {
        scan $entry %2x%2x%2x entry_red entry_green entry_blue
        set distance [expr {($red - $entry_red) ** 2 + ($green - $entry_green) ** 2 + ($blue - $entry_blue) ** 2}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set nearest($pixel) $index
        }
        incr index
      }
    }
    lappend indices $nearest($pixel)
  }
  append scanlines [binary format cu* $indices]
}

proc png_chunk {type body} {
  return [binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]]
}

set file [open $picture wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [png_chunk PLTE [binary format H* [join $palette ""]]]
puts -nonewline $file [png_chunk IDAT [zlib compress $scanlines 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file
