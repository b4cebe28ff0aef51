# one {name offset} entry each: a register, or a macro clock pin such as
# u_tm0.u_macro/clk0, with its offset in ns from the mean arrival of the balanced
# clk_core registers. A buffer-built offset shrinks about 2.7 times from ss to ff, so
# the value lies midway between the two arrivals, each held within 0.25 ns of it.
# Above each entry stand its reason and the paths that call for it.
#
# slack table at global route with the write ports of the tap memories turned to the
# band (setup at ss, hold at ff, ns):
#   u_tm0 write port   setup 1.75   hold 0.36   clk0 -0.16 ns from the mean at ss
#   u_tm1 write port   setup 1.63   hold 0.39   clk0 -0.04 ns
#   loop registers term_* into 1.61 and 1.68, out of 1.75 and 1.63 (the write-back)
#   every other sram port 3.78 ns or more (read data of u_cb3), hold 0.25 or more
# the write-back from term_* and tap_add through the clamped sum into din0 is the
# only sram path under 3.7 ns. Moving term_* earlier would take from their own inputs,
# which have no more slack, so the write clocks are made late instead. No read arc
# binds, so no early branch is built.
set skew_schedule {
  {u_tm0.u_macro/clk0 0.30}
  {u_tm1.u_macro/clk0 0.30}
}

set skew_buffer sky130_fd_sc_hd__clkbuf_2
# Routing moved the offsets from the placement estimate by up to 0.094 ns at ss and 0.030
# at ff (run 26), so each corner's error is judged with that much added.
set skew_route_drift {0.10 0.04}

proc scheduled_registers {} {
  global skew_schedule
  lmap entry $skew_schedule { lindex [split [lindex $entry 0] /] 0 }
}

# late offsets are built from leaf delay, clock buffers ahead of the pin, one at a time
# while the next one, judged by the step of the last, brings the worse of the two
# corners, with its drift, nearer the scheduled value. An early one needs a branch tapped
# higher in the tree, which no entry asks for.
proc apply_skew_schedule {} {
  global skew_schedule skew_buffer skew_route_drift
  foreach entry $skew_schedule {
    lassign $entry name offset
    if {$offset < 0} { error "skew schedule: $name asks $offset ns, and no early branch is built" }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins $name/CLK] }
    set count 0
    set step {0.15 0.05}
    set previous {}
    while 1 {
      set achieved {}
      foreach scene {func_ss func_ff} {
        set mean [mean [clock_arrivals clk_core $scene [scheduled_registers]]]
        lappend achieved [expr {[clock_arrival $pin $scene clk_core] - $mean}]
      }
      if {[llength $previous]} { set step [lmap now $achieved before $previous {expr {$now - $before}}] }
      set error [tcl::mathfunc::max {*}[lmap value $achieved drift $skew_route_drift {
        expr {abs($value - $offset) + $drift}
      }]]
      set next [tcl::mathfunc::max {*}[lmap value $achieved delta $step drift $skew_route_drift {
        expr {abs($value + $delta - $offset) + $drift}
      }]]
      if {$next >= $error || $count >= 12} break
      set_dont_touch [insert_buffer -load_pins $pin -buffer_cell $skew_buffer -buffer_name skew -net_name skew]
      estimate_parasitics -placement
      set previous $achieved
      incr count
    }
    puts [format "skew schedule: %s %+.3f ns at ss and %+.3f at ff with %d buffers, %+.3f scheduled" \
      $name {*}$achieved $count $offset]
  }
}
