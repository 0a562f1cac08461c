set block [ord::get_db_block]
source $::env(PICTURE_PATCH)

# the patch's own nets, and the nets of release 1.1 that it joins
set used {}
set joined {}
foreach connection $eco1_gates {
  lassign $connection inst pin net
  dict set used $inst 1
  if {[string match eco1_* $net]} {
    dict set own $net 1
  } elseif {![string match clknet* $net]} {
    dict set joined $net 1
  }
}
# groups are drawn in the order of their numbers, so the patch's nets go over the others
foreach name [dict keys $joined] {
  gui::highlight_net $name 0
}
foreach name [dict keys $own] {
  gui::highlight_net $name 2
}

# groups of spare cells, and the used cells
set groups {}
set used_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[^_]+)_} $name -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $used $name]} {
    lappend used_boxes $box
  }
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set area [list -6 -22 [expr {$die_width + 6}] [expr {$die_height + 15}]]
set width 1200
set micron_per_pixel [expr {($die_width + 12) / $width}]
set column [expr {300 * $micron_per_pixel}]

add_label -position [list 0 [expr {$die_height + 10}]] -anchor "left center" -color white -size 14 \
  "Invalidate-all patch on release 1.1 ($::env(STAGE).def): [dict size $used] spare cells of [dict size $groups] groups"
# legend in the drawn colours, which the palette turns into the shown ones
set entries [list "patch nets" 00ffff "release 1.1 nets that it joins" 00ff00 \
  "used spare cells" ffffff "spare groups, outlined" ffffff]
set index 0
foreach {text colour} $entries {
  add_label -position [list [expr {$index * $column + 3}] -8] -anchor "left center" -color #$colour -size 11 $text
  incr index
}

gui::set_display_controls Layers/* visible false
gui::set_display_controls Instances/Physical/* visible false
set rows [render $area $width \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Blockages} false} -display_option {{Misc/Scale bar} false}]
set height [llength $rows]

# background, cell outlines and their shades, labels, the two net groups in the colours that the GUI
# gives highlight groups 0 and 2 (joined nets, then the patch's own), then the outline grey
set drawn {000000 a0a0a4 808080 505052 2d2d2e ffffff 00ff00 00ffff}
set shown {000000 2e2e2e 2e2e2e 222222 161616 ffffff 00e0e0 ff3030}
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

dict for {group box} $groups {
  lassign $box bx0 by0 bx1 by1
  lassign [pixel $area $width $height [expr {$bx0 / 1000.0}] [expr {$by1 / 1000.0}]] x0 y0
  lassign [pixel $area $width $height [expr {$bx1 / 1000.0}] [expr {$by0 / 1000.0}]] x1 y1
  outline_box rows $x0 $y0 $x1 $y1 $outline
}

# used spares as white squares edged in black
set white [lsearch -exact $shown ffffff]
foreach box $used_boxes {
  lassign [pixel $area $width $height [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] x y
  fill_box rows [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}] 0
  fill_box rows [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}] $white
}

write_png $picture $rows $shown
