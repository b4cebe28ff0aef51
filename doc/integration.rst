Carluke-CEQ integration
=======================

Carluke-CEQ is placed in the handset modem between the receive front end and
the HARQ combiner. Samples from the front end enter on the west edge on
clk_smp, the modem controller sends commands on the north edge, and soft
symbols and status replies leave for the HARQ combiner on the east edge, both
on clk_core. The block is one hard macro in sky130hd with a die of 2,270.56 x
1,626.56 um, a core of 2,246.64 x 1,604.80 um inside a 12 um margin, and seven
256x32 SRAMs. Its signals are routed on met1 to met4, and its supply grid has
met1 rails, met4 stripes and met5 straps. Every layer from met1 to met5 carries
metal fill inside the outline, so no top-level wire crosses the block.

The ports, commands and registers are specified in "Carluke-CEQ interface",
and the function, clocking and floorplan in "Carluke-CEQ specification". The
figures that change with each layout run are in the section "Layout figures".

Pins
----

Pins sit on three edges in the regions that the floorplan reserves for them.
The middle band is the channel between the south and the north row of SRAMs.
Each group is placed together, and its exact span is given in the layout
figures.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 6 36

   * - edge
     - region
     - pins
     - layer
     - budget in ``func``
   * - west
     - upper half of the middle band
     - ``clk_smp``, ``rst_smp_n``, ``smp_frame``, ``smp_valid``, ``smp_i[7:0]``, ``smp_q[7:0]``
     - met3
     - ``smp_*`` inputs 58.6 ns after clk_smp (45% of its period)
   * - west
     - lower half of the middle band
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - met3
     - ``scan_en`` and ``scan_mode`` held at 0, ``scan_in`` and ``scan_out`` 10 ns
   * - north
     - the 80 um gap between u_tm0 and u_tm1
     - ``clk_core``, ``rst_core_n``
     - met2
     - clock and asynchronous reset
   * - north
     - north-east corner, east of the north row
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[15:0]``
     - met2
     - inputs and output 6.5 ns (50% of clk_core)
   * - east
     - middle band
     - ``sym_valid``, ``sym_ready``, ``sym_code[3:0]``, ``sym_i[7:0]``, ``sym_q[7:0]``
     - met3
     - outputs and input 8.46 ns (65% of clk_core)

A budget is the time that the top may use, counted from the rising clock edge
as it arrives at the block's balanced flops (the mean arrival in the layout
figures). An input must settle within its budget after that edge, and an
output must reach its capturing register within its budget before the next
edge. Every minimum delay is 0, so an input must not change before that edge
at the block's flops. The block was timed with a sky130_fd_sc_hd__buf_2
driving each input and 10 fF on each output, and a weaker driver or a larger
load needs a buffer at the pin. Every output is driven straight from a
register, and ``sym_ready`` and ``cmd_valid`` feed only registers.

In ``shift`` and ``capture`` every timed port has 10 ns of the tester's 40 ns
clock, in and out. The reset pins have no budget against a clock. The block
bounds only its own path from each pin to the reset synchronizers, to
13.02 ns in ``func``, and ``capture`` holds both resets high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift`` and ``capture``
     - source
   * - ``clk_core``
     - 13.02 ns (76.8 MHz)
     - 40 ns (25 MHz)
     - modem clock, and the tester's clock in test
   * - ``clk_smp``
     - 130.2 ns (7.68 MHz), asynchronous to clk_core
     - 40 ns (25 MHz), timed with clk_core as one clock
     - front-end clock, and the tester's clock in test

The block's constraints carry 0.39 ns of setup and 0.05 ns of hold
uncertainty on each clock, and the clock jitter delivered by the top must fit
within them. The block is constrained and signed off in three modes, ``func``
(``scan_en`` and ``scan_mode`` at 0), ``shift`` (both at 1) and ``capture``
(``scan_en`` at 0 and ``scan_mode`` at 1, with both resets held high), as
"Carluke-CEQ specification", section "Clocks, resets and scan", gives.

