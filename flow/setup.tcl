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
