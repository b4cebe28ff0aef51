# slew at ss of every pin on the changed nets, in the sign-off run's own layout and extraction
set run $::env(SIGNOFF_RUN)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_KIT)
read_db $run/layout/final.odb
read_spef $run/parasitics/ss_100C_1v60.spef
read_sdc $::env(SDC_FUNC)
set ::clock_tree_built 1

set out [open $::env(OUT) w]
puts $out [format "%-40s %-40s %8s %8s" net pin "rise ns" "fall ns"]
set file [open $::env(CHANGED)]
set worst 0
set count 0
foreach name [split [string trim [read $file]] \n] {
  if {[string match spare_*_low $name]} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "no net $name in the sign-off's layout" }
  foreach pin [get_pins -of_objects $net] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    puts $out [format "%-40s %-40s %8.3f %8.3f" $name [get_full_name $pin] $rise $fall]
    set worst [expr {max($worst, $rise, $fall)}]
    incr count
  }
}
close $file
puts $out [format "eco slews: %d pins, worst %.3f ns at ss" $count $worst]
close $out
puts [format "eco slews: %d pins, worst %.3f ns at ss" $count $worst]
