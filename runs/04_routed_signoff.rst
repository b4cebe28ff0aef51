Run 4: clock trees, routing and the first full sign-off
=======================================================

The placed layout was taken through clock trees, global and detailed routing
on met1 to met4, an ECO on extracted wires, filler cells, metal fill and the
merged GDS, and then through the whole sign-off in ``func`` and ``shift`` at
ss, tt and ff (``make signoff`` with the RTL of commit b6d3c64 and the flow stages of commit e925336).
The core stays at 2,246.64 x 1,604.80 um, now frozen in the flow settings. The
south row leaves 43.7 um at each end, above the 40 um of design review R12, so
u_cb3 stays in the south row.

Stages
------

Slack is the flow's own, with estimated wires up to global routing and with the
kit's max RC at ss and min RC at ff from the ECO on. The setup figure at ss is
the one path described under "Sign-off" below. The worst register-to-register
path has +1.09 ns at ss on the routed layout.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS at ss
     - hold WNS at ff
     - notes
   * - synthesis to placement
     - 0.5 min
     - +0.91 ns (ideal clocks)
     -
     - 1,709,917 um2 with the SRAMs
   * - clock trees and repair
     - 1.6 min
     - -0.98 ns
     - +0.15 ns
     - 22 hold cells, 105 um2
   * - global route and repair
     - 0.5 min
     - -0.91 ns
     - +0.15 ns
     - no overflow, 14% of the tracks; 32 diodes, 12 repeaters; 8 hold cells
   * - detailed route
     - 0.2 min
     - 
     - 
     - 359 violations at the first pass, 0 from the fourth
   * - ECO on extracted wires
     - 0.8 min
     - -0.85 ns
     - +0.10 ns (shift)
     - nothing to repair but the scan_in[2] path
   * - fill and final checks
     - 0.5 min
     - -0.91 ns
     - +0.10 ns (shift)
     - 0 router violations, 0 antenna faults, 1,723,574 um2
   * - GDS merge
     - 0.3 min
     -
     -
     -
   * - sign-off and own checks
     - 34 min
     - -0.93 ns
     - +0.13 ns
     - DRC alone 31 min

Hold cells, those of the ECO included, take 36 cells and 153 um2, or 0.04% of
the standard-cell area.

Clock trees
-----------

clk_core has 425 buffers and inverters in up to 12 levels over 5,065
registers. clk_smp has 15 buffers over 154 registers behind a chain of ten
clock buffers at its root. The figures below are the arrivals at the
registers, midway between early and late, on the final layout.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at ss
     - skew at ss
     - insertion at ff
     - skew at ff
   * - clk_core
     - 2.55 to 2.65 ns
     - 0.10 ns
     - 0.92 to 0.99 ns
     - 0.07 ns
   * - clk_smp
     - 2.57 to 2.59 ns
     - 0.01 ns
     - 0.95 ns
     - 0.01 ns

The SRAM clock pins arrive -0.10 to +0.04 ns from the register mean at ss and
-0.05 to +0.03 ns at ff. No path calls for a scheduled offset, so the skew
schedule is empty.

Causes and fixes
----------------

The first routed layout failed the electrical check on 107 pins of the
scan-enable tree, up to 2.04 ns of slew at ss. Case analysis holds
``scan_en`` and ``scan_mode`` constant, so repair saw no slew on those nets
and shrank their buffers, while sign-off still holds them to the 1 ns limit.
Design and setup repair now run with that case analysis lifted, and it is set
again before hold repair.

clk_smp first had 0.93 ns of insertion at ss against 2.58 ns on clk_core. In
``shift`` both pins carry the tester clock, so hold repair padded the FIFO's
clk_smp-to-clk_core paths with 2.8 ns of delay cells at ss, and the worst
register path at ss fell to +0.17 ns. A chain of clock buffers at the clk_smp
root now brings the two trees level, and that path has no hold cells left.

Buffering the ports ahead of the tree made it 0.7 ns later, so the ports are
buffered behind it. Each SRAM address and mask pin has a strong driver just
outside the halo (design review R11), and the worst slew at those pins at ss
fell from 0.585 ns to 0.082 ns. It is still above the 40 ps of the SRAM's
view, so the 140 pins are listed under ``[[timing.macro_pin]]``.

.. list-table::
   :header-rows: 1

   * - figure
     - before the fixes
     - this run
   * - pins over the slew limit at ss
     - 107, worst 2.04 ns
     - 0
   * - ports with no buffer
     - 19
     - 0
   * - clk_smp insertion at ss
     - 0.93 ns
     - 2.58 ns
   * - hold cells
     - 49, 347 um2
     - 36, 153 um2
   * - worst register-to-register setup at ss
     - +0.17 ns
     - +1.09 ns
   * - worst slew at the SRAM address and mask pins at ss
     - 0.585 ns
     - 0.082 ns
   * - unlisted reset crossings
     - 10
     - 0

Sign-off
--------

The verdict is SIGNOFF OPEN: every check passes but one setup item, which is
on the pending list, and the project's own checks pass::

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.93 ns, scan_in[2] to u_fifo.words[0][8]$_DFFE_PP_/SCD
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed

``scan_in[2]`` feeds the scan input of u_fifo.words[0][8], the clk_smp
register that starts chain 2. The func constraints give ``scan_in`` a 10 ns
input delay from the mean clk_core arrival and bound clk_core to clk_smp by
13.02 ns with the latency left out at the capture end only, so the path has
10 + 2.66 ns before its first cell at ss and no layout meets it. ``scan_en``
is 0 in ``func``, so the path is never used there. The constraints have to
leave it out. Its hold in ``shift`` is real, so it keeps a delay cell.

The func constraints now bound ``scan_in`` into clk_smp registers by the
tester's 10 ns plus one clk_core period (commit 9edf5ea), and the timing
checks were run again on the same layout
(``signoff run signoff/ceq.toml --only slack --record``)::

   PASS  slack        all items passed
   figures: setup_slack_ns=1.0427 hold_slack_ns=0.13273

The layout itself was built before that line was added. The line only bounds
a path that the flow's repair had left alone, but a rebuild with
``make signoff`` and a whole sign-off run on it were not made in this
session, so the verdict of a whole run with no open item is still to be
shown.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - hold slack at ff
     - +0.133 ns, u_fir.history[1] to u_fir.shift_buffer[0][4]
   * - clock latency at ss, mean
     - 2.66 ns
   * - clock skew
     - 0.11 ns
   * - clock slew at tt
     - 104 ps
   * - power at tt
     - 89.5 mW, of which the SRAMs 55.8 mW
   * - IR drop, fed at both ends of the met5 straps
     - 0.26% (4.8 mV)

Density was not checked, the SRAMs are black boxes to DRC and LVS, their
timing has a typical view only, and their power is the 5 mW each that the
limits state. The cmd_ready release chain is listed as a crossing with a
reason and is not verified. The ``shift`` mode is not searched for crossings.
The picture is runs/routed.png and the report lines are in
runs/flow_route.txt.
