# scan shift as a second mode, in which scan_en is data and its tree gets hold repair
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
read_sdc -mode shift constraints/shift.sdc
set_mode func
