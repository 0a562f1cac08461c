foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(BUILD)/floorplan.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# routability-driven placement reads the same capacity as the global router
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first placement from seeded places, then scan chains by location
source flow/place_seed.tcl
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place
source flow/scan_stitch.tcl

# timing-driven placement with the chains in place
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -incremental

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source flow/timing_report.tcl
write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v

# congestion estimate by global routing, not kept in the database
global_route -verbose -allow_congestion
