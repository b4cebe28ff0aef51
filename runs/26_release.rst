Run 26: release 1.5
===================

Release 1.5 was built from commit 00c09be, and its records are in the commit
that adds this file. Against release 1.4 it brings one RTL change, the status
copies of commit d78e8b3, and three flow changes: spare sites for flip-flops
that global placement leaves over an SRAM (commit f02cc7c), the skew schedule
judged with the drift that routing adds (commit 5503abc), and at global route
a setup repair of a few cells at a time (commits bb5e5bb and 51c4870) with a
clock slew aim of 0.18 ns (commit c6bf7ac).

Status registers during a decision
----------------------------------

The searcher took its decision in the registers that status registers 2 and 3
read. ``peak`` was cleared at the start of the decision and followed the
running maximum through the PEAK scan, and ``spread`` and ``finger_count``
were cleared in LEVEL and counted up through SHAPE and CLOSE, so a read in the
first 264 cycles after a decision point could return a mixture of two
decisions. Registers 2 and 3 now read copies that load at CLOSE, with the
finger that CLOSE may still count, and that reset and a restart clear as
before. The working registers stay as they were for the mode decision and the
tap load.

The ``status_decision`` case (tb/ceq_status_decision_tb.sv) reads registers 3
and 2 in turn, as fast as ``cmd_ready`` allows, from 816 cycles before to 424
cycles after each of four decision points, at ``LANES`` = 3 and 4, on a
channel of two paths at 60 and 80 half-chips:

.. code-block:: text

   STATUS_DECISION PASS lanes=4 slot=2 reg=3 old=023c new=043c reads=149 from -812 to +420, old until +260, new from +268, gaps up to 20
   status_decision lanes=3 on rtl/: PASS, 8 cases in 0.8 s
   status_decision lanes=4 on rtl/: PASS, 8 cases in 0.8 s
   STATUS_DECISION FAIL lanes=4 slot=2 reg=3 old=023c new=043c first bad read at +8 cycles: 0200 (17 of 149 reads bad)   (before the change)
   status_decision_cut: bad case fails as expected

On rtl/ every read gives the last decision up to +264 cycles and the new one
from +268 on. On the searcher before the change all 16 cases fail. The
eleven locked runs keep their 102,992 symbols (``check-symbols``).

Layout
------

The first layout of the new RTL (commit d78e8b3) passed the sign-off under
the release bars with 30 checks, and failed one own check:

.. code-block:: text

   spare reach: FAIL, 1 flip-flop beyond their reach, worst u_searcher.write_h\[0\]\[4\]$_DFF_P_ with 161.6 um to inv_2 against a limit of 150.0 um

Global placement had left that flip-flop over the north-west SRAM's halo,
132.2 um from its east edge and 133.1 um from its north edge. The spare sites
counted it at the east edge, and legalization moved it to the north edge.
Such a flip-flop now counts at every edge within 30 um of the nearest.

With the new sites the placement after the spares changed, and two more
figures moved out of bounds, the offsets in a trial of commit f02cc7c and the
standard-cell power in the recorded run of commit 5503abc:

.. code-block:: text

   check_clocks offsets: FAIL, 2 scheduled pins, worst error 0.27 ns (limit 0.25, range +- 1.5) at ss and ff
   FAIL  goals        6 of 7 items passed, 0 s
           fail stdcell_power_mw: 22.287 (at most 22)

The third skew buffer on u_tm1's write clock gave +0.473 ns at ss after the
tree and +0.567 ns after routing. Routing had moved the offsets by up to
0.094 ns at ss and 0.030 ns at ff from the placement estimate, so the schedule
now judges each corner's error with 0.10 and 0.04 ns added, and builds two
buffers there (+0.414 ns routed in the release).

At global route 12 ends lay at most 0.107 ns under the 0.6 ns setup margin.
The repair's opening sizing pass sized 3,718 cells up for them, added 10,000
um2, and the standard cells drew 22.29 mW. A repair of a few cells at a time
sized 10 cells up, and the standard cells drew 21.26 mW. That layout then
read 3.50 ns of clk_core insertion at ss, over the 3.5 ns limit. Its tree had
11 to 14 levels, and the copies of the clock gates hung under two leaf levels
(u_command.step_count[12] at 3.494 ns, 0.452 ns of it in the gate copy). Two
slew aims were taken through routing on that placement:

.. list-table::
   :header-rows: 1

   * - slew aim at the registers
     - levels
     - insertion at ss, own check
     - worst offset error
     - standard-cell power
   * - 0.16 ns
     - 12 to 16
     - 3.531 to 3.786 ns, over the limit
     - not run
     - not run
   * - 0.20 ns
     - 11 to 14
     - up to 3.50 ns, over the limit
     - not run
     - 21.26 mW
   * - 0.18 ns (release 1.5)
     - 10 to 13
     - 2.936 to 3.247 ns
     - 0.23 ns
     - 21.40 mW

The trials ran in scratch copies of the project and are not committed.

Release run
-----------

``make signoff`` with ``--record`` ran on a clean clone of commit c6bf7ac and
gave SIGNOFF PASS with 29 checks. Its figures are the runs/signoff.csv of
commit 00c09be. The release run started from a clean clone of 00c09be with an
empty build folder. Its final DEF is byte for byte that of the recorded run
(sha256 fd676bddd004).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 160 s
   PASS  clocks       24 of 24 items passed, 258 s
   PASS  power        4 of 4 items passed, 695 s
   PASS  lvs          10 of 10 items passed, 434 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=3.6758e+05 ... power_mw=62.567 period_ns=13.02 setup_slack_ns=0.74386 hold_slack_ns=0.10206 ... stdcell_power_mw=21.397
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_clocks tree: PASS, latency 3.25 ns and skew 0.31 ns at ss, latency 1.22 ns and skew 0.14 ns at ff (limits 3.5 and 0.6)
   check_clocks offsets: PASS, 2 scheduled pins, worst error 0.23 ns (limit 0.25, range +- 1.5) at ss and ff
   check_symbols: PASS, 11 runs give the 102992 reference symbols
   status_decision lanes=4 on rtl/: PASS, 8 cases in 0.8 s
   own checks passed

