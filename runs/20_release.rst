Run 20: release 1.3
===================

Release 1.3 was built from commit 10ec4de, and its records are in the commit
that adds this file. The release run started from a clean clone of commit
10ec4de with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
synthesized rtl/, in which ``conv_thr`` leaves reset at 620, took the layout
through the whole flow to GDS with the spare cells placed by reach, and ran
the whole sign-off of signoff/ceq.toml in ``func``, ``shift`` and ``capture``
at ss, tt and ff with the release bars, and then the project's own checks.
signoff/pending is empty. The steps after it ran on the same build and are
listed below with their results. ``make signoff`` took 50 minutes, with the
first CI run of the same commit beside it for most of that time.

The final DEF's sha256 begins 251c3abbc34c and is that of eco/release_1.3.sha256,
so the release run's layout is the one that run 19 recorded and tried.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  electrical   28 of 28 items passed, 854 s
   PASS  slack        63 of 63 items passed, 856 s
   PASS  rtl          6 of 6 items passed, 937 s
   PASS  power        4 of 4 items passed, 983 s
   PASS  lvs          10 of 10 items passed, 1191 s
   PASS  clocks       24 of 24 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  gatesim      22 of 22 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=61.474 period_ns=13.02 setup_slack_ns=0.77101 hold_slack_ns=0.12879 ... stdcell_power_mw=21.791
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The verdict is SIGNOFF PASS under the release bars, with 30 checks passed,
and frozen, rebuilt, levels and faults not applicable. The equivalence and rtl
checks passed on the new synthesis of the RTL, and the configuration has no
``[[retimed]]`` entry. The record check compared the run's figures with those
recorded at commit 10ec4de (run 19) and passed all 19. Every own check passed.

Figures against releases 1.2 and 1.2.1
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, release 1.2
     - run 18, release 1.2.1
     - run 20, release 1.3
   * - verdict under the release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, electrical and equiv open
     - SIGNOFF PASS, 30 checks
   * - ``conv_thr`` reset value
     - 256
     - 620, in metal on six bits
     - 620, in the RTL
   * - power at tt on the workload
     - 61.64 mW
     - 61.64 mW
     - 61.47 mW
   * - standard-cell power
     - 21.95 mW
     - 21.96 mW
     - 21.79 mW
   * - setup slack, worst mode and corner
     - +0.769 ns (func, ss, ``scan_in[1]``)
     - +0.763 ns (func, ss, ``scan_in[1]``)
     - +0.771 ns (func, ss, ``scan_in[4]`` into ``u_fifo.u_smp_catch.stage1``)
   * - hold slack, worst mode and corner
     - +0.081 ns (shift and capture, ff)
     - +0.081 ns (shift and capture, ff)
     - +0.129 ns (every mode, ff, ``u_fir.load_word0[22]`` into a scan data pin)
   * - capture setup at ss
     - +17.30 ns
     - +17.30 ns
     - +17.44 ns
   * - slew at ss, worst pin
     - within 1 ns
     - 1.284 ns, 23 pins over
     - within 1 ns (electrical 28 of 28)
   * - cells of the synthesis netlist
     - 26,168
     - 26,168 (26,133 for the patched RTL)
     - 26,133
   * - placed cells
     - 31,272
     - 31,272
     - 33,456
   * - standard-cell area
     - 359,474 um2
     - 359,474 um2
     - 372,831 um2
   * - utilization counting macros
     - 47.0%
     - 47.0%
     - 47.4%
   * - wire length, vias
     - 1,598,606 um, 255,790
     - as run 16, but the 26 changed nets
     - 1,610,691 um, 261,588
   * - spare cells
     - 264 in 12 clusters and 12 tie cells, 2,718 um2
     - 12 used, 252 left
     - 2,341 in 63 full and 349 small clusters and 412 tie cells, 20,061 um2
   * - flip-flops beyond their spare reach (``make spare-reach``)
     - 4,243
     - not run
     - 0
   * - clk_core insertion and skew at ss, own check
     - 3.080 to 3.454 ns, 0.37 ns
     - 3.080 to 3.458 ns, 0.38 ns
     - 2.968 to 3.239 ns, 0.27 ns
   * - clk_core insertion and skew at ff, own check
     - 1.14 to 1.27 ns, 0.13 ns
     - 1.14 to 1.27 ns, 0.13 ns
     - 1.101 to 1.209 ns, 0.11 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff (scheduled +0.300)
     - +0.285, +0.465 ns; +0.099, +0.133 ns
     - +0.279, +0.464 ns; +0.097, +0.132 ns
     - +0.376, +0.521 ns; +0.112, +0.172 ns (worst error 0.22 ns)
   * - hold buffers
     - 190 cells, 782 um2, 0.22%
     - as run 16
     - 134 cells, 561 um2, 0.15%
   * - IR drop, VDD and VSS
     - 0.191%, 0.175%
     - 0.191%, 0.175%
     - 0.191%, 0.175%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control logic
     - 90%, 90%
     - 90%, 90%
     - 90%, 90% (27 of 30, 18 of 20)
   * - ``check-views``
     - 291 of 292 figures, ``smp_valid`` hold at ss 0.078 ns apart
     - as run 16
     - 292 of 292 within 0.020 ns

