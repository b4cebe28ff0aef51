source $::env(FLOW_DIR)/settings.tcl
set out [open $::env(OUT) w]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# arrivals are compared without the on-chip variation derates, which the timing budget counts apart
unset_timing_derate

set spef $::env(SPEF)
if {$spef ne "" && [file exists $spef]} {
  # the flow writes its spef a few seconds before the def
  if {[file mtime $spef] < [file mtime $::env(CHECK_DEF)] - 600} { puts $out "#stale\t$spef" }
  read_spef $spef
  puts $out "#parasitics\textracted $spef"
  # a driver of the clock network without parasitics means that the spef belongs to another layout
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] && [sta::is_clock $pin]} { puts $out "#unannotated\t[get_full_name $pin]" }
  }
} else {
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  puts $out "#parasitics\tplacement estimate"
}

# a port net that drives the sinks itself has no tree
set block [ord::get_db_block]
foreach clock {clk_core clk_smp} {
  set net [[$block findBTerm $clock] getNet]
  puts $out "#root_fanout\t$clock\t[llength [$net getITerms]]"
}

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# flops and macro clock pins of clk_core
set count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq $sram_master} continue
  set time [arrival $pin]
  if {$time eq ""} { puts $out "#unclocked\t[get_full_name $pin]"; continue }
  puts $out "[get_full_name $pin]\tflop\t$time"
  incr count
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $sram_master} continue
  foreach name {clk0 clk1} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {![llength $pin]} continue
    set time [arrival $pin]
    if {$time eq ""} { puts $out "#unclocked\t[get_full_name $pin]"; continue }
    puts $out "[get_full_name $pin]\tmacro\t$time"
  }
}
close $out
puts "clock arrivals: $count flops"
