set block [ord::get_db_block]

# Each tree is walked from its port through buffers, inverters and clock gates. A net that drives a flop
# or an SRAM is a leaf net. Any other is a trunk, either the clock's own or one behind a clock gate.
set clocks {clk_core clk_ctrl}
set gate_cells {}
set buffer_cells {}
foreach clock $clocks {
  set sinks($clock) 0
  set gates($clock) 0
  set buffers($clock) 0
  set queue [list [list [$block findNet $clock] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        incr gates($clock)
        lappend gate_cells [$inst getBBox]
        set behind 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers($clock)
        lappend buffer_cells [$inst getBBox]
        set behind $gated
      } else {
        incr sinks($clock)
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $behind]
        }
      }
    }
    if {$leaf} {
      set class "$clock leaf"
    } elseif {$gated} {
      set class gated
    } else {
      set class "$clock trunk"
    }
    lappend nets($class) [$net getName]
  }
  puts [format "%s: %d sinks, %d clock gates, %d buffers and inverters" $clock $sinks($clock) $gates($clock) $buffers($clock)]
}

# Highlight groups are drawn in the order of their numbers, so trunks go over leaves. Each group is
# drawn in its own colour, which the palette at the end shows in the colour of the legend: leaves dim,
# trunks bright.
set classes {
  "clk_core leaf"   0  00ff00  3c8c3c
  "clk_ctrl leaf"   2  00ffff  4664b4
  gated             3  ff00ff  ff8c00
  "clk_core trunk"  4  ff0000  ffff00
  "clk_ctrl trunk"  7  0000ff  00ffff
}
foreach {class group drawn shown} $classes {
  if {![info exists nets($class)]} {
    set nets($class) {}
  }
  foreach name $nets($class) {
    gui::highlight_net $name $group
  }
  puts [format "%-15s %5d nets" $class [llength $nets($class)]]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set area [list -6 -22 [expr {$die_width + 6}] [expr {$die_height + 15}]]
set width 1200
set micron_per_pixel [expr {($die_width + 12) / $width}]
set column [expr {300 * $micron_per_pixel}]
set line [expr {24 * $micron_per_pixel}]

add_label -position [list 0 [expr {$die_height + 10}]] -anchor "left center" -color white -size 14 \
  "Clock trees of elr ($::env(STAGE).def): clk_core $sinks(clk_core) sinks, clk_ctrl $sinks(clk_ctrl) sinks"

# legend in the drawn colours, which the palette turns into the shown ones
set entries [list \
  "clk_core trunk" ff0000 \
  "clk_ctrl trunk" 0000ff \
  "trunks behind clock gates" ff00ff \
  "clock gates [expr {$gates(clk_core) + $gates(clk_ctrl)}]" ffffff \
  "clk_core leaf nets" 00ff00 \
  "clk_ctrl leaf nets" 00ffff \
  "buffers and inverters [expr {$buffers(clk_core) + $buffers(clk_ctrl)}]" ffffff]
set index 0
foreach {text colour} $entries {
  set x [expr {($index % 4) * $column + 3}]
  set y [expr {-8 - ($index / 4) * $line}]
  add_label -position [list $x $y] -anchor "left center" -color #$colour -size 11 $text
  incr index
}

# Wires of other nets and the supply are hidden. Detailed view draws every cell as a grey outline, which
# the palette dims.
gui::set_display_controls Layers/* visible false
gui::set_display_controls Instances/Physical/* visible false
set rows [render $area $width \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Blockages} false} -display_option {{Misc/Scale bar} false}]
set height [llength $rows]

# Drawn and shown colours: background, cell outlines and their shades, labels, the classes. Every grey
# is dimmed, and the SRAMs and the die are outlined again in a grey of their own.
set drawn {000000 a0a0a4 808080 505052 2d2d2e ffffff}
set shown {000000 2e2e2e 2e2e2e 222222 161616 ffffff}
foreach {class group drawn_colour shown_colour} $classes {
  lappend drawn $drawn_colour
  lappend shown $shown_colour
}
set rows [quantize $rows $drawn]
lappend shown 909090
set outline [expr {[llength $shown] - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [pixel $area $width $height [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]] x0 y0
    lassign [pixel $area $width $height [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]] x1 y1
    outline_box rows $x0 $y0 $x1 $y1 $outline
  }
}
lassign [pixel $area $width $height 0 $die_height] x0 y0
lassign [pixel $area $width $height $die_width 0] x1 y1
outline_box rows $x0 $y0 $x1 $y1 $outline

# the clocks' own trunks two pixels wide
set trunks {}
foreach class {"clk_core trunk" "clk_ctrl trunk"} {
  lappend trunks [expr {[lsearch -exact $classes $class] / 4 + 6}]
}
set widened {}
set y 0
foreach row $rows {
  foreach index $trunks {
    foreach x [lsearch -all -exact $row $index] {
      lappend widened [expr {$x + 1}] $y $index $x [expr {$y + 1}] $index
    }
  }
  incr y
}
foreach {x y index} $widened {
  fill_box rows $x $y $x $y $index
}

# clock gates as white squares edged in black, buffers and inverters as white dots
set white [lsearch -exact $shown ffffff]
foreach box $buffer_cells {
  lassign [pixel $area $width $height [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] x y
  fill_box rows $x $y [expr {$x + 1}] [expr {$y + 1}] $white
}
proc mark {rows_name x y} {
  upvar $rows_name rows
  fill_box rows [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}] 0
  fill_box rows [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}] $::white
}
foreach box $gate_cells {
  mark rows {*}[pixel $area $width $height [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
lassign [pixel $area $width $height [expr {3 * $column + 3}] -8] x y
mark rows [expr {$x - 7}] $y
lassign [pixel $area $width $height [expr {2 * $column + 3}] [expr {-8 - $line}]] x y
fill_box rows [expr {$x - 7}] $y [expr {$x - 6}] [expr {$y + 1}] $white

write_png $picture $rows $shown
