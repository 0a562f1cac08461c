foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(STAGE).def

# the supply mesh would hide the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/$::env(STAGE).png
