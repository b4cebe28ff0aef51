# spare cells, placed in clusters after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# free points on a grid over the core, clear of the macros and their halos
set points {}
set columns 16
set rows 12
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    set free 1
    foreach inst [sram_instances] {
      set box [$inst getBBox]
      set reach [expr {round(($macro_halo + 10) * $dbu)}]
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        set free 0
      }
    }
    if {$free} { lappend points [list $x $y] }
  }
}

# clusters as far apart as the free points allow, starting nearest the core's centre
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first [lindex [lsort -integer -index 0 [lmap point $points {
  list [expr {abs([lindex $point 0] - $center_x) + abs([lindex $point 1] - $center_y)}] {*}$point
}]] 0]
set sites [list [lrange $first 1 2]]
while {[llength $sites] < $spare_clusters} {
  set best ""
  set best_distance -1
  foreach point $points {
    set nearest ""
    foreach site $sites {
      set distance [expr {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $best_distance} {
      set best_distance $nearest
      set best $point
    }
  }
  lappend sites $best
}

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
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low }
      }
      $inst setLocation [expr {$x + ($offset % 6) * round(6 * $dbu)}] [expr {$y + ($offset / 6) * round($row_height * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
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