The figures moved for these reasons:

- The RTL change moved synthesis, which gives 35 fewer cells, and the layout
  is new. The standard-cell area grows by 13,357 um2. The spares and their
  ties alone take 17,343 um2 more than release 1.2's, so the other cells, the
  upsized D drivers among them, take 3,986 um2 less.
- The tree is new and comes out lower and tighter at ss. The achieved offsets
  stay within 0.25 ns of the schedule, u_tm1 at ss by 0.221 ns.
- The standard cells draw 0.16 mW less: the logic 9.27 mW against 9.50 mW,
  while the clock tree draws 5.14 mW against 5.07 mW (runs/power_20.txt and
  runs/power_16.txt).
- ``check-views`` passes: the ``smp_valid`` hold gap of release 1.2 does not
  appear on this layout (0.005 ns at most at ss, 0.013 ns at ff).

Worst paths and margins
-----------------------

``make worst-paths`` on the sign-off's parasitics, func, setup at ss and hold at
ff, against runs 16 and 18. No class is under the 0.5 ns setup guard, and the
worst hold in ``shift`` and ``capture`` is the func one, +0.129 ns.

.. list-table::
   :header-rows: 1

   * - class
     - setup, run 16
     - setup, run 18
     - setup, run 20
     - hold, run 16
     - hold, run 18
     - hold, run 20
   * - register to register
     - +1.188
     - +1.188
     - +1.002
     - +0.131
     - +0.130
     - +0.138
   * - into the SRAMs
     - +1.744
     - +1.740
     - +1.801
     - +0.188
     - +0.188
     - +0.132
   * - out of the SRAMs
     - +4.186
     - +4.196
     - +3.950
     - +6.700
     - +6.702
     - +6.725
   * - clock-gating checks
     - +1.716
     - +1.703
     - +1.427
     - +0.256
     - +0.258
     - +0.325
   * - register to output
     - +2.334
     - +2.335
     - +2.405
     - +0.367
     - +0.367
     - +0.409
   * - input to register
     - +1.270
     - +1.267
     - +1.178
     - +0.154
     - +0.154
     - +0.156
   * - scan
     - +0.769
     - +0.763
     - +0.771
     - +0.111
     - +0.110
     - +0.129

Three setup classes lost 0.09 to 0.29 ns against release 1.2. Their paths
were traced on both layouts, to find out whether the spares in the logic
regions caused the loss. Release 1.2's layout was rebuilt from commit 869dbf8
for this, and its final DEF matched eco/release_1.2.sha256. Both were timed by
``make worst-paths`` on the flow's own extraction, and the three paths by
``report_checks`` in OpenROAD (commands in the note below):

- Register to register is now ``u_searcher.u_correlator.chip_swap[2]`` into
  ``accumulator_q[4][16]``. In release 1.2 the same path has +1.911 ns on the
  flow's extraction, and in 1.3 it has +0.761 ns. The two registers stand 218
  um apart in 1.2 and 357 um apart in 1.3. That distance was already there
  after global placement, which runs before the spares are created: both
  registers moved less than 3 um after it. The net loads on the path are alike
  (0.003 to 0.021 pF, against 0.003 to 0.016 pF). The difference is in the
  cells. The new synthesis maps four of the carry chain's six full adders to
  fa_1 (0.87 to 1.01 ns each at ss, against 0.77 to 0.81 ns for release 1.2's
  fa_2). Repair at placement upsized the first of them, and the tree stage,
  with its power recovery, took it back to fa_1. The
  start register now drives 18 loads directly (1.09 ns at Q, against 0.79).
- The clock-gating check and the input class both start at ``cmd_data[15]``
  and end in the command unit, at ``u_command.u_config_gate`` and
  ``u_command.dropped[2]``. Both cells stand within 6 um of where global
  placement put them. ``dropped[2]`` is within 6 um of its place in 1.2; the
  gate is 85 um from its place in 1.2, and the tree stage, whose repair and
  power recovery resize cells, made it an sdlclkp_1 where 1.2 has an
  sdlclkp_4. The path runs through two weak
  inverters of the new netlist, 0.51 and 0.50 ns at ss.
- The global route of 1.3 uses 14.42% of the routing resources against 14.27%
  in 1.2, and both end with no overflow.

