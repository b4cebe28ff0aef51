source $::env(FLOW_DIR)/settings.tcl
set block_name $::env(DESIGN_TOP)
set view $::env(VIEW)

read_lef $tech_lef
read_lef $cell_lef
if {$view eq "flat"} {
  read_lef $sram_lef
  read_liberty $::env(CORNER_LIB)
  read_liberty $::env(SRAM_LIB)
  read_def $::env(FLOW_DEF)
} else {
  read_lef $::env(BLOCK_LEF)
  # the cell library only serves the driving cells that the constraints name
  read_liberty $::env(CORNER_LIB)
  read_liberty $::env(BLOCK_LIB)

  # a top with the block's ports, wired straight through to one instance of it
  set master [[ord::get_db] findMaster $block_name]
  if {$master eq "NULL"} { error "$::env(BLOCK_LEF) has no macro $block_name" }
  set directions {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} { dict lappend bits $name $bit }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set top_file $::env(OUT_DIR)/top_$::env(CORNER).v
  set file [open $top_file w]
  puts $file "module ${block_name}_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $file "  $direction $range$name;"
  }
  puts $file "  $block_name u_block ([join [lmap name [dict keys $directions] { format .%s(%s) $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top_file
  link_design ${block_name}_top
}

read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "#view\t$view"
puts $out "#corner\t$::env(CORNER)"
if {$view eq "flat"} {
  read_spef $::env(SPEF)
  # outputs that drive nothing, such as the unused sram read ports, have no wire and need none
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text]} { error "no annotation count in: $text" }
  set unannotated 0
  foreach name [lrange [split $text "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  puts $out "#unannotated\t$unannotated"
  puts $out "#source\t$::env(FLOW_DEF) $::env(SPEF)"
} else {
  puts $out "#source\t$::env(BLOCK_LIB) $::env(BLOCK_LEF)"
}

# slack of the worst path from each input and arrival at each output, under the same
# constraints in both sessions; a path that ends on a set_max_delay or set_min_delay is marked
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc worst_path {direction port side} {
  set worst ""
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  # times come in seconds, and an unconstrained end has a slack of about 1e30
  if {$worst eq "" || abs([$worst slack]) > 1e-3} { return untimed }
  set value [expr {($direction eq "-from" ? [$worst slack] : [$worst data_arrival_time]) * 1e9}]
  set line [format %.4f $value]
  if {[$worst is_path_delay]} { append line "\tpath_delay" }
  return $line
}

set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}

set count 0
foreach port [lsort $signal_ports] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    puts $out "$port\tsetup_slack\t[worst_path -from $object max]"
    puts $out "$port\thold_slack\t[worst_path -from $object min]"
  } else {
    puts $out "$port\toutput_max\t[worst_path -to $object max]"
    puts $out "$port\toutput_min\t[worst_path -to $object min]"
  }
  incr count
}
puts $out "#ports\t$count"
close $out
puts "$view $::env(CORNER): $count ports"
