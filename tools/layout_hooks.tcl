# steps of the layout flow that only laypnr has a command for; the flow calls them
# by the step's name

# clock trees with a bound on skew, which the builder would otherwise spend on timing, a
# slew aim at the registers, the given cell at the root, and clock gates copied beside
# their registers
proc clock_trees {max_skew max_slew {root_buffer ""}} {
  set root_args [expr {$root_buffer eq "" ? {} : [list -root_buf $root_buffer]}]
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew {*}$root_args -clone_clock_gates
}

# setup repair by steps that change a few cells at a time, each timed; the default
# repair opens with a sizing pass over whole paths, which at global route sized 3,718
# cells up for 12 ends 0.107 ns under the margin
proc narrow_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# repair on the routed database, with extraction and incremental routing each round;
# a round that gains nothing is taken back. Each round's one extraction serves every
# scene, so each side extracts by the rules of the corner at which it is judged: max RC
# for setup at ss and min RC for hold at ff, as extract_scenes and the sign-off do.
proc routed_repair {side margin} {
  global signal_layers rc_rules
  lassign [split $signal_layers -] bottom_layer top_layer
  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  switch $side {
    setup {
      set extract_args [list -ext_model_file [format $rc_rules max]]
      repair_routed_timing -skip_hold -setup_margin $margin -extract_args $extract_args -route_args $route_args
    }
    hold {
      set extract_args [list -ext_model_file [format $rc_rules min]]
      repair_routed_timing -hold_margin $margin -extract_args $extract_args -route_args $route_args
    }
    default { error "routed_repair: no side $side" }
  }
}

# opens, shorts and dangling wires in the routed database
proc wiring_check {} {
  check_wiring
}

# design rule check of the routed database, written to a report
proc routing_check {report} {
  detailed_route -check_only -output_drc $report
}