So the spares did not move these figures. They follow from the new synthesis
and its placement, and from the tree stage's power recovery, which may resize
any cell on a path whose slack the flow estimates above its 0.6 ns margin.
Every class keeps more than the 0.5 ns guard, so nothing was changed for
them.

``make sram-margin`` gives a factor of 11.97 on the SRAM's own arcs (12.28 in
run 16), a read that may come 4.345 ns after the falling edge where the view
gives 0.396 ns (4.598 ns in run 16), a write setup that may grow from 0.103 to
1.904 ns (1.846 ns), and no hold factor that fails.

The paths were traced with a scratch script that reads each layout's final
DEF, the flow's final.max.spef and constraints/func.sdc at ss, and runs
``report_checks -from chip_swap[2]/CLK -to accumulator_q[4][16]/D`` and
``report_checks -to`` for the two command-unit endpoints. The script is not
committed. Its slacks for release 1.3 are those of ``make worst-paths`` on the
same extraction.

Own checks and the steps after the sign-off
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - check or step
     - result
   * - utilization, hold buffers
     - 47.4% at 1.400:1; 134 hold buffers, 0.15% of the standard-cell area
   * - clock tree and offsets
     - clk_core 2.968 to 3.239 ns at ss (skew 0.27 ns) and 1.101 to 1.209 ns at ff (0.11 ns); u_tm0 and u_tm1 clk0 +0.376 and +0.521 ns at ss, +0.112 and +0.172 ns at ff, worst error 0.22 ns
   * - scan shift
     - all eight chains of 654 flip-flops shift, 63 spare flip-flops off the chains
   * - four-state start-up, random starts, four-state bench runs
     - pass on the RTL, the synthesis and the layout netlist; 11 runs, no listed miss
   * - symbols of the eleven runs, clock gating checks, ``thresholds`` case
     - 102,992 symbols equal to the reference; every gated clock as its enables allow; pass
   * - ``check-conv-reset``, ``check-conv-reset-gate``
     - pass on rtl/ and in four states on the layout's netlist: converged from slot 5, no update-gate edge after it
   * - ``check-conv-reset-test``
     - fails on release 1.2's RTL (rtl/ with the trial patch) as expected, and on a bench without the gate copies
   * - ``spare-reach``
     - PASS: 5,232 flip-flops, 2,341 spares in 412 clusters, none beyond its reach (runs/20_spare_reach.txt)
   * - ``own-check-tests``
     - every bad case fails as expected, ``spare_reach_release_1.2`` with 4,243 flip-flops beyond their reach
   * - ``make views``, ``check-views``, ``check-views-test``
     - every view written; ``check-views`` PASS, 292 figures within 0.020 ns and 6 on path delay exceptions; both bad cases fail
   * - ``gate-run``
     - ``eq_fast`` to edge 178,635 and ``workload`` to edge 1,387,271 in four states on the final netlist, both BENCH PASS
   * - ``spare-report``
     - 2,341 spares and 412 tie cells in 412 clusters, none used, 12.81 nW of leakage (runs/20_spares.txt)
   * - ``power-report``
     - 61.47 mW, standard cells 21.79 mW (runs/power_20.txt)
   * - ``runs/marked.png``, ``runs/routed.png``
     - 105 clock gates and 412 spare clusters marked; the routed layout
   * - ``handoff-report``
     - doc/handoff.rst from this run

The two gate-level runs were started side by side, and both built the same
layout netlist at once. They passed, but the netlist's key file was written
by both. The folder was removed and both were run again, one after the other,
on the same build. The results above are from those runs, and match the first
ones.

.. code-block:: text

   gate run final/eq_fast: PASS, bench passed at edge 178635 (2325821.190 ns); 178635 edges in 7.8 s of wall time, 22902 edges/s
   gate run final/workload: PASS, bench passed at edge 1387271 (18062261.910 ns); 1387271 edges in 36.6 s of wall time, 37904 edges/s

Mutants
-------

The sign-off's mutant check caught 27 of 30 mutants over all modules and 18
of 20 in control logic, as in runs 16 and 18, with the same five survivors:
bit 1 of ``eq_shift`` and of ``spread_off`` stuck at 1 (caught by the
``thresholds`` case of ``make check-survivors``), the inverted clock of the
gate of accumulator row 8 (caught by ``make check-gating``), the read-data load
of u_cb2 stuck on (power only), and the searcher's ``in_window_previous``
condition stuck at 1, which run 16 lists as the known equivalent mutant of
the searcher. One further mutant is proved equivalent by the check itself.

What was not run
----------------

The trial of the spare plan (``make eco-trial``) and ``check-conv-reset-gate-test``,
which runs on the trial's netlist, were not run again in this run; they ran
in run 19 on the same layout. Metal density and crosstalk are not judged,
``shift`` is not searched for crossings, and ``capture`` is timed with both
resets held high.