The verdict is SIGNOFF PASS under the release bars, with 30 checks passed and
every own check passing. signoff/pending holds one row under a key of the
project's own, the SRAM read at ss on the macro's measured read, which the
sign-off does not judge. The block is therefore not signed off on that read.

The steps after it ran on the same build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make views``, ``check-views``, ``check-views-test``
     - every view written; 292 of 292 figures within 0.020 ns; both bad cases fail as expected
   * - ``make worst-paths``
     - every setup class at ss +0.744 ns or more, every hold class at ff +0.102 ns or more
   * - ``make sram-margin``
     - factor 12.00 on the SRAM's arcs; read allowed 4.429 ns after the falling edge (u_tm1 ``dout1[7]``); write setup allowed 1.470 ns; no hold factor fails
   * - ``make gate-run``
     - ``eq_fast`` to edge 178,635 and ``workload`` to edge 1,387,271, both BENCH PASS
   * - ``make spare-report``, ``make spare-reach``
     - 2,429 spares and 423 ties in 423 clusters, 13.27 nW; every one of 5,254 flip-flops within its reach (runs/26_spares.txt, runs/26_spare_reach.txt)
   * - ``make power-report``
     - runs/power_26.txt
   * - ``make check-burst-restart-test``, ``make check-status-decision-test``
     - the despreader and the searcher before their changes fail as expected

The ``smp_valid`` hold figure that failed ``check-views`` in release 1.4 is
within the tolerance on this layout. The same steps, run first on the build of
the recorded run, gave the same results.

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25, release 1.4
     - run 26, release 1.5
   * - verdict under the release bars
     - SIGNOFF PASS, 30 checks, one own row in signoff/pending
     - SIGNOFF PASS, 30 checks, one own row in signoff/pending
   * - cells of the synthesis netlist
     - 26,154
     - 26,163
   * - placed cells, standard-cell area
     - 33,723, 377,027 um2
     - 33,929, 367,578 um2
   * - utilization counting macros
     - 47.5%
     - 47.2%
   * - setup slack, worst mode and corner
     - +0.867 ns (func, ss, ``sym_ready`` into ``u_output.sym_i[1]``)
     - +0.744 ns (func, ss, ``u_fir.bank_pipe[2][0]`` into ``u_fir.u_mac0.u_imag.sum[17]``)
   * - hold slack, worst mode and corner
     - +0.096 ns (every mode, ff, ``scan_in[3]`` into a scan data pin)
     - +0.102 ns (every mode, ff, ``scan_in[4]`` into a scan data pin)
   * - capture setup at ss
     - +17.67 ns
     - +17.53 ns
   * - clk_core insertion and skew at ss, own check
     - 2.817 to 3.136 ns, 0.32 ns
     - 2.936 to 3.247 ns, 0.31 ns
   * - clk_core insertion and skew at ff, own check
     - 1.055 to 1.179 ns, 0.12 ns
     - 1.083 to 1.221 ns, 0.14 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff (scheduled +0.300)
     - +0.372, +0.513 ns; +0.120, +0.168 ns (worst error 0.21 ns)
     - +0.306, +0.414 ns; +0.074, +0.102 ns (worst error 0.23 ns)
   * - hold buffers
     - 127 cells, 537 um2, 0.14%
     - 259 cells, 1,031 um2, 0.28%
   * - power at tt on the workload, standard cells
     - 63.06 mW, 21.89 mW
     - 62.57 mW, 21.40 mW
   * - clock tree, SRAM Liberty power
     - 4.86 mW, 6.17 mW
     - 5.40 mW, 6.17 mW
   * - IR drop, VDD and VSS
     - 0.193%, 0.177%
     - 0.193%, 0.176%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control logic
     - 90%, 90% (27 of 30, 18 of 20), five survivors
     - 90%, 90% (27 of 30, 18 of 20), the same five survivors
   * - read allowed after the falling edge at ss (``make sram-margin``)
     - 4.934 ns
     - 4.429 ns (u_tm1 ``dout1[7]``)
   * - ``check-views``
     - 291 of 292 figures
     - 292 of 292 figures
   * - spares
     - 2,498 in 432 clusters
     - 2,429 in 423 clusters (67 full, 356 small)

The clock tree draws 0.54 mW more than in release 1.4, with 722 cells in the
power report's clock kind against 571 at the 0.20 ns aim, and the logic 0.95
mW less, since the repair at global route sizes fewer cells up. The SRAM read at ss now has 0.505 ns less room than in release 1.4.

Not checked or open
-------------------

- The SRAM read at ss on the macro's extracted layout (7.36 to 8.49 ns, run
  24) misses the 4.429 ns that the first read path allows, by 2.93 to 4.06 ns.
  It stands in signoff/pending.
- The scheduled offsets keep 0.02 ns to the 0.25 ns band (u_tm0 at ff), and
  the tree's depth moved by 0.25 ns between two placements of the same RTL,
  so a later placement can take either out of bounds again.
- The ``status_decision`` case runs on the RTL only, reads each register at
  most every 8 cycles at one phase to the decision point, and runs the reset
  configuration only. The peak is 60 in all four of its decisions.
- The trials of the slew aim ran from scratch copies, and only the 0.18 ns
  aim went through a whole sign-off.
