source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1

if {$::env(ROUTE_PART) eq "global"} {
  open_stage 6_cts
  read_scenes
  set_dont_use $dont_use
  set_placement_padding -global -left $place_padding -right $place_padding

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose -congestion_report_file $build_dir/7_1_global.congestion.rpt
  estimate_parasitics -global_routing
  report_slack

  # repair on the global routes
  global_route -start_incremental
  lift_case_analysis
  repair_design
  narrow_setup_repair $setup_margin
  reread_constraints
  set cells_before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  repair_timing -hold -hold_margin $hold_margin
  pad_hold_ends $hold_margin $hold_pad_cell
  report_added_cells "hold repair" $cells_before
  detailed_placement
  global_connect
  global_route -end_incremental

  # diodes alone, since a load gate put on a clock net stands in the tree with its
  # output open
  repair_antennas $diode_master -ratio_margin $antenna_margin -diode_only
  check_antennas
  check_placement

  estimate_parasitics -global_routing
  report_clock_figures {clk_core clk_smp} [scheduled_registers]
  report_slack
  report_offset_table
  report_design_area
  report_checks -path_delay max -scenes func_ss -group_path_count 10 -format end > $build_dir/7_1_global.setup.rpt
  report_checks -path_delay min -scenes func_ff -group_path_count 10 -format end > $build_dir/7_1_global.hold.rpt

  save_stage 7_1_global
} else {
  open_stage 7_1_global
  read_scenes
  set_dont_use $dont_use

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build_dir/7_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas
  wiring_check

  save_stage 7_route
}
