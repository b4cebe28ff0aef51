Run 27: release 1.6
===================

Release 1.6 was built from commit 4914f23, and its records are in the commit
that adds this file. Its RTL is release 1.5's. Against release 1.5 it brings
one flow change, the SRAM read arcs timed at ss at a read aim from the clock
tree on (commit 2192b4e), and one check, the read floor of ``make
sram-margin`` with its bad case ``make sram-margin-test`` (commit ffb552c).

The read at ss in release 1.5
-----------------------------

The read at ss is listed as a miss at the figure of release 1.4's layout: the
first read path allowed the read word 4.934 ns after the falling clock edge.
Release 1.5's layout allowed 4.429 ns (u_tm1 ``dout1[7]``), and no check
failed. From the ``dout1`` pin to the capture register at ss, each on its
release's layout and sign-off parasitics, from one timing query run in a
scratch copy and not committed:

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.4 (run 25)
     - release 1.5 (run 26)
     - release 1.6 (run 27)
   * - u_tm1 ``dout1[7]``
     - clkbuf_8, 0.47 ns, sdfxtp_4
     - buf_2, inv_2, inv_4, 1.04 ns, sdfxtp_2
     - inv_4, inv_6, 0.27 ns, sdfxtp_2
   * - u_tm0 ``dout1[12]``
     - buf_8, 0.36 ns
     - inv_1, inv_8, 0.46 ns
     - inv_2, inv_6, 0.35 ns
   * - u_tm0 ``dout1[25]``
     - clkbuf_8, 0.42 ns
     - inv_2, clkbuf_4, inv_2, 1.20 ns
     - inv_2, inv_6, 0.34 ns

The read data of u_tm0, u_tm1, u_cb0 and u_cb3 run around their macros to the
capture registers, 370 to 578 um from pin to register on average for each of
these macros and up to 750 um (a second scratch query on the final DEF). The
flow timed these paths on the kit's typical view, which reads in about 0.4 ns,
so they kept about 4 ns of setup slack and the repairs treated them as free. In release 1.5 the repairs at placement left
u_tm1 ``dout1[7]`` with a buf_2 from the capacitance repair and an inv_2 and
inv_4 pair from rebuffering (``max_cap518``, ``rebuffer2694``,
``rebuffer2695``), and no later repair touched them: the 6_cts, 7_1_global
and final DEFs hold the same three cells. Release 1.4's layout had a
clkbuf_8 there. Nothing in the flow named these paths, so their figure
followed from whatever the placement's repairs chose.

The check
---------

``make sram-margin`` now ends with the read floor: it fails when the first
read path allows less than 4.934 ns at ss, after every figure is written. On
the layouts of the two earlier releases, with their sign-off parasitics:

.. code-block:: text

   sram margin read floor ss: allowed 4.429 ns after the falling clock edge at u_tm1.u_macro/dout1[7] fall, port 1, under the floor of 4.934 ns, short by 0.505 ns   (release 1.5, fails)
   sram margin read floor ss: allowed 4.934 ns after the falling clock edge at u_tm0.u_macro/dout1[12] fall, port 1, at or over the floor of 4.934 ns   (release 1.4, passes)

``make sram-margin-test`` is its bad case. scripts/weaken_reads.py swaps the
first cell on every SRAM read-data net for the same kind at drive 1, in a copy
of the layout's DEF that keeps every place and net, and the floor must fail
there on the layout's parasitics. On release 1.4's layout it weakened 138
cells and the first path allowed 2.356 ns.

The flow change
---------------

From the clock tree on, every SRAM read arc of the seven macros is timed late
at ss, in each mode, at the read aim of 5.05 ns less the repairs' 0.6 ns setup
margin, over the 1.10 derate that the constraints put on the SRAM
(``time_sram_reads``, flow/setup.tcl). The procedure measures the derate on
one read arc between two trial values and checks the value that it set. The
tree's repair, the repair at global route and the routed repair then keep
every read path allowing about 5.05 ns. Placement repairs before the tree with
ideal clocks and is left as it was: the global and detailed placements are
byte for byte those of release 1.5, and the skew buffers give the same offsets
after the tree. On u_tm1 ``dout1[7]`` the tree's repair removed the buf_2 and
sized the pair to inv_4 and inv_6. A first version set each of the 448 arcs in
each scene with a call of its own and took about 6 minutes each time the
scenes were read; one call for each clock pin and scene takes 5 to 20 s.

A trial of the flow from release 1.5's placement, in a scratch copy, gave the
same final DEF as the recorded run (sha256 1d938c2de3ab).

Release run
-----------

