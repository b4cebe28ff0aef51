Run 25: release 1.4
===================

Release 1.4 was built from commit aa0d886, and its records are in the commit
that adds this file. Against release 1.3 it brings two RTL changes, the read
port's deselect edge of commit d250e87 (design review V3, run 23) and the
whole symbol bursts of commit 7c07d44, and two flow changes: the routed hold
repair extracts by the min RC rules (commit 54d319c), and the clk_core tree is
rooted at an inv_16 (commits 21ef3ef and 64da923).

Cut bursts
----------

A restart that reached the core while the codes of a symbol's last chip were
stepped cleared the codes still to be stepped, and gated the step and the
symbol strobe. The codes already stepped had entered the output queue, which
no restart touches, so the burst left cut. The despreader now lets the steps
of a chip at phase 15 finish through a restart and drops only those of other
chips. The ``burst_restart`` case (tb/ceq_burst_restart_tb.sv) drives the two
inputs of the fault, a sample-side reset 3 ns after the transfer of a burst's
word 0, 3, 7 or 13 and a frame marker on sample 2n+4, and sweeps both restarts
over the nine samples after the odd sample of the symbol's last word:

.. code-block:: text

   burst_restart on rtl/: PASS, 23 cases in 10.6 s
   BURST reset word=0 words=7 codes=0..6                (on the despreader before the change)
   BURST marker sample=2n+4 words=5 codes=0..4          (on the despreader before the change)
   burst_restart_cut: bad case fails as expected

On rtl/ a sample-side reset up to 3 samples after that odd sample, or a marker
up to 2 samples after it, drops the symbol, and a later one lets the whole
burst leave. Register 5 counts each restart once. The reference model now
drops a symbol whose last word lies fewer lines before the restart than that,
its test places both restarts one line either side of the bound and fails on
the old rule, and the regenerated cases of the eleven locked runs are
unchanged.

The hold side of the routed repair now extracts by the min rules, so hold at
ff is judged on the wires on which it is signed off. This layout never took
that branch, because no hold miss was left after the routed setup repair.

The first release run and the clock tree
----------------------------------------

The first release run started from a clean clone of commit 5cbd381, with the
RTL changes and the old tree settings. It gave SIGNOFF FAIL, on the record
check alone, and the own clock check failed:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 3.7553e+05, recorded as 3.6363e+05 (within 7.27e+03)
           fail excepted_endpoints: 2161, recorded as 2185 (within 0.02)
   check_clocks tree: FAIL, latency 3.55 ns and skew 0.32 ns at ss, latency 1.29 ns and skew 0.13 ns at ff (limits 3.5 and 0.6)

The record check compared the layout with the figures of run 23, a different
layout, so the release procedure needs a recorded run of the same commit
first. The insertion delay of 3.227 to 3.551 ns at ss was 0.73 ns above that
of run 23, which was rebuilt from its commit c159491 for the comparison. Both
trees have 9 to 12 levels, but this one had an inv_6 at the root and a
clkinv_4 at the second level driving 117 fF with 0.40 ns of slew, and its
trunk stages took 0.29 to 0.49 ns at ss, against 0.20 to 0.35 ns in run 23's
tree of inv_8, clkinv_16 and buf_16 cells. The builder picks its cells by
load, and the placement after the RTL change differs from run 23's.

Trees were built on that placement from a copy of the tree hook, each taken
on through routing, and timed by the sign-off's parasitics, clocks, slack and
electrical checks and the own clock checks. The copies ran in a scratch
folder and are not committed.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at ss, tree stage
     - insertion at ss, own check
     - worst offset error
     - standard-cell power
   * - the builder's own root (first release run)
     - 3.177 to 3.388 ns
     - 3.227 to 3.551 ns, over the limit
     - 0.17 ns
     - 21.55 mW
   * - slew aim 0.22 ns
     - 2.874 to 3.066 ns
     - 2.796 to 3.170 ns
     - 0.29 ns, u_tm1 +0.586 ns at ss, over the band
     - not run
   * - clkbuf_16 root
     - 3.035 to 3.262 ns
     - up to 3.36 ns
     - 0.22 ns
     - 23.58 mW, over the 22 mW goal
   * - clkinv_16 root
     - 3.088 to 3.266 ns
     - not run
     - not run
     - not run
   * - inv_16 root (release 1.4)
     - 2.861 to 3.042 ns
     - 2.817 to 3.136 ns
     - 0.21 ns
     - 21.89 mW

``-useful_skew 0`` and ``-sink_buffer_max_cap_derate 0.5`` gave the same tree
as the builder's own pick, and a skew bound of 0.383 ns, which the builder's
message named as leaving room, gave 4.095 to 4.424 ns. The clkbuf_16 root
made every cell of the tree a clkbuf (186 clkbuf_16) and added 11,600 um2.
In the recorded run of commit 6ea7bc1 it passed the clock checks, and the
goals check failed on 23.576 mW of standard-cell power. The inv_16
root keeps the builder's inverters, and its trunk is as fast as the strong
root's. The 0.22 ns slew aim was left, because its tt clock slew of 139 ps
came within 11 ps of the 150 ps limit and its u_tm1 offset missed the band.

Release run
-----------

