source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
open_stage 7_route
read_scenes
set_dont_use $dont_use
set_placement_padding -global -left $place_padding -right $place_padding

extract_scenes 8_eco.before
report_slack
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators

# misses left on the extracted wires, then hold once the case analysis stands again
set cells_before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
routed_repair setup $setup_guard
reread_constraints
extract_scenes 8_eco.setup
if {[worst_slack min] < 0} {
  routed_repair hold $hold_margin
}
report_added_cells "eco" $cells_before
check_antennas
wiring_check

# the router puts its antenna cells in without padding, which only the tie cells need
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
check_placement

extract_scenes 8_eco
report_clock_figures {clk_core clk_smp} [scheduled_registers]
report_slack
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators
reread_constraints
report_design_area

save_stage 8_eco
