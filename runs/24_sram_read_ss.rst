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

At ss the macro reads back to back at 13.02 ns: both words reach 1.56 and 1.54
V of the 1.60 V rail, and the first stays until 4.91 ns after the next rising
edge. The word arrives 0.85 to 1.08 ns after that edge, though, so it is at
``dout1`` from +1.08 to +4.91 ns about the edge at which the present wrapper
captures it. At ff run 22 gives -2.88 to +2.28 ns.

A deselect edge leaves the word at ``dout1``: only a read edge precharges the
read port's bit lines. Run 22 assumed the opposite. The word of the last read
before a deselect edge therefore stands until the port's next read.

Against the layout
------------------

Run 23's layout allows 4.324 ns from the falling edge of clk1 to ``dout1`` at
ss before the first read path fails (``make sram-margin``, u_tm0
``dout1[18]``). The extracted read takes 7.589 ns, so that path misses by
3.27 ns. Every read of every macro is captured the same way, so every read
path of the block misses by about as much. The tt read alone (4.85 to 5.34 ns)
already exceeds 4.324 ns.

Left open
---------

The decks from the operating point at ss, tt and ff (single read), from the
ramp at ff, and at ss with longer periods and with a 3.5 ns high phase were
still running when this record was written; their figures are added when they
end. The read of word 255 with every bit at 1 is not the worst data pattern:
at tt bit 31 of word 255 read 0.45 ns slower in the back-to-back deck, where
the word holds 0xffff0000 and the word before it 0x0000ffff. The extraction has
capacitance only, no resistance, so these delays are a lower bound for the
layout.