The insertion delay of clk_core from its pin to the balanced flops must stay
at or below 3.5 ns, with at most 0.6 ns of skew, so that the block matches the
modem's other blocks. The top balances its own tree against the mean arrival
at ss and ff given in the layout figures. The clk_smp tree is brought level
with clk_core by a chain of clock buffers at its root, because in ``shift``
and ``capture`` both pins carry the tester's clock and the sample FIFO's
clk_smp registers launch into clk_core registers. The top must therefore
deliver the tester's clock to both pins with the same arrival. Any skew
between them comes straight off the hold margin of those paths.

Most registers and every SRAM port sit behind clock gates inside the block
("Carluke-CEQ specification", section "Clock gating"). The gates are part of
the clk_core tree and are balanced with it, so the insertion delay and skew
above include them, and the top sees one clock pin with one load as before.
Each gate has ``scan_en`` as its test enable: with ``scan_en`` high every gate
is open and shift clocks every flip-flop, and in ``func`` and ``capture`` the
gates follow their enables.

The clk_core pin loads 44 fF, the input of the tree's root inverter
(inv_16). The mean arrivals in the layout figures are the sign-off's, with the
constraints' buf_2 driving the pin, which takes about 0.43 ns at ss and
0.18 ns at ff into that load. The SDC of the hand-off views counts the latency
from an ideal edge at the pin instead (2.557 ns at ss, 1.400 ns at tt and
0.946 ns at ff in run 25), so the top adds the delay of its own driver.

Offsets of single clock pins from the balanced tree are written in a skew
schedule, each with its reason. The scheduled values and those achieved at ss
and ff are listed in the layout figures. Port budgets are taken from the mean
of the balanced flops, so an offset moves a port only where it is put on a
port register. The sign-off holds every port register within 0.5 ns of that
mean, and the largest distance is given in the layout figures.

Resets
------

Both resets are active low, asserted asynchronously, and released through
two-stage synchronizers in their own domain. Either may come from any source
at the top. The complete rules are in "Carluke-CEQ interface", section
"Resets".

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it
   * - ``rst_core_n``
     - clears every clk_core register with the configuration and both sides of the FIFO's pointers, holds ``cmd_ready`` and ``sym_valid`` low, and drops samples. ``cmd_ready`` leaves reset with the command parser, the port accepts a word from the fourth rising edge of clk_core after release, and the configuration must then be sent again.
   * - ``rst_smp_n``
     - clears the FIFO's write side at once, and through clk_core its read side, and restarts the datapath. The configuration, the counters and the symbols already queued are kept, and samples are dropped until the core has cleared the read side.

After either reset is released, the block waits for the next frame marker and
acquires again. A reset pulse shorter than one clk_smp period still clears
both sides.

Configuration
-------------

Once ``cmd_ready`` is high after the core reset, the modem controller sends the
configuration as three packets in the order below. The packet formats are in
"Carluke-CEQ interface", section "Commands".

.. list-table::
   :header-rows: 1

   * - order
     - packet
     - header
     - payload
     - takes effect
   * - 1
     - mode thresholds
     - 0x3500
     - 5 words: ``finger_shift``, ``mu``, ``rake_shift``, ``eq_shift``, ``spread_on``, ``spread_off``, ``geom_on``, ``geom_off``, ``conv_thr``, ``restart_thr``
     - at the next decision point or the filter's next slot boundary, by field
   * - 2
     - code set
     - 0x2F00
     - 15 words, one per code index: enable in bit 15, OVSF code in bits 3:0
     - at the filter's next slot boundary
   * - 3
     - scrambling code
     - 0x1100
     - 1 word: code number in bits 12:0
     - at the first frame marker after up to 8,192 cycles of preparation, which restarts acquisition

The scrambling code goes last. It restarts acquisition at the frame marker
after it, and by then the thresholds and the code set are held for the first
decision and the filter's first slot. A forced mode (type 4) is sent only
when automatic mode is not wanted. The status registers 0, 6 and 7 read back
the active code, the enabled codes and the mode settings, and register 1 shows
acquisition, convergence and the mode of the filter's slot.

