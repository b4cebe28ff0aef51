source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_scenes
set_dont_use $dont_use

set block [ord::get_db_block]
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set changed_insts {}
set changed_nets {}

# metal fill comes out for the new wires, and the finish draws it again
set fill_shapes [llength [$block getFills]]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
puts "eco: $fill_shapes metal fill shapes removed"

global_route -start_incremental

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  return $nets
}

# the patch's commands: a register takes another master under its own name, keeping its
# place and connections until it is placed again
proc eco_swap {name master_name} {
  global block changed_insts changed_nets
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco_swap: no instance $name or master $master_name" }
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_swap: $master_name has no pin $pin of $old_master" }
    $iterm connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend changed_insts $name
  lappend changed_nets {*}[signal_nets $inst]
  puts "eco: $name from $old_master to $master_name"
}

proc eco_connect {name pin net_name} {
  global block changed_nets
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "eco_connect: no instance $name or net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} { error "eco_connect: $name/$pin is missing or connected" }
  $iterm connect $net
  lappend changed_nets $net_name
  puts "eco: $name/$pin to $net_name"
}

source $::env(ECO_PATCH)
global_connect

# placement of the changed cells
# each changed cell takes the nearest spot in its own row or the rows next to it that
# holds only filler cells, and those fillers alone are removed
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set search_sites 60
set search_rows 2

proc is_filler {inst} {
  global fill_masters
  expr {[[$inst getMaster] getName] in $fill_masters}
}

proc row_at {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { return $row }
  }
  return "NULL"
}

# instances that overlap the span from x1 to x2 in the row at y
proc overlapping {y x1 x2 nearby} {
  set found {}
  foreach inst $nearby {
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x2 && [$box xMax] > $x1} { lappend found $inst }
  }
  return $found
}

proc place_changed {name} {
  global block site_step row_step search_sites search_rows nearby
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set others [lsearch -all -inline -not -exact $nearby $inst]

  set best ""
  for {set row_offset 0} {$row_offset <= $search_rows} {incr row_offset} {
    foreach y [lsort -unique [list [expr {$y0 - $row_offset * $row_step}] [expr {$y0 + $row_offset * $row_step}]]] {
      set row [row_at $y]
      if {$row eq "NULL"} continue
      set row_box [$row getBBox]
      for {set step 0} {$step <= $search_sites} {incr step} {
        foreach x [lsort -unique [list [expr {$x0 - $step * $site_step}] [expr {$x0 + $step * $site_step}]]] {
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
          set covered [overlapping $y $x [expr {$x + $width}] $others]
          set blocked 0
          foreach other $covered {
            if {![is_filler $other]} { set blocked 1; break }
          }
          if {$blocked} continue
          set cost [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient] $covered] }
        }
      }
    }
  }
  if {$best eq ""} { error "eco: no room for $name within $search_sites sites and $search_rows rows" }

  lassign $best cost x y orient covered
  foreach filler $covered {
    set nearby [lsearch -all -inline -not -exact $nearby $filler]
    odb::dbInst_destroy $filler
  }
  # a row's orientation gives the cell's, kept mirrored or not about the vertical axis
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  set orient [dict get {R0 {R0 MY} MX {MX R180}} $orient]
  $inst setOrient [lindex $orient $flipped]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s placed at (%.2f %.2f), %.2f um from its old place, %d fillers removed" $name \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [expr {double($cost) / [$block getDbUnitsPerMicron]}] [llength $covered]]
}

# cells around the changed ones, gathered once
set window {}
foreach name $changed_insts {
  set box [[$block findInst $name] getBBox]
  if {$window eq ""} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $window x1 y1 x2 y2
    set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $window x1 y1 x2 y2
set reach_x [expr {($search_sites + 40) * $site_step}]
set reach_y [expr {($search_rows + 1) * $row_step}]
set nearby {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] >= $x1 - $reach_x && [$box xMin] <= $x2 + $reach_x && [$box yMax] >= $y1 - $reach_y && [$box yMin] <= $y2 + $reach_y} {
    lappend nearby $inst
  }
}

foreach name $changed_insts { place_changed $name }
check_placement

# wires of the changed nets are drawn again
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed_nets] nets to route: $changed_nets"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/8_eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas
wiring_check

# timing of the patched layout; repair runs only where the change left a miss
extract_scenes 8_eco.before
report_slack
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators
reread_constraints
if {[worst_slack max] < 0} { routed_repair setup 0 }
if {[worst_slack min] < 0} { routed_repair hold $hold_margin }
report_added_cells "eco" $cells_before

extract_scenes 8_eco
report_clock_figures {clk_core clk_smp} [scheduled_registers]
report_slack
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators
reread_constraints
report_design_area

save_stage 8_eco
