source $::env(FLOW_DIR)/setup.tcl
set stage $::env(CHECK_STAGE)
open_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  global failures
  puts "check: $text"
  lappend failures $text
}

# every object that the constraints name exists
namespace eval matched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::matched::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::matched::COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_constraints $::env(CHECK_SDC)} message]} { fail "constraints: $message" }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::matched::$command ::$command
}

# every endpoint is timed, by a clock or at least by a delay bound
with_output_to_variable setup_report {check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup reports unclocked registers, clock or loop faults"
}
with_output_to_variable endpoint_report {check_setup -verbose -unconstrained_endpoints}
set unbounded {}
foreach line [split $endpoint_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set objects [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]
  if {![llength $objects]} { lappend unbounded $pin; continue }
  with_output_to_variable path_report {report_checks -to $objects -path_delay max -format end}
  if {![regexp {\((MET|VIOLATED)\)} $path_report]} { lappend unbounded $pin }
}
if {[llength $unbounded]} {
  fail "[llength $unbounded] endpoints have no timing check or delay bound, such as [lindex $unbounded 0]"
}

# macros inside the core, apart, unturned or mirrored about x, and fixed
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [sram_instances] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 14} { fail "[expr {[llength $macro_boxes] / 2}] srams found, 7 expected" }

# every supply pin is on a supply net and every supply net is joined
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$term getSigType]} {
      fail "[$inst getName]/[[$term getMTerm] getName] is not on a supply net"
    }
  }
}
# before legalization the cells are not on their rails yet, so only the grid is joined
set grid_stage [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_stage} message]} { fail "grid of $net: $message" }
}

# netlist for the equivalence check, without the scan outputs
if {[info exists ::env(CHECK_NETLIST)]} {
  foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
  }
  write_verilog -remove_cells [list $tap_master] $::env(CHECK_NETLIST)
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: $stage with [file tail $::env(CHECK_SDC)] passed"
