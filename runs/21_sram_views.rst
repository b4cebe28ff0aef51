Run 21: SRAM views, first pieces
================================

Run 21 starts the characterization of the SRAM macro at the block's three
corners (plan, section "SRAM views") from commit 3e85ced onwards. It is not a
layout run, and it had not ended when this record was written. The figures
below come from the decks that had finished, and each names its piece in
``sram/pieces/``.

Reading the macro
-----------------

A deck of the whole macro with the kit's SPICE and the combined models had not
finished reading after 34 minutes. The time goes to model lookups, since every
one of the 143,910 devices copies its subcircuit's model cards, and 2,000
instances of the continuous nfet_01v8 alone took two minutes to read. The
rewritten netlist (``sram/netlist.py``, 21 device sizes) reads in about 55
seconds at each corner.

``make sram-netlist-check`` drove every size in saturation, in the linear
region, with 0.6 V of body bias and with a multiplier of 4, and compared 1,344
currents at each corner with the kit's subcircuits: the largest relative
difference was 0 at ss, tt and ff. ``make sram-netlist-check-test`` changed one
threshold voltage in one model card and saw 64 currents differ. In ngspice's
HSPICE mode, which the characterizer sets for its own runs, the same check
found differences of up to 61% at ss and 13% at ff, so every deck runs in
ngspice's own mode.

Run time
--------

The characterizer's first deck at each corner has 15 cycles of 10 ns. With
only the measured nodes saved, a step limit of 100 ps and the KLU solver, it
took 4,691 and 4,731 s at ss and 5,101 and 5,111 s at tt, with 12 to 17
simulations sharing the 15 cores. With the characterizer's own 10 ps limit, a
probe of the same deck advanced about 0.64 ns a minute against about 1.8 with
100 ps, so one deck would take about four hours.

First figures
-------------

Both ports read the probed word correctly at a 10 ns period at ss and tt, at
the grid's largest slew and load (0.65 ns and 30 fF at ss, 0.45 ns and 30 fF
at tt). Times are from 50% of the falling clock edge.

.. list-table::
   :header-rows: 1

   * - corner, port
     - ``dout`` rise
     - ``dout`` rise slew (10-90)
     - ``dout`` fall slew
     - sense enable
     - piece
   * - ss, port 0
     - 3.768 ns
     - 1.974 ns
     - 2.298 ns
     - 4.412 ns
     - b592dbfc6200ec58224c
   * - ss, port 1
     - 4.218 ns
     - 1.852 ns
     - 2.249 ns
     - 4.622 ns
     - 1d28873fc95d980db5a0
   * - tt, port 0
     - 2.600 ns
     - 1.352 ns
     - 0.908 ns
     - 2.802 ns
     - dc281ee9aee94f5a2766
   * - tt, port 1
     - 2.918 ns
     - 1.229 ns
     - 0.905 ns
     - 2.919 ns
     - 2a48078edff8abd5f2e6

The fall of ``dout`` was measured before the falling edge in every deck, at
-0.47 to -2.73 ns, because ``dout`` follows the precharge after the sense
enable falls (design review V8). The characterizer then takes the rise delay
for both, so the fall delay is not measured at all.

Two figures bear on the block before the views are complete. The ``dout``
slews of 1.85 to 2.30 ns at ss are at 30 fF. ``dout1`` carries 4 to 17.3 fF in
the block, and the 1 ns slew limit of the design will have to be judged on the
finished table. Port 1's read at 4.218 ns is at 0.65 ns of clock slew and
30 fF, where the block has at most 0.235 ns and 17.3 fF, and it is already
above the 4.18 ns that run 16's margin left under the typical view's 10%
derate. With views at every corner the derate is 5%, which allows about
4.38 ns. Both figures are from the plain netlist, without wiring (design
review V1).

Own arc check
-------------

``make sram-arcs-test`` ran the own check at tt against the kit's typical view
(13.02 ns period, 0.04 ns edges, 17.3 fF on every ``dout1`` bit). Every bit of
both written words read back, and the check failed the view on the read arc,
as it must:

.. code-block:: text

   read clk1 fall to dout1 fall         simulated 2.5561 ns (rise)         view 0.4264 ns        MISS
   misses: read clk1 fall to dout1 rise, read clk1 fall to dout1 fall
   sram arcs tt_025C_1v80: FAIL

The same deck against the kit's view at ss and ff read 3.605 and 1.930 ns from
the falling edge. ``dout1`` falls with the precharge 3.62, 1.89 and 1.21 ns
after the next rising edge of clk1 at ss, tt and ff, so a read word holds for
at least 1.21 ns after the capturing edge. No ``falling_edge`` arc describes
that fall, and the check judges the view's fall table against the simulated
rise and prints the fall after the rising edge on its own line. A whole-macro
run took 1,550 to 1,970 s at tt, 1,820 s at ss and 4,950 s at ff on the busy
machine.

Held row
--------

The deck of design review V3 (``sram/held_row.py``) read row 7 through port 1,
stopped clk1 low with the chip select latched, and wrote both words of row 7
through port 0. At ss it failed after 38.9 minutes: the row's port-1 word line
stayed at 1.58 to 1.61 V throughout, and after the writes cells of row 7 sat
between the rails (q 0.588 V against q_bar 0.698 V on several bits) or kept the
old value. The control with one more clk1 edge and ``csb1`` high, and the run
at ff, had not finished. The read port therefore needs the same trailing
deselect edge as the write port before the tap memories are written into a
row that was read last, which is an RTL change of the SRAM wrapper.

Extracted netlist
-----------------

Magic extracted the macro's layout with capacitance alone (``make
sram-extract``) in about 1 hour 45 minutes on the busy machine: 144,528
devices and 370,855 capacitors, with the substrate capacitors tied to vssd1 and
the ports in the kit's order. The device-by-device check of its rewrite had not
finished, nor had its read arc at tt (``make sram-extracted-read``), so the
choice of netlist (design review V1) is still open, and the characterization
runs on the plain netlist until then.

What was not run
----------------

The minimum-period bisection, leakage, the grid and setup and hold had not
finished at any corner, and ff had not finished its first deck after 100
minutes. The models check (``signoff/sram.toml``) has not run, since the views
do not exist. A trial of its checks on the kit's typical view, with the
rewritten netlist, passed the Liberty items with the generated Verilog model,
and its logic deck of 600 ns at tt was still running after two hours.

Addendum: extracted read arc at tt
----------------------------------

Before the stop, the tt read deck of ``sram/extracted.mk`` (13.02 ns period,
0.15 ns edges, 17.3 fF on ``dout1``) finished on both netlists. From the
falling edge of clk1, ``dout1[31]`` rose at 2,615.7 ps on the plain netlist
and 5,373.7 ps on the extracted one (+105%), and ``dout1[0]`` at 2,630.9 and
4,753.8 ps. The extracted bit lines carry 130 to 150 fF of wire each, and the
plain netlist none. At ss the extracted read will not fit the 6.51 ns half
cycle, so the views must come from the extracted netlist (design review V1).
The SRAM interface then needs its read data captured a cycle later, which is
the finding that the release plan provides for.
