# spare cells, placed in clusters after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# flip-flops as placed, and the places where no cluster fits
set flops [open $build_dir/spare_flops.tsv w]
foreach inst [$block getInsts] {
  if {![regexp {__s?df|__edf} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $flops [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

# sites from the placed flip-flops, each within the cover distance of a site
set cluster_height [expr {$spare_rows * $row_height}]
puts [exec python3 $::env(FLOW_DIR)/spare_sites.py --flops $build_dir/spare_flops.tsv --blocked $build_dir/spare_blocked.tsv \
  --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}] --cover $spare_cover --cluster $spare_width $cluster_height \
  --out $build_dir/spare_sites.tsv]
set sites {}
set file [open $build_dir/spare_sites.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign $line x y
  lappend sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file

# cells of each cluster, every input on the cluster's tie cell
set tie_cell [$db findMaster $tie_master]
set spares {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_cell spare_${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  set offset 0
  set column [$tie_cell getWidth]
  set row 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low }
      }
      set width [[$inst getMaster] getWidth]
      if {$column + $width > round($spare_width * $dbu)} {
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
  puts [format "spares: cluster %d at %.1f %.1f um, %d cells" $cluster [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $offset]
  incr cluster
}

# the tree builder stops on a flip-flop under dont_touch, so those stay free
foreach inst $spares {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { set_dont_touch [get_cells [$inst getName]] }
}
set_dont_touch [get_nets spare_*_low]
puts "spares: [llength $spares] cells in $cluster clusters"
