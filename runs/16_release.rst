Run 16: release 1.2
===================

Release 1.2 was built from commit 869dbf8, and its records are in the commit
that adds this file. The release run started from a clean clone of commit
869dbf8 with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
synthesized the RTL with its clock gates, took the layout through the whole
flow to GDS, and ran the whole sign-off in ``func``, ``shift`` and
``capture`` at ss, tt and ff with the release bars, and then the project's own
checks. ``make views check-views check-views-test``, ``make worst-paths``,
``make sram-margin``, the gate-level runs, ``make power-report``, ``make
spare-report``, ``make runs/marked.png`` and ``make handoff-report`` followed
on the same build. ``make signoff`` took 42 minutes.

The verdict is SIGNOFF PASS, with 30 checks passed, goals and record among
them, and frozen, rebuilt, levels and faults not applicable. The record check
compared the run's figures with those recorded at commit 869dbf8 (run 15) and
passed all 19, and the final DEF is byte for byte that of the recorded build.
Every own check passed. ``check-views`` failed on one figure, listed below.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 222 s
   PASS  power        4 of 4 items passed, 997 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=61.635 period_ns=13.02 setup_slack_ns=0.76921 hold_slack_ns=0.080833 ... stdcell_power_mw=21.952
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, release 1.1
     - run 16, release 1.2
   * - power at tt on the workload
     - 87.35 mW
     - 61.64 mW
   * - standard-cell power (power_mw - macro_power_mw)
     - 31.65 mW
     - 21.95 mW
   * - setup slack, worst mode and corner
     - +0.921 ns (func, ss, ``scan_in[1]``)
     - +0.769 ns (func, ss, ``scan_in[1]`` into ``u_writer.frame_chip[13]``)
   * - hold slack, worst mode and corner
     - +0.104 ns (ff, ``scan_in[4]``)
     - +0.081 ns (shift and capture, ff, ``u_fifo.read_gray[2]`` into its synchronizer)
   * - capture setup at ss
     - +17.57 ns
     - +17.30 ns
   * - timed and excepted endpoints
     - 34,396 and 2,187
     - 34,752 and 2,171
   * - cells of the synthesis netlist
     - 27,952
     - 26,168
   * - placed cells
     - 32,664
     - 31,272
   * - standard-cell area
     - 355,114 um2
     - 359,474 um2
   * - wire length, vias
     - 1,608,202 um, 269,526
     - 1,598,606 um, 255,790
   * - registers in the scan chains
     - 5,218 in 8 chains
     - 5,232 in 8 chains of 654, and 24 spare flip-flops off the chains
   * - clk_core insertion and skew at ss, own check
     - 2.64 to 2.82 ns, 0.19 ns
     - 3.08 to 3.45 ns, 0.37 ns
   * - clk_core insertion and skew at ff, own check
     - 1.00 to 1.07 ns, 0.07 ns
     - 1.14 to 1.27 ns, 0.13 ns
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff
     - +0.469, +0.478 ns; +0.149, +0.157 ns
     - +0.285, +0.465 ns; +0.099, +0.133 ns
   * - hold buffers
     - 103 cells, 408 um2, 0.11%
     - 190 cells, 782 um2, 0.22%
   * - IR drop, VDD and VSS
     - 0.262%, 0.235%
     - 0.191%, 0.175%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control logic
     - 100%, 95%
     - 90%, 90%

The figures moved for these reasons:

- Power falls with the clock gates (the power section below).
- The synthesis netlist has 1,793 fewer cells because a register behind a gate
  needs no feedback multiplexer. It has 14 more registers, the write and read
  gate registers of the seven SRAM wrappers, which the scan chains carry.
- The layout is new. Its placement and repair left 4,360 um2 more cell area,
  which includes 264 spare cells and 12 tie cells (2,718 um2) and the gate
  copies, and the wire is 0.6% shorter.
- The tree now balances the gated branches against the rest, so the insertion
  delay and skew grow, within the limits of 3.5 and 0.6 ns. The achieved
  offsets stay within 0.25 ns of the schedule.
- The worst setup is still a scan input into a scan data pin, on a different
  register. The worst hold moved to the FIFO's crossing in ``shift`` and
  ``capture``, where both clocks carry the tester's clock, and more hold
  buffers were needed on the new tree.