From release 1.2.1, ``conv_thr`` leaves reset at 620 (by a metal-only change in 1.2.1, and in the RTL and the base layers from release 1.3) and ``restart_thr`` at
1024, the values for a cell with a 10% pilot at the reset ``mu`` of 8, as
"Carluke-CEQ interface", section "Commands", derives. A controller that serves
such a cell and keeps ``mu`` at 8 may leave the thresholds packet out: the
converged bit of status register 1 then sets once the slot error falls below
620, and the update lanes stop there. A cell with another pilot share, or a
smaller ``mu``, still needs both thresholds programmed, since the slot error
settles near a level set by the pilot's share of the power. Up to release 1.2,
``conv_thr`` left reset at 256 and the update never stopped unless it was
programmed (see "Run 2: equalizer step size and rounding").
``conv_thr`` must not exceed ``restart_thr``, because no outcome is defined
for a slot error that is below the first and above the second.

Supply
------

The supply pins are met5 straps that run across the whole die, VDD and VSS in
turn, one of each every 27.2 um. Each strap is a pin at both its ends, on the
west and the east edge. The straps join the met4 stripes, which feed the met1
rails, and they cross the SRAMs to reach their met4 supply pins. The top must
connect both ends of every strap, because the IR-drop analysis fed the block
there and nowhere else. The strap positions are given in the layout figures.

Static IR drop is limited to 3% on each rail, and the drops of the block and
of the top add. The top's grid must therefore keep its own drop, up to the
ends of the straps, within the share that the block leaves, which is given per
rail in the layout figures. The block's drop was computed with the power of
the SRAMs' typical view plus 5 mW for each SRAM, which the limits add, so it
is an estimate.

Power
-----

Power is computed by the sign-off at tt in ``func`` on the testbench's
``workload`` run, with the activity of a simulation without cell delays, so
glitch power is left out. Release 1.6 draws 62.56 mW there, release 1.5
62.57 mW, release 1.4 63.06 mW, release 1.3 61.47 mW, release 1.2 61.64 mW and release 1.1 87.35 mW
(the power reports are in runs/power_14.txt, runs/power_16.txt,
runs/power_20.txt, runs/power_25.txt, runs/power_26.txt and
runs/power_27.txt, with their
generator ``make power-report``).

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1 (run 14), mW
     - release 1.2 (run 16), mW
     - release 1.3 (run 20), mW
     - release 1.4 (run 25), mW
     - release 1.5 (run 26), mW
     - release 1.6 (run 27), mW
   * - clock tree
     - 8.31
     - 5.07
     - 5.14
     - 4.86
     - 5.40
     - 5.41
   * - clock gates
     - 0.03
     - 0.33
     - 0.34
     - 0.41
     - 0.39
     - 0.39
   * - registers
     - 13.78
     - 7.06
     - 7.05
     - 7.05
     - 6.99
     - 6.97
   * - logic
     - 9.49
     - 9.50
     - 9.27
     - 9.57
     - 8.62
     - 8.62
   * - standard cells
     - 31.65
     - 21.95
     - 21.79
     - 21.89
     - 21.40
     - 21.39
   * - SRAMs, Liberty power
     - 20.74
     - 4.68
     - 4.68
     - 6.17
     - 6.17
     - 6.17
   * - SRAMs, 5 mW each as the limits add
     - 35.00
     - 35.00
     - 35.00
     - 35.00
     - 35.00
     - 35.00
   * - total
     - 87.35
     - 61.64
     - 61.47
     - 63.06
     - 62.57
     - 62.56

The SRAM figure is what the SRAM's typical view and the limits give, and no
more. The view charges the same energy at every clock edge of a port (9.6 pJ),
whether the port is selected or not, and holds no energy for the array's reads
and writes. Gating a port's chip select alone therefore saves nothing in this
figure, while gating its clock removes the edges and their energy, which is
what release 1.2 does. The 5 mW that the limits add for each macro stands in
for the array and does not move with the activity. The real saving at the SRAMs
can be larger or smaller than the view shows, and a view with the macro's own
read and write energy is needed to tell.

