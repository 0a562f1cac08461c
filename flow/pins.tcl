proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set fabric_pins [ports_matching {m_axi_*}]
set link_pins [ports_matching {desc_* resid_*}]
set sample_pins [ports_matching {rec_*}]
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $fabric_pins && $name ni $link_pins && $name ni $sample_pins} {
    lappend south_pins $name
  }
}

# fabric port along the whole north edge
set_io_pin_constraint -pin_names $fabric_pins -region [format "top:%.3f-%.3f" $x0 $x1]

# descriptors and residuals on the west edge between the base tile cache and the descriptor queue
set_io_pin_constraint -pin_names $link_pins -region [format "left:%.3f-%.3f" [expr {$base_top + $halo}] [expr {$desc_bottom - $halo}]]

# samples on the east edge below the reference cache
set_io_pin_constraint -pin_names $sample_pins -region [format "right:%.3f-%.3f" $y0 [expr {$ref_bottom - $halo}]]

# register slave, clocks, resets and scan on the south edge east of the base tile cache
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" [expr {$base_right + $halo}] $x1]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
