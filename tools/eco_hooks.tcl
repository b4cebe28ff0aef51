# routing of a metal-only change in a copy that holds every other wire: timing plays no
# part, and antennas are cured by metal bridges alone, since no cell may be added
proc eco_detailed_route {report bottom_layer top_layer} {
  detailed_route -no_timing -bridge_antennas -output_drc $report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
}