``make signoff`` with ``--record`` ran on a clean clone of commit 64da923 and
gave SIGNOFF PASS with 28 checks, the lock check not applicable outside the
project's folder. Its figures are the runs/signoff.csv of commit aa0d886. The
release run started from a clean clone of aa0d886 with an empty build folder.
Its final DEF is byte for byte that of the recorded run (sha256 6f589f13c8f1).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 154 s
   PASS  clocks       24 of 24 items passed, 221 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  lvs          10 of 10 items passed, 940 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=3.7703e+05 ... power_mw=63.061 period_ns=13.02 setup_slack_ns=0.86704 hold_slack_ns=0.095612 ... stdcell_power_mw=21.888
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_clocks tree: PASS, latency 3.14 ns and skew 0.32 ns at ss, latency 1.18 ns and skew 0.12 ns at ff (limits 3.5 and 0.6)
   check_clocks offsets: PASS, 2 scheduled pins, worst error 0.21 ns (limit 0.25, range +- 1.5) at ss and ff
   check_symbols: PASS, 11 runs give the 102992 reference symbols
   burst_restart on rtl/: PASS, 23 cases in 10.6 s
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
   * - ``make views``, ``check-views-test``
     - every view written; both bad cases fail as expected
   * - ``make check-views``
     - FAIL on 1 of 292 figures: ``smp_valid`` hold at ss, -1.903 ns in the model and -1.873 ns flat, 0.031 ns apart against 0.020 ns
   * - ``make worst-paths``
     - every setup class at ss +0.867 ns or more, every hold class at ff +0.096 ns or more
   * - ``make sram-margin``
     - factor 12.42 on the SRAM's arcs; read allowed 4.934 ns after the falling edge (u_tm0 ``dout1[12]``); write setup allowed 1.975 ns; no hold factor fails
   * - ``make gate-run``
     - ``eq_fast`` to edge 178,635 and ``workload`` to edge 1,387,271, both BENCH PASS
   * - ``make spare-report``, ``make spare-reach``
     - 2,498 spares and 432 ties in 432 clusters, 13.64 nW; every one of 5,232 flip-flops within its reach (runs/25_spares.txt, runs/25_spare_reach.txt)
   * - ``make power-report``
     - runs/power_25.txt
   * - ``make check-burst-restart-test``
     - the despreader before the change fails as expected

The ``smp_valid`` gap is of the kind that release 1.2 showed (0.078 ns, run
16): the Liberty model asks more hold than flat timing of the routed block, so
it errs on the safe side. At ff the same figure is within 0.004 ns.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20, release 1.3
     - run 25, release 1.4
   * - verdict under the release bars
     - SIGNOFF PASS, 30 checks, signoff/pending empty
     - SIGNOFF PASS, 30 checks, one own row in signoff/pending
   * - cells of the synthesis netlist
     - 26,133
     - 26,154
   * - placed cells, standard-cell area
     - 33,456, 372,831 um2
     - 33,723, 377,027 um2
   * - utilization counting macros
     - 47.4%
     - 47.5%
   * - setup slack, worst mode and corner
     - +0.771 ns (func, ss, ``scan_in[4]``)
     - +0.867 ns (func, ss, ``sym_ready`` into ``u_output.sym_i[1]``)
   * - hold slack, worst mode and corner
     - +0.129 ns (every mode, ff)
     - +0.096 ns (every mode, ff, ``scan_in[3]`` into a scan data pin)
   * - capture setup at ss
     - +17.44 ns
     - +17.67 ns
   * - clk_core insertion and skew at ss, own check
     - 2.968 to 3.239 ns, 0.27 ns
     - 2.817 to 3.136 ns, 0.32 ns
   * - clk_core insertion and skew at ff, own check
     - 1.101 to 1.209 ns, 0.11 ns
     - 1.055 to 1.179 ns, 0.12 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff (scheduled +0.300)
     - +0.376, +0.521 ns; +0.112, +0.172 ns
     - +0.372, +0.513 ns; +0.120, +0.168 ns (worst error 0.21 ns)
   * - hold buffers
     - 134 cells, 561 um2, 0.15%
     - 127 cells, 537 um2, 0.14%
   * - power at tt on the workload, standard cells
     - 61.47 mW, 21.79 mW
     - 63.06 mW, 21.89 mW
   * - clock tree, SRAM Liberty power
     - 5.14 mW, 4.68 mW
     - 4.86 mW, 6.17 mW
   * - IR drop, VDD and VSS
     - 0.191%, 0.175%
     - 0.193%, 0.177%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control logic
     - 90%, 90% (27 of 30, 18 of 20)
     - 90%, 90% (27 of 30, 18 of 20), the same five survivors
   * - read allowed after the falling edge at ss (``make sram-margin``)
     - 4.345 ns
     - 4.934 ns
   * - ``check-views``
     - 292 of 292 figures
     - 291 of 292 figures
   * - spares
     - 2,341 in 412 clusters
     - 2,498 in 432 clusters

The SRAM Liberty power rises by 1.49 mW with the deselect edge, which gives
each read port one more clock edge after every read. The standard cells draw
0.10 mW more, and their clock tree 0.28 mW less.

Not checked or open
-------------------

- The SRAM read at ss on the macro's extracted layout (7.36 to 8.49 ns, run
  24) misses the 4.934 ns that the first read path allows, by 2.43 to 3.56 ns.
  It stands in signoff/pending.
- ``check-views`` fails on one figure, as above.
- The ``burst_restart`` case moves its events in steps of one sample and runs
  on the RTL only.
- The trial change of the spare plan was not repeated on this layout.
- The tree trials of the table ran from a scratch copy of the hook, and only
  the inv_16 root went through a whole sign-off.