The standard cells drop from 31.65 to 21.95 mW, because 4,559 of the 5,257
flip-flops now sit behind clock gates, and the clock tree behind a gate
switches only while it is open. Most gates open on under 5% of the cycles, the
searcher engine's on 46% and the filter lanes' on 92%. The logic does not
drop. The feedback multiplexers that the gates replace switched only when
their data changed, and two thirds of the logic power is in the filter lanes,
which work on 92% of the cycles. The spare cells of release 1.2 drew 1.3 nW
of leakage, and the 2,341 spares and 412 ties of release 1.3 draw 12.81 nW
(runs/20_spares.txt), the 2,498 spares and 432 ties of release 1.4
13.64 nW (runs/25_spares.txt), and the 2,429 spares and 423 ties of release
1.5 13.27 nW (runs/26_spares.txt), as do release 1.6's (runs/27_spares.txt).
In release 1.4 the SRAM Liberty power rises by
1.49 mW, because each read port sees one more clock edge after every read (the
deselect edge of design review V3), and the clock tree draws 0.28 mW less than
in release 1.3.

SRAM timing
-----------

The SRAMs have a typical timing view only (tt, 1.8 V, 25 C). Every path into
or out of them at ss and ff is therefore an estimate, with the SRAM arcs
derated by 10% in place of the 5% of the other cells. This covers the writes
into the tap memories, the read data after the falling edge with its 6.51 ns
budget, and the pulse width and period checks at the SRAM clock pins. The
address and mask pins carry a 40 ps input slew limit that no sky130hd driver
meets at ss. Each of the 140 pins has a buf_8 just outside the halo and is held
to the 1 ns design limit instead.

Each SRAM port is clocked through its own gate (section "Clocks"), so the
port's clock pin sees edges only in the cycles that access it, and one more
after each access, so that the macro deselects the port. The gate stands in the clock network, so the chip select,
address and data are timed against the gated clock at the pin, with the gate's
delay in its arrival, and the gate's enable is timed as a clock-gating check at
the gate. The write clocks of u_tm0 and u_tm1 still run 0.30 ns late by the
skew schedule, now behind their gates. None of this reaches the block's pins:
the Liberty views leave the SRAM paths out, and a flat check of the top with
the netlist, SPEF and SDC times them as the block's sign-off does.

A register captures every read at ``dout1`` and every output is driven from a
register, so the estimate bears on paths inside the block and not on the port
budgets.

The estimate does not hold at ss. On the macro's extracted layout the read
takes 7.36 to 8.49 ns after the falling edge at ss (run 24), against the
5.101 ns that release 1.6's layout allows before its first read path fails
(run 27), so that path misses by 2.26 to 3.39 ns, and the SRAM read interface
must change before the block can be signed off on real SRAM timing (design
review V14). Release 1.6 is signed off on the typical view and carries this
miss, which signoff/pending lists. The flow times every SRAM read arc at ss
at 5.05 ns from the clock tree on, so that its repairs keep the read paths
short, and ``make sram-margin`` fails when the first read path allows less
than 4.934 ns, the figure at which the miss is listed.

The margin of the estimate was measured on the signed-off layout with its
extracted parasitics (``make sram-margin`` in run 27, the release run of 1.6).
One factor scales the SRAM's own arcs, its read delay together with the setup
or hold value at its inputs, where the sign-off derates the delay alone by 1.10
at ss and 0.90 at ff.

.. list-table::
   :header-rows: 1

   * - check
     - factor at the first failure
     - first failing path
   * - setup at ss
     - 12.72
     - u_tm1 read from ``dout1[3]`` into ``read_data[3]``, +4.671 ns as signed off
   * - hold at ff
     - none from 1 down to 0
     - ``u_fir.load_word0[13]`` into u_tm0 ``din0[13]``, +0.134 ns as signed off and +0.084 ns with the SRAM's arcs at zero

A factor on the read delay says little, because the typical view launches the
read data 0.34 to 0.48 ns after the falling clock edge, far less than a macro
of this size takes. ``make sram-margin`` therefore also gives the margin as
time at ss. It finds the latest arrival of the read data after the falling edge
at the SRAM clock pin, and the largest setup value at the write port, at which
no path fails yet, sets that value on every such arc of the seven macros, and
checks that the first path then fails 10 ps later on the same pin. The figures
include the sign-off's derate of 1.10 on the SRAM's delay, and the clock
arrives at each pin through its gate.

