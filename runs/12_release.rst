Run 12: release 1.0.1
=====================

Release 1.0.1 was built from commit 7b1276a, and its records are in the commit
that adds this file. The release run started from a clean clone of commit
7b1276a with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the block from synthesis to GDS, ran the whole sign-off in ``func``,
``shift`` and ``capture`` at ss, tt and ff with the release bars, and then the
project's own checks. ``make views check-views check-views-test``, ``make
worst-paths`` and ``make sram-margin`` followed on the same build.

The verdict is SIGNOFF PASS, with 30 checks passed and frozen, rebuilt,
levels and faults not applicable, and no open item. The record check compared
the run's figures with those of run 11 in runs/signoff.csv and passed all
18 of them. The final DEF is byte for byte that of runs 9, 10 and 11.
``make signoff`` took 51 minutes, and the views with their check
3 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - setup slack, worst mode and corner
     - +0.921 ns (func, ss, ``scan_in[1]`` into a scan data pin, tester's budget)
   * - hold slack, worst mode and corner
     - +0.104 ns (ff, ``scan_in[4]`` into a scan data pin, in each mode)
   * - capture, setup at ss and hold at ff
     - +17.57 ns, +0.104 ns
   * - clk_core insertion and skew at ss, own check
     - 2.64 to 2.82 ns, 0.19 ns
   * - clk_core insertion and skew at ff, own check
     - 1.00 to 1.07 ns, 0.07 ns
   * - u_tm0 and u_tm1 clk0, scheduled +0.30 ns, own check
     - +0.469 and +0.478 ns at ss, +0.149 and +0.157 ns at ff, worst error 0.18 ns
   * - hold buffers, own check
     - 103 cells, 408 um2, 0.11% of 355,064 um2
   * - scan shift, own check
     - 8 chains of 653, 653 and 652 flops, 5,218 in all
   * - random start, own check
     - 11 runs, the same symbols from seeds 11 and 29
   * - four-state testbench, own check
     - 6 runs pass, 5 listed misses fail as listed
   * - IR drop
     - 0.262% VDD, 0.235% VSS
   * - power at tt on the workload
     - 87.3 mW
   * - DRC, LVS
     - 0 violations, clean
   * - coverage, mutants
     - 99.6% and 99.1%; 100% and 95%
   * - views against flat timing, ss and ff
     - 292 figures within 0.02 ns, 6 on path delay exceptions listed apart
   * - views that read or name a file of the build machine
     - none of 18

Worst paths
-----------

``make worst-paths`` times the release layout on the sign-off's parasitics,
setup at ss and hold at ff, and its overall worst paths equal the sign-off's.
Scan paths are those into a scan data or enable pin or from a scan port.

.. list-table::
   :header-rows: 1

   * - mode
     - kind
     - setup at ss
     - hold at ff
   * - ``func``
     - register to register
     - +1.163 ns, ``u_fir.chip_index[0]`` to ``u_fir.u_square.sum[13]``
     - +0.145 ns, ``u_fir.load_word0[0]`` to ``u_tm0.u_macro/din0[0]``
   * - ``func``
     - register to output
     - +2.257 ns, ``sym_q[3]``
     - +0.383 ns, ``sym_i[5]``
   * - ``func``
     - input to register
     - +1.278 ns, ``sym_ready`` to ``u_output.sym_i[1]``
     - +0.120 ns, ``cmd_data[0]`` to ``u_command.threshold_word[4][0]``
   * - ``func``
     - scan
     - +0.921 ns, ``scan_in[1]``
     - +0.104 ns, ``scan_in[4]``
   * - ``shift``
     - register to register
     - +17.568 ns, u_cb3 read into ``read_data[28]``
     - +0.106 ns, ``u_fifo.read_gray[1]`` to ``u_fifo.u_read_sync.stage1[1]``
   * - ``shift``
     - input to register
     - +12.968 ns, ``rst_core_n`` to a register clear
     - +0.120 ns, ``cmd_data[0]``
   * - ``shift``
     - scan
     - +17.747 ns, ``scan_lockup_2`` to ``u_fifo.read_gray[1]``
     - +0.104 ns, ``scan_in[4]``
   * - ``capture``
     - register to register
     - +17.568 ns, u_cb3 read into ``read_data[28]``
     - +0.106 ns, ``u_fifo.read_gray[1]`` to ``u_fifo.u_read_sync.stage1[1]``
   * - ``capture``
     - input to register
     - +24.765 ns, ``cmd_data[11]``
     - +0.120 ns, ``cmd_data[0]``
   * - ``capture``
     - scan
     - +17.747 ns, ``scan_lockup_2`` to ``u_fifo.read_gray[1]``
     - +0.104 ns, ``scan_in[4]``

Register to output is +27.697 ns at ss and +0.383 ns at ff in ``shift`` and
``capture``.

Capture hold, before and after
------------------------------

The capture constraints were first timed on the release 1.0 layout by the
sign-off's timing checks alone, before the flow knew the mode. The flow then
timed and repaired all three modes and added nothing, because ``shift``
already times the D pins of the scan flip-flops and its hold repair had padded
the FIFO's pointer paths.

.. list-table::
   :header-rows: 1

   * - capture at ff
     - release 1.0 layout
     - run 12
   * - hold, worst
     - +0.104 ns
     - +0.104 ns
   * - hold, register to register
     - +0.106 ns
     - +0.106 ns

The four-state unknown
----------------------

The four-state testbench run ``eq_fast`` stops with "unknown value on
cmd_ready, sym_valid or the symbol at cycle 103263". The unknown was traced
back through a full waveform dump to the first state that holds it. Edges are
rising clk_core edges counted as the testbench counts them.

.. list-table::
   :header-rows: 1

   * - step
     - state
     - edge
   * - 1
     - ``sym_i``, ``sym_q`` at the port, from the output queue
     - 103262 to 103263
   * - 2
     - the despreader's first symbol, from the equalizer's second chip (5121)
     - 102979 to 103260
   * - 3
     - the MAC lanes of chip 5121, reading tap words 0x30 to 0x3f of u_tm0 and u_tm1
     - from 102958
   * - 4
     - those tap words, written back by the first update step (``tap_next`` of both NLMS lanes)
     - 102943 to 102958
   * - 5
     - ``shift_q`` of the lanes, loaded from ``update_shift``
     - 102939
   * - 6
     - ``u_fir.shift_buffer[0]``, never written since power-up and without a reset (ceq_fir.sv)
     - read at 102939, first written at 102958

The second step reads ``shift_buffer[1]`` at edge 102959, before its first
write at 102978. Both steps take the error as zero (chip t-2 was not an
equalizer chip), so the product is zero and the tap is written back unchanged
under any shift. Four-state simulation takes 0 shifted by an unknown amount
as unknown. In two states from random starts, seeds 11 and 29 read the shift
values 11100 and 01111 at edge 102939, and both write back the same taps
(0x36 fe62f850, 0x3a 0880ffe6, 0x3d 139c005e).

No symbol depends on the buffer's power-up value, so the RTL stays as it is.
``make check-random-start`` runs all 11 testbench runs from two random start
states of every register and SRAM word (1,792 words) and finds the same symbols
bit for bit. ``make check-fourstate-bench`` keeps the five four-state runs
that start the equalizer at acquisition as listed misses.

SRAM estimate
-------------

``make sram-margin`` on this layout: the first SRAM path fails setup at ss at
a factor of 11.38 on the SRAM's own arcs (u_cb3 ``dout1[28]`` into
``read_data[28]``, +4.08 ns as signed off). No factor from 1 down to 0 fails
hold at ff (u_tm0 ``din0[0]`` keeps +0.089 ns with the SRAM's arcs at zero).

The hand-off report (doc/handoff.rst) was generated from this run's build.

Not checked: metal density, crosstalk, and crossings in ``shift``. The SRAM
paths rest on a typical view derated by 10%. ``capture`` is timed with both
resets held high.
