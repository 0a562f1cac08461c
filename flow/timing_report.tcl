proc path_slack {path} {
  return [sta::time_sta_ui [$path slack]]
}

# worst setup slack of the paths through any of the pins, from or to any of the ports
proc worst_setup_slack {pins ports} {
  set searches {}
  if {[llength $pins]} {
    lappend searches [list -through $pins]
  }
  if {[llength [get_ports -quiet $ports]]} {
    lappend searches [list -from [get_ports $ports]] [list -to [get_ports $ports]]
  }
  set worst ""
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [path_slack $path] < $worst} {
        set worst [path_slack $path]
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
}

proc unit_of {name} {
  set parts [split $name .]
  return [expr {[llength $parts] > 2 ? [join [lrange $parts 0 1] .] : [llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

report_worst_slack -max
report_tns

# position loop and fabric port on their own lines
puts "position loop worst setup slack: [worst_setup_slack [get_pins -quiet u_il_path.u_pos_gen.*/*] {}]"
puts "fabric port worst setup slack: [worst_setup_slack [get_pins -quiet u_fabric_port.*/*] m_axi_*]"

# worst endpoints with their start points and units
puts "worst setup paths: slack, start unit, end unit, start point, end point"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] 0 29] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  puts [format "  %8.1f  %-28s %-28s %s -> %s" [path_slack $path] [unit_of $start] [unit_of $end] $start $end]
}