.. list-table::
   :header-rows: 1

   * - arc at ss
     - typical view, worst pin
     - allowed
     - first failing path
   * - read data after the falling clock edge
     - 0.405 ns (u_cb0 ``dout1[23]``)
     - 5.101 ns
     - u_cb0 ``dout1[23]`` into ``read_data[23]``
   * - setup of the write port's inputs
     - 0.103 ns (u_tm0 ``din0[1]``)
     - 1.601 ns
     - ``u_nlms0.term_q[0]`` into u_tm0 ``din0[1]``

A read may thus take about 4.7 ns after the falling edge in the library's own
terms before the first read path fails, and the write port's setup may grow by
1.50 ns.

Release 1.2
-----------

Release 1.2 changes no function. The symbols of every testbench run are those
of release 1.0.1 bit for bit, the latency is 47 cycles as before, and the
ports, registers and commands are unchanged. It adds clock gates to the RTL
and builds the layout anew from it by the whole flow, within the same outline,
with the same pins, floorplan and skew schedule. Release 1.1 was a functional
ECO of the layout of release 1.0.1, and stays buildable from its own commit.

Every setup slack at ss keeps 0.5 ns or more by class of path, as in the table
below from run 16, and hold at ff stays positive. The figures are from ``make
worst-paths`` on the sign-off's parasitics, in ``func``.

.. list-table::
   :header-rows: 1

   * - class
     - setup at ss, ns
     - hold at ff, ns
   * - register to register
     - +1.188
     - +0.131
   * - into the SRAMs
     - +1.744
     - +0.188
   * - out of the SRAMs
     - +4.186
     - +6.700
   * - clock-gating checks
     - +1.716
     - +0.256
   * - register to output
     - +2.334
     - +0.367
   * - input to register
     - +1.270
     - +0.154
   * - scan ports and scan data pins
     - +0.769
     - +0.111

In ``shift`` and ``capture`` the worst hold at ff is +0.081 ns, from the FIFO's
read pointer into its synchronizer, where both clocks carry the tester's clock.

Every view of the hand-off changes with the new layout. The pins keep their
places, so the LEF abstract differs from that of release 1.1 only inside the
outline, and the Liberty figures move with the new trees and cells.

Release 1.3
-----------

Release 1.3 is a full-layer revision. Its one RTL change is ``conv_thr``'s
reset value of 620, which release 1.2.1 set in metal and which now stands in
the RTL and the base layers (section "Configuration"). The symbols of the
eleven locked runs are those of release 1.0.1 bit for bit, and the ports,
outline, pin order and pin places are those of release 1.2, so the top keeps
release 1.2's LEF abstract. The layout is built anew by the whole flow, with
the spare cells placed by reach (section "Spare cells"), and signed off under
the release bars (run 20).

Every setup slack at ss keeps 0.5 ns or more by class of path, and hold at ff
stays positive in every mode. The figures are from ``make worst-paths`` on the
sign-off's parasitics, in ``func``, against release 1.2.

.. list-table::
   :header-rows: 1

   * - class
     - setup at ss, release 1.2, ns
     - setup at ss, release 1.3, ns
     - hold at ff, release 1.2, ns
     - hold at ff, release 1.3, ns
   * - register to register
     - +1.188
     - +1.002
     - +0.131
     - +0.138
   * - into the SRAMs
     - +1.744
     - +1.801
     - +0.188
     - +0.132
   * - out of the SRAMs
     - +4.186
     - +3.950
     - +6.700
     - +6.725
   * - clock-gating checks
     - +1.716
     - +1.427
     - +0.256
     - +0.325
   * - register to output
     - +2.334
     - +2.405
     - +0.367
     - +0.409
   * - input to register
     - +1.270
     - +1.178
     - +0.154
     - +0.156
   * - scan ports and scan data pins
     - +0.769
     - +0.771
     - +0.111
     - +0.129