- The timed endpoints grow by the clock-gating checks at the gates' enables.
- The mutant draw changed with the RTL (below).

Power
-----

``make power-report`` wrote runs/power_16.txt from this run's per-instance
power and activity, as it wrote runs/power_14.txt from run 14.

.. list-table::
   :header-rows: 1

   * - kind
     - run 14, mW
     - run 16, mW
   * - clock tree
     - 8.31
     - 5.07
   * - clock gates
     - 0.03
     - 0.33
   * - registers
     - 13.78
     - 7.06
   * - logic
     - 9.49
     - 9.50
   * - SRAMs, Liberty
     - 20.74
     - 4.68
   * - SRAMs, added by the limits
     - 35.00
     - 35.00
   * - total
     - 87.35
     - 61.64

.. list-table::
   :header-rows: 1

   * - unit
     - run 14, mW
     - run 16, mW
   * - u_fir
     - 12.82
     - 12.09
   * - u_tm0
     - 8.54
     - 6.87
   * - u_tm1
     - 8.54
     - 6.84
   * - u_cb0
     - 8.40
     - 5.83
   * - u_cb1
     - 8.21
     - 5.67
   * - u_cb2
     - 8.29
     - 5.75
   * - u_cb3
     - 8.38
     - 5.86
   * - u_dp
     - 8.23
     - 5.26
   * - u_searcher
     - 5.55
     - 4.28
   * - u_despreader
     - 4.98
     - 1.63
   * - u_command
     - 2.48
     - 0.44
   * - u_output
     - 1.84
     - 0.41
   * - u_writer
     - 0.79
     - 0.40
   * - u_fifo
     - 0.25
     - 0.28
   * - u_core_reset, top, layout
     - 0.04
     - 0.02

Each SRAM wrapper's row holds its macro with the 5 mW that the limits add.

The SRAM clock pins draw 4.58 mW against 20.6 mW, since each port is clocked
only on its accesses (write duty 1.2 to 11.3%, read duty 2.7 to 73.3%).
4,559 of the 5,257 flip-flops sit behind the gates, and the register power
falls by half. The logic power does not fall: the feedback multiplexers that
the gates replace switched only when their data changed, and two thirds of the
logic power is in the filter lanes, which work on 92% of the cycles.

Spare cells and picture
-----------------------

``make spare-report`` (runs/16_spares.txt) lists 264 spare cells and 12 tie
cells in 12 clusters, each of 31 to 38 um span, with 1.27 nW of leakage at
the sign-off's power corner:

.. code-block:: text

   cluster     x um     y um  span um cells  a21oi_2 and2_2 buf_2 conb_1 inv_2 mux2_2 nand2_2 nor2_2 o21ai_2 or2_2 sdfrtp_1 xor2_2
         0   1078.2    749.3     36.3    23  2 2 2 1 2 2 2 2 2 2 2 2
   ...
   spare report: 264 spare cells and 12 tie cells in 12 clusters
   spare report: leakage 1.27 nW at the sign-off's power corner

runs/marked.png, from ``make runs/marked.png``, marks the clock gates in red
and the spare clusters in blue over the routed layout.

.. image:: marked.png
   :width: 600

Worst paths and SRAM margin
---------------------------

``make worst-paths`` failed no class under the 0.5 ns setup guard:

