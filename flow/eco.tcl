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

# misses left on the extracted wires are repaired and routed again, rounds that gain
# nothing are taken back; hold is repaired once the case analysis stands again
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set extract_args [list -ext_model_file [format $rc_rules max]]
set cells_before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_routed_timing -skip_hold -setup_margin 0 -extract_args $extract_args -route_args $route_args
reread_constraints
extract_scenes 8_eco.setup
if {[worst_slack min] < 0} {
  repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
}
report_added_cells "eco" $cells_before
check_antennas
check_wiring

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