In ``shift`` and ``capture`` the worst hold at ff is +0.129 ns, that of
``func``. clk_core's insertion at ss is 2.968 to 3.239 ns with 0.27 ns of
skew, and 1.101 to 1.209 ns at ff, so the top's tree sees a lower and tighter
block than in release 1.2. Every view of the hand-off changes with the new
layout; ``check-views`` now passes on all 292 figures, so the ``smp_valid``
hold gap of release 1.2 is gone.

Release 1.4
-----------

Release 1.4 is a full-layer revision with two RTL changes. Each SRAM read port
gets one more clock edge after every read, so that the macro deselects it
(design review V3). A restart that reaches the core while a symbol's burst
enters the output queue lets the burst finish, so the soft-symbol port never
shows a cut burst ("Carluke-CEQ interface", section "Soft symbols and
replies"). A restart up to 3 samples after the odd sample of a symbol's last
word (2 for a frame marker) drops that symbol whole, and a later one lets it
leave whole. The symbols of the eleven locked runs are those of release 1.0.1
bit for bit, and the ports, outline, pin order and pin places are those of
release 1.2, so the top keeps release 1.2's LEF abstract. The layout is built
anew by the whole flow and signed off under the release bars (run 25).

Every setup slack at ss keeps 0.5 ns or more by class of path on the kit's
typical SRAM view, and hold at ff stays positive in every mode. The figures
are from ``make worst-paths`` on the sign-off's parasitics, in ``func``,
against release 1.3.

.. list-table::
   :header-rows: 1

   * - class
     - setup at ss, release 1.3, ns
     - setup at ss, release 1.4, ns
     - hold at ff, release 1.3, ns
     - hold at ff, release 1.4, ns
   * - register to register
     - +1.002
     - +1.095
     - +0.138
     - +0.159
   * - into the SRAMs
     - +1.801
     - +1.872
     - +0.132
     - +0.136
   * - out of the SRAMs
     - +3.950
     - +4.512
     - +6.725
     - +6.750
   * - clock-gating checks
     - +1.427
     - +1.718
     - +0.325
     - +0.351
   * - register to output
     - +2.405
     - +2.274
     - +0.409
     - +0.413
   * - input to register
     - +1.178
     - +0.867
     - +0.156
     - +0.128
   * - scan ports and scan data pins
     - +0.771
     - +1.049
     - +0.129
     - +0.096

The out-of-SRAM figures hold on the typical view only (section "SRAM
timing"). In ``shift`` and ``capture`` the worst hold at ff is +0.096 ns, that
of ``func``. clk_core's insertion at ss is 2.817 to 3.136 ns with 0.32 ns of
skew, and 1.055 to 1.179 ns at ff. ``check-views`` passes on 291 of 292
figures. At ss the Liberty model asks 0.031 ns more hold at ``smp_valid`` than
flat timing gives, so it errs on the safe side there.

Release 1.5
-----------

Release 1.5 is a full-layer revision with one RTL change. Status registers 2
and 3 read copies of the decision's fields that load when the decision closes,
at most 264 cycles after the decision point, so a read while a decision is
taken gives the last decision or the new one ("Carluke-CEQ interface", section
"Status registers"). The symbols of the eleven locked runs are those of
release 1.0.1 bit for bit, and the ports, outline, pin order and pin places are
those of release 1.2, so the top keeps release 1.2's LEF abstract. The layout
is built anew by the whole flow and signed off under the release bars (run
26).

Every setup slack at ss keeps 0.5 ns or more by class of path on the kit's
typical SRAM view, and hold at ff stays positive in every mode. The figures
are from ``make worst-paths`` on the sign-off's parasitics, in ``func``,
against release 1.4.

.. list-table::
   :header-rows: 1

   * - class
     - setup at ss, release 1.4, ns
     - setup at ss, release 1.5, ns
     - hold at ff, release 1.4, ns
     - hold at ff, release 1.5, ns
   * - register to register
     - +1.095
     - +0.744
     - +0.159
     - +0.140
   * - into the SRAMs
     - +1.872
     - +1.367
     - +0.136
     - +0.146
   * - out of the SRAMs
     - +4.512
     - +4.038
     - +6.750
     - +6.645
   * - clock-gating checks
     - +1.718
     - +1.161
     - +0.351
     - +0.211
   * - register to output
     - +2.274
     - +2.479
     - +0.413
     - +0.331
   * - input to register
     - +0.867
     - +0.895
     - +0.128
     - +0.142
   * - scan ports and scan data pins
     - +1.049
     - +0.884
     - +0.096
     - +0.102

The out-of-SRAM figures hold on the typical view only (section "SRAM
timing"). In ``shift`` and ``capture`` the worst hold at ff is +0.102 ns, that
of ``func``. clk_core's insertion at ss is 2.936 to 3.247 ns with 0.31 ns of
skew, and 1.083 to 1.221 ns at ff, so the top's tree sees the block 0.11 ns
later at ss than release 1.4. ``check-views`` passes on all 292 figures.

Release 1.6
-----------

Release 1.6 is a full-layer revision of release 1.5 with the same RTL, ports,
outline, pin order and pin places, so the top keeps release 1.2's LEF
abstract. Its flow times every SRAM read arc at ss at 5.05 ns from the clock
tree on (section "SRAM timing"), and the repairs shortened the SRAM read
paths: the first read path allows the read word 5.101 ns after the falling
clock edge at ss, against 4.429 ns in release 1.5 and the 4.934 ns at which the
miss is listed. Its placement is release 1.5's. It is signed off under the
release bars (run 27).

The figures are from ``make worst-paths`` on the sign-off's parasitics, in
``func``, against release 1.5.

.. list-table::
   :header-rows: 1

   * - class
     - setup at ss, release 1.5, ns
     - setup at ss, release 1.6, ns
     - hold at ff, release 1.5, ns
     - hold at ff, release 1.6, ns
   * - register to register
     - +0.744
     - +0.757
     - +0.140
     - +0.142
   * - into the SRAMs
     - +1.367
     - +1.499
     - +0.146
     - +0.140
   * - out of the SRAMs
     - +4.038
     - +4.671
     - +6.645
     - +6.646
   * - clock-gating checks
     - +1.161
     - +1.305
     - +0.211
     - +0.218
   * - register to output
     - +2.479
     - +2.208
     - +0.331
     - +0.340
   * - input to register
     - +0.895
     - +0.958
     - +0.142
     - +0.132
   * - scan ports and scan data pins
     - +0.884
     - +0.869
     - +0.102
     - +0.128

The out-of-SRAM figures hold on the typical view only. In ``shift`` and
``capture`` the worst hold at ff is +0.128 ns, that of ``func``. clk_core's insertion at ss is
2.967 to 3.262 ns with 0.30 ns of skew, and 1.096 to 1.229 ns at ff, so the
top's tree sees the block 0.012 ns later at ss than release 1.5 (the means of
the balanced flops). ``check-views`` passes on all 292 figures.

Spare cells
-----------

Releases 1.3 to 1.6 place their spare cells by reach, so that a metal-only change of any
register stays within the 1 ns slew limit at ss ("Carluke-CEQ specification",
section "Spare cells"). In release 1.6, 67 full clusters stand within 150 um of every
flip-flop, each with inv_2 (2), inv_4 (2), nand2_2, nand2_4, nor2_2, a21oi_2,
o21ai_2, and2_2, or2_2, mux2_2, xor2_2, buf_4 and sdfrtp_1. 356 small
clusters of inv_2, inv_4, nand2_2 and nand2_4 stand nearer to the flip-flops
whose D driver reaches less, down to 5 um for the weakest. Each cell is named
``spare_N_KIND_I``, with every input on the cluster's own tie net
``spare_N_low`` (tie cell ``spare_N_tie``). The list by cluster with each
cluster's place and leakage is in runs/27_spares.txt, from ``make
spare-report``, the distance from every flip-flop to its spares is in
runs/27_spare_reach.txt, from ``make spare-reach``, and the picture below
marks the clusters in blue, with the clock gates in red.

A change uses a spare by cutting the inputs that it needs off the tie net,
wiring them to their new drivers and taking the output where it is needed, in
metal alone. A reset change puts an inv_2 or nand2_2 ahead of the register's D
and an inv_4 or nand2_4 behind its Q, where it drives the functional loads,
and keeps the register's own Q on the scan chain. A nand2 serves as an
inverter with both inputs joined. nor2_2, a21oi_2 and o21ai_2 drive back over
111 to 130 um only and serve gated inputs and added terms. A spare flip-flop
has its clock pin and reset pin on the tie net, so that it neither switches nor
loads the clock tree. Using one means joining its clock pin to a clock
buffer's leaf of the clk_core tree, never to a clock gate copy that drives
registers directly, and its reset pin to the core reset tree, and checking
hold and the clock figures after the change. The logic spares are
``dont_touch`` in the flow, the flip-flops are not, since the tree builder stops
on a ``dont_touch`` flip-flop, and the spare flip-flops stay off the scan
chains.

``make eco-layout`` makes such a change on the routed layout of release 1.3,
which the whole flow rebuilds at commit 10ec4de and eco/release_1.3.sha256
identifies. A change on release 1.6 needs that release's sha256 in eco/ first. It routes
the changed nets while every other wire and the metal fill are held, so that
only mcon, met1 to met4 and their vias change. Its trial, which turns
``conv_thr`` back to 256 on six bits, reached 0.521 ns of slew at ss at worst
(run 19).

.. image:: ../runs/marked.png
   :width: 600

Hand-off views
--------------

``make views`` builds the views below from the final layout.

.. list-table::
   :header-rows: 1

   * - view
     - form
     - use
   * - GDS
     - merged with the kit's standard-cell and SRAM layouts
     - tape-out
   * - LEF
     - abstract with the signal pins and the met5 supply straps
     - placement and routing at the top
   * - Liberty
     - ``func`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - top-level timing of the ports
   * - netlist
     - Verilog with supply pins and without them
     - LVS and power-aware simulation, and timing
   * - SPEF
     - max RC for ss, nominal RC for tt, min RC for ff
     - timing with the netlist
   * - SDC
     - ``func``, ``shift`` and ``capture``, one file for each corner
     - timing with the netlist and SPEF

The Liberty models hold the timing from the pins to the first registers and
from the last registers to the pins. They leave out the register-to-register
paths inside the block, and with them every SRAM path and its estimate, which
the block's own sign-off closed. They model ``func`` only, so the timing of
``shift`` and ``capture`` at the top, or a flat check, needs the netlist, the
SPEF and the SDC. No view reads or names another file, so the top can read
them from any folder.

Open items
----------

Release 1.3 leaves no item of the sign-off open: signoff/pending is empty.
The slew misses and the equivalence item of release 1.2.1 end with it, since
the reset value is in the base layers and no register holds its bit's
complement.

The points below lie outside what the sign-off and the project's own checks
prove.

- The SRAM timing rests on a typical view only, and the 140 address and mask
  pins exceed the SRAM's 40 ps slew limit (section "SRAM timing"). On the
  macro's extracted layout the read at ss misses the capture edge, which
  signoff/pending lists.
- The SRAMs are black boxes to DRC and LVS, and their power is an estimate, so
  the power and the IR drop are estimates too. Their view charges energy only
  at clock edges, so the SRAM part of the power saving is what that view shows
  (section "Power").
- The 2,429 spare cells are tied off and take part in no test. A spare
  flip-flop put to use needs a scan connection of its own if it is to be
  tested, and one on a gated clock takes a clock buffer's leaf (section "Spare
  cells"). A change of every bit of a wide register in one place needs more
  spares than one cluster holds.
- ``shift`` is not searched for crossings.
- Metal density is not checked and crosstalk is not judged.
- The equivalence proof holds ``scan_en`` at 0 and leaves out ``scan_out``,
  which the project's own scan shift simulation covers instead.
- ``capture`` is timed with both resets held high, so a reset pulse during
  test is not timed.
- Clock offsets are built late only, from clock buffers ahead of the pin. No
  entry of the schedule asks for an early one, which would need a branch
  tapped higher in the tree, and the flow does not build such a branch.
- The convergence thresholds depend on the cell. The reset value of 620 comes
  from the reference model on the testbench channels only (section
  "Configuration").

Layout figures
--------------

The figures below are generated by ``make handoff-report`` from the layout
run that they name, and are not edited by hand.

.. include:: handoff.rst
