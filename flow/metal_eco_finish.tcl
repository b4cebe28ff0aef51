source $::env(FLOW_DIR)/scenes.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set build_dir $eco_dir
read_def $eco_dir/spliced.def
read_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
foreach name [split [string trim [read [open $eco_dir/changed_nets.txt]]] "\n"] {
  lappend changed_nets [$block findNet $name]
}

# checks of the changed layout
global_connect
check_placement
check_antennas
wiring_check
routing_check $eco_dir/final.drc.rpt

extract_scenes final
report_clock_figures {clk_core clk_smp} [scheduled_registers]
report_slack
report_macro_slack
report_macro_clocks
report_offset_table
report_macro_pin_slew
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators
reread_constraints
report_design_area
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format end > $eco_dir/final.setup.rpt
report_checks -path_delay min -scenes func_ff -group_path_count 10 -format end > $eco_dir/final.hold.rpt

# changed nets: wire, pins and the worst slew at ss
foreach net $changed_nets {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  set worst 0
  foreach term [$net getITerms] {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  puts [format "eco net %-36s %7.1f um, %2d pins, slew %.3f ns" [$net getName] $length [$net getITermCount] $worst]
}
foreach net $changed_nets {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ni {D Q}} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    report_checks -path_delay max -scenes func_ss -through $pin -format end
    report_checks -path_delay min -scenes func_ff -through $pin -format end
  }
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_master] $eco_dir/final.v

# netlist for the equivalence check, without the scan outputs
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells [list $tap_master] $eco_dir/final.func.v
