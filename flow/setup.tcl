source $::env(FLOW_DIR)/settings.tcl
# steps that need a command of the router's own
source $::env(LAYOUT_HOOKS)

set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc open_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend found $inst }
  }
  return $found
}

# wrapper instance name, such as u_cb0, for a macro in the flat netlist
proc wrapper_name {inst} {
  lindex [split [$inst getName] "./"] 0
}

proc read_constraints {{sdc ""}} {
  global signal_layers clock_layers rc_file
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FUNC) : $sdc}]
  set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
  set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
  set ::env(MIN_CLK_ROUTING_LAYER) [lindex [split $clock_layers -] 0]
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# scan twin of a flip-flop master, or "" for cells that are not flip-flops
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master_name -> kind drive]} { return "" }
  set db [ord::get_db]
  foreach size [list $drive 2 1] {
    set twin sky130_fd_sc_hd__s${kind}_$size
    if {[$db findMaster $twin] ne "NULL"} { return $twin }
  }
  error "no scan flip-flop for $master_name"
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# late delay of sram read arcs from one clock pin, set in each scene ("" for the one corner)
proc sram_read_annotate {scenes from to value} {
  foreach scene $scenes {
    set scene_args [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set_assigned_delay -cell -max {*}$scene_args -from $from -to $to $value
  }
}

# arrival at a read pin, where the worst late path through it starts
proc sram_read_arrival {pin path_args} {
  set path [lindex [find_timing_paths -through $pin -path_delay max {*}$path_args] 0]
  if {$path eq ""} { error "time_sram_reads: no timed path through [get_full_name $pin]" }
  set point [lindex [get_property $path points] 0]
  if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} {
    error "time_sram_reads: the path through [get_full_name $pin] starts elsewhere"
  }
  get_property $point arrival
}

# Every sram read arc is timed late at the slow corner so that it takes sram_read_aim
# less the setup margin, in the given scenes or, with none, in the one corner loaded.
# The constraints derate the sram's late delays, the annotated ones too, so the value
# set is that time over the derate that one read arc shows between two trial values.
proc time_sram_reads {{scenes {}}} {
  global sram_read_aim setup_margin
  set target [expr {$sram_read_aim - $setup_margin}]
  set scene_list [expr {[llength $scenes] ? $scenes : [list ""]}]
  set path_args [expr {[llength $scenes] ? [list -scenes [lindex $scenes 0]] : {}}]
  # read arcs by clock pin
  set arcs {}
  set count 0
  foreach inst [sram_instances] {
    foreach port {0 1} {
      set clock_pin [get_pins [$inst getName]/clk$port]
      set outputs {}
      foreach edge [get_timing_edges -from $clock_pin] {
        if {[$edge role] eq "Reg Clk to Q"} { lappend outputs [get_property $edge to_pin] }
      }
      if {[llength $outputs]} { lappend arcs $clock_pin $outputs }
      incr count [llength $outputs]
    }
  }
  if {$count != 7 * 64} { error "time_sram_reads: $count sram read arcs, [expr {7 * 64}] expected" }
  set probe_clock [get_pins u_tm0.u_macro/clk1]
  set probe [get_pins u_tm0.u_macro/dout1\[0\]]
  sram_read_annotate $scene_list $probe_clock $probe 1.0
  set first [sram_read_arrival $probe $path_args]
  sram_read_annotate $scene_list $probe_clock $probe 2.0
  set derate [expr {[sram_read_arrival $probe $path_args] - $first}]
  if {$derate < 0.5 || $derate > 2.0} { error "time_sram_reads: a derate of $derate on the read arcs" }
  set value [expr {$target / $derate}]
  foreach {from to} $arcs { sram_read_annotate $scene_list $from $to $value }
  set shown [expr {[sram_read_arrival $probe $path_args] - $first + $derate}]
  if {abs($shown - $target) > 1e-3} { error [format "time_sram_reads: the read arc shows %.4f ns, not %.4f" $shown $target] }
  puts [format "sram reads: %d read arcs timed late at %.3f ns (%.4f ns set, derated by %.3f)" $count $target $value $derate]
}
