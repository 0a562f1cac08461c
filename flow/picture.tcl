foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$::env(BUILD)/$::env(STAGE).png"}]

# Highlight groups and labels work only in the GUI. It runs hidden here and returns when the script ends.
if {$::env(STAGE) eq "place"} {
  gui::show "source [file join [file dirname [info script]] picture_place.tcl]" false
} else {
  # the supply mesh would hide the cells
  set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
}
