# instances of a master whose names match a pattern, in name order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect_count {what insts count} {
  if {[llength $insts] != $count} {
    error "macros: expected $count $what SRAMs, found [llength $insts]"
  }
}

# lower left corner in core coordinates, on the site and row grid
proc put_macro {inst x y orientation} {
  set x [expr {$::x0 + round($x / $::site_width) * $::site_width}]
  set y [expr {$::y0 + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# pairs whose pins face each other across a shared channel, from x eastwards;
# returns the x after the last pair
proc put_facing_pairs {insts x y} {
  foreach {west east} $insts {
    put_macro $west $x $y MY
    set x [expr {$x + [macro_width $west] + $::env(PIN_CHANNEL)}]
    put_macro $east $x $y R0
    set x [expr {$x + [macro_width $east] + 2 * $::env(MACRO_HALO)}]
  }
  return $x
}

set base_cache [find_macros fakeram_256x128 u_il_path.*]
set ref_tags [find_macros fakeram_256x128 u_tp_path.*tag*]
set ref_ways {}
foreach inst [find_macros fakeram_256x128 u_tp_path.*] {
  if {![string match *tag* [$inst getName]]} {
    lappend ref_ways $inst
  }
}
set desc_queue [find_macros fakeram7_64x256 u_desc_queue.*]
set resid_buffer [find_macros fakeram_256x64 u_resid_buf.*]
set park [find_macros fakeram7_256x32 u_bipred_park.*]
expect_count "base tile cache" $base_cache 6
expect_count "reference tag" $ref_tags 1
expect_count "reference data" $ref_ways 4
expect_count "descriptor queue" $desc_queue 1
expect_count "residual buffer" $resid_buffer 1
expect_count "bi-prediction park" $park 2

# base tile cache: south-west, flush with the south and west edges
set base_east [put_facing_pairs $base_cache 0 0]

# reference cache: north-east under the fabric band, tag pins facing west
# into the lookup logic, data ways in facing pairs up to the east edge
set ref_width [expr {[macro_width [lindex $ref_tags 0]] + 2 * $halo}]
foreach inst $ref_ways {
  set ref_width [expr {$ref_width + [macro_width $inst]}]
}
set ref_width [expr {$ref_width + 2 * $::env(PIN_CHANNEL) + 2 * $halo}]
set ref_x [expr {$core_width - $ref_width}]
set ref_y [expr {$core_height - $band - $tall}]
put_macro [lindex $ref_tags 0] $ref_x $ref_y R0
put_facing_pairs $ref_ways [expr {$ref_x + [macro_width [lindex $ref_tags 0]] + 2 * $halo}] $ref_y

# descriptor queue and residual buffer: north-west under the band, pins facing east
set desc [lindex $desc_queue 0]
set resid [lindex $resid_buffer 0]
put_macro $desc 0 [expr {$core_height - $band - [macro_height $desc]}] MY
put_macro $resid [expr {[macro_width $desc] + $::env(PIN_CHANNEL)}] [expr {$core_height - $band - [macro_height $resid]}] MY

# park: south-east under the reference cache, pins facing west to the
# combiner, with a strip for the output slice at the east edge
set park_width [macro_width [lindex $park 0]]
set park_height [macro_height [lindex $park 0]]
set park_y [expr {($ref_y - $halo - $park_height) / 2}]
set park_x [expr {$core_width - $::env(OUTPUT_STRIP) - $park_width}]
put_macro [lindex $park 1] $park_x $park_y R0
put_macro [lindex $park 0] [expr {$park_x - $::env(PIN_CHANNEL) - $park_width}] $park_y R0
