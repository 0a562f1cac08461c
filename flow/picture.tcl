foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$::env(BUILD)/$::env(STAGE).png"}]
set kind [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : ($::env(STAGE) eq "place" ? "place" : "routing")}]
set scripts [file dirname [info script]]
source $scripts/picture_image.tcl

# Highlight groups and labels work only in the GUI. It runs hidden here and returns when the script ends.
gui::show "source $scripts/picture_$kind.tcl" false
