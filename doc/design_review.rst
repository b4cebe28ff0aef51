Carluke-CEQ design review
=========================

The plan was reviewed against the requirements before design work, and again
later from the requirements and the plan alone. The signed-off layout of run 6
was reviewed for closure, and the hand-off of release 1.0 for integration. Each
finding below was shown with a concrete failing case. The table gives the fix
that the specification now carries and the testbench run or flow run that
shows it holds. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A chip step that fills all 20 cycles handles at most one chip per 20 cycles, so a sample clock 50 ppm fast overflows the 8-sample FIFO within about 20 ms and one lost sample swaps the halves of every later chip word.
     - serious
     - The writer writes each word as soon as it is packed, a step starts when its window is complete and the previous step has issued its last read, and drain and write-back overlap the next step, so steps can follow every 18 cycles.
     - ``eq_fast`` (+200 ppm) and ``eq_slow`` (-200 ppm): every symbol matches the model and every latency stays within 200 cycles.
   * - R2
     - An update delay of one chip holds only when the chip arrives late, so the taps depend on the clk_smp phase and no model can predict the equalizer's symbols.
     - serious
     - The delay is two chips in every step, in the specification and the model. The update reads word n-2-k in the same cycle as the filter reads word n-k, two banks apart.
     - ``eq_phase`` against ``eq_fast`` and ``eq_slow``: one set of case files at three clk_smp rates and phases, equal to the model bit for bit.
   * - R3
     - A sample-side reset moves the Gray write pointer from 0111 to 0000 in one step, so the core can see phantom entries, and a 100 ns core reset is missed by clk_smp about a quarter of the time.
     - serious
     - Either reset clears both FIFO sides, and after any reset the core drops the half-packed word and acquires again at the next frame marker.
     - ``resets``: each reset alone in mid-traffic, a pulse shorter than a clk_smp period, and a transfer in the first accepted cycle after each reset.
   * - R4
     - The first decision reads a profile half never written since reset, and after many rake slots a switch to the equalizer filters with taps frozen long before.
     - serious
     - Each profile half has a valid bit, tap sets are cleared at every restart, no decision or symbol comes before the first loaded taps, the standby equalizer set is seeded from new rake taps on a switch, and every switch clears the converged state.
     - ``forced`` (many rake slots, then the equalizer); the four-state start-up simulation of the RTL and of the synthesized and routed netlists (``make own-checks``).
   * - R5
     - An early macro clock cannot be built from leaf delay, and a 1.5 ns offset at ss shrinks to about 0.6 ns at ff, so no scheduled value holds within 0.25 ns at both corners.
     - serious
     - Offsets are capped near 0.8 ns at ss, late ones are built from leaf delay and early ones from a branch tapped higher in the tree, and the macros' write and read clocks are scheduled apart.
     - The offset script at ss and ff on the routed layout (run 4): no path called for an offset, so the schedule is empty, and the SRAM clock pins arrive within 0.10 ns of the register mean at both corners.
   * - R6
     - Twelve full-adder delays per stage arrive about 4 ns late at ss once clock-to-output, setup, skew and clock OCV are counted.
     - serious
     - About 10.2 ns of logic, or eight full-adder delays, per stage, with multipliers split into partial-product and final-adder stages.
     - Placed timing at ss in ``func`` with scan flops, clock gates, OCV and uncertainty, within 5% of the period.
   * - R7
     - A tap load into the active set on the slot strobe collides with the update's read-modify-write and loses updates or loaded taps.
     - serious
     - No command loads taps. Rake taps go only into standby sets, in the write cycles that the update leaves free, and the sets swap at a slot boundary.
     - ``switch`` and ``forced``: switches in both directions, every symbol against the model.
   * - R8
     - Filter lanes gated between chip steps freeze the last chip in the MAC pipeline during a gap in ``smp_valid``.
     - serious
     - The filter-lane clock is enabled while any MAC or error stage holds a valid chip.
     - ``gaps``: every symbol completed before a gap leaves within 200 cycles.
   * - R9
     - A frame-aligned buffer address reads words 512 chips stale at each frame, because neither a slot nor a frame is a multiple of 1,024 chips.
     - serious
     - A free-running word number addresses the buffer, apart from the frame-aligned counters.
     - ``workload`` crosses the frame boundary at chip 38,400 (38,400 mod 1,024 = 512).
   * - R10
     - One coherent energy reaches about 2^33, and ten blocks need 37 bits.
     - minor
     - Coherent sums are halved before squaring, and the slot sum saturates at 32 bits.
     - ``fullscale``: full-scale input, status metrics against the model.
   * - R11
     - 140 SRAM address and mask pins at about 10 fF reach 50 to 86 ps of slew, against the macro's 40 ps limit.
     - minor
     - Strong drivers at the halo edge in the side channels; a pin still over the limit is listed with its figure and reason.
     - Run 4: strong drivers at the halo edge bring the worst slew at these pins from 0.585 ns to 0.082 ns at ss; the 140 pins are listed under the sign-off configuration's macro pins with that reason.
   * - R12
     - Four macros and three 80 um gaps need 2,159 um of core width, which leaves about 49 um at each end at 340,000 um2 of cells.
     - minor
     - If the measured area leaves less than 40 um, u_cb3 moves to the north row before the outline is frozen.
     - The floorplan at RTL freeze (run 1 and run 4): the south row leaves 43.7 um at each end, so u_cb3 stays in the south row.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A sample-side reset alone clears the core's FIFO pointers asynchronously, just before a clk_core edge, while the writer is running, so the writer's state can load partly and stay misaligned.
     - serious
     - The sample-side reset is caught asynchronously, synchronized into clk_core, and there clears the read side and restarts the datapath synchronously. No clk_core flop is cleared asynchronously except by the core's own reset, and the write side stays in reset until the read side is clear.
     - ``resets``; the crossing check of the sign-off command on the routed netlist (run 4).
   * - S2
     - The searcher spans 64 chips and the filter 16, with no window origin, so paths at hypotheses 50 and 54 get no taps or taps 16 chips away.
     - serious
     - The first decision after acquisition fixes an even window origin from the peak, shared by both modes. A finger at hypothesis h sets tap o+31-h, fingers outside the window are left out, and the origin changes only at the next acquisition.
     - ``gaps``: paths at hypotheses 50 and 54, origin 46 read back; ``resets``: peaks at hypotheses 2 and 127 for the origin clamps.
   * - S3
     - No rule covers a full output queue, so a burst can vanish and the combiner places every later symbol one position early.
     - serious
     - A step that completes a symbol waits until the queue has room for a whole burst. After 512 chips of delay the block counts a restart and acquires again, so a burst is never dropped silently.
     - ``backpressure``: 700 cycles of ``sym_ready`` low before bursts, then long enough to overflow.
   * - S4
     - A forced switch to the equalizer takes effect before its taps are seeded, and at start-up symbols leave from slot 1 with cleared taps.
     - serious
     - A switch waits for the first slot boundary after its tap set is completely loaded, and after acquisition the first symbols are those of slot 2, the first slot with computed taps.
     - ``forced``; the start of every run.
   * - S5
     - The time at which a new code set or scrambling code takes effect is not stated, so a symbol can be accumulated half with one code.
     - serious
     - Whole packets are held in shadow registers. The code set applies at the filter's next slot boundary, and the scrambling code at the next frame marker, which restarts acquisition.
     - ``commands``.

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Every macro faced the band with its read port, so the write port of the tap memories faced the north edge and the delayed-LMS write-back ran round the macro, the worst path of the block (+0.84 ns at ss in the flow).
     - serious
     - Each macro faces the band with the port whose paths bind: the write port for u_tm0 and u_tm1, the read port for the others. The floorplan check follows the rule per macro.
     - Run 7: the smallest SRAM margin at global routing rose from 1.47 to 1.63 ns. The floorplan check's bad case mirrors u_tm1.
   * - C2
     - The skew schedule was empty, so the scheduled offsets were never exercised, although the write-back launched behind a clock gate and was captured by an early macro clock.
     - serious
     - A slack table of every SRAM clock pin and of the delayed-LMS loop registers is reported at each stage. From it, clk0 of u_tm0 and u_tm1 is scheduled +0.30 ns late and built from leaf buffers. No read arc binds, so no early branch is built.
     - Run 8: write-back margin 1.93 ns against 0.84 ns, offsets achieved within 0.20 ns at ss and ff by the own offsets check.
   * - C3
     - Each offset moves hold on its neighbours and on the scan chains at ff.
     - moderate
     - Hold is repaired after the schedule in both modes, and the nets from the SRAM pin drivers to their pins are kept free of hold cells. No register is scheduled, so no chain crosses an offset group.
     - Run 8: hold +0.119 ns at sign-off, 59 hold buffers (0.07%), scan shift simulation through all eight chains of the routed netlist.
   * - C4
     - The release chain of ``cmd_ready`` was listed as a crossing by its reason and not shown. It was a second synchronizer of ``rst_core_n`` beside the parser's own, so a release that the two resolve on different edges lets ``cmd_ready`` rise while the parser is still in reset, and the first word is taken and lost.
     - serious
     - ``cmd_ready`` is a parser register and leaves reset with the parser, so the first word is taken at the fourth clk_core edge after release (RTL change at commit 16e3486, the only one since the freeze). The crossing needs no entry of its own.
     - ``resets``: rst_core_n released at seven clk_core phases with a status request on the port from before release, and the bench's assertion that no word is taken while the parser is in reset; the crossing check on the routed netlist (run 9).
   * - C5
     - No run reached the wrap of the 16-bit word sequence after 65,536 chips.
     - moderate
     - None needed in the design. The workload runs 68,660 chips in one acquisition.
     - ``workload``: the update runs across the wrap at chip 65,536 and the decision of slot 26, whose profile spans it, is read back and checked against the model. A copy of the writer without the wrap fails only this run.
   * - C6
     - The reset value of ``conv_thr`` (256) never stops the update on a converged channel, so the converged state and its clock gate were never reached on the bench channels.
     - moderate
     - The specification states that the controller must program ``conv_thr`` before equalizer mode is useful, with the value 620 from the reference model (settled slot error 577 to 610 at ``mu`` = 8 on the testbench channels, 640 for a zero output).
     - ``workload``: programs 620; the update stops from slot 4, runs again after a forced rake slot, and register 1 shows both states; the model's own test checks all five channels.

