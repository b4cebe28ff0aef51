source $::env(FLOW_DIR)/scenes.tcl
open_stage 5_place
read_scenes

set_dont_use $dont_use
set_placement_padding -global -left $place_padding -right $place_padding

# trees
estimate_parasitics -placement
clock_trees $clock_max_skew $clock_max_slew $clock_root_buffer

# clk_smp tree level with clk_core
# in shift and capture both clock pins carry the tester clock and the fifo's clk_smp
# words reach clk_core registers, so a chain of clock buffers at the clk_smp root
# brings that tree level with clk_core; the bare tree, 1.7 ns earlier at ss, took
# 2.8 ns of delay cells on those paths from hold repair, out of func setup
set core_mean [mean [clock_arrivals clk_core func_ss]]
set smp_port [get_ports clk_smp]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set smp_box [[[ord::get_db_block] findBTerm clk_smp] getBBox]
set smp_location [list [expr {double([$smp_box xMax]) / $dbu + 10}] [expr {double([$smp_box yMin]) / $dbu}]]
set smp_delays {}
while {[mean [clock_arrivals clk_smp func_ss]] < $core_mean - $clock_match_tolerance} {
  lappend smp_delays [insert_buffer -net [get_nets -of_objects $smp_port] -buffer_cell $clock_match_buffer \
    -location $smp_location -buffer_name clk_smp_delay -net_name clk_smp_delay]
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $smp_delays]} { set_dont_touch $smp_delays }
puts "clk_smp: [llength $smp_delays] buffers at the root, mean arrival at ss [format %.3f [mean [clock_arrivals clk_smp func_ss]]] ns against [format %.3f $core_mean] ns"

apply_skew_schedule

# the ports get their buffers behind the tree, which ahead of it came out 0.7 ns later
buffer_ports

# sram pin drivers
# each sram address and mask pin gets a strong driver just outside the halo, kept from
# being sized down, because these pins carry a 40 ps slew limit that nothing meets at ss
set drivers {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {![regexp $macro_pin_names [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    lassign [$term getAvgXY] ok x y
    set edges [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
      [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set reach [expr {round(($macro_halo + 1) * $dbu)}]
    switch $side {
      left { set x [expr {[$box xMin] - $reach - 5 * $dbu}] }
      right { set x [expr {[$box xMax] + $reach}] }
      bottom { set y [expr {[$box yMin] - $reach - 3 * $dbu}] }
      top { set y [expr {[$box yMax] + $reach}] }
    }
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    lappend drivers [insert_buffer -load_pins $pin -buffer_cell $macro_pin_driver \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_drive -net_name sram_drive]
  }
}
set_dont_touch $drivers
# hold repair would otherwise put its delay cells between a driver and its pin
set_dont_touch [get_nets sram_drive*]
puts "sram pins: [llength $drivers] drivers at the halo edge"
detailed_placement

# constraints behind the tree
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
report_clock_figures {clk_core clk_smp} [scheduled_registers]

# repair
lift_case_analysis
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $setup_margin
source $::env(FLOW_DIR)/spare_legs.tcl
hold_spare_legs
reread_constraints
set cells_before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
pad_hold_ends $hold_margin $hold_pad_cell
detailed_placement
optimize_mirroring
global_connect
check_placement

# reports
estimate_parasitics -placement
report_clock_figures {clk_core clk_smp} [scheduled_registers]
report_added_cells "hold repair" $cells_before
report_slack
report_offset_table
report_design_area
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format end > $build_dir/6_cts.setup.rpt
report_checks -path_delay min -scenes func_ff -group_path_count 10 -format end > $build_dir/6_cts.hold.rpt

save_stage 6_cts
