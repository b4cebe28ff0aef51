Run 23: the layout rebuilt with the read port's deselect edge
=============================================================

Release 1.3's SRAM wrapper stops the read clock low after the last read, with
the chip select latched, and port 0 then writes into the row that port 1 still
holds selected (design review V3, run 22). The wrapper of commit d250e87 runs
the read clock one cycle past each read, so that the macro latches ``csb1``
high again and drops the word line. This run takes that RTL through the whole
flow and the sign-off, on the kit's typical SRAM view with the 10% derate at
ss, as release 1.3 was timed. It is not a release run: it started from the
working tree of c159491 with the flow's build folder empty, and ``make
signoff`` ran with ``--record``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  lvs          10 of 10 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1852 s
   figures: ... power_mw=62.327 period_ns=13.02 setup_slack_ns=0.89158 hold_slack_ns=0.11993 ... stdcell_power_mw=21.155
   SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_clocks tree: PASS, latency 2.82 ns and skew 0.35 ns at ss, latency 1.05 ns and skew 0.13 ns at ff (limits 3.5 and 0.6)
   check_clocks offsets: PASS, 2 scheduled pins, worst error 0.22 ns (limit 0.25, range +- 1.5) at ss_100C_1v60 and ff_n40C_1v95
   check_gating: PASS, 11 runs with every gated clock as its enables allow
   spare reach: PASS
   own checks passed

The flow from synthesis to GDS took six minutes at eight threads and the
sign-off 31 minutes. Every own check of ``make own-checks`` passed, the
gate-level ``workload`` and ``conv_reset`` runs among them. The mutant draw
left the same five survivors as release 1.3.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20, release 1.3
     - run 23
   * - cells of the synthesis netlist
     - 26,133
     - 26,156
   * - standard-cell area
     - 372,831 um2
     - 363,626 um2
   * - utilization counting macros
     - 47.4%
     - 47.1%
   * - setup slack at ss, worst mode
     - +0.771 ns
     - +0.892 ns (func, ``scan_in[3]``)
   * - hold slack at ff, worst mode
     - +0.129 ns
     - +0.120 ns (every mode, ``u_fir.tm_wr_addr[4]`` into a scan data pin)
   * - clk_core insertion and skew at ss
     - 2.968 to 3.239 ns, 0.27 ns
     - 2.472 to 2.823 ns, 0.35 ns
   * - clk_core insertion and skew at ff
     - 1.101 to 1.209 ns, 0.11 ns
     - 0.917 to 1.050 ns, 0.13 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff (scheduled +0.300)
     - +0.376, +0.521 ns; +0.112, +0.172 ns
     - +0.298, +0.316 ns; +0.082, +0.096 ns (worst error 0.22 ns)
   * - hold buffers
     - 0.15%
     - 0.12%
   * - power at tt on the workload
     - 61.47 mW
     - 62.33 mW
   * - standard-cell power
     - 21.79 mW
     - 21.16 mW
   * - SRAM power in the kit's view
     - 4.68 mW
     - 6.17 mW
   * - SRAM read allowed after the falling edge at ss (``make sram-margin``)
     - 4.598 ns
     - 4.324 ns

The SRAM clock-pin energy of the kit's view rises by 1.49 mW, since each read
burst now has one more read clock edge. The standard cells draw 0.64 mW less,
so the total rises by 0.85 mW (runs/power_23.txt, ``make power-report``).

Worst paths by class
--------------------

``make worst-paths`` on the sign-off's parasitics, func, setup at ss and hold at
ff. No class is under the 0.5 ns setup guard.

.. list-table::
   :header-rows: 1

   * - class
     - setup, run 20
     - setup, run 23
     - hold, run 20
     - hold, run 23
   * - register to register
     - +1.002
     - +0.923
     - +0.138
     - +0.150
   * - into the SRAMs
     - +1.801
     - +1.530
     - +0.132
     - +0.147
   * - out of the SRAMs
     - +3.950
     - +3.917
     - +6.725
     - +6.722
   * - clock-gating checks
     - +1.427
     - +1.128
     - +0.325
     - +0.341
   * - register to output
     - +2.405
     - +2.422
     - +0.409
     - +0.406
   * - input to register
     - +1.178
     - +1.157
     - +0.156
     - +0.131
   * - scan
     - +0.771
     - +0.892
     - +0.129
     - +0.120

What this run does not settle
-----------------------------

Every SRAM path here is still timed on the kit's typical view. On the
extracted netlist the macro reads in 5.37 ns at tt (run 22), against the
4.324 ns that this layout allows at ss, so the read does not fit the half
cycle once the real arc is used, and the tt figure alone shows it. Release 1.4
closes the block on characterized views; this run only shows that the
deselect edge costs no timing and closes as release 1.3 did.
