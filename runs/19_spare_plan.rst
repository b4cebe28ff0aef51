Run 19: the spare plan of release 1.3
=====================================

Release 1.3 builds the layout anew from the RTL of release 1.2 with
``conv_thr`` leaving reset at 620, and places its spare cells by reach
(doc/plan.rst, section "Spare cells"). This run took the plan through six
candidate layouts in the working build, each by the whole flow at 8 threads,
and tried it with a metal-only change on the last one. That layout is what the
flow of commit df83eba builds, and its final DEF's sha256 is in
eco/release_1.3.sha256.

Candidates
----------

The first plan gave every flip-flop one reach of 150 um and sited 63 clusters
of 15 spares within 120 um of every flip-flop (sited within 130 um, two reset
synchronizers ended 1 to 3 um beyond the reach after legalization). ``make spare-reach`` passed on
it, with the farthest flip-flop 148 um from its nearest spare of one kind. A
review of the plan then worked the flip-flops whose D driver is weaker than
the a22o_1 that run 17 measured, and found 1,176 of them beyond what their
driver reaches: ``u_fir.g_two_lanes.u_nlms1.error_q[5]``, driven by an
o21ai_0, had its nearest inv_2 at 128 um for an estimated 2.0 ns (design
review S1). The check was then held to each flip-flop's own reach, from a
table of every cell's leg (flow/leg_reach.tsv), and failed on 1,405 flip-flops
of that layout.

Upsizing every weak D driver to reach 100 um, and later 140 um, of route met
the reach with 100 to 105 clusters, but the standard cells drew 22.49 mW in the
sign-off's power check (``--only``, run on the 100 um layout), over the goal of
22.0 mW, and the flow's clock insertion at ss rose to 3.48 ns. The
combinational power rose by 0.72 mW and the clock tree's by 0.20 mW against
the first plan. The upsized drivers sit mostly in the filter lanes, which work
on 92% of the cycles, so a larger input on each costs power at nearly every
clock. A fourth layout, upsized to 140 um with every D driver held
``dont_touch`` against repair, was not taken to the power check, since holding
every driver also keeps power recovery off it.

The plan taken upsizes only the drivers that no cluster could serve (under 30
um of route, 459 of them, each to the next cell of its family) and serves the
other weak-driven flip-flops with small clusters of four inverting cells
sited within their own reach. After the tree's repair, 29 drivers that repair
had sized down below the way to their nearest spares were upsized again.

The fifth layout, the first of this plan, kept release 1.2's pin order but not
its pin places: ``place_pins`` had moved the 22 symbol pins on the east edge
8.16 um down, since it places each ordered group by the netlist's wires. The
top keeps release 1.2's LEF, so the floorplan now sets every signal pin to its
box in release 1.2's final DEF (flow/pins.tsv), and the sixth layout, which
release 1.3 is built from, has the PINS section of release 1.2 exactly. The
figures below are those of the sixth.

.. list-table::
   :header-rows: 1

   * - figure
     - first plan
     - upsized to 100 um
     - plan taken
   * - clusters
     - 63
     - 105
     - 63 full, 349 small
   * - D drivers upsized
     - 0
     - 1,247
     - 459 and 29
   * - ``make spare-reach`` with the leg table
     - 1,405 flip-flops beyond their reach
     - 15 beyond
     - PASS
   * - setup at ss, sign-off
     - +0.605 ns
     - +0.806 ns
     - +0.771 ns
   * - hold at ff, sign-off
     - +0.088 ns
     - +0.124 ns
     - +0.129 ns
   * - clk_core insertion at ss, flow
     - 2.89 to 3.18 ns
     - 3.18 to 3.48 ns
     - 2.95 to 3.20 ns
   * - standard-cell power at tt, sign-off
     - 21.54 mW
     - 22.49 mW
     - 21.79 mW
   * - utilization
     - 0.469
     - not measured
     - 0.474

The sign-off figures of the first two are from ``signoff run signoff/ceq.toml
--only slack,electrical,power`` with an ``--out`` of its own on each layout,
and every check run passed on both. Those of the plan taken are from the whole
sign-off that ``make signoff`` ran on the sixth layout at commit 2a269f0 to
record the figures in runs/signoff.csv: SIGNOFF PASS with 29 checks passed,
and every own check passed. The fifth layout, before the pins were fixed, gave
+0.868 ns, +0.108 ns, 2.86 to 3.04 ns, 21.52 mW and 0.473 in the same places.

Trial of the plan
-----------------

``make eco-trial`` ran the metal-only stage on the plan's routed layout with
the reverse change, which turns ``conv_thr`` bits 2, 3, 5, 6, 8 and 9 back from
620 to 256. It took 12 spares from clusters 292 (small), 136, 110, 207 and 2,
routed the 24 changed signal nets and rewired 5 tie nets with every other wire held, and ran the sign-off's electrical
check on the result with ``--only electrical`` and its own ``--out``. The check
passed 28 of 28 items, and the slews of the changed nets' 66 pins were read
from that run's own layout and extraction (runs/19_trial_slews.txt).

.. list-table::
   :header-rows: 1

   * - leg at ss
     - run 17, release 1.2.1
     - run 19, trial on release 1.3
   * - the cell ahead of D into the spare
     - 205 to 367 um, up to 1.13 ns
     - 33 to 69 um, 0.21 to 0.39 ns
   * - the flip-flop's Q into the spare
     - 253 to 426 um, up to 1.27 ns
     - 34 to 75 um, 0.30 to 0.52 ns
   * - the spare back to D or the loads
     - 205 to 417 um, up to 1.28 ns
     - 29 to 108 um, 0.08 to 0.19 ns
   * - worst pin
     - 1.284 ns (bit 6, D)
     - 0.521 ns (bit 9, Q)
   * - pins over 1 ns
     - 23
     - 0

The worst leg holds 0.48 ns under the limit, more than the 0.3 ns that the plan
keeps. The router's DRC count of the held copy (28,341, all on the held
special wiring) is that of run 17, where the sign-off's DRC passed, and the
trial was not taken through DRC or LVS, since it is no release.

What was not run here
---------------------

The whole sign-off, the own checks and the reports follow in the release run
(run 20). The trial's own equivalence and function were not checked. The
metal-only stage and its comparison scripts stay in the flow for the next
change, pointed at release 1.3 by eco/release_1.3.sha256.