.. code-block:: text

   func     ss_100C_1v60  setup  register_to_register     1.188  u_fir.read_pipe[4]$_DFF_PP0_/Q -> u_fir.u_mac1.power[19]$_DFF_P_/D
   func     ss_100C_1v60  setup  into_sram                1.744  u_fir.g_two_lanes.u_nlms0.term_i[0]$_DFF_P_/Q -> u_tm0.u_macro/din0[21]
   func     ss_100C_1v60  setup  out_of_sram              4.186  u_tm1.u_macro/dout1[30] -> u_tm1.read_data[30]$_DFFE_PP_/D
   func     ss_100C_1v60  setup  clock_gating             1.716  cmd_data[2] -> u_command.u_config_gate.u_cell/GATE
   func     ss_100C_1v60  setup  register_to_output       2.334  u_output.sym_valid$_DFFE_PP0P_/Q -> sym_valid
   func     ss_100C_1v60  setup  input_to_register        1.270  sym_ready -> u_output.sym_i[1]$_DFFE_PP0P_/D
   func     ss_100C_1v60  setup  scan                     0.769  scan_in[1] -> u_writer.frame_chip[13]$_DFFE_PP0P_/SCD
   func     ff_n40C_1v95  hold   register_to_register     0.131  u_tm0.read_data[9]$_DFFE_PP_/Q -> u_fir.g_two_lanes.u_nlms0.tap_product[9]$_DFF_P_/D
   func     ff_n40C_1v95  hold   clock_gating             0.256  u_cb1.write_done$_DFF_P_/Q -> u_cb1.u_write_gate.u_cell/GATE
   shift    ff_n40C_1v95  hold   all                      0.081  u_fifo.read_gray[2]$_DFFE_PP0P_/Q -> u_fifo.u_read_sync.stage1[2]$_DFF_PP0_/D

``make sram-margin`` gives the setup factor 12.28 at ss (u_tm1 ``dout1[30]``),
and no factor from 1 down to 0 fails hold at ff (u_tm1 ``csb0`` keeps
+0.132 ns). As time at ss:

.. code-block:: text

   sram margin read ss: present 0.412 ns, allowed 4.598 ns after the falling clock edge, difference 4.186 ns, at u_tm1.u_macro/dout1[30] fall, port 1, ...
   sram margin write ss: present 0.103 ns, allowed 1.846 ns setup, difference 1.743 ns, at u_tm0.u_macro/din0[21] rise, port 0, ...

Four states
-----------

``make check-fourstate-bench`` passed all eleven runs with no listed miss, and
``make gate-run`` ran the testbench in four states on the netlist of the final
layout, with the kit's cell models and no delays:

.. code-block:: text

   gate run final/eq_fast: PASS, bench passed at edge 178635 (2325821.190 ns); 178635 edges in 8.0 s of wall time, 22329 edges/s
   gate run final/workload: PASS, bench passed at edge 1387271 (18062261.910 ns); 1387271 edges in 55.3 s of wall time, 25086 edges/s

Views
-----

``make views`` wrote every view, and ``check-views-test`` showed both bad
cases failing. ``check-views`` failed on one of 292 figures:

.. code-block:: text

   ss_100C_1v60: hold slack, largest gap -0.078 ns at smp_valid (-2.571 ns in the model, -2.493 ns flat)
   check_views: FAIL, 1 figures beyond 0.020 ns or unmatched

The Liberty model at ss asks 0.078 ns more hold at ``smp_valid`` than flat
timing of the routed block in OpenROAD gives, so it errs on the safe side. The
path runs from the pin through the input buffer and a hold buffer into
``u_fifo.write_gray[1]``. The model agrees with the router's own flat timing
of the same layout, SPEF and SDC, which also gives -2.57 ns: the two timers
differ by 0.08 ns on this path's data arrival (0.93 against 1.01 ns). A model
written by OpenROAD from the same session was tried once, by hand, and put
146 figures beyond 0.020 ns, so the router's model stays and the item stays
open. At ff the same pin is within 0.020 ns. The view file check, run by hand after the failure, passed (18 files
name no file of the build machine).

Mutants
-------

The sign-off's mutant check caught 27 of 30 mutants over all modules and 18
of 20 in control logic (run 14: 30 and 19), above the bars of 26 and 14, but
below release 1.1, because the RTL change drew other mutants. Two survivors,
bit 1 of ``eq_shift`` and of ``spread_off`` stuck at 1, are caught by the new
``thresholds`` case (``make check-survivors``, with both patches failing it in
``make check-survivors-test``), which the sign-off does not run. The other
three are the inverted clock of the gate of accumulator row 8 (caught by
``make check-gating``), the read-data load of u_cb2 stuck on (power only) and
the known equivalent mutant of the searcher.

Not checked: metal density, crosstalk, and crossings in ``shift``. The SRAM
paths rest on a typical view derated by 10%, and their power on that view and
the 5 mW a macro of the limits. ``capture`` is timed with both resets held
high.
