Run 24: SRAM read at ss on the extracted netlist
================================================

Made by ``make sram-read-short`` and ``make sram-read-cycle`` (sram/read_window.py)
on the netlists of ``make sram-extract``, rebuilt in this run (Magic extraction
7,162 s; the device check of ``make sram-netlist-check`` exact at ss, tt and ff).
One thread a deck, twelve decks side by side, 17.3 fF on every ``dout1`` bit.
Times are from the 50% crossing of the clock pin.

The extracted netlist has one floating metal node in the read port's control
logic. ngspice then fails both gmin stepping and source stepping at the
operating point and falls back to a pseudo-transient, which is where run 22's ss
decks spent their hours. These decks therefore also start from a supply ramp
with every node at 0 V and no operating point (``--start ramp``), and write the
word before they read it. At tt the two starts agree on the read delay within
40 ps, but the word falls 0.81 ns earlier after the next read edge from the ramp
start, so the closing edge of the window depends on what the unread cells hold.

.. list-table::
   :header-rows: 1

   * - corner and deck
     - start
     - read from the falling edge
     - word gone after the next rising edge
     - run time
   * - tt, back-to-back at 13.02 ns (run 22)
     - operating point
     - 4.724 ns (bit 0), 5.344 ns (bit 31)
     - 3.599 ns
     - 73.5 min
   * - tt, back-to-back at 13.02 ns
     - ramp
     - 4.747 ns (bit 0), 5.304 ns (bit 31)
     - 2.790 ns
     - 87.2 min
   * - tt, one read of word 255 (all ones), then a deselect edge
     - ramp
     - 4.814 to 4.850 ns (32 bits)
     - held: every bit still stands 8 ns after the deselect edge
     - 67.0 min
   * - ss, back-to-back at 13.02 ns
     - ramp
     - 7.358 ns (bit 0), 7.589 ns (bit 31)
     - 4.914 ns
     - 80.2 min
   * - ss, one read of word 255 (all ones), then a deselect edge
     - ramp
     - 7.450 to 7.506 ns (32 bits)
     - held: every bit still stands 8 ns after the deselect edge
     - 64.9 min
   * - tt, one read of word 255 (all ones), then a deselect edge
     - operating point
     - 4.785 to 4.920 ns (32 bits)
     - held: every bit still stands 8 ns after the deselect edge
     - 94.6 min
   * - ff, one read of word 255 (all ones), then a deselect edge
     - ramp
     - 3.721 to 3.790 ns (32 bits)
     - held: every bit still stands 8 ns after the deselect edge
     - 151.9 min
   * - ss, back-to-back at 16 ns (8 ns high)
     - ramp
     - 7.436 ns (bit 0), 8.472 ns (bit 31)
     - 4.632 ns
     - 91.9 min
   * - ss, back-to-back at 20 ns (10 ns high)
     - ramp
     - 7.453 ns (bit 0), 8.489 ns (bit 31)
     - 6.635 ns
     - 103.0 min
   * - ss, back-to-back at 13.02 ns with 3.5 ns high
     - ramp
     - not measured (bit 0, high from start-up), 9.048 ns (bit 31)
     - not measured for bit 0
     - 83.5 min

At ss the macro reads back to back at 13.02 ns: both words reach 1.56 and 1.54
V of the 1.60 V rail, and the first stays until 4.91 ns after the next rising
edge. The word arrives 0.85 to 1.08 ns after that edge, though, so it is at
``dout1`` from +1.08 to +4.91 ns about the edge at which the present wrapper
captures it. At ff run 22 gives -2.88 to +2.28 ns.

The read delay is not one figure at ss. Bit 31 of word 255 took 7.589 ns at
13.02 ns, where the next read edge comes before it, and 8.472 and 8.489 ns in
the same deck at 16 and 20 ns periods, where nothing interrupts it. The slowest
ss read measured is therefore 8.49 ns, 1.98 ns past the rising edge at 13.02
ns. With a 3.5 ns high phase the fall comes 3.01 ns earlier, but the read of
bit 31 slows to 9.048 ns, so the word arrives only 0.47 ns before the next
rising edge. A shorter high
phase therefore gains about 1.5 ns, not the 4.2 ns that the capture needs.

A deselect edge 20.5 ns after the read edge left the all-ones word at
``dout1`` at ss, tt and ff, from both starts at tt, for the 8 ns watched. Run 22
assumed that it falls. A deselect edge that comes while the read is still in
progress, as it does at 13.02 ns at ss, was not simulated.

Against the layout
------------------

Run 23's layout allows 4.324 ns from the falling edge of clk1 to ``dout1`` at
ss before the first read path fails (``make sram-margin``, u_tm0
``dout1[18]``). The extracted read takes up to 8.49 ns, so that path misses by
at least 4.17 ns. Every read of every macro is captured the same way, so every
read path of the block misses by about as much. The tt read alone (4.85 to 5.34 ns)
already exceeds 4.324 ns.

Left open
---------

The single-read decks from the operating point at ss and ff and the
back-to-back deck at ff from the ramp had not finished when this record was
written, so the window at ff from the ramp start is not known. At tt the single read from the operating point is up to 70 ps slower
than from the ramp (4.920 against 4.850 ns). The read of word 255 with every bit at 1 is not the worst data pattern:
bit 31 of word 255 read up to 1 ns slower in the back-to-back decks, where the
word holds 0xffff0000 and the word before it 0x0000ffff. Only bits 0 and 31
are measured there, not the binding ``dout1[18]`` and ``dout1[30]``, and the
unwritten cells hold whatever the start gives them; a column holding the
complement of the read cell at 100 C was not set up. The extraction has
capacitance only, no resistance, so these delays are a lower bound for the
layout.
