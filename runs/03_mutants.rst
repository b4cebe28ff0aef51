Run 3: first mutant draw and the tests that answer it
=====================================================

The first mutant check (``signoff run signoff/ceq.toml --only mutants``, the
default draw, commit fe18670) passed its bars but left five survivors:

::

   survivor 18 (all): rtl/ceq_command.sv:95: bit 1 of a constant inverted in '4'd3: payload_ok = ...
   survivor 97 (control): rtl/ceq_chip_writer.sv:36: u_writer.restart stuck at 1 in '!restart'
   survivor 98 (control): rtl/ceq_searcher.sv:570: 'geometry >= geom_threshold' stuck at 1
   survivor 106 (control): rtl/ceq_searcher.sv:528: the value after 'if (state == LEVEL) begin' stuck at 1 (in_window_previous)
   survivor 110 (control): rtl/ceq_searcher.sv:528: 'state == LEVEL' inverted (origin_pair)

Each got a directed part in the generated cases (commit b6d3c64), and the
design was left as it was:

.. list-table::
   :header-rows: 1

   * - survivor
     - new test
     - run
   * - command payload check moved to another word
     - thresholds packets with reserved bits in the spread and geometry words, and a valid one with bits 15:13 and 7:5 set in its last words, with status registers 5 and 7 read after each
     - ``commands``
   * - writer restart term of the marker check
     - a marker that meets a prepared scrambling code while the writer waits counts one restart, read in status register 5
     - ``workload``
   * - geometry term of the decision
     - a dispersive channel with ``geom_on`` = 20: the spread passes, the geometry does not, and the block stays in rake
     - ``commands``
   * - origin clamps
     - acquisitions with the peak at hypotheses 2 (origin 0) and 127 (origin 96), origin read in status register 1
     - ``resets``
   * - ``in_window_previous`` at the LEVEL state
     - none
     - the flag is written again by every profile read before the finger test uses it, and a finger also needs ``above_previous``, which the same state clears, so the mutant changes no output

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
   * - default, before
     - 29 of 30
     - 16 of 20
   * - default, after
     - 30 of 30
     - 19 of 20
   * - ``--seed 2``, after
     - 27 of 30
     - 20 of 20

The three survivors of the second draw (``chip_valid`` and
``u_fifo.u_write_sync.q`` without a reset, and ``slot_block == 4'd5`` in the
searcher's load start) change nothing that an output shows with this bench:
both registers are cleared before use, and the delayed tap load still ends
long before the slot boundary. They stay listed here as untested. The bench
went from about 31 s to about 18 s of simulation on a quiet machine with the
same change, and line and branch coverage rose to 99.6% and 99.1%.
