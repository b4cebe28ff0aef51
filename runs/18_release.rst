Run 18: release 1.2.1
=====================

Release 1.2.1 was built from commit 51d171b, and its records are in the commit
that adds this file. The release run started from a clean clone of commit
51d171b with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
synthesized rtl/ as released, took release 1.2's layout through the whole
flow to GDS, checked its final DEF against eco/release_1.2.sha256, applied
the patch to a copy of the RTL, made the metal-only change and its GDS,
synthesized the patched copy for the equivalence check, and ran the whole
sign-off of signoff/ceq_eco.toml in ``func``, ``shift`` and ``capture`` at
ss, tt and ff with the release bars, and then the project's own checks with
the change's own. The steps after it are listed below with their results.
``make signoff`` took 50 minutes.

.. code-block:: text

   eco: build/flow/final.def matches release 1.2 (5006eab3e052)
   PASS  bench        15 of 15 items passed, 82 s
   FAIL  electrical   25 of 28 items passed, 333 s
           fail slew/func/ss_100C_1v60: 23 pins over; worst u_command.conv_thr[6]$_DFFE_PP0P_/D 1.284 ns (at most 1) [open: ...]
   PASS  slack        63 of 63 items passed, 340 s
   PASS  frozen       8 of 8 items passed, 445 s
   PASS  rtl          6 of 6 items passed, 751 s
   FAIL  equiv        4 of 6 items passed, 1284 s
           fail registers: 12 of 5246 registers' next states differ from the synthesised netlist: u_command.conv_thr[2], ... [open: tool: ...]
   PASS  lvs          10 of 10 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=61.639 period_ns=13.02 setup_slack_ns=0.76291 hold_slack_ns=0.080833 ... stdcell_power_mw=21.955
   SIGNOFF FAIL ceq-eco (not signed off): 29 passed; failed: equiv, electrical; not applicable: rebuilt, levels, faults

The verdict is SIGNOFF FAIL under the release bars, with 29 checks passed. Both open checks are the items of
signoff/pending: the slew at ss on the inverter pairs of ``conv_thr`` bits 3,
5 and 6, and the equivalence check that cannot pair the six flip-flops that
hold their bit's complement, for which the three eqcheck proofs stand in. The
release bars fail a run with an open item, so release 1.2.1 is not signed
off. The record check compared the run's figures with those recorded at commit
b0eb197 (run 17).

Own checks and the steps after the sign-off
-------------------------------------------

Every own check passed in ``make signoff``, the change's own among them. The
steps after it ran on the same build.

.. list-table::
   :header-rows: 1

   * - check or step
     - result
   * - utilization, hold buffers
     - 47.0% at 1.400:1; 190 hold buffers, 0.22% of the standard-cell area, none added
   * - clock tree and offsets
     - clk_core 3.080 to 3.458 ns at ss (skew 0.38 ns) and 1.14 to 1.27 ns at ff (0.13 ns); u_tm0 and u_tm1 clk0 +0.279 and +0.464 ns at ss, +0.097 and +0.132 ns at ff, worst error 0.20 ns
   * - scan shift
     - all eight chains of 654 flip-flops shift, 24 spare flip-flops off the chains
   * - four-state start-up, random starts, four-state bench runs
     - pass on the RTL, the synthesis and the layout netlist; 11 runs, no listed miss
   * - symbols of the eleven runs, clock gating checks, ``thresholds`` case
     - 102,992 symbols equal to the reference; every gated clock as its enables allow; pass
   * - ``check-conv-reset``, ``check-conv-reset-gate``
     - pass on the patched RTL and in four states on the ECO netlist: converged from slot 5, no update-gate edge after it
   * - ``check-conv-reset-gate-test``
     - fails on release 1.2's layout netlist as expected
   * - ``gds-xor``
     - 48 of 56 layers the same; the eight routing layers that differ do so inside the changed nets' regions only (runs/18_eco_xor.txt, runs/18_eco_region.png)
   * - ``eco-report``
     - 30 cells rewired, 12 spares used and 252 left, 26 nets changed, no cell added, removed, moved or resized, the sign-off's frozen figures equal (runs/18_eco_changes.txt)
   * - ``eco-equivalence``, ``eco-equivalence-test``
     - three proofs EQUIVALENT; the first fails on a copy that keeps bit 2's reset kind
   * - ``make views``, ``check-views``, ``check-views-test``
     - the views of the changed layout; ``check-views`` fails on one of 292 figures, the hold of ``smp_valid`` at ss (-2.571 ns in the model, -2.493 ns flat), as in release 1.2; the test of the check passes
   * - ``gate-run``
     - ``eq_fast`` to edge 178,635 and ``workload`` to edge 1,387,271 in four states on the ECO netlist, both BENCH PASS
   * - ``spare-report``
     - 12 used (7 in cluster 4, 5 in cluster 8), 252 left, 1.30 nW of leakage (runs/18_spares.txt)
   * - ``power-report``
     - 61.64 mW, standard cells 21.96 mW (runs/power_18.txt)
   * - ``handoff-report``
     - not written: the report refuses a sign-off report made from another synthesis netlist than the one named, and the layout's cells come from release 1.2's synthesis while the sign-off of 1.2.1 reads the patched one. doc/handoff.rst stays that of run 16

Worst paths and margins
-----------------------

``make worst-paths`` on the sign-off's parasitics, func, setup at ss and hold at
ff, against run 16. No class is under the 0.5 ns setup guard.

.. list-table::
   :header-rows: 1

   * - class
     - setup, run 16
     - setup, run 18
     - hold, run 16
     - hold, run 18
   * - register to register
     - +1.188
     - +1.188
     - +0.131
     - +0.130
   * - into the SRAMs
     - +1.744
     - +1.740
     - +0.188
     - +0.188
   * - out of the SRAMs
     - +4.186
     - +4.196
     - +6.700
     - +6.702
   * - clock-gating checks
     - +1.716
     - +1.703
     - +0.256
     - +0.258
   * - register to output
     - +2.334
     - +2.335
     - +0.367
     - +0.367
   * - input to register
     - +1.270
     - +1.267
     - +0.154
     - +0.154
   * - scan
     - +0.769
     - +0.763
     - +0.111
     - +0.110

Shift and capture hold at ff stays +0.081 ns, and capture setup at ss +17.30
ns. ``make sram-margin`` gives a factor of 12.33 on the SRAM's own arcs (12.28 in
run 16), a read that may come 4.604 ns after the falling edge where the view
gives 0.408 ns (4.598 and 0.412 ns), a write setup that may grow from 0.103 to
1.842 ns (1.846 ns), and no hold factor that fails.

Open and listed: the slew at ss on nine nets of bits 3, 5, 6 and 9, the
sign-off's equivalence check on the complemented registers ('tool:'), the one
figure of ``check-views``, the mutant scores of 90% and 90% with the same five
survivors as run 16, and the clk_core insertion of 3.458 ns, 0.042 ns inside
the 3.5 ns limit.