``make signoff`` with ``--record`` ran on a clean clone of commit 2192b4e and
gave SIGNOFF PASS with 29 checks. Its figures are the runs/signoff.csv of
commit 4914f23. The release run started from a clean clone of 4914f23 with an
empty build folder. Its final DEF is byte for byte that of the recorded run.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 117 s
   PASS  clocks       24 of 24 items passed, 206 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  lvs          10 of 10 items passed, 476 s
   PASS  drc          3 of 3 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=3.6813e+05 ... power_mw=62.565 period_ns=13.02 setup_slack_ns=0.75713 hold_slack_ns=0.12827 ... stdcell_power_mw=21.39
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_clocks tree: PASS, latency 3.26 ns and skew 0.30 ns at ss, latency 1.23 ns and skew 0.13 ns at ff (limits 3.5 and 0.6)
   check_clocks offsets: PASS, 2 scheduled pins, worst error 0.23 ns (limit 0.25, range +- 1.5) at ss and ff
   check_symbols: PASS, 11 runs give the 102992 reference symbols
   status_decision lanes=4 on rtl/: PASS, 8 cases in 0.9 s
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
     - every setup class at ss +0.757 ns or more, every hold class at ff +0.128 ns or more
   * - ``make sram-margin``
     - factor 12.72 on the SRAM's arcs; read allowed 5.101 ns after the falling edge (u_cb0 ``dout1[23]``), at or over the 4.934 ns floor; write setup allowed 1.601 ns; no hold factor fails
   * - ``make sram-margin-test``
     - 143 cells weakened on the 224 read-data nets; the first path then allows 2.686 ns and the floor fails, as it must
   * - ``make sram-margin`` at commit 2192b4e with ``CHECK_DEF`` and ``PARASITICS`` of the build of run 26 (release 1.5)
     - fails: 4.429 ns allowed at u_tm1 ``dout1[7]``, short of the floor by 0.505 ns
   * - ``make gate-run``
     - ``eq_fast`` to edge 178,635 and ``workload`` to edge 1,387,271, both BENCH PASS
   * - ``make spare-report``, ``make spare-reach``
     - 2,429 spares and 423 ties in 423 clusters, 13.27 nW; every one of 5,254 flip-flops within its reach (runs/27_spares.txt, runs/27_spare_reach.txt)
   * - ``make power-report``
     - runs/power_27.txt
   * - ``make check-burst-restart-test``, ``make check-status-decision-test``
     - the despreader and the searcher before their changes fail as expected

``make sram-margin``, ``sram-margin-test`` and ``worst-paths``, run first on
the build of the recorded run, gave the same results.

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26, release 1.5
     - run 27, release 1.6
   * - verdict under the release bars
     - SIGNOFF PASS, 30 checks, one own row in signoff/pending
     - SIGNOFF PASS, 30 checks, one own row in signoff/pending
   * - read allowed after the falling edge at ss, first path (``make sram-margin``)
     - 4.429 ns (u_tm1 ``dout1[7]``), under the 4.934 ns floor
     - 5.101 ns (u_cb0 ``dout1[23]``)
   * - miss against the 7.36 to 8.49 ns read at ss
     - 2.93 to 4.06 ns
     - 2.26 to 3.39 ns
   * - SRAM factor at the first setup failure at ss
     - 12.00
     - 12.72
   * - cells of the synthesis netlist
     - 26,163
     - 26,163
   * - placed cells, standard-cell area
     - 33,929, 367,578 um2
     - 34,271, 368,133 um2
   * - logic remapped and buffers added by timing repair
     - 3,739
     - 4,322
   * - utilization counting macros
     - 47.2%
     - 47.2%
   * - setup slack, worst mode and corner
     - +0.744 ns (func, ss, ``u_fir.bank_pipe[2][0]`` into ``u_fir.u_mac0.u_imag.sum[17]``)
     - +0.757 ns (func, ss, ``u_fir.u_mac1.power[0]`` into ``u_fir.window_power[19]``)
   * - hold slack, worst mode and corner
     - +0.102 ns (every mode, ff, ``scan_in[4]`` into a scan data pin)
     - +0.128 ns (every mode, ff, ``u_despreader.g_acc[10].row_q[1]`` into a scan data pin)
   * - out of the SRAMs, setup at ss on the typical view (``make worst-paths``)
     - +4.038 ns
     - +4.671 ns
   * - capture setup at ss
     - +17.53 ns
     - +17.53 ns
   * - clk_core insertion and skew at ss, own check
     - 2.936 to 3.247 ns, 0.31 ns
     - 2.967 to 3.262 ns, 0.30 ns
   * - clk_core insertion and skew at ff, own check
     - 1.083 to 1.221 ns, 0.14 ns
     - 1.096 to 1.229 ns, 0.13 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff (scheduled +0.300)
     - +0.306, +0.414 ns; +0.074, +0.102 ns (worst error 0.23 ns)
     - +0.305, +0.397 ns; +0.075, +0.097 ns (worst error 0.23 ns)
   * - hold buffers
     - 259 cells, 1,031 um2, 0.28%
     - 259 cells, 1,032 um2, 0.28%
   * - power at tt on the workload, standard cells
     - 62.57 mW, 21.40 mW
     - 62.56 mW, 21.39 mW
   * - clock tree, SRAM Liberty power
     - 5.40 mW, 6.17 mW
     - 5.41 mW, 6.17 mW
   * - IR drop, VDD and VSS
     - 0.193%, 0.176%
     - 0.193%, 0.176%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control logic
     - 90%, 90% (27 of 30, 18 of 20), five survivors
     - 90%, 90% (27 of 30, 18 of 20), the same five survivors
   * - ``check-views``
     - 292 of 292 figures
     - 292 of 292 figures
   * - spares
     - 2,429 in 423 clusters (67 full, 356 small)
     - 2,429 in 423 clusters (67 full, 356 small)

The repairs after the tree rebuilt more logic than in release 1.5 (1,378 cells
named remap against 794), and the layout has 342 more placed cells and 555 um2
more standard-cell area, for the same power within 0.01 mW.

Not checked or open
-------------------

- The SRAM read at ss on the macro's extracted layout (7.36 to 8.49 ns, run
  24) misses the 5.101 ns that the first read path allows, by 2.26 to 3.39 ns.
  It stands in signoff/pending.
- The read aim keeps 0.167 ns over the floor at the first read path (u_cb0
  ``dout1[23]``). The figure rests on the flow's parasitics agreeing with the
  sign-off's within that, which this run shows for one layout only.
- The scheduled offsets keep 0.02 ns to the 0.25 ns band, as in release 1.5.
- The flow change was tried from release 1.5's placement only; no other
  placement was taken through it.
