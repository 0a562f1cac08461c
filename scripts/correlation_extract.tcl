# a routed database extracted as the finishing and timing ECO stages extract it, into CORRELATION_SPEF
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CORRELATION_LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/extract.tcl
extract_wires $::env(CORRELATION_SPEF)
