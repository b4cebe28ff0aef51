Run 17: the metal-only change of release 1.2.1
==============================================

Release 1.2.1 changes the reset value of ``conv_thr`` from 256 to 620, which
turns bits 2, 3, 5, 6, 8 and 9. The RTL stays as released, and
eco/conv_thr_reset.patch changes a copy of it in build/eco/rtl. The layout
change starts from release 1.2's routed database, which ``make`` rebuilds by
the whole flow and checks against the final DEF of run 16 by its sha256
(eco/release_1.2.sha256). Each changed bit gets two spare inverters, one
ahead of D and one behind Q, so that the flip-flop holds the complement of its
bit and leaves reset with the other value. The second inverter drives the
functional loads alone, and the next flip-flop's scan data input stays on Q,
through the hold buffer where one stands (bit 6).

The stage is ``make eco-layout`` (flow/metal_eco.tcl, flow/eco_def.py and
flow/metal_eco_finish.tcl). It rewires the spares in the routed database and
writes the edited DEF. A copy of that DEF then holds every other net as
special wiring of the same shapes, and the metal fill of met1 to met4 as one
more special net, so the router can route the 26 changed nets alone. Their
routing is spliced back into the edited DEF, which the last step reads, checks
and times. The stage takes about a minute at 8 threads.

What was tried
--------------

The first route ran the router on the routed database itself, with the fill of
met1 to met4 taken off and put back by the fill generator. It closed with no
violation, but the sign-off's frozen check then found 60 to 222 changed shapes
on each routing layer, on nets that the change did not touch: the router moves
sound wires to make way, as "signoff help closing" warns. Holding every other
wire as special wiring, and the fill with it, left only the changed nets
different, and the router still closed with no violation.

Every round trip to a spare is long, because the registers sit 220 to 280 um
from cluster 4 and 330 to 390 um from cluster 8, and no other cluster is
nearer. The a22o_1 ahead of D and the flip-flop's own Q drive one way, and
the spare the other. The first routes gave these slews at ss for the kinds of
spare and lengths of route:

.. list-table::
   :header-rows: 1

   * - driver
     - load
     - route
     - slew at ss
   * - a22o_1 or o22a_1 ahead of D
     - one spare input
     - 205 to 275 um, 360 um
     - 0.73 to 0.89 ns, 1.13 ns
   * - a22o_1 ahead of D
     - a nand2_2 with both inputs joined
     - 310 to 370 um
     - 1.07 to 1.14 ns
   * - flip-flop Q with its scan load
     - one spare input, or a nand2_2
     - 250 to 290 um, 410 to 430 um
     - 0.77 to 0.92 ns, 1.19 to 1.21 ns
   * - inv_2 or nand2_2
     - D, or two loads
     - 250 to 420 um
     - 0.43 to 0.83 ns
   * - nor2_2
     - D, or two loads
     - 210 to 270 um, 380 um
     - 0.84 to 1.05 ns, 1.22 ns
   * - a21oi_2
     - D, or two loads
     - 300 to 330 um
     - 1.14 to 1.47 ns

Only the inv_2 and nand2_2 drive a round trip of that length back within the
1 ns limit, and only cluster 4 lies near enough for the weak drivers ahead of
the spares. Cluster 4 holds two of each kind, so at most three bits can be
changed within the limit. Two attempts to do better were taken back. A
spacing rule of three times the minimum on the changed nets made their routes
20 to 40% longer and their slews worse (1.82 ns at worst). A choice of spares
by a slew estimate from the first routes left a miss on every bit (1.19 to
1.47 ns at worst). The table in flow/metal_eco.tcl gives cluster 4's inverters
to the bits nearest it and cluster 8's to the rest:

.. list-table::
   :header-rows: 1

   * - bit
     - ahead of D
     - behind Q
     - worst slew at ss (flow)
   * - 2
     - ``spare_4_inv_2_0``
     - ``spare_4_inv_2_1``
     - 0.84 ns
   * - 8
     - ``spare_4_nor2_2_0``
     - ``spare_4_nand2_2_0``
     - 0.92 ns
   * - 9
     - ``spare_4_nor2_2_1``
     - ``spare_4_nand2_2_1``
     - 1.01 ns (the nor2_2 into D, 268 um)
   * - 6
     - ``spare_4_a21oi_2_0``
     - ``spare_8_nand2_2_1``
     - 1.21 ns (the a21oi_2 into D, 307 um)
   * - 3
     - ``spare_8_inv_2_0``
     - ``spare_8_inv_2_1``
     - 1.13 ns (the a22o_1 into the inv_2, 362 um)
   * - 5
     - ``spare_8_nor2_2_0``
     - ``spare_8_nand2_2_0``
     - 1.22 ns (the nor2_2 into D, 382 um)

