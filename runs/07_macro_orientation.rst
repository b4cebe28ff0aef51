Run 7: macro orientation by binding port
========================================

Up to run 6 every macro faced the middle band with its read port, so the north
row was mirrored (MX). The tap memories u_tm0 and u_tm1 then had their write
port (din0 and clk0 on the bottom edge in R0, addr0, wmask0, csb0 and web0 on
the left edge) towards the north edge of the die. The delayed-LMS write-back
runs from the term and tap_add registers of each update lane through a clamped
sum into din0, a full cycle of adders, and in run 6 it set the worst path of
the block: +0.84 ns at ss in the flow and +0.96 ns at sign-off. About 2 ns of
that path was buffered wire round the macro. The read data of every macro has
half a cycle after the falling edge and 3.3 ns or more to spare.

The trial keeps the read port towards the band on the chip buffer and delay
profile macros and turns the write port of the tap memories to it (R0 in the
north row). The flow was run from the floorplan to global routing with the
commit of the floorplan change (57bc4b8) and an empty skew schedule, and the
slack table of the SRAM clock pins was read on the global routes of both
layouts.

.. list-table::
   :header-rows: 1

   * - global route, setup at ss / hold at ff (ns)
     - run 6, read port to the band
     - trial, tap memories' write port to the band
   * - u_tm0 into the write port (write-back)
     - 1.47 / 0.24
     - 1.75 / 0.36
   * - u_tm1 into the write port (write-back)
     - 1.60 / 0.35
     - 1.63 / 0.39
   * - u_tm0 and u_tm1 out of the read port
     - 4.93 and 5.22
     - 4.05 and 4.35
   * - worst read of the chip buffer (u_cb3)
     - 3.28
     - 3.78
   * - smallest SRAM margin
     - 1.47 (u_tm0 write-back)
     - 1.63 (u_tm1 write-back)
   * - whole block, func
     - +1.02 / +0.14
     - +0.93 / +0.13

The trial gives the larger smallest margin and is kept. The read data of the
tap memories now leaves towards the north edge and lost 0.9 ns, which it can
spare. The write-back of the trial has no long wire left: its path is the term
register, eight full adders of the clamped sum and the write-data multiplexer,
and it starts 0.34 ns late against the macro clock, because the update lanes
sit behind a clock gate and the macros were clocked 0.04 to 0.16 ns ahead of
the mean. That skew is what the schedule of run 8 removes.

The whole-block figure fell by 0.09 ns on paths that do not touch the macros
(a scan input into the FIFO's Gray pointer and the update lane's product
registers), which timing repair leaves at its 0.1 ns margin.

The floorplan check now reads the binding port of each macro from the flow
settings (``macro_facing``) and fails on a macro that turns the other port to
the band. Its bad case has u_tm1 mirrored.
