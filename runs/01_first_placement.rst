Run 1: first synthesis and placement of the full RTL
====================================================

The full RTL (LANES = 4, all seven SRAMs) was synthesized at ss, 1.60 V,
100 C and taken through floorplan, scan swap, power grid, global placement,
scan stitching, repair and detailed placement (``make place`` at commit
3b64d0a). This run set the lane count and the outline.

Synthesis counted 28,263 cells, of which 5,270 are registers, with
290,097 um2 of standard cells. Kept apart by unit (``make count``), LANES = 4
gives 28,108 cells and LANES = 3 gives 25,993. Both lie well under the
38,000 estimate, and four lanes come nearer, so LANES stays at 4 and the
planned size is corrected to about 28,000 cells.

The outline follows from the measured area at 46% utilization counting
macros: a core of 2,246.64 x 1,604.80 um (1.400:1). The south row of four
chip-buffer macros leaves 43.7 um at each end, above the 40 um at which u_cb3
would have to move north.

Timing in ``func`` at ss, with scan flops, clock gates, 5% OCV (10% on the
SRAMs) and 0.39 ns of setup uncertainty, clocks still ideal::

   worst slack max 1.09
   tns max 0.00
   u_fir.chip_index[0]$_DFFE_PP0P_ -> u_fir.square_sum_q[18]$_DFF_P_ [clk_core ] 1.09
   u_fir.bank_pipe[2][0]$_DFFE_PP0P_ -> u_fir.u_mac0.real_sum_q[16]$_DFF_P_ [clk_core ] 1.12

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 1
   * - placed worst setup slack at ss (func)
     - -0.65 ns or better
     - +1.09 ns
   * - utilization counting macros
     - 46%
     - 46.1% after global placement, 46.6% after detailed placement
   * - scan chains
     - 8, balanced
     - 8 of 658 or 659 flops, one lockup latch

Hold, the clock tree and routing were not part of this run. The picture is
runs/placed.png and the report lines are in runs/flow_place.txt.