In the sign-off's extraction, bits 3, 5, 6 and 9 stay over the limit on nine
nets (23 pins, 1.00 to 1.28 ns), two more than the flow's own extraction
shows. Each bit is changed in metal alone with the best figure that the spares
allow, and the slew item of the sign-off is listed as open in signoff/pending. The nets are the
configuration register's own, which change only when a thresholds packet
applies.

Results
-------

The sign-off of the change in the working build (``signoff run
signoff/ceq_eco.toml --record``, 37 minutes at 6 threads) ended SIGNOFF OPEN:
28 checks passed, and the two that failed are listed in signoff/pending.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 469 s
   FAIL  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 23 pins over; worst u_command.conv_thr[6]$_DFFE_PP0P_/D 1.284 ns (at most 1)
   FAIL  equiv        4 of 6 items passed
           fail registers: 12 of 5246 registers' next states differ from the synthesised netlist: u_command.conv_thr[2], ...
   PASS  rtl          6 of 6 items passed, 1555 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN ceq-eco (not signed off): 28 passed; open: equiv, electrical; not applicable: rebuilt, levels, faults, record

The frozen figures are cells_added, cells_removed, cells_moved and
cells_resized 0, and nets_rerouted 26. Base layers, pins, pin order,
outline, clock tree, ports, via4 and met5 show no change. The equivalence
check pairs registers one to one, so the six flip-flops that hold their bit's
complement and the six ``conv_slot`` bits whose next state reads them fail it.
The rtl check passes with the six listed under ``[[retimed]]``. ``make
eco-equivalence`` proves the ECO netlist equal to a copy with the inverter
pairs taken out and the other reset kind on the six flip-flops, that copy
equal to the synthesis of the patched RTL, and that synthesis equal to the
patched RTL, and its first proof fails when the copy keeps bit 2's reset kind.

``make gds-xor`` compared the GDS with release 1.2's (run 16) layer by layer.
Every base layer is the same, and only the routing layers below differ, all
inside the regions of the changed nets (runs/18_eco_xor.txt, picture
runs/18_eco_region.png):

.. code-block:: text

   67/44    mcon.drawing       routing          96       2.2797  pass, inside the allowed regions
   68/20    met1.drawing       routing         163      46.5598  pass, inside the allowed regions
   68/44    via.drawing        routing         150       3.3750  pass, inside the allowed regions
   69/20    met2.drawing       routing         117      64.1875  pass, inside the allowed regions
   69/44    via2.drawing       routing         102       4.0800  pass, inside the allowed regions
   70/20    met3.drawing       routing         116     985.1520  pass, inside the allowed regions
   70/44    via3.drawing       routing         153       6.1200  pass, inside the allowed regions
   71/20    met4.drawing       routing          74    1274.8617  pass, inside the allowed regions
   48 of 56 layers are the same in both files

Against run 16, the sign-off figures move as below. The setup slack falls by
6 ps on the same path, and the clock arrivals by a few picoseconds, from the
coupling of the new wires, which pass near clock branches on their way to the
clusters.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, release 1.2
     - run 17, release 1.2.1
   * - setup slack, worst mode and corner
     - +0.769 ns
     - +0.763 ns
   * - hold slack, worst mode and corner
     - +0.081 ns
     - +0.081 ns
   * - clk_core insertion at ss (own check)
     - 3.080 to 3.454 ns
     - 3.080 to 3.458 ns
   * - scheduled offsets at ss, u_tm0 and u_tm1 clk0
     - +0.285, +0.465 ns
     - +0.279, +0.464 ns
   * - power at tt on the workload, standard cells
     - 61.64 mW, 21.95 mW
     - 61.64 mW, 21.96 mW
   * - synthesis cells (the patched RTL)
     - 26,168
     - 26,133
   * - wire length
     - 1,598,610 um
     - 1,605,976 um
   * - hold buffers
     - 190
     - 190

The synthesis of the patched RTL serves the equivalence check alone; the layout
keeps release 1.2's cells.
