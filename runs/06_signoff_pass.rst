Run 6: antenna repair by diodes, and a passing sign-off
=======================================================

On the layout of run 5 the project's clock check could not run, because the
antenna repair after global routing had put a load gate (antload36, a
clkinv_1) on clk_core's net clknet_3_0_0. Its output is open, so it has no
extracted parasitics, and it stood in the clock tree as an inverter that
toggles for nothing. The repair now uses diodes alone. The router's own cure
still adds a repeater or a load gate where a diode does not serve, and in this
run none of them is on a clock net.

The flow ran again from the global route (``make signoff``), and the whole
sign-off ran on the result in ``func`` and ``shift`` at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - antenna repair after global routing
     - 36 diodes, 10 repeaters, 1 load gate
     - 361 diodes
   * - cells on clock nets from antenna repair
     - 1
     - 0
   * - setup slack at ss, sign-off
     - +1.01 ns
     - +0.96 ns (u_nlms0 tap into the u_tm0 write port)
   * - hold slack at ff, sign-off
     - +0.116 ns
     - +0.107 ns (scan_in[5] into the first register of chain 5)
   * - clk_core insertion at ss and ff, own check
     - not run
     - 2.41 to 2.61 ns, 0.90 to 1.00 ns
   * - clk_core skew at ss and ff, own check
     - not run
     - 0.20 ns, 0.10 ns
   * - SRAM clock pins from the register mean at ss, own check
     - not run
     - 0.01 to 0.27 ns ahead
   * - hold cells
     - 63, 245 um2
     - 63, 245 um2 (0.07%)
   * - standard-cell area
     - 357,335 um2
     - 358,215 um2

The ECO kept 36 cells this time, buffers beside SRAM inputs, and the write
port of u_tm0 now sets the worst setup path at ss. No path calls for a
scheduled offset.

The verdict is SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable. The project's own checks all pass. DRC took
34 of the 39 minutes. Other figures of the run::

   clock slew at tt          103 ps
   port skew                 0.14 ns
   power at tt               90.0 mW, of which the SRAMs 55.7 mW
   IR drop                   0.265% (4.8 mV), fed at both ends of the met5 straps
   router violations         0
   wire length               1,596,780 um, 268,798 vias

Density was not checked, the SRAMs are black boxes to DRC and LVS, their
timing has a typical view only, and their power is the 5 mW each that the
limits state. The cmd_ready release chain is listed as a crossing with a
reason and is not verified, the ``shift`` mode is not searched for crossings,
and crosstalk is not judged. signoff/pending holds no row.
