source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/skew_schedule.tcl
read_liberty $fast_lib

# func, shift and capture, each at the slow and the fast corner; the sram has a typical
# view alone, which stands in at both
set modes {func shift capture}
set scenes {func_ss func_ff shift_ss shift_ff capture_ss capture_ff}

proc read_scenes {} {
  global slow_lib fast_lib modes
  set_mode func
  read_constraints
  read_sdc -mode shift $::env(SDC_SHIFT)
  read_sdc -mode capture $::env(SDC_CAPTURE)
  foreach mode $modes {
    define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib $::env(SRAM_LIB)]
    define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib $::env(SRAM_LIB)]
  }
  time_sram_reads [lmap mode $modes { format %s_ss $mode }]
}

# port budgets count from the built tree, so the constraints are read again once it stands
proc reread_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  read_sdc -mode capture $::env(SDC_CAPTURE)
  time_sram_reads [lmap mode $::modes { format %s_ss $mode }]
}

# case analysis holds scan_en and scan_mode still, so repair finds no slew on their nets
# and shrinks their buffers, while sign-off still holds those nets to the slew limit;
# design and setup repair therefore run with the case lifted, and reread_constraints
# sets it again before hold repair
proc lift_case_analysis {} {
  global modes
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
}

proc extract_scenes {stage} {
  global rc_rules via_resistance build_dir
  dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  foreach {rc corner} {max ss min ff} {
    set spef $build_dir/$stage.$rc.spef
    extract_parasitics -ext_model_file [format $rc_rules $rc]
    write_spef $spef
    foreach mode $::modes { read_spef -corner ${mode}_$corner $spef }
  }
}

# worst slack of the paths that report_checks finds with these options
proc path_slack {args} {
  if {[catch {with_output_to_variable text {report_checks -format end -group_path_count 1 {*}$args}}]} { return "" }
  set worst ""
  foreach {-> slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_slack {side} {
  set worst ""
  foreach scene $::scenes {
    set slack [path_slack -path_delay $side -scenes $scene -digits 4]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# hold repair leaves an end under the margin where padding would cost a path that
# misses setup, as a scan input into a clk_smp register did; such ends get a delay
# cell at their pin, since their hold in shift is real
proc pad_hold_ends {margin cell} {
  set pins {}
  foreach scene $::scenes {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000 -format end
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+) .*\s-?[0-9.]+ \((?:MET|VIOLATED)\)$} $line -> name]} { lappend pins $name }
    }
  }
  set pads {}
  foreach name [lsort -unique $pins] {
    lappend pads [insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -buffer_name hold -net_name hold]
  }
  puts "hold pads: [llength $pads] ends under $margin ns"
  return $pads
}

# arrival at a pin midway between early and late, by scene
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# arrivals at the edge-triggered registers of a clock, sorted, with macros and registers
# of a scheduled offset left out
proc clock_arrivals {clock scene {skip {}}} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_full_name $inst] in $skip} continue
    set time [clock_arrival $pin $scene $clock]
    if {$time ne ""} { lappend times $time }
  }
  lsort -real $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# reports
