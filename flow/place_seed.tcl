# Each cell starts near where its unit stood in release 1.1's placement, spread by PLACE_SEED_SPREAD
# times the unit's spread there. From the placer's own start the upsampling path split in two.
source $::env(PLACE_SEEDS)
set seeds [dict create {*}$place_seeds]
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set x_low [expr {[$core xMin] / double($micron)}]
set x_high [expr {[$core xMax] / double($micron) - 1.0}]
set y_low [expr {[$core yMin] / double($micron)}]
set y_high [expr {[$core yMax] / double($micron) - 1.0}]
set spread $::env(PLACE_SEED_SPREAD)
expr {srand(1)}

proc seed_gauss {} {
  set u [expr {max(rand(), 1e-12)}]
  return [expr {sqrt(-2.0 * log($u)) * cos(6.283185307 * rand())}]
}

# a cell takes the deepest unit of its name that the table holds
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst isBlock]} {
    continue
  }
  set parts [lrange [split [string map {\\ {}} [$inst getName]] .] 0 end-1]
  set key .
  for {set level [llength $parts]} {$level > 0} {incr level -1} {
    set candidate [join [lrange $parts 0 [expr {$level - 1}]] .]
    if {[dict exists $seeds $candidate]} {
      set key $candidate
      break
    }
  }
  lassign [dict get $seeds $key] count x y spread_x spread_y
  set x [expr {min(max($x + $spread * $spread_x * [seed_gauss], $x_low), $x_high)}]
  set y [expr {min(max($y + $spread * $spread_y * [seed_gauss], $y_low), $y_high)}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  incr seeded
}
puts "place seed: $seeded cells started from [dict size $seeds] units"
