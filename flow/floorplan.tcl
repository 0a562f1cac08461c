read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# core size from the synthesized netlist
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]

# the base tile cache and the reference cache overlap in x, so the core must
# stack both 84 um columns, their halos and the fabric band
set tall [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set halo $::env(MACRO_HALO)
set band $::env(FABRIC_BAND)
set least_height [expr {2 * $tall + 2 * $halo + $band}]
if {$core_height < $least_height} {
  puts "floorplan: core height raised from [format %.1f $core_height] to $least_height um to stack the SRAM columns"
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN)
set x0 [expr {ceil($margin / $site_width) * $site_width}]
set y0 [expr {ceil($margin / $row_height) * $row_height}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] {format %.3f $value}] \
  -core_area [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]

source flow/scan_swap.tcl
source flow/macros.tcl
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MIN_ROW_WIDTH)
source flow/pins.tcl
source flow/grid.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