proc report_clock_figures {clocks {skip {}}} {
  foreach clock $clocks {
    foreach scene {func_ss func_ff} {
      set times [clock_arrivals $clock $scene $skip]
      puts [format "clock %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock $scene [llength $times] [lindex $times 0] [lindex $times end] \
        [mean $times] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
}

proc report_slack {} {
  foreach scene $::scenes {
    puts [format "slack %s: setup %s, hold %s" $scene \
      [path_slack -path_delay max -scenes $scene] [path_slack -path_delay min -scenes $scene]]
  }
  report_tns
  report_tns -min
}

# area of the cells that a repair added, against all standard cells
proc report_added_cells {label cells_before} {
  set before [dict create]
  foreach name $cells_before { dict set before $name 1 }
  set added 0.0
  set count 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area $master]
    set total [expr {$total + $area}]
    if {![dict exists $before [$inst getName]]} {
      set added [expr {$added + $area}]
      incr count
    }
  }
  puts [format "%s: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $label $count $added [expr {100 * $added / $total}] $total]
}

# paths into each sram, by port, and out of its read ports, setup at ss and hold at ff
proc report_macro_slack {} {
  foreach inst [sram_instances] {
    set name [$inst getName]
    set line $name
    foreach port {0 1} {
      set into [get_pins -quiet "$name/addr$port* $name/din$port* $name/wmask$port* $name/csb$port $name/web$port"]
      set out [get_pins -quiet $name/dout$port*]
      foreach {label pins direction} [list "into port $port" $into -to "out of port $port" $out -through] {
        if {![llength $pins]} continue
        append line [format ", %s %s / %s" $label \
          [path_slack -path_delay max -scenes func_ss $direction $pins] [path_slack -path_delay min -scenes func_ff $direction $pins]]
      }
    }
    puts "macro slack (setup at ss / hold at ff): $line"
  }
}

# arrival at each sram clock pin against the mean over the clk_core registers
proc report_macro_clocks {} {
  foreach scene {func_ss func_ff} {
    set mean [mean [clock_arrivals clk_core $scene]]
    set offsets {}
    foreach inst [sram_instances] {
      foreach port {clk0 clk1} {
        lappend offsets [expr {[clock_arrival [get_pins [$inst getName]/$port] $scene clk_core] - $mean}]
      }
    }
    set offsets [lsort -real $offsets]
    puts [format "macro clocks %s: %+.3f to %+.3f ns from the register mean of %.3f ns" \
      $scene [lindex $offsets 0] [lindex $offsets end] $mean]
  }
}

# slew at the sram address and mask pins, at ss, the first scene
proc report_macro_pin_slew {} {
  global macro_pin_names
  set slews {}
  foreach inst [sram_instances] {
    foreach pin [get_pins [$inst getName]/*] {
      if {[regexp $macro_pin_names [get_property $pin name]]} {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
      }
    }
  }
  set slews [lsort -real -index 0 $slews]
  puts [format "sram pin slew at ss: %d pins, %.3f to %.3f ns, worst %s" [llength $slews] \
    [lindex $slews 0 0] [lindex $slews end 0] [lindex $slews end 1]]
}

# slack table of the sram clock pins and the delayed-lms loop registers: setup into
# and out of each at ss, hold at ff, and the clock arrival from the register mean
proc report_offset_table {} {
  global loop_registers
  set rows {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    foreach port {0 1} {
      set into [get_pins -quiet "$name/addr$port* $name/din$port* $name/wmask$port* $name/csb$port $name/web$port"]
      set out [get_pins -quiet $name/dout$port*]
      if {$port == 0} { set out {} }
      lappend rows [list $name/clk$port [get_pins $name/clk$port] [list -to $into] [list -through $out]]
    }
  }
  foreach pattern $loop_registers {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "offset table: no register matches $pattern" }
    lappend rows [list "$pattern ([llength $cells])" [get_pins -of_objects $cells -filter "is_clock"] \
      [list -to $cells] [list -from $cells]]
  }
  set means {}
  foreach scene {func_ss func_ff} { dict set means $scene [mean [clock_arrivals clk_core $scene [scheduled_registers]]] }
  puts [format "%-44s %8s %8s %8s %8s %8s %8s" "offset table" "in ss" "out ss" "in ff" "out ff" "clk ss" "clk ff"]
  foreach row $rows {
    lassign $row label clocks into out
    set line [format "%-44s" $label]
    foreach {side scene options} [list max func_ss $into max func_ss $out min func_ff $into min func_ff $out] {
      set slack ""
      if {[llength [lindex $options 1]]} { set slack [path_slack -path_delay $side -scenes $scene {*}$options] }
      append line [format " %8s" [expr {$slack eq "" ? "-" : [format %.2f $slack]}]]
    }
    foreach scene {func_ss func_ff} {
      set times [lmap pin $clocks { clock_arrival $pin $scene clk_core }]
      append line [format " %+8.3f" [expr {[mean $times] - [dict get $means $scene]}]]
    }
    puts $line
  }
}
