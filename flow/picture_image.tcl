# pixels of an image that save_image wrote as PPM, as rows of rrggbb words
proc read_picture {path} {
  set file [open $path rb]
  set data [read $file]
  close $file
  file delete $path
  regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
  set offset [string length $header]
  set rows {}
  for {set row 0} {$row < $height} {incr row} {
    binary scan $data @[expr {$offset + $row * $width * 3}]H[expr {$width * 6}] hex
    lappend rows [regexp -all -inline {.{6}} $hex]
  }
  return $rows
}

# layout area in microns drawn at a width in pixels
proc render {area width args} {
  set raw [file rootname $::picture].[pid].ppm
  save_image -area $area -width $width {*}$args $raw
  return [read_picture $raw]
}

# pixel of a layout point, for an image of the given area and size
proc pixel {area width height x y} {
  lassign $area x0 y0 x1 y1
  return [list [expr {int(($x - $x0) / ($x1 - $x0) * $width)}] [expr {int(($y1 - $y) / ($y1 - $y0) * $height)}]]
}

proc fill_box {rows_name x0 y0 x1 y1 colour} {
  upvar $rows_name rows
  set height [llength $rows]
  set width [llength [lindex $rows 0]]
  for {set y [expr {max($y0, 0)}]} {$y <= min($y1, $height - 1)} {incr y} {
    for {set x [expr {max($x0, 0)}]} {$x <= min($x1, $width - 1)} {incr x} {
      lset rows $y $x $colour
    }
  }
}

proc outline_box {rows_name x0 y0 x1 y1 colour} {
  upvar $rows_name rows
  fill_box rows $x0 $y0 $x1 $y0 $colour
  fill_box rows $x0 $y1 $x1 $y1 $colour
  fill_box rows $x0 $y0 $x0 $y1 $colour
  fill_box rows $x1 $y0 $x1 $y1 $colour
}

proc png_chunk {type body} {
  return [binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]]
}

# each pixel as the index of the palette's nearest colour
proc quantize {rows palette} {
  foreach entry $palette {
    scan $entry %2x%2x%2x red green blue
    lappend entries [list $red $green $blue]
  }
  set result {}
  foreach row $rows {
    set indices {}
    foreach pixel $row {
      if {![info exists nearest($pixel)]} {
        scan $pixel %2x%2x%2x red green blue
        set best_distance inf
        set index 0
        foreach entry $entries {
          lassign $entry entry_red entry_green entry_blue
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
    lappend result $indices
  }
  return $result
}

# rows of rrggbb words as true colour, or rows of indices with their palette as an 8-bit palette PNG
proc write_png {path rows {palette {}}} {
  set height [llength $rows]
  set width [llength [lindex $rows 0]]
  set scanlines ""
  if {$palette eq ""} {
    foreach row $rows {
      append scanlines [binary format cuH* 0 [join $row ""]]
    }
    set header [binary format IIccccc $width $height 8 2 0 0 0]
  } else {
    foreach row $rows {
      append scanlines [binary format cucu* 0 $row]
    }
    set header [binary format IIccccc $width $height 8 3 0 0 0]
  }
  set file [open $path wb]
  puts -nonewline $file [binary format H* 89504e470d0a1a0a]
  puts -nonewline $file [png_chunk IHDR $header]
  if {$palette ne ""} {
    puts -nonewline $file [png_chunk PLTE [binary format H* [join $palette ""]]]
  }
  puts -nonewline $file [png_chunk IDAT [zlib compress $scanlines 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}
