# extraction with the rules' capacitance scaled by layer and the vias' resistance set per cut, both
# fitted to the sign-off's extraction of route-12 (run record corr-2); the technology's own via
# resistance is put back afterwards, so that the database keeps the platform's values
proc extract_wires {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} $::env(RC_VIA_RESISTANCE) {
    lappend kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RC_RULES)
  foreach {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_spef $spef
}

# the port budgets count from the mean clock arrival that the constraints find when they are read, so
# they are read again once the clock tree or its wires change
proc read_constraints {} {
  read_sdc -mode func constraints/func.sdc
  set_mode shift
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
}

# a net's reduced model keeps the output load that it had, so the wires are read again behind the constraints
proc read_wires {spef} {
  read_spef $spef
  read_constraints
  read_spef $spef
}
