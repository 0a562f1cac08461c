# CHECK_PART flat times the routed block, top its timing model alone in a small top; one corner a session
set part $::env(CHECK_PART)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# worst setup and hold slack of the paths from an input or to an output, inf where none is timed
proc write_port_slacks {file ports} {
  set stream [open $file w]
  foreach port $ports {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set slacks {}
    foreach delay {max min} {
      set worst inf
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
      lappend slacks $worst
    }
    puts $stream "[get_full_name $port] [join $slacks]"
  }
  close $stream
}

if {$part eq "flat"} {
  foreach lib [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}] {
    read_liberty $lib
  }
  read_db $::env(VIEWS_LAYOUT).odb
  read_spef $::env(VIEWS_LAYOUT).spef

  # variation inside the block, as in the functional constraints
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams

  # mean arrival at the registers, measured by the sign-off's helper once the clocks are propagated
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set arrivals {}
  proc arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    set time [mean_clock_arrival $clock]
    dict set ::arrivals $clock $time
    return $time
  }
  read_sdc constraints/views_budgets.sdc
  set_propagated_clock [all_clocks]

  set stream [open $out/arrival_$corner.txt w]
  dict for {clock time} $arrivals {
    puts $stream "$clock $time"
  }
  close $stream
  write_port_slacks $out/flat_$corner.txt [get_ports *]
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# the top: the abstract's pins as ports, each tied to the model's pin of the same name
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_MODEL)
set master [[ord::get_db] findMaster elr]
if {$master eq "NULL"} {
  error "the abstract has no macro elr"
}
set buses {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set stream [open $out/views_top.v w]
puts $stream "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  elr u_elr ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $out/views_top.v
link_design views_top

# pins that the abstract and the model do not share
set stream [open $out/pins_$corner.txt w]
puts $stream "lef [join [lsort $lef_pins]]"
puts $stream "model [join [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells */elr]] {get_name $pin}]]]"
close $stream

# the budgets from the arrivals that the flat block measured at this corner
set arrivals {}
set stream [open $out/arrival_$corner.txt]
foreach line [split [string trim [read $stream]] \n] {
  dict set arrivals {*}$line
}
close $stream
proc arrival {clock} {
  return [dict get $::arrivals $clock]
}
read_sdc constraints/views_budgets.sdc
set_propagated_clock [all_clocks]

# the model's checks at inputs hold the block's variation, but its delays from clock to output are nominal, so
# the top derates the instance's delays as the block derates its cells
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
write_port_slacks $out/top_$corner.txt [get_ports *]
report_worst_slack -max
report_worst_slack -min

# the abstract placed in a top on the common track grid, every pin wired to a top port by the router
if {$::env(CHECK_ROUTE)} {
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
      if {$site eq "" && [$candidate getClass] eq "CORE"} {
        set site [$candidate getName]
      }
    }
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # a multiple of every layer's track pitch, so that the block's pins stay on the top's tracks
  set margin 20.16
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  place_inst -name u_elr -location [list $margin $margin] -orientation R0 -status FIRM
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
  global_route
  detailed_route -output_drc $out/route_drc.rpt

  set unrouted 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set report [open $out/route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set stream [open $out/route.txt w]
  puts $stream "$nets $unrouted $violations"
  close $stream
}
