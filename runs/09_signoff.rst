Run 9: sign-off with the schedule and the command-port change
=============================================================

The bench's new release test (design review C4) showed that ``cmd_ready`` had a
synchronizer of its own beside the parser's, one edge ahead of it. Two
synchronizers of one pin can resolve a release on different edges, and a word
could then be taken while the parser was still held and lost. No zero-delay
simulation can show that, so it was fixed at its cause: ``cmd_ready`` is now a
parser register on the synchronized core reset (commit 16e3486), and the first
word is taken at the fourth clk_core edge after release. The crossing entry
that only gave a reason for the old chain is gone, and the crossing check
passes without it.

The flow ran again from synthesis (27,961 cells, one register fewer) with the
floorplan of run 7 and the schedule of run 8, and ``make signoff`` ran the
whole sign-off in ``func`` and ``shift`` at ss, tt and ff and then the
project's own checks, at commit 168cea2 for its figures. The verdict is
SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, faults and
record not applicable, and the own checks pass. DRC took 34 of its 41
minutes.

.. list-table:: slack table on the final layout, flow's extraction (ns)
   :header-rows: 1

   * - pins or registers
     - run 6: setup ss / hold ff
     - run 9: setup ss / hold ff
   * - u_tm0 into the write port
     - 0.84 / 0.25
     - 1.49 / 0.15
   * - u_tm1 into the write port
     - 0.84 / 0.34
     - 1.62 / 0.18
   * - u_tm0, u_tm1 out of the read port
     - 4.89, 5.21
     - 4.35, 4.41
   * - worst read of the chip buffer (u_cb3)
     - 3.62
     - 4.06
   * - u_dp, worst port
     - 5.08 (read)
     - 5.00 (read)
   * - term registers, into / out of
     - 2.81 / 0.85
     - 1.68 / 1.49
   * - smallest SRAM margin
     - 0.84
     - 1.49

The write-back gained less than in run 8 (1.93 ns), because timing repair
stops at its 0.1 ns margin and leaves the slow full adders of the clamped sum
wherever a path has more. The write-back is still the lowest SRAM path, and
every read port keeps 4 ns or more.

.. list-table:: sign-off and own checks
   :header-rows: 1

   * - figure
     - run 6
     - run 9
   * - setup slack
     - +0.96 ns (u_tm0 write port)
     - +0.92 ns (scan_in[1] in ``func``, held to the tester's budget)
   * - hold slack
     - +0.107 ns (ff)
     - +0.104 ns (ff, scan_in[4] into a correlator register)
   * - clk_core insertion at ss and ff, own check
     - 2.41 to 2.61 ns, 0.90 to 1.00 ns
     - 2.64 to 2.82 ns, 1.00 to 1.07 ns
   * - clk_core skew at ss and ff, own check
     - 0.20 ns, 0.10 ns
     - 0.19 ns, 0.07 ns
   * - u_tm0 clk0 offset at ss and ff (scheduled +0.30), own check
     - not scheduled
     - +0.469 ns, +0.149 ns
   * - u_tm1 clk0 offset at ss and ff (scheduled +0.30), own check
     - not scheduled
     - +0.478 ns, +0.157 ns
   * - hold buffers, own check
     - 63, 245 um2 (0.07%)
     - 103, 408 um2 (0.11%)
   * - standard-cell area
     - 358,215 um2
     - 355,064 um2
   * - IR drop, VDD
     - 0.265%
     - 0.262%
   * - power at tt on the workload
     - 90.0 mW
     - 87.3 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%

Power fell because the workload now programs ``conv_thr`` and the update
lanes stop once the equalizer has converged, so their clock gates close. Hold
buffers rose with the late write clocks, whose paths into the write ports the
repair pads at ff, and stay far below 8%. The scan shift simulation through
the eight chains of the routed netlist (653, 653 and six of 652 flops) and the
four-state start-up of the RTL, synthesized and routed netlists pass.

Not checked here: metal density, crosstalk, and crossings in ``shift``. The
SRAM paths rest on a typical view derated by 10%.
