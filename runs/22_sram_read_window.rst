Run 22: SRAM read window on the extracted netlist, and the read port's deselect edge
=====================================================================================

Made by ``make sram-read-window`` (sram/read_window.py) on the netlists of
``make sram-extract`` (layout extracted with capacitance, rewritten and checked
exact by ``make sram-netlist-check`` at ss and ff in this run), one thread a
deck, seven decks side by side. Load 17.3 fF on every ``dout1`` bit. Times are
from the clock's 50% crossing; the window is counted about the rising edge that
follows the read by 13.02 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - deck
     - read, fall to dout1[0] rise
     - read, fall to dout1[31] rise
     - gone after next rise
     - window about next rise
     - run time
   * - tt_025C_1v80
     - slow
     - 4.724 ns
     - 5.371 ns
     - 3.614 ns
     - -1.786 to +3.614 ns
     - 78.0 min
   * - tt_025C_1v80
     - back-to-back
     - 4.724 ns
     - 5.344 ns
     - 3.599 ns
     - -1.786 to +3.599 ns
     - 73.5 min
   * - ff_n40C_1v95
     - slow
     - 3.630 ns
     - 3.932 ns
     - 2.283 ns
     - -2.880 to +2.283 ns
     - 167.5 min
   * - ff_n40C_1v95
     - back-to-back
     - 3.630 ns
     - 3.964 ns
     - 2.282 ns
     - -2.880 to +2.282 ns
     - 165.4 min
   * - ss_100C_1v60
     - both
     - not finished after 4 h 46 min
     -
     -
     -
     -

The same tt slow deck with ngspice's OpenMP at four threads gave the same
figures in 67.7 min, 13% faster, so the characterization keeps one thread a
deck.

The tt read of dout1[31] agrees with run 21's 5.374 ns within 3 ps. At ss the
read must open its window before the capture edge plus the skew that the
schedule gives, and at ff the word must stay past that edge plus hold: at ff
it stays 2.28 ns. The ss figure decides whether the present capture at the next
rising edge can stand; it is not measured yet.

Gating checks on the RTL (``make check-gating``, ``make gating-check-test``):
release 1.3's wrapper, whose read clock stops after the last read with the chip
select latched low, writes through port 0 into the row that port 1 holds
selected in all eleven locked runs (``workload``: u_tm0 and u_tm1 25,434 times
each, u_dp 9,570, u_cb0 to u_cb3 6 to 9). The head's wrapper, with one
deselect edge after each read, passes all eleven runs with no such write. The
sign-off's function items (lock, design, bench, coverage, mutants) pass on the
head with the same five survivors as release 1.3.
