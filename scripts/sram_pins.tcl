source $::env(FLOW_DIR)/settings.tcl
set_thread_count 4
set corner $::env(CORNER)

foreach file [list $tech_lef $cell_lef $sram_lef $::env(CORNER_LIB) $::env(SRAM_LIB) $::env(CHECK_DEF) \
  $::env(SDC_FUNC) $::env(SPEF)] {
  if {![file readable $file]} { error "cannot read $file" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# a net that the spef leaves out would be reported with its pin caps alone
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} { error "no annotation count in: $text" }
set unannotated {}
foreach line [split $text "\n"] { dict set unannotated [string trim $line] 1 }

proc check_parasitics {net} {
  global unannotated
  foreach driver [sta::net_driver_pins $net] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      error "net [get_full_name $net] has no parasitics in $::env(SPEF)"
    }
  }
}

# sram pins by port
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {![llength $srams]} { error "$::env(CHECK_DEF) has no $sram_master instance" }
set groups {}
foreach pin [get_pins -of_objects $srams] {
  regexp {/([^/\[]+)(\[\d+\])?$} [get_full_name $pin] -> port
  dict lappend groups $port $pin
}

proc least {rows index} { lindex [lsort -real -index $index $rows] 0 }
proc greatest {rows index} { lindex [lsort -real -decreasing -index $index $rows] 0 }

set out [open $::env(OUT) w]
puts $out [join {pin rise_min_ns rise_max_ns fall_min_ns fall_max_ns load_min_ff load_max_ff} \t]
set lines {}

# input slews
# The least slew comes from the early analysis and the greatest from the late one.
foreach port {clk0 clk1 csb0 csb1 web0 addr0 addr1 wmask0 din0} {
  if {![dict exists $groups $port]} { error "no sram pin $port in $::env(CHECK_DEF)" }
  set rows {}
  foreach pin [dict get $groups $port] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { error "$name is not connected" }
    check_parasitics $net
    set slews {}
    foreach {transition analysis} {rise min rise max fall min fall max} {
      set value [get_property $pin slew_${analysis}_$transition]
      if {![string is double -strict $value] || $value <= 0} { error "$name: $analysis $transition slew $value" }
      lappend slews $value
    }
    lassign $slews rise_min rise_max fall_min fall_max
    lappend rows [list $name {*}$slews [expr {min($rise_min, $fall_min)}] [expr {max($rise_max, $fall_max)}]]
    puts $out [join [concat $name [lmap value $slews { format %.4f $value }] - -] \t]
  }
  set low [least $rows 5]
  set high [greatest $rows 6]
  lappend lines [format "sram pins %s %s slew_ns %.3f %.3f at %s %s rise %.3f %.3f fall %.3f %.3f pins %d" \
    $corner $port [lindex $low 5] [lindex $high 6] [lindex $low 0] [lindex $high 0] \
    [lindex [least $rows 1] 1] [lindex [greatest $rows 2] 2] [lindex [least $rows 3] 3] [lindex [greatest $rows 4] 4] \
    [llength $rows]]
}

# output loads
# A dout pin counts as unconnected when it has no net or its net has no load, as the
# layout leaves unused read data on a net of its own.
set scene [sta::cmd_scene]
foreach port {dout0 dout1} {
  if {![dict exists $groups $port]} { error "no sram pin $port in $::env(CHECK_DEF)" }
  set rows {}
  set unconnected 0
  foreach pin [dict get $groups $port] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
      incr unconnected
      puts $out [join [list $name - - - - unconnected unconnected] \t]
      continue
    }
    check_parasitics $net
    set load_min [expr {[$net capacitance $scene min] * 1e15}]
    set load_max [expr {[$net capacitance $scene max] * 1e15}]
    lappend rows [list $name $load_min $load_max]
    puts $out [join [list $name - - - - [format %.3f $load_min] [format %.3f $load_max]] \t]
  }
  if {[llength $rows]} {
    set low [least $rows 1]
    set high [greatest $rows 2]
    lappend lines [format "sram pins %s %s load_ff %.2f %.2f connected %d unconnected %d at %s %s" \
      $corner $port [lindex $low 1] [lindex $high 2] [llength $rows] $unconnected [lindex $low 0] [lindex $high 0]]
  } else {
    lappend lines [format "sram pins %s %s load_ff none none connected 0 unconnected %d" $corner $port $unconnected]
  }
}
close $out

foreach line $lines { puts $line }
