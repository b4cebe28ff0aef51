Run 14: release 1.1
===================

Release 1.1 was built from commit 7a5423a, and its records are in the commit
that adds this file. The release run started from a clean clone of commit
7a5423a with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the routed layout of release 1.0.1 from its RTL in build/base,
checked its final DEF against the recorded checksum, synthesized the present
RTL, applied the functional ECO and the finish stage, and merged the GDS. It
then ran the whole sign-off in ``func``, ``shift`` and ``capture`` at ss, tt
and ff with the release bars, the project's own checks, the equivalence proof
of the ECO netlist and the change report. ``make views check-views
check-views-test``, ``make worst-paths``, ``make sram-margin`` and the
gate-level runs followed on the same build.

The verdict is SIGNOFF PASS, with 31 checks passed, frozen and record among
them, rebuilt, levels and faults not applicable, and no open item. The base
rebuild printed ``base: build/base/final.def has the sha256 of release
1.0.1's, ef978159990b4e9d``. The record check compared the run's figures with
those of run 13 and passed all 18 of them, and the final DEF is byte for byte
that of run 13. The own checks passed, ``make eco-equivalence`` proved the ECO
netlist equivalent to the RTL (``scan_en`` at 0, scan outputs removed), and
``make signoff`` took 53 minutes with the rebuild of the base.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 416 s
           note: netlist: frozen.except allows 10 changes
           note: placement: frozen.except allows 4 changes
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ceq: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 12, release 1.0.1
     - run 14, release 1.1
   * - setup slack, worst mode and corner
     - +0.921 ns (func, ss, ``scan_in[1]``)
     - +0.921 ns, the same path
   * - hold slack, worst mode and corner
     - +0.104 ns (ff, ``scan_in[4]``)
     - +0.104 ns, the same path
   * - timed and excepted endpoints
     - 34,376 and 2,167
     - 34,396 and 2,187
   * - standard-cell area
     - 355,064 um2
     - 355,114 um2
   * - wire length, vias
     - 1,608,020 um
     - 1,608,202 um, 269,526 vias
   * - power at tt on the workload
     - 87.341 mW
     - 87.348 mW
   * - cells of the synthesis netlist
     - 27,961
     - 27,952, from the present RTL
   * - placed cells
     - 32,664
     - 32,664
   * - frozen figures against release 1.0.1
     - not judged
     - 0 cells added, 0 removed, 10 resized, 4 moved, 39 nets rerouted
   * - clk_core insertion and skew at ss and ff, own check
     - 2.64 to 2.82 ns, 0.19 ns; 1.00 to 1.07 ns, 0.07 ns
     - the same
   * - u_tm0 and u_tm1 clk0 offsets at ss and ff, own check
     - +0.469, +0.478 ns; +0.149, +0.157 ns
     - the same
   * - scan shift, own check
     - 8 chains of 653, 653 and 652 flops, 5,218 in all
     - the same
   * - four-state testbench runs, own check
     - 6 pass, 5 listed misses
     - 11 pass, no listed miss
   * - symbols against release 1.0.1, own check
     - not checked
     - 11 runs, 102,992 symbols equal
   * - IR drop, DRC, LVS
     - 0.262%, 0, clean
     - 0.262%, 0, clean
   * - coverage, mutants
     - 99.6% and 99.1%; 100% and 95%
     - the same

The setup and hold figures are those of the scan inputs, which the ECO did not
touch. The ten new reset pins add 20 recovery and removal endpoints, all under
the reset ports' maximum delay, and the flip-flops with a reset are 5 um2
larger each. The record check compared the run with run 13, whose figures the
same layout gave.

Changes against release 1.0.1
-----------------------------

``make eco-report`` compared the final DEF and GDS with those of the rebuilt
release 1.0.1 (build/flow/eco). Short excerpts:

.. code-block:: text

   eco report: 0 logic cells added, 0 removed, 12 swapped, 4 moved, 4 physical cells added, 15 removed
   eco report: 4 nets reconnected, 38 rerouted, 0 added, 0 removed; 86 fill shapes removed and 169 added of 622443
   cells swapped: 12
     FILLER_295_2777 sky130_fd_sc_hd__fill_4 to sky130_fd_sc_hd__fill_2
     FILLER_296_2806 sky130_fd_sc_hd__fill_4 to sky130_fd_sc_hd__fill_2
     u_fir.shift_buffer\[0\]\[0\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 to sky130_fd_sc_hd__sdfrtp_1
     ... nine more of the same
   nets reconnected: 4
     net2130 gains four RESET_B pins, net2141 four, net2139 and net2140 one each
   layer datatype changed_um2 shapes bounding_box_um
   66 20 108.20 171 (1286.94 807.95) (1328.99 832.22)
   68 20 157.06 362 (1131.67 653.52) (1361.53 904.36)
   71 28 124.67 163 (1321.12 648.67) (1347.73 906.21)
   total 1254.67 um2 on 24 layers, changes within (1131.67 648.67) (1361.53 906.21), 229.86 x 257.54 um

The full lists are runs/14_eco_changes.txt and runs/14_eco_xor.txt, copied
from this build. The change report counts 38 nets whose wires differ in the
DEF, the 32 nets of the ten cells and six beside them that the router moved.
The sign-off's frozen check counts 39 rerouted nets, and the difference was
not traced.

The red shapes in the pictures are the XOR of the two GDS, over the metal of
release 1.1 in grey: the whole region (runs/eco_region.png) and the ten cells
(runs/eco_cells.png).

.. image:: eco_region.png
   :width: 600

.. image:: eco_cells.png
   :width: 600

Four states
-----------

``make check-fourstate-bench`` ran the eleven testbench runs on the RTL in
four states, and all passed with no listed miss. ``make gate-run`` ran the
testbench in four states on the netlist of the final layout, with the kit's
cell models and no delays:

.. code-block:: text

   check_gate_run ports: PASS, 20 ports of build/checks/gate_run/eco/layout.v as in the RTL and all connected by the bench, held at 0: scan_en, scan_mode, scan_in, unread: scan_out
   gate run eco/eq_fast: PASS, bench passed at edge 178635 (2325821.190 ns); 178635 edges in 11.6 s of wall time, 15400 edges/s
   gate run eco/workload: PASS, bench passed at edge 1387271 (18062261.910 ns); 1387271 edges in 86.3 s of wall time, 16075 edges/s

Both runs pass the first update step at edge 102,958 of ``eq_fast``. The
routed netlist of release 1.0.1 also passes ``eq_fast`` at gate level,
because a zero shifted by an unknown amount stays zero in gates, while the
RTL's shift gives all unknown. The run can fail: a copy of that netlist with
``u_fir.history[1]`` held at 1, so that the unwritten error buffer reaches
the update, stops on an unknown symbol at edge 103,263 (the bad case of
``make gate-run-test``). The own four-state start-up check passed on the RTL,
the synthesis netlist and the layout netlist.

SRAM margin
-----------

``make sram-margin`` on this layout gives the figures of run 12. The setup
factor is 11.38 at ss (u_cb3 ``dout1[28]`` into ``read_data[28]``), and no
factor from 1 down to 0 fails hold at ff (u_tm0 ``din0[0]`` keeps +0.089 ns).
As time at ss:

.. code-block:: text

   sram margin read ss: present 0.437 ns, allowed 4.515 ns after the falling clock edge, difference 4.078 ns, at u_cb3.u_macro/dout1[28] fall, port 1, ...
   sram margin write ss: present 0.103 ns, allowed 1.739 ns setup, difference 1.636 ns, at u_tm0.u_macro/din0[17] rise, port 0, ...

Each figure was set on every arc of its kind in the seven macros, and the
first path failed 10 ps later on the same pin. The script stops if a read
output is launched on another edge, which a copy of the SRAM library with
rising-edge read arcs showed when the script was written.

Views
-----

``make views check-views check-views-test`` passed: 292 figures within
0.020 ns of flat timing at ss and ff, 6 on path delay exceptions listed apart,
and both bad cases fail. Against the views of release 1.0.1, the LEF is the
same byte for byte, as are the SDC files at tt and ff. The GDS, both netlists
and the SPEF change with the ten cells and their nets. The Liberty area grows
by 50 um2, and its largest timing change is 2.9 ps (the minimum period of
clk_core at tt). The SDC files at ss carry a clk_core latency 0.1 ps lower.

Worst paths
-----------

``make worst-paths`` gave the figures of run 12 in every mode and kind, but
one: setup between registers in ``shift`` and ``capture`` is +17.569 ns in
place of +17.568 ns (the u_cb3 read into ``read_data[28]``). In ``func`` the
worst paths between registers are +1.163 ns of setup at ss
(``u_fir.chip_index[0]`` to ``u_fir.u_square.sum[13]``) and +0.145 ns of
hold at ff (``u_fir.load_word0[0]`` to u_tm0 ``din0[0]``). None of the ten
changed registers is on a worst path.

The hand-off report (doc/handoff.rst), the routed picture and the pictures of
the change were generated from this build.

Not checked: metal density, crosstalk, and crossings in ``shift``. The SRAM
paths rest on a typical view derated by 10%. ``capture`` is timed with both
resets held high. The router moved the wires of six nets that the ECO did not
change, which the frozen check allows since it holds placement and
connections and not wires.