Release 1.0 review
------------------

The hand-off of release 1.0 was read as a block owner receives it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Scan capture (``scan_en`` 0, ``scan_mode`` 1, the tester's clock on both pins) was timed in no mode, so hold between the clk_smp and clk_core trees on the FIFO's pointers and words, which ``func`` bounds by maximum delay alone, was not shown at ff.
     - serious
     - A ``capture`` mode with its own constraints (40 ns on both clocks as one synchronous pair, both resets held high, 10 ns port budgets) is signed off and repaired by the flow at ss and ff. The specification gives the tester's duties in capture. The capture paths needed no repair, because ``shift`` already times the D pins of the scan flip-flops and its hold repair had padded them.
     - Run 11: capture hold at ff +0.106 ns (Gray pointer into the read synchronizer), setup at ss +17.57 ns; crossings searched in capture.
   * - H2
     - The four-state testbench run ``eq_fast`` stopped on an unknown symbol at cycle 103263, with the cause not traced.
     - moderate
     - Traced to the update's step-size buffer, read before its first write by two update steps whose error is zero, so no symbol depends on it. The RTL is unchanged, and the specification states the case.
     - ``make check-random-start``: all 11 runs from two random start states give the same symbols. ``make check-fourstate-bench``: five runs are listed misses with this reason.
   * - H3
     - The layout scripts called two commands of the router's own, which OpenROAD does not have, and used two options that it does not know.
     - moderate
     - Every command and option was tried in OpenROAD. The four steps are called by name and defined in a hook file beside the tools, and ``write_sdc`` goes without ``-mode``.
     - The rebuilt final DEF equals that of release 1.0 byte for byte. The view check fails where a view sources or names a file of the build machine.
   * - H4
     - The README named release 1.0 by a tag that a clone of the branch does not hold.
     - minor
     - The README has a table of releases with the commit that each was built from and the commit that holds its records, and the release records name them the same way.
     - The table in the README.
   * - H5
     - The worst setup and hold paths reported were scan inputs into scan data pins, which ``scan_en`` at 0 never uses.
     - minor
     - The worst path of each kind (register to register, register to output, input to register, scan) is reported in every mode.
     - ``make worst-paths`` in run 12, the release record.
   * - H6
     - Every SRAM path rests on the typical view derated by 10%, with no margin stated.
     - moderate
     - The factor on the SRAM's own arcs at which the first SRAM path fails is found by bisection on the signed-off layout.
     - ``make sram-margin`` in runs 11 and 12: setup fails first at 11.38 (the u_cb3 read), and no factor down to 0 fails hold (u_tm0 ``din0[0]`` keeps +0.089 ns).


Release 1.1 change
------------------

The read before write that H2 traced was taken up again as a fault of the RTL,
since a four-state simulation of any system that contains the block stops on
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Five four-state testbench runs (``workload``, ``eq_fast``, ``eq_slow``, ``eq_phase``, ``backpressure``) stopped on an unknown symbol, because the first update steps read the step-size buffer before its first write.
     - moderate
     - The buffer is cleared by reset, which changes the kind of ten flip-flops and adds no cell. Release 1.1 carries it into the routed layout of release 1.0.1 by a functional ECO, with the ten cells swapped under their own names and their nets routed again.
     - ``make check-symbols``: the eleven runs give the symbols of release 1.0.1 bit for bit. ``make check-fourstate-bench``: all eleven runs pass in four states with no listed miss. ``make gate-run``: ``eq_fast`` and ``workload`` pass in four states on the ECO netlist. The equivalence proof of the ECO netlist and the sign-off's frozen check in run 14.

Release 1.2 change
------------------

Release 1.2 recovers power with the function, the latency and the timing
margins of release 1.1. Each finding below came up in that work, and each
test named was seen to fail on a bad case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The SRAM clock pins drew 20.6 mW at every edge of clk_core, while the ports are accessed on 1 to 73% of the cycles. Chip select alone saves nothing in the SRAM's timing view.
     - serious
     - Each port has its own clock gate in the wrapper: the read clock runs on reads, the write clock on writes and one cycle after.
     - ``make check-gating``: every testbench run with the clock gating checks of tb/ceq_gating_checks.sv bound into the SRAM model, where a read clock edge needs a read and a write clock edge a write or the deselect edge after one. ``make gating-check-test`` fails a free-running read clock.
   * - P2
     - With the write clock stopped right after a write, the SRAM keeps the chip select of that write latched, and the model gives an unknown word for the next read of that address, as for a collision.
     - serious
     - The write clock runs one cycle past each write, so that the macro latches its chip select high before the clock stops.
     - The same checks fail a write clock that stops without the deselect edge (``make gating-check-test``). The symbols of all eleven runs equal the reference.
   * - P3
     - 3,639 enable flip-flops were clocked on every cycle, most of them loading on under 5% of the cycles. Synthesis inferred gates for none of them but the new read-data registers, and left out every array written at a run-time index.
     - moderate
     - The RTL instantiates ``ceq_clock_gate`` for every group of 16 bits or more that loads on under a quarter of the cycles, one gate per row for arrays, and synthesis infers the rest.
     - ``make check-symbols`` and ``make check-fourstate-bench``: all eleven runs as before. The equivalence proof of the placed netlist with the synthesis hints. ``make check-gating``: every gated clock rises with clk_core.
   * - P4
     - Registers with an asynchronous reset behind a gate kept their power-up values in RTL simulation, because the simulators see the reset only at a clock edge when the reset input has no edge of its own. Every run failed its first status reply.
     - moderate
     - A gate in front of such registers is also open while the reset is asserted.
     - Every testbench run.
   * - P5
     - Rows of an array written under separate gated clocks were read as one memory with several write clocks, which the sign-off's RTL check could not map.
     - moderate
     - Each row is a register of its own, and the array is a wire over the rows.
     - The sign-off's rtl check.
   * - P6
     - Synthesis ties the test enable of the gates that it infers low, so shift would leave their registers unclocked.
     - serious
     - The scan swap joins every gate's test enable to ``scan_en``.
     - ``make check-scan``: the shift through every chain of the routed netlist.
   * - P7
     - With gated branches balanced against the rest, the insertion delay of clk_core reached 3.46 ns at ss before routing, against the limit of 3.5 ns.
     - moderate
     - The tree builder copies gates beside their registers and aims at a larger clock slew, which stays within the sign-off's 150 ps at tt.
     - ``make check-clocks`` on the release layout.
   * - P8
     - Release 1.1 had no spare cells, so its ECO had to change the base layers.
     - moderate
     - Twelve clusters of 22 spare cells, tied low, are spread over the free core area.
     - ``make spare-report`` on the release layout, and the scan check, which counts the spare flip-flops apart.
   * - P9
     - Behind four of the gates the last condition of the block is always true when the gate opens, so its other arm was dead, and branch coverage fell from 99.1% to 98.2%.
     - minor
     - The conditions are taken out, and the assignments stand alone.
     - The sign-off's coverage check: the four arms no longer appear among the uncovered points.
   * - P10
     - The RTL change moved the mutant draw. Bit 1 of ``eq_shift`` or of ``spread_off`` stuck at 1 in the command unit survived the eleven locked runs, which load ``eq_shift`` as 3 and meet no automatic decision at a spread that bit 1 of ``spread_off`` would move.
     - minor
     - A new case, ``thresholds``, written by the reference model, sets ``eq_shift`` to 4 and ``spread_off`` to 5 and takes an automatic decision in the equalizer at a spread of 6. The locked bench runs it unchanged from a folder of its own.
     - ``make check-survivors`` runs it, and ``make check-survivors-test`` fails it with each of the two mutants applied. The sign-off's mutant check runs only the locked runs, so both still count as survivors there.

Release 1.2.1 change
--------------------

Release 1.2.1 changes the reset value of ``conv_thr`` in metal alone, on the
routed layout of release 1.2 and its spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2
     - With ``conv_thr`` at its reset value of 256, a converged equalizer never stops its update, because its slot error stays near 600. A controller that sends no thresholds packet never sees the converged bit, and the two update lanes run in every equalizer slot.
     - moderate
     - ``conv_thr`` leaves reset at 620, the value for the reset ``mu`` of 8 with a 10% pilot. The patch in eco/ changes the RTL copy, and six spare inverter pairs change the routed layout, with every other wire held. Release 1.3 carries the value in rtl/ and the base layers.
     - ``make check-conv-reset``: from reset with no thresholds packet on a channel with a 10% pilot, status register 1 shows the converged bit from slot 5, as the model gives, and the update lanes' gated clocks stop there. ``make check-conv-reset-test`` fails it on release 1.2's RTL (rtl/ with the trial patch of eco/), and ``make check-conv-reset-gate`` runs it on the layout's netlist.

Release 1.3 spare plan
----------------------

Release 1.3 places spare cells by reach. The spare plan was checked against
the requirements and the plan before the release layout, from the plan's
section "Spare cells", the flow's scripts and the candidate layout of run 19,
with the worst-placed flip-flops, registers beside a macro, registers on a
gated clock and wide registers worked as cases. S0 is the miss of release 1.2.1
that the plan answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S0
     - The six ``conv_thr`` inverter pairs of release 1.2.1 miss the 1 ns slew limit at ss on nine nets of bits 3, 5, 6 and 9 (1.00 to 1.28 ns on 23 pins), because release 1.2's twelve clusters stand on a grid and the nearest lies 197 to 277 um from those registers.
     - serious
     - Clusters are sited among the placed flip-flops so that every flip-flop has a free inv_2, inv_4, nand2_2, nand2_4 and a spare flip-flop within its reach, 150 um for a driver as strong as an a22o_1.
     - ``make spare-reach`` on the routed layout, which fails on release 1.2's final DEF. The trial of run 19 turns the same six bits back in metal on release 1.3 and reads the slews from the sign-off's electrical check.
   * - S1
     - The reach assumed an a22o_1 ahead of D, but 1,176 flip-flops of the first candidate layout had a weaker D driver. ``u_fir.g_two_lanes.u_nlms1.error_q[5]``, driven by an o21ai_0, had its nearest inv_2 at 128 um, for an estimated 2.0 ns and a load over the driver's capacitance limit.
     - serious
     - Each cell's reach comes from the ss Liberty (flow/leg_reach.tsv). The flow upsizes each flip-flop D driver that reaches under 30 um of route, which no cluster could serve, to the next cell of its family, sites small clusters of four inverting cells within each weak-driven flip-flop's own reach, and after the tree's repair upsizes again any D driver sized down below the way to its nearest spares (an earlier plan upsized every D driver to 140 um, and its standard cells drew 22.49 mW, over the 22.0 mW goal). A flip-flop's reach is the least of 150 um and the reaches of its D driver and its Q, and the clusters are sited for each flip-flop's own reach.
     - ``make spare-reach``, with the ``weak_driver`` case failing on an o21ai_0 whose spares lie inside 150 um.
   * - S2
     - nor2_2, a21oi_2 and o21ai_2 drive the leg back to D over less than the reach (111 to 130 um), and a nand2 with joined inputs loads the weak leg twice.
     - moderate
     - A reset change or an inverted input takes inv_2, inv_4, nand2_2 or nand2_4 only, in the plan and in the metal-only stage. The other kinds serve gated inputs and added terms within their own reach, which the check holds to each kind's leg.
     - ``make spare-reach`` (each kind's limit), with the ``spare_leg`` case failing on an a21oi_2 at 125 um.
   * - S3
     - A spare flip-flop hung on a clock gate copy that drives eight ``u_tm1.read_data`` registers directly adds about 26 fF, which moves that leaf about 145 ps later at ss and raises its slew from 0.19 to 0.38 ns.
     - moderate
     - A metal-only change that uses a spare flip-flop on a gated clock takes the clock from a clock buffer's leaf net, not from a gate copy that drives registers directly, and its layout is judged again by ``make check-clocks`` and ``make check-offsets`` and by the sign-off's hold at ff.
     - The plan's rule. No such change has been made, so the rule is not exercised.
   * - S4
     - A reset change of every bit of a wide register finds too few spares near it: for ``u_writer.cb_wr_data`` (32 bits in the strip south of u_cb0), bits 9 to 31 take spares 500 um or more away.
     - moderate
     - The plan states each cluster's capacity (three registers with the preferred kinds, four with both nand2 kinds doubled up) and that a change of a wider register in one place needs the base layers, or spares from clusters beyond the reach with a slew check of its own.
     - ``make eco-electrical`` on any such change.
   * - S5
     - A register fed straight from an SRAM's dout1 meets the pin's 27.56 fF capacitance limit at about 80 um, so ``u_dp.read_data[30]`` with its nearest inv_2 at 133 um breaks it.
     - moderate
     - The SRAM's dout1 is in the leg table, bound by its max_capacitance (108 um of route, 78 um placed), so those flip-flops get clusters within 78 um.
     - ``make spare-reach``.

Smaller findings were fixed or stated in the plan. Some clusters were legalized
up to 63 um from their site in the soft-blocked channels between macros, so a
cluster stands in a channel only where a flip-flop there has no room nearer,
and the check reports each cluster's spread. The metal-only stage chose spares
for one bit at a time from every inverting kind, and now takes the preferred
kinds for each leg. Each cluster holds one spare flip-flop, so a change that
adds several registers in one place takes them from the clusters around it.

Release 1.4 SRAM views
----------------------

The plan for the SRAM views (plan, section "SRAM views") was checked against the
requirements before the long runs, working four cases: the worst read pin at
ss, a write followed by a read of the same word, hold at ff at a gated clock
pin, and a run stopped halfway. One small deck of the macro's control logic,
input flip-flops and sense amplifiers at ff (about 1,600 devices) gave the
figures of V3, V4 and V8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The kit's plain SPICE has no wiring and gives every device zero diffusion area and perimeter, so bit lines, the replica bit line, word lines and ``dout`` carry gate capacitance only. Read delay, minimum period and clock insertion then come out short, and the position of the probed bit makes no difference.
     - serious
     - The read arc is measured at tt on the plain netlist and on the layout extracted with capacitance. The views are taken from the extracted netlist where a characterization on it fits the run plan. Otherwise each arc of the plain views is scaled by the extracted-to-plain ratio measured at ss and ff, and never by less than 1, and the views say which figures are scaled.
     - ``make sram-extract sram-extracted-read``, and ``make sram-read-window`` on the extracted netlist at each corner (run 22): the read from the falling edge is 4.72 to 5.37 ns at tt and 3.63 to 3.96 ns at ff, and the word is gone 3.60 ns (tt) and 2.28 ns (ff) after the next rising edge. At ss (run 24, from a supply ramp) the read takes 7.36 to 8.49 ns and the word is gone 4.63 to 6.63 ns after the next read edge. The views themselves are not characterized on the extracted netlist yet. Open.
   * - V2
     - The characterizer reads bit 31 of word 255. On port 1, whose decoder and sense amplifiers sit at the east and north edges, that cell is the nearest, not the farthest. The binding read in the block is u_tm1 ``dout1[30]`` into ``read_data[30]``, which allows about 4.18 ns of raw arc after the falling edge, not 6.51 ns.
     - serious
     - The own arc check measures all 32 bits of ``dout1`` on a word at each end of the array, and the block's check uses the worst bit. The plan states 4.18 ns as the figure to meet at u_tm1.
     - ``make sram-arcs``, every bit of ``dout1``. Open until the views exist.
   * - V3
     - After a read, the read clock stops low with the chip select latched, so the word line of the last row read stays on with precharge off and the port-1 bit lines floating. A port-0 write into that row (tap pair 14 written into row 7, which the read of pair 15 left selected) must overcome those bit lines through the port-1 access devices.
     - serious
     - The read port has the same trailing deselect edge as the write port: its gate is enabled in the cycle after each read, with ``csb1`` high (``rtl/ceq_sram_256x32.sv``). The testbench's gating checks flag a port-0 write into a row that port 1 holds selected; the locked model of the macro is unchanged.
     - ``make sram-held-row``: at ss the hazard sequence fails (run 21): the row's port-1 word line stays at 1.58 to 1.61 V while clk1 is stopped, and after the writes cells of the row sit between the rails (q 0.59 V and q_bar 0.70 V) or keep the old value; the control with one more clk1 edge passes at ss. At ff the hazard passes and the control was stopped unfinished. ``make check-gating``: release 1.3's wrapper writes a held row in all eleven runs (u_tm0 and u_tm1 25,434 times each in ``workload``, u_dp 9,570, the chip buffers 6 to 9), and the fixed wrapper passes all eleven; ``make gating-check-test`` fails release 1.3's wrapper on it. Run 23 took the fixed RTL through the whole flow and the sign-off on the kit's view (SIGNOFF PASS).
   * - V4
     - The characterizer measures setup and hold on the input flip-flop alone with an ideal clock, while each pin's clock passes the macro's clock buffer (clk0 to ``clk_buf0`` 0.232 ns and clk1 to ``clk_buf1`` 0.200 ns at ff). Hold at the pins is then understated by about 0.2 ns, and the worst SRAM input (u_tm1 ``csb0``, +0.132 ns with the arcs at zero) may fail. Its clock-slew index is the data slew.
     - serious
     - Hold and setup are taken at the pins: the clock buffer's delay, measured for each port, corner and clock slew, is added to hold and taken from setup, or the bisection is run on a deck of the control logic with its flip-flops.
     - Sign-off hold at ff on the corrected views, and one pin-level bisection against the table within 10 ps. Open.
   * - V5
     - Decks started ahead ran without the start-up file that the characterizer writes for its own runs (ngspice's HSPICE mode), under the same key, so a piece depended on which path ran it. In that mode the rewritten netlist also differs from the kit's by up to 61% at ss.
     - serious
     - Every deck runs through one launcher in ngspice's own mode, with the same start-up file beside it, and the key includes that file, the simulator's version and the kit's release. The pieces made before were discarded.
     - ``make sram-netlist-check`` in that mode (exact at all three corners), and ``sram/pieces/CORNER.log``.
   * - V6
     - A killed or failed run could be kept as a piece, and a resumed bisection would then read it as a period too short. The plan also understated what a stop loses.
     - serious
     - A piece is kept only from a run that finished (its analysis statistics present, exit status 0 or 1), and it holds the measurements alone. The driver kills its simulations on a stop signal. The plan says that a stop loses the decks in flight, up to four for each corner.
     - Own reading of ``sram/characterize.py``. A stop in mid-run has not been tried.
   * - V14
     - At ss the extracted macro gives its word 7.36 to 8.49 ns after the falling edge of clk1, up to 1.98 ns after the rising edge at which the wrapper captures it. Release 1.6's layout allows 5.101 ns before its first read path fails (run 27), so that path misses by 2.26 to 3.39 ns. The tap memories read in consecutive cycles, so no later edge of the same clock sees the word, and the offsets that the specification allows (1.5 ns, within 0.25 ns at ss and ff) give about 1.4 ns.
     - serious
     - The SRAM read interface changes at its cause (plan, section "Read data at ss and the capture edge"): the read clocks on an early branch with the offset targets changed for them, or the active taps in registers with the other reads alternating between the ports. A shorter high phase on clk1 gains about 1.5 ns and does not suffice alone. Each needs a decision on the specification's targets or memory plan, and none is made yet.
     - ``make sram-read-short`` and ``make sram-read-cycle`` (run 24): back-to-back reads at 13.02 ns at ss reach 1.54 to 1.56 V of the 1.60 V rail, with the word at ``dout1`` from +1.08 to +4.91 ns about the next rising edge; the same bit reads in 8.47 and 8.49 ns at 16 and 20 ns periods. ``make sram-access`` for the read rates. The worst data pattern, the start state of the unwritten cells, the window at ff from the ramp start and a deselect edge during a read are not simulated. Open.

Smaller findings were taken into the plan or listed. The load index of
``dout`` runs from 2 to 30 fF, so the view's capacitance limit at its last
index stays above the 27.56 fF of the kit's view that the spare plan uses (V7).
The read data turns about 0.9 ns after the next rising edge at ff, when the
sense amplifier reconnects to the precharging bit lines, and no arc models it
(V8). The characterizer copies the fall transition of ``dout`` to the rise
(V9), gives every input the flip-flop's 6.89 fF (V10), and sets the minimum
pulse width to half the minimum period (V11), so those figures are estimates.
It also judges a read by the last of its four bit-cell checks only (V12), which
the own arc check covers by reading every bit back. The netlist check was
widened to the linear region, body bias and a multiplier of 4 (V13).
