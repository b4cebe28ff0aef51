Run 13: functional ECO of release 1.0.1
=======================================

The step-size buffer of the equalizer update was read before its first write
(design review H2 and E1). Commit abd7d9f gives it a reset, and release 1.1
carries that into the routed layout of release 1.0.1 instead of laying the
block out again. This run built and judged the ECO path in the working build.
Its results led to one correction (commit 0122e83), and the release run of
1.1 is run 14.

Base
----

releases/1.0.1 holds the filter RTL of release 1.0.1 and a design file that
lists it with the unchanged units. ``make`` builds that RTL through the whole
flow in build/base. The final DEF came out byte for byte that of release 1.0.1
(sha256 ef978159990b4e9d, as in run 12 and, since its layout was kept, run 10),
in 25 minutes at 8 threads. The ECO stage stops unless the base DEF has this
checksum.

Netlist patch
-------------

Synthesis of the new RTL gives 27,959 cells against the 27,968 of release
1.0.1, with gate sizes and names that differ throughout, so the two netlists
are compared by register and not by gate. ``scripts/eco_patch.py`` pairs the
5,218 registers by name. Ten differ in kind and none is added or removed: the
ten bits of ``u_fir.shift_buffer`` are sky130_fd_sc_hd__dfrtp_1 in the new
netlist and dfxtp_1 in the old. In the layout they are the scan flip-flops
sdfxtp_1, so the patch swaps each for sdfrtp_1 under its own name, keeps its
clock, data and scan pins, and joins its reset pin to the branch of the core
reset tree that drives the nearest register on the same reset net in the new
netlist.

The first patch (commit 766de1e) put seven reset pins on one branch,
``net2130``, which then drove 23 loads against the flow's limit of 20 for
repair. The sign-off passes either way, since its limit is Liberty's, but the
patch now passes over a branch at the limit.

.. list-table::
   :header-rows: 1

   * - register
     - reset branch
     - distance to the register that gave it
     - moved
     - fillers removed
   * - ``shift_buffer[0][0]``
     - ``net2141``, 17 loads
     - 8.7 um
     - 0
     - 1
   * - ``shift_buffer[0][1]``
     - ``net2141``, 18
     - 26.0 um
     - 0.92 um
     - 2
   * - ``shift_buffer[0][2]``
     - ``net2130``, 17
     - 15.9 um
     - 0.46 um
     - 3
   * - ``shift_buffer[0][3]``
     - ``net2130``, 18
     - 20.7 um
     - 0
     - 1
   * - ``shift_buffer[0][4]``
     - ``net2130``, 19
     - 17.2 um
     - 0
     - 1
   * - ``shift_buffer[1][0]``
     - ``net2130``, 20
     - 12.6 um
     - 0
     - 1
   * - ``shift_buffer[1][1]``
     - ``net2141``, 19
     - 31.9 um
     - 0
     - 1
   * - ``shift_buffer[1][2]``
     - ``net2141``, 20
     - 39.8 um
     - 0.46 um
     - 3
   * - ``shift_buffer[1][3]``
     - ``net2140``, 17
     - 38.1 um
     - 0.46 um
     - 3
   * - ``shift_buffer[1][4]``
     - ``net2139``, 17
     - 47.7 um
     - 0
     - 1

Layout stage
------------

``flow/functional_eco.tcl`` opens the final database of the base. It removes
the metal fill, applies the patch, and gives each swapped cell (1.84 um wider)
the nearest spot in its own row, or the two rows on either side, that holds
only filler cells. Only those fillers are removed: 17 in all, and six cells
kept their place. The wires of every net of a changed cell are removed, and
those 32 nets are routed again by incremental global routing and detailed
routing. The router's first pass left 13 met1 spacing faults, which its second
pass cleared, and it moved the wires of six nets next to the cells that no
patch touched (``_00962_``, ``_05812_``, ``_14230_``, ``_14686_``,
``_14693_``, ``net1429``). The antenna check found no violation, so no diode
was added, and neither setup nor hold missed, so no repair ran. The finish
stage then filled the gaps beside them with six fillers and drew the metal fill again,
which changed 86 of 622,443 shapes near the new wires.

