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

# frozen outline, derived in the plan from the netlist of the RTL freeze
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set halo $::env(MACRO_HALO)
set band $::env(FABRIC_BAND)
set tall [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]

source flow/scan_swap.tcl
source flow/macros.tcl
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MIN_ROW_WIDTH)
source flow/pin_placement.tcl
source flow/grid.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
