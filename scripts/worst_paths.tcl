source $::env(FLOW_DIR)/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set side [expr {[string match ss* $corner] ? "max" : "min"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
# the parasitics come first, since the port delays count from clock arrivals that the
# constraints take from the session as it stands
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# path kinds
# scan data and enable pins and the scan ports carry paths that scan_en at 0 never uses,
# so the design's own paths leave them out. The srams and the clock gates' enables are
# kinds of their own.
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_names [lmap cell $srams { get_full_name $cell }]
set launch {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] ni $sram_names} { lappend launch $pin }
}
set capture {}
set scan_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_full_name [$pin instance]] in $sram_names} continue
  if {[get_property $pin lib_pin_name] in {SCD SCE}} { lappend scan_pins $pin } else { lappend capture $pin }
}
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {^clk[01]$} [get_property $pin lib_pin_name]]} { lappend sram_clocks $pin } else { lappend sram_inputs $pin }
}
foreach list {launch capture sram_clocks sram_inputs} {
  if {![llength [set $list]]} { error "worst paths: no pins for $list" }
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *__sdlclkp_*" *] -filter "lib_pin_name == GATE"]
if {![llength $gate_enables]} { error "worst paths: no clock gate enables" }
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_out*]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
}
set kinds [list \
  all {} \
  register_to_register [list -from $launch -to $capture] \
  into_sram [list -to $sram_inputs] \
  out_of_sram [list -from $sram_clocks] \
  clock_gating [list -to $gate_enables] \
  register_to_output [list -from $launch -to [get_ports $outputs]] \
  input_to_register [list -from $inputs -to $capture] \
  scan [list -to [concat $scan_pins [get_ports scan_out*]]]]

set out [open $::env(OUT) w]
puts $out "#mode\t$mode"
puts $out "#corner\t$corner"
puts $out "#check\t[expr {$side eq "max" ? "setup" : "hold"}]"
foreach {kind options} $kinds {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$options]
  if {![llength $paths]} {
    puts $out "$kind\tnone"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%.3f\t%s\t%s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "$mode $corner $kind"
  report_checks -path_delay $side -group_path_count 1 {*}$options
}
close $out
