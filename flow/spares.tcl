# spare cells, placed in clusters after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source $::env(FLOW_DIR)/spare_legs.tcl

# a flip-flop's D driver that reaches less than spare_leg_route um of route is upsized
# within its family and kept from being sized down again
set upsized 0
foreach inst [$block getInsts] {
  if {![regexp {__s?df|__edf} [[$inst getMaster] getName]]} continue
  set driver [logic_driver $inst]
  if {$driver eq "" || [dict get $leg_route [kind_of [$driver getMaster]]] >= $spare_leg_route} continue
  incr upsized [upsize_driver $driver $spare_leg_route]
}
puts "spares: $upsized flip-flop D drivers upsized to reach $spare_leg_route um of route"

# flip-flops as placed, each with the distance within which its cluster must stand
proc placed_reach {route} {
  global spare_reach spare_route_ratio spare_route_local
  expr {min($spare_reach, $route / $spare_route_ratio - $spare_route_local)}
}
set flops [open $build_dir/spare_flops.tsv w]
foreach inst [$block getInsts] {
  if {![regexp {__s?df|__edf} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set reach [placed_reach [dict get $leg_route [kind_of [$inst getMaster]]]]
  set driver [d_driver $inst]
  if {$driver ne "" && [dict exists $leg_route [kind_of [$driver getMaster]]]} {
    set reach [expr {min($reach, [placed_reach [dict get $leg_route [kind_of [$driver getMaster]]]])}]
  }
  set small [expr {max($spare_cover_least, $reach - $spare_small_margin)}]
  puts $flops [format "%.3f %.3f %.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $spare_cover $small]
}
close $flops

set blocked [open $build_dir/spare_blocked.tsv w]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  puts $blocked [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu) - $macro_halo}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
close $blocked

# soft blockages keep logic out of the macro channels, where a cluster stands only when
# a flip-flop there has no room nearer
set avoided [open $build_dir/spare_avoided.tsv w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $avoided [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $avoided

# sites from the placed flip-flops, full clusters within the common reach and small ones
# within each flip-flop's own reach
set cluster_height [expr {$spare_rows * $row_height}]
puts [exec python3 $::env(FLOW_DIR)/spare_sites.py --flops $build_dir/spare_flops.tsv --blocked $build_dir/spare_blocked.tsv \
  --avoided $build_dir/spare_avoided.tsv --edge-tie $spare_edge_tie \
  --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}] --cluster $spare_width $cluster_height --small $spare_small_width $row_height \
  --out $build_dir/spare_sites.tsv]
set sites {}
set file [open $build_dir/spare_sites.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign $line x y count size
  lappend sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $size]
}
close $file

# cells of each cluster, every input on the cluster's tie cell
set tie_cell [$db findMaster $tie_master]
set spares {}
set cluster 0
foreach site $sites {
  lassign $site x y size
  if {$size eq "full"} {
    set mix $spare_mix
    set cluster_width $spare_width
  } else {
    set mix $spare_small_mix
    set cluster_width $spare_small_width
  }
  set tie [odb::dbInst_create $block $tie_cell spare_${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  set offset 0
  set column [$tie_cell getWidth]
  set row 0
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low }
      }
      set width [[$inst getMaster] getWidth]
      if {$column + $width > round($cluster_width * $dbu)} {
        set column 0
        incr row
      }
      $inst setLocation [expr {$x + $column}] [expr {$y + $row * round($row_height * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr column $width
      incr offset
    }
  }
  puts [format "spares: %s cluster %d at %.1f %.1f um, %d cells" $size $cluster [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $offset]
  incr cluster
}

# the tree builder stops on a flip-flop under dont_touch, so those stay free
foreach inst $spares {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { set_dont_touch [get_cells [$inst getName]] }
}
set_dont_touch [get_nets spare_*_low]
puts "spares: [llength $spares] cells in $cluster clusters"
