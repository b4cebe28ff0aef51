source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# signal and clock wires, without the supply grid and the metal fill
set options {}
foreach control {Nets/Power Nets/Ground {Shape Types/Fills}} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
