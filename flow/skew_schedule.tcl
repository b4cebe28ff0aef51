# one {name offset} entry each: a register, or a macro clock pin such as
# u_tm0.u_macro/clk0, with its offset in ns at ss from the mean arrival of clk_core,
# and above it the reason and the paths that call for it
#
# no path calls for an offset, so the schedule is empty; on the routed layout, with
# the kit's max rc at ss and min rc at ff, the worst clk_core paths are
#   any path, setup at ss                      +0.84 ns
#   into the write ports (clk0), setup at ss   +0.84 ns (u_tm0, u_tm1 write-back)
#   into the read ports (clk1), setup at ss    +9.56 ns
#   out of the read ports (dout1), setup at ss +3.62 ns (from the falling edge)
#   any path, hold at ff                       +0.11 ns
#   into and out of the srams, hold at ff      +0.23 ns
# and the sram clock pins arrive 0.03 to 0.24 ns ahead of the register mean at ss
# and 0.02 to 0.12 ns ahead at ff
set skew_schedule {}

set skew_buffer sky130_fd_sc_hd__clkbuf_2

proc scheduled_registers {} {
  global skew_schedule
  lmap entry $skew_schedule { lindex [split [lindex $entry 0] /] 0 }
}

# late offsets are built from leaf delay, clock buffers ahead of the pin; an early one
# needs a branch tapped higher in the tree, which this flow does not build
proc apply_skew_schedule {} {
  global skew_schedule skew_buffer
  foreach entry $skew_schedule {
    lassign $entry name offset
    if {$offset < 0} { error "skew schedule: $name asks $offset ns, and early offsets are not built" }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins $name/CLK] }
    set target [expr {[mean [clock_arrivals clk_core func_ss]] + $offset}]
    while {[clock_arrival $pin func_ss clk_core] < $target - 0.05} {
      insert_buffer -load_pins $pin -buffer_cell $skew_buffer -buffer_name skew -net_name skew
      estimate_parasitics -placement
    }
    puts [format "skew schedule: %s at %.3f ns, %.3f asked" $name [clock_arrival $pin func_ss clk_core] $target]
  }
}
