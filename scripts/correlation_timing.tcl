# setup slack per endpoint, clock arrivals at the registers and the kinds of nets of a routed database,
# timed at the slow corner on the parasitics of CORRELATION_SPEF, with the corners and constraints of the timing ECO
set out $::env(CORRELATION_OUT)
file mkdir $out

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CORRELATION_LAYOUT)

# the port delays count from the mean clock arrival as the constraints find it when they are read, so the
# wires are read first, as the sign-off does, and again behind the constraints
read_spef $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
source flow/shift_mode.tcl
source flow/clock_arrival.tcl
read_spef $::env(CORRELATION_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stream [open $out/unannotated.txt w]
puts $stream $annotation
close $stream
puts [join [lrange [split $annotation \n] 0 1] \n]
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# endpoints, setup at slow and hold at fast
foreach {check delay scene} {setup max slow hold min fast} {
  set stream [open $out/endpoints_$check.txt w]
  puts $stream "endpoint cell clock slack arrival required capture_latency startpoint"
  set count 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    puts $stream [join [list [get_full_name $pin] $cell [get_name [$path target_clk]] [ps [$path slack]] \
      [ps [$path data_arrival_time]] [ps [$path data_required_time]] [ps [$path target_clk_delay]] \
      [get_full_name [$path startpoint]]]]
    incr count
  }
  close $stream
  puts "correlation: $count $check endpoints at $scene"
}

# clock arrivals, early and late, at every register and macro clock pin
set stream [open $out/clock_pins.txt w]
puts $stream "pin cell clock slow_early slow_late fast_early fast_late"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set times {}
  set clock ""
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      lappend times $early $late
    } else {
      lappend times nan nan
    }
  }
  if {$clock eq ""} {
    continue
  }
  puts $stream [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $clock {*}$times]]
}
close $stream

# nets: routed length, pins, driver, clock network, SRAM pins
set stream [open $out/nets.txt w]
puts $stream "net length_um pins driver_cell clock sram_pins"
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set length [ord::dbu_to_microns [$wire getLength]]
  }
  set driver_cell port
  set clock 0
  set srams {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend srams [[$iterm getMTerm] getName]
    }
    if {[$iterm isOutputSignal]} {
      set driver_cell [$master getName]
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [sta::is_clock $pin]} {
        set clock 1
      }
    }
  }
  if {$driver_cell eq "port" && [get_clocks -quiet [$net getName]] ne ""} {
    set clock 1
  }
  puts $stream [join [list [$net getName] [format %.3f $length] [$net getITermCount] $driver_cell $clock \
    [expr {[llength $srams] ? [join [lsort -unique $srams] ,] : "-"}]]]
}
close $stream
puts "correlation: wrote $out"
