Run 8: the skew schedule, first routed run
==========================================

With the tap memories' write ports facing the band (run 7), the slack table
after global routing still put the delayed-LMS write-back into din0 of u_tm0
and u_tm1 lowest among the SRAM paths. It starts at the term and tap_add
registers of each update lane, which sit behind the lane's clock gate and were
clocked 0.06 ns after the register mean, and it ends at clk0, which the tree
delivered 0.04 to 0.16 ns before the mean. Every other SRAM port had 3.8 ns or
more at ss and no read arc bound, so the table asked for no early branch.

The launching side cannot move: the term registers have 1.4 to 2.1 ns on
their own inputs, about what the write-back has. The write clocks are made late
instead. The schedule (flow/skew_schedule.tcl) gives clk0 of u_tm0 and u_tm1
an offset of +0.30 ns from the register mean. The clock tree step builds each
with clkbuf_2 cells on the leaf net, one at a time, while the next buffer still
brings the worse of ss and ff nearer +0.30 ns. Three buffers each were built.

The first routed run with the schedule had one side effect: hold repair at the
ECO put a delay cell between the buf_8 driver and u_tm1's addr0[7], which left
that pin at 0.285 ns of slew at ss. The nets from the SRAM pin drivers to their
pins are now untouchable, and the flow was run again from the clock tree
(commit e279b29). The figures below are those of that second pass.

.. list-table:: slack table on the final layout, flow's extraction (ns)
   :header-rows: 1

   * - pins or registers
     - run 6: setup ss / hold ff
     - run 8: setup ss / hold ff
     - run 8: clock from the mean at ss / ff
   * - u_tm0 into the write port
     - 0.84 / 0.25
     - 1.93 / 0.14
     - +0.389 / +0.111
   * - u_tm1 into the write port
     - 0.84 / 0.34
     - 2.01 / 0.17
     - +0.462 / +0.149
   * - u_tm0, u_tm1 out of the read port
     - 4.89, 5.21
     - 3.88, 4.44
     - +0.008, +0.039
   * - worst read of the chip buffer (u_cb3)
     - 3.62
     - 4.00
     - +0.046
   * - u_dp, worst port
     - 5.08 (read)
     - 5.20 (read)
     - -0.111
   * - term registers, into / out of
     - 2.81 / 0.85
     - 1.44 / 1.93
     - +0.093
   * - smallest SRAM margin
     - 0.84
     - 1.93
     -

The own offsets check, on the parasitics that the sign-off command extracted
(``signoff run --only timing``), gives::

   ss: u_tm0.u_macro/clk0 offset +0.373 ns, scheduled +0.300
   ss: u_tm1.u_macro/clk0 offset +0.469 ns, scheduled +0.300
   ff: u_tm0.u_macro/clk0 offset +0.100 ns, scheduled +0.300
   ff: u_tm1.u_macro/clk0 offset +0.154 ns, scheduled +0.300
   check_clocks offsets: PASS, 2 scheduled pins, worst error 0.20 ns (limit 0.25, range +- 1.5)

Both offsets shrink to about a third at ff, as cell delay does, so +0.30 ns
lies between the two corners. A larger value would leave ff more than 0.25 ns
short.

Hold moves where the schedule said it would. The paths into the write ports
lost 0.11 to 0.17 ns at ff and keep 0.14 ns or more. Hold repair added 42
cells after the tree and 14 at global routing, and the ECO 21, in all 59 hold
buffers of 244 um2 (0.07% of the standard cells) on the final layout. No
register is scheduled, so no scan chain crosses an offset group, and the scan
shift simulation through the eight chains of the routed netlist passes.

.. list-table:: whole block
   :header-rows: 1

   * - figure
     - run 6
     - run 8
   * - setup slack, sign-off timing
     - +0.96 ns (u_tm0 write port)
     - +0.86 ns (scan_in[3] into the FIFO's Gray pointer, func)
   * - hold slack, sign-off timing
     - +0.107 ns
     - +0.119 ns
   * - worst register path at ss, flow
     - +0.84 ns (u_tm0 write port)
     - +0.82 ns (the filter's MAC accumulator)
   * - clk_core insertion and skew at ss, own check
     - 2.41 to 2.61 ns, 0.20 ns
     - 2.70 to 2.96 ns, 0.25 ns
   * - clk_core insertion and skew at ff, own check
     - 0.90 to 1.00 ns, 0.10 ns
     - 1.00 to 1.12 ns, 0.12 ns
   * - SRAM pin slew at ss, worst
     - 0.078 ns
     - 0.081 ns

The smallest SRAM margin more than doubled. The block's worst setup path is
now a scan input in ``func``, held to the tester's budget, and the worst
register path is the filter's accumulator, which timing repair leaves near its
0.1 ns margin plus what the router gives back. The tree is 0.3 ns later than
in run 6 at ss. It changed with the floorplan of run 7 (0.31 ns at the first
tree of that trial, before any offset), its cause was not traced, and it stays
within the 3.5 ns limit.
