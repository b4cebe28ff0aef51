Run 5: the flow again with the scan input bound
===============================================

The flow was run again from synthesis with the func constraints of commit
9edf5ea, which bound ``scan_in`` into the clk_smp registers by the tester
budget, and the timing checks of the sign-off command were run on the new
layout (``signoff run signoff/ceq.toml --only slack --record``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup WNS at ss, flow
     - -0.91 ns (``scan_in[2]``)
     - +0.87 ns
   * - setup slack, sign-off timing checks
     - -0.93 ns, +1.04 ns after the constraint fix
     - +1.01 ns
   * - hold slack at ff, sign-off timing checks
     - +0.133 ns
     - +0.116 ns
   * - clk_core insertion at ss and ff, flow report
     - 2.55 to 2.65 ns, 0.92 to 0.99 ns
     - 2.40 to 2.55 ns, 0.87 to 0.96 ns
   * - clk_core skew at ss and ff, flow report
     - 0.10 ns, 0.07 ns
     - 0.15 ns, 0.09 ns
   * - hold cells
     - 36, 153 um2
     - 63, 245 um2 (0.07%)
   * - worst slew at the SRAM address and mask pins at ss
     - 0.082 ns
     - 0.079 ns
   * - router violations, antenna faults
     - 0, 0
     - 0, 0

The SRAM clock pins now arrive 0.02 to 0.22 ns ahead of the register mean at
ss. The worst path into an SRAM keeps +1.22 ns at ss (the u_tm0 write-back),
so the skew schedule stays empty.

The project's clock check could not run on this layout: antenna repair added
one load gate (antload36) on a clock net whose output has no extracted
parasitics, and the check refuses a clock driver without them. The clock
figures above are therefore the flow's own, and the miss stands in
signoff/pending. A whole sign-off run on this layout was started but had not
finished when this record was written, so DRC, LVS, IR drop and power are
still those of run 4.