.. list-table::
   :header-rows: 1

   * - flow's timing, worst of each mode
     - release 1.0.1 (final)
     - after the ECO (final)
   * - func, setup at ss and hold at ff
     - +0.90 ns, +0.11 ns
     - +0.90 ns, +0.11 ns
   * - shift, setup at ss and hold at ff
     - +12.78 ns, +0.06 ns
     - +12.78 ns, +0.06 ns
   * - capture, setup at ss and hold at ff
     - +17.55 ns, +0.06 ns
     - +17.55 ns, +0.06 ns

The stage ran first on a copy of the release 1.0.1 build at 4 threads, then in
the flow at 8. Both gave the same final DEF byte for byte, and the release run
gave it again. The stage takes under two minutes, most of it in extraction.

Two faults of the stage were found and fixed on the way. The first version
created each swapped cell under its name without the escapes of the
database, so the DEF named ten new cells and dropped ten old ones. The first
XOR of the two GDS flattened every layer in tiles, took five minutes and
failed on a tile with no region. It now compares the cells of the two
layouts, flattens only inside the boxes of the shapes and instances that
differ, and takes two minutes.

Checks
------

The whole sign-off run on the first patch, in the working build without
``--record``, passed 30 checks, frozen, equivalence and DRC included, and
failed one, the record check against run 12:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 2187, recorded as 2167 (within 0.02)
   SIGNOFF FAIL ceq (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ten new reset pins are endpoints of recovery and removal checks, and they
lie under the constraints' maximum delay from the reset ports, which reaches
them through the scan-mode bypass of the reset synchronizer. Timed and excepted
endpoints therefore both grow by 20. The other figures moved as below, all
within the record's bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (release 1.0.1)
     - first patch
     - why
   * - ``excepted_endpoints``
     - 2,167
     - 2,187
     - ten reset pins, recovery and removal
   * - ``timed_endpoints``
     - 34,376
     - 34,396
     - the same pins
   * - ``cell_area_um2``
     - 355,064
     - 355,114
     - sdfrtp_1 is 5 um2 larger than sdfxtp_1
   * - ``synth_cells``
     - 27,961
     - 27,952
     - the synthesis netlist is that of the new RTL
   * - ``wire_length_um``
     - 1,608,020
     - 1,608,130
     - the rerouted nets
   * - ``power_mw``
     - 87.341
     - 87.348
     - the larger flip-flops and their wires
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - 0.921, 0.104
     - 0.921, 0.104
     - unchanged, set by the scan inputs

``make eco-equivalence`` proved the ECO netlist equivalent to the RTL with
``scan_en`` at 0 and the scan outputs removed, as for the placed netlist.
``make gate-run`` ran ``eq_fast`` and ``workload`` in four states on the ECO
netlist, and both passed (``eq_fast`` to edge 178,635 in 18.5 s, past the
first update step at edge 102,958, and ``workload`` to edge 1,387,271 in
249 s).

On the corrected patch, ``signoff run --only frozen,slack,electrical,antenna,clocks``
passed. ``make signoff`` then made the whole sign-off run on it with
``--record``, which wrote the figures below into runs/signoff.csv for the
release run to compare against.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (release 1.0.1)
     - run 13, corrected patch
   * - ``excepted_endpoints``, ``timed_endpoints``
     - 2,167, 34,376
     - 2,187, 34,396
   * - ``cell_area_um2``
     - 355,064
     - 355,114
   * - ``synth_cells``
     - 27,961
     - 27,952
   * - ``wire_length_um``
     - 1,608,020
     - 1,608,200
   * - ``power_mw``
     - 87.341
     - 87.348
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - 0.921268, 0.103796
     - 0.921268, 0.103797

The verdict was SIGNOFF PASS with 30 checks passed and rebuilt, levels, faults
and record not applicable (the record check writes and does not compare under
``--record``).
