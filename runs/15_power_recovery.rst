Run 15: power recovery for release 1.2
======================================

Release 1.1 drew 87.35 mW at tt on the workload (run 14). The power report of
that layout (runs/power_14.txt, ``make power-report``) showed where: the SRAM
clock pins drew 20.6 mW at every edge of clk_core while the ports are accessed
on 1 to 73% of the cycles, and 3,407 traced enable registers loaded on 14% of
the cycles on average while their clocks ran on every one. This run is the
working build of the change, eight layouts built in turn (build/dev1 to dev8),
judged at the tree and by the sign-off's power. dev8 was recorded with ``make
signoff`` at commit b213e34. Its coverage then showed four dead arms behind
the gates, which commit 1b85af7 took out (design review P9), and the layout of
that RTL was built again by the whole flow and recorded with the power goals
at commit 869dbf8. The release run is run 16.

Gates
-----

Synthesis with gate inference on (sdlclkp_4, four bits or more) gated only the
new read-data registers of the SRAM wrappers. It gave no gate for the other
enables: arrays written at a run-time index were not counted at all, and 687
bits were reported late or untimed. So the RTL instantiates the gates for
those, one per row of an array, and keeps inference for the rest.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - stdcell mW
     - total mW
     - clk_core insertion at ss after routing
   * - run 14
     - release 1.1
     - 31.65
     - 87.35
     - 2.64 to 2.82 ns
   * - dev2
     - SRAM port gates, despreader, output and command gates
     - 24.25
     - 63.93
     - 2.84 to 3.14 ns
   * - dev5
     - filter, writer and tracking-code gates, array rows as registers
     - 23.62
     - 63.31
     - 3.09 to 3.29 ns
   * - dev7
     - searcher decision and finger, filter slot, code and skid gates
     - 21.91
     - 61.60
     - 3.39 to 3.66 ns
   * - dev8
     - clock slew aim 0.20 ns at ss
     - 20.86
     - 60.54
     - 2.74 to 2.99 ns
   * - recorded
     - dead arms taken out of the RTL (commit 1b85af7)
     - 21.95
     - 61.64
     - 3.08 to 3.45 ns

Taking out the dead arms changed the synthesized netlist (26,168 cells
against 26,482) and with it the placement. The repair steps then left 3.6%
more cell area (359,474 against 347,050 um2) and 190 hold buffers against 87,
which put 1.0 mW more into the logic, and the tree of this placement came out
0.46 ns longer at ss. Both stay within the goals and limits, and no other
layout of this RTL was tried.

Two faults showed on the way. The first sign-off of dev2 failed its RTL check,
because the rows of the despreader's accumulators, written under separate
gated clocks, were read as one memory with 15 write clocks; each row is now a
register of its own (design review P5). The first testbench run with the
command unit's configuration gate failed every status reply, because the
registers behind it have an asynchronous reset that the simulators saw only at
a clock edge; gates in front of such registers now stay open in reset (P4).

Clock tree
----------

The tree builder balances the gated branches against the rest, which set the
insertion delay by the deepest gated branch. On dev1's placement it reached
3.27 to 3.46 ns at ss against the 3.5 ns limit, and letting the builder copy
gates beside their registers took it to 2.60 to 2.74 ns. With all gates in
(dev7) it came out at 3.42 to 3.56 ns after the tree with the builder's slew aim
of 0.16 ns. Trees built on dev7's placement with other aims gave:

.. list-table::
   :header-rows: 1

   * - slew aim at ss
     - insertion at ss after the tree
     - largest register slew at ss
   * - 0.16 ns (the builder's)
     - 3.42 to 3.56 ns
     - 198 ps
   * - 0.20 ns
     - 2.80 to 2.97 ns
     - 199 ps
   * - 0.22 ns
     - 3.19 to 3.38 ns
     - 218 ps
   * - 0.25 ns
     - 2.69 to 2.82 ns
     - 248 ps

The outcome is not monotonic in the aim, so 0.20 ns was taken, which also
keeps the clock slew well within the sign-off's 150 ps at tt. Larger sink
clusters (3.10 to 3.27 ns) and a tree of clkbuf_16 alone (3.30 to 3.56 ns)
were tried on the same placement and not taken.

Margins
-------

Setup repair now aims at 0.6 ns and the routed repair at 0.5 ns, and power
recovery sizes down only where 0.6 ns stays. On dev8 ``make worst-paths``
gives every class at least +0.61 ns of setup at ss (the scan input
``scan_in[3]``), register to register +0.766 ns, the clock-gating checks
+1.405 ns, and hold at ff +0.128 ns. Power recovery itself found little to take
(area -0.0%). On the recorded layout the worst setup at ss is +0.769 ns
(``scan_in[1]``), register to register +1.188 ns and the clock-gating checks
+1.716 ns, and the worst hold at ff is +0.111 ns in ``func`` and +0.081 ns in
``shift`` and ``capture``.

Mutants
-------

The draw changes with the RTL's text. On the recorded layout's RTL, 27 of 30
mutants over all modules and 18 of 20 in control logic were caught (run 14:
30 and 19), above the bars of 26 and 14. Three of the draw changed only an
SRAM's idle pins and were set aside by the sign-off's rule. The survivors:

- The clock of the gate of accumulator row 8 inverted. The row is then written
  at the falling edge, half a cycle before the rising edge at which it would
  be, with the same value, and no output can show it. ``make check-gating``
  catches it (every gated clock rises with clk_core), but it reaches inside the
  design, which the sign-off's bench may not.
- ``u_command.spread_off[1]`` and ``u_command.eq_shift[1]`` stuck at 1. Every
  testbench run programs ``eq_shift`` to 3, whose bit 1 is set, and the runs
  that change ``spread_off`` give the same symbols with bit 1 set. A new case,
  ``thresholds``, catches both (``make check-survivors-test``), but the
  sign-off's mutant check runs only the eleven locked runs.
- The read-data load of u_cb2 stuck on. It changes only power, because
  ``dout1`` holds its word while the read clock is stopped.
- The equivalent mutant of the searcher's LEVEL state, known since run 3.
