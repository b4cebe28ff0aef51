Run 10: release 1.0
===================

Release 1.0 was built from commit 168cea2, and its records are in commit
0ed5592. The release run started from a clean clone of commit 168cea2 with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the block from
synthesis to GDS, ran the whole sign-off in ``func`` and ``shift`` at ss, tt
and ff with the release bars, and then the project's own checks. ``make views
check-views check-views-test`` then built the hand-off views and read them
back.

The verdict is SIGNOFF PASS, with 30 checks passed and frozen, rebuilt, levels
and faults not applicable, and no open item. The record check compared the
run's figures with those of run 9 in runs/signoff.csv and passed all 18 of
them. The flow repeats exactly: the final DEF of the clone is byte for byte
that of run 9, so runs/signoff.csv stands for both runs. ``make signoff`` took 42
minutes, the DRC deck 35 of them, and the views with their check 1.6 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
   * - setup slack, worst mode and corner
     - +0.921 ns (func, ss, scan_in[1] into a writer register, tester's budget)
   * - hold slack, worst mode and corner
     - +0.104 ns (func and shift, ff)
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

The views check reads the Liberty model and the LEF abstract back in a small
top and compares the ports with flat timing of the routed block. The six
figures that it lists apart are setup of ``rst_core_n``, ``rst_smp_n`` and
``scan_in[2]``, whose bounds are ``set_max_delay`` exceptions that the model
does not hold. Both bad cases of the check fail as they must.

The hand-off report (doc/handoff.rst) was generated from this run's build.

Not checked: metal density, crosstalk, and crossings in ``shift``. The SRAM
paths rest on a typical view derated by 10%.
