Runs
====

Each layout run that decided something, with its record. Slack is the
sign-off command's where a sign-off run was made, and the flow's own
otherwise. Area is standard cells, fill and taps aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS at ss
     - TNS
     - hold WNS at ff
     - overflow
     - DRC
     - cell area
     - record
   * - 1
     - 3b64d0a
     - detailed placement
     - +1.09 ns (ideal clocks)
     - 0
     - not timed
     - not routed
     - not checked
     - 290,097 um2 (synthesis)
     - 01_first_placement.rst
   * - 4
     - e925336 (RTL b6d3c64)
     - GDS and a whole sign-off run
     - -0.93 ns (one unused scan input), +1.04 ns after the constraint fix
     - -0.93 ns, then 0
     - +0.133 ns
     - 0
     - 0
     - 355,446 um2
     - 04_routed_signoff.rst
   * - 5
     - 9edf5ea
     - GDS, sign-off timing checks
     - +1.01 ns
     - 0
     - +0.116 ns
     - 0
     - 0 router violations; the DRC deck not run
     - 357,335 um2
     - 05_rebuild.rst
   * - 6
     - e95e08b
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +0.96 ns
     - 0
     - +0.107 ns
     - 0
     - 0
     - 358,215 um2
     - 06_signoff_pass.rst
   * - 7
     - 57bc4b8
     - global route, orientation trial
     - +0.93 ns (smallest SRAM margin 1.63 ns)
     - 0
     - +0.13 ns
     - 0
     - not routed
     - not recorded
     - 07_macro_orientation.rst
   * - 8
     - e279b29
     - GDS, sign-off timing checks
     - +0.86 ns (smallest SRAM margin 1.93 ns)
     - 0
     - +0.119 ns
     - 0
     - 0 router violations; the DRC deck not run
     - 352,751 um2
     - 08_skew_schedule.rst
   * - 9
     - 168cea2
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +0.92 ns (smallest SRAM margin 1.49 ns)
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,064 um2
     - 09_signoff.rst
   * - 10
     - 168cea2, clean clone
     - release run: GDS, views, ``signoff run --release``, SIGNOFF PASS
     - +0.92 ns (the layout of run 9, byte for byte)
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,064 um2
     - 10_release.rst
   * - 11
     - 8568688
     - GDS and a whole sign-off run in three modes, SIGNOFF PASS
     - +0.92 ns (the layout of run 10, byte for byte)
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,064 um2
     - 11_capture.rst
   * - 12
     - 7b1276a, clean clone
     - release run: GDS, views, ``signoff run --release``, SIGNOFF PASS
     - +0.92 ns (the layout of run 10, byte for byte)
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,064 um2
     - 12_release.rst
   * - 13
     - 766de1e, then 0122e83
     - functional ECO of release 1.0.1 to GDS, whole sign-off runs; SIGNOFF PASS on 0122e83 with ``--record``
     - +0.92 ns
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,114 um2
     - 13_functional_eco.rst
   * - 14
     - 7a5423a, clean clone
     - release run of 1.1: release 1.0.1 rebuilt, ECO, GDS, views, ``signoff run --release``, SIGNOFF PASS
     - +0.92 ns
     - 0
     - +0.104 ns
     - 0
     - 0
     - 355,114 um2
     - 14_release.rst
   * - 15
     - 94ebf14 to 1b85af7, recorded at b213e34 and 869dbf8
     - eight layouts with clock gates and spare cells (dev1 to dev8), then the layout of the final RTL; GDS and whole sign-off runs with ``--record``, SIGNOFF PASS
     - +0.769 ns
     - 0
     - +0.081 ns
     - 0
     - 0
     - 359,474 um2
     - 15_power_recovery.rst
   * - 16
     - 869dbf8, clean clone
     - release run of 1.2: the whole flow to GDS, ``signoff run --release``, views, worst paths, SRAM margin, gate-level runs
     - +0.769 ns
     - 0
     - +0.081 ns
     - 0
     - 0
     - 359,474 um2
     - 16_release.rst
   * - 17
     - b77d1cb to 3eda407, recorded at b0eb197
     - release 1.2's layout rebuilt and checked, the metal-only change of ``conv_thr``'s reset value on 12 spares with every other wire held, GDS, whole sign-off runs with ``--record``, SIGNOFF OPEN (slew and equivalence listed)
     - +0.763 ns
     - 0
     - +0.081 ns
     - 0
     - 0
     - 359,474 um2
     - 17_eco.rst
   * - 18
     - 51d171b, clean clone
     - release run of 1.2.1: release 1.2 rebuilt and checked, the change, ``signoff run --release``, views, worst paths, SRAM margin, gate-level runs, equivalence, XOR
     - +0.763 ns
     - 0
     - +0.081 ns
     - 0
     - 0
     - 359,474 um2
     - 18_release.rst
   * - 19
     - e430648 to 2a269f0, recorded at 10ec4de
     - the spare plan of release 1.3: six candidate layouts by the whole flow, sign-off runs with ``--only``, the trial of the plan by a metal-only reverse change, and the whole sign-off of the sixth with ``--record``, SIGNOFF PASS
     - +0.771 ns
     - 0
     - +0.129 ns
     - 0
     - 0
     - 372,831 um2
     - 19_spare_plan.rst
   * - 20
     - 10ec4de, clean clone
     - release run of 1.3: the whole flow to GDS, ``signoff run --release``, views, worst paths, SRAM margin, gate-level runs, spare report and spare reach
     - +0.771 ns
     - 0
     - +0.129 ns
     - 0
     - 0
     - 372,831 um2
     - 20_release.rst
   * - 23
     - c159491
     - the RTL with the read port's deselect edge through the whole flow to GDS and ``make signoff``, on the kit's SRAM view
     - +0.892 ns
     - 0
     - +0.120 ns
     - 0
     - 0
     - 363,626 um2
     - 23_deselect_edge.rst
   * - 25
     - aa0d886, clean clone, after a failed first release run of 5cbd381 and a recorded run of 64da923
     - release run of 1.4: the whole flow to GDS, ``signoff run --release``, views, worst paths, SRAM margin, gate-level runs, spare report and spare reach, and the ``burst_restart`` case
     - +0.867 ns
     - 0
     - +0.096 ns
     - 0
     - 0
     - 377,027 um2
     - 25_release.rst
   * - 26
     - 00c09be, clean clone, after a recorded run of d78e8b3 whose layout failed spare reach, a recorded run of 5503abc that failed the standard-cell power goal, and a recorded run of c6bf7ac
     - release run of 1.5: the whole flow to GDS, ``signoff run --release``, views, worst paths, SRAM margin, gate-level runs, spare report and spare reach, and the ``burst_restart`` and ``status_decision`` cases
     - +0.744 ns
     - 0
     - +0.102 ns
     - 0
     - 0
     - 367,578 um2
     - 26_release.rst
   * - 27
     - 4914f23, clean clone, after a recorded run of 2192b4e
     - release run of 1.6: the whole flow to GDS, ``signoff run --release``, views, worst paths, SRAM margin and its bad case, gate-level runs, spare report and spare reach, and the ``burst_restart`` and ``status_decision`` cases
     - +0.757 ns
     - 0
     - +0.128 ns
     - 0
     - 0
     - 368,133 um2
     - 27_release.rst

Runs 2 and 3 were not layout runs: run 2 is the equalizer step study on the
reference model (02_equalizer_step.rst) and run 3 the first mutant draw
(03_mutants.rst). Runs 21, 22 and 24 are SRAM simulations on the macro's
netlist (21_sram_views.rst, 22_sram_read_window.rst, 24_sram_read_ss.rst). signoff.csv holds the figures that the sign-off command
recorded.
