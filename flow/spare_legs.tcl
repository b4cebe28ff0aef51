# route over which each cell drives one spare input within the slew budget at ss
set leg_route {}
set file [open $::env(FLOW_DIR)/leg_reach.tsv]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set leg_route [lindex $line 0] [lindex $line 1]
}
close $file

# same-function cells by drive, to upsize a weak driver within its family
set family {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} [$master getName] -> base drive]} {
      dict lappend family $base [list $drive $master]
    }
  }
}

proc kind_of {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
  return $kind
}

proc d_driver {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# the smallest cell of the driver's family that reaches route um, or the largest
proc upsize_driver {driver route} {
  global family leg_route
  if {![regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} [[$driver getMaster] getName] -> base drive]} { return 0 }
  set choice ""
  foreach entry [lsort -integer -index 0 [dict get $family $base]] {
    lassign $entry size master
    if {$size <= $drive} continue
    set choice $master
    if {[dict get $leg_route [kind_of $master]] >= $route} break
  }
  if {$choice eq ""} { return 0 }
  $driver setDoNotTouch 0
  $driver swapMaster $choice
  set_dont_touch [get_cells [$driver getName]]
  return 1
}

proc logic_driver {flop} {
  global leg_route
  set driver [d_driver $flop]
  if {$driver eq "" || [[$driver getMaster] isBlock]} { return "" }
  if {[regexp {__s?df|__edf|__s?dlclkp|__dl} [[$driver getMaster] getName]]} { return "" }
  if {![dict exists $leg_route [kind_of [$driver getMaster]]]} { return "" }
  return $driver
}

# after repair, a flip-flop's D driver that reaches less than the way to its nearest spare
# of an inverting kind is upsized, since repair and power recovery size drivers down
proc hold_spare_legs {} {
  global leg_route spare_inverting spare_route_ratio spare_route_local
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind] && $kind in $spare_inverting} {
      set box [$inst getBBox]
      dict lappend spares $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set upsized 0
  set short 0
  set strong [expr {($::spare_reach + $spare_route_local) * $spare_route_ratio}]
  foreach inst [$block getInsts] {
    if {![regexp {__s?df|__edf} [[$inst getMaster] getName]]} continue
    set driver [logic_driver $inst]
    if {$driver eq "" || [dict get $leg_route [kind_of [$driver getMaster]]] >= $strong} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach kind $spare_inverting {
      set nearest ""
      foreach point [dict get $spares $kind] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
    set route [expr {($farthest / double($dbu) + $spare_route_local) * $spare_route_ratio}]
    if {[dict get $leg_route [kind_of [$driver getMaster]]] >= $route} continue
    incr upsized [upsize_driver $driver $route]
    if {[dict get $leg_route [kind_of [$driver getMaster]]] < $route} { incr short }
  }
  puts "spare legs: $upsized flip-flop D drivers upsized to reach their nearest spares, $short still short"
}
