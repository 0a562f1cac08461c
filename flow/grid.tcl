add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh; the M9 straps are the
# block's supply pins. M5 and M6 run over the SRAMs, which block only M1 to M4.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 runs parallel to M8, so it reaches the mesh through narrow M7 straps centred under the
# M9 straps; a via stack from M6 to M9 leaves M7 pads wider than the 0.64 um that M7 allows,
# and pdngen's V6 arrays stand closer than the 45 nm that V6 needs without a cut pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 21.6 -offset 4.528
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, crossed by the M5 straps
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE -grid_over_boundary \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
