source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# cell and macro outlines without the grid
set options {}
foreach control {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5 Layers/mcon Layers/via Layers/via2 Layers/via3 Layers/via4} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
