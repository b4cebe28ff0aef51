Run 11: capture mode, router steps by name
==========================================

The run rebuilt the layout with the flow of commit 8568688, which times and
repairs ``func``, ``shift`` and the new ``capture`` mode at ss and ff and calls
the four router-only steps through the hook file of tools/. The whole sign-off
was then run in the three modes at ss, tt and ff (``signoff run --record``),
and ``make own-checks``, ``make worst-paths`` and ``make sram-margin`` on its
extracted parasitics.

The verdict is SIGNOFF PASS, with 29 checks passed. The final DEF is byte for
byte that of release 1.0 (run 10), so the figures of that release stand. The
sign-off counts 14 exceptions and 34,376 timed endpoints against 11 and 23,558
in run 9, because ``capture`` adds its case analysis and its own endpoints.
runs/signoff.csv holds this run's figures.

Capture
-------

Capture needed no repair. ``shift`` already times the D pins of the scan
flip-flops, whose hold arcs do not depend on the scan enable, and its hold
repair had put buffers on the FIFO's pointer paths into the synchronizers
(for example ``hold5857`` on ``write_gray[0]``). The capture slack on the
release 1.0 layout, timed by the sign-off's timing checks alone (``--only``)
before the flow knew the mode, equals that of this run.

.. list-table::
   :header-rows: 1

   * - capture, sign-off
     - release 1.0 layout, before
     - run 11, after
   * - setup at ss
     - +17.57 ns
     - +17.57 ns (u_cb3 read into ``read_data[28]``)
   * - hold at ff, worst
     - +0.104 ns
     - +0.104 ns (``scan_in[4]`` into a scan data pin)
   * - hold at ff, register to register
     - +0.106 ns
     - +0.106 ns (``u_fifo.read_gray[1]`` into ``u_fifo.u_read_sync.stage1[1]``)

The crossing check searches ``capture`` as well, where the FIFO's pointers
and words keep their synchronizer and qualified structure and the resets are
held.

Worst paths
-----------

From ``make worst-paths`` on the sign-off parasitics, setup at ss and hold at
ff. Its worst paths equal the sign-off's.

.. list-table::
   :header-rows: 1

   * - ``func``
     - setup at ss
     - hold at ff
   * - any path
     - +0.921 ns, ``scan_in[1]`` into a scan data pin
     - +0.104 ns, ``scan_in[4]`` into a scan data pin
   * - register to register
     - +1.163 ns, ``u_fir.chip_index[0]`` to ``u_fir.u_square.sum[13]``
     - +0.145 ns, ``u_fir.load_word0[0]`` to ``u_tm0.u_macro/din0[0]``
   * - register to output
     - +2.257 ns, ``sym_q[3]``
     - +0.383 ns, ``sym_i[5]``
   * - input to register
     - +1.278 ns, ``sym_ready`` to ``u_output.sym_i[1]``
     - +0.120 ns, ``cmd_data[0]`` to ``u_command.threshold_word[4][0]``

In ``shift`` and ``capture`` the setup slack is 12.97 ns or more, and the
worst hold is the same ``scan_in[4]`` path at +0.104 ns.

SRAM estimate
-------------

``make sram-margin`` scales the SRAM's own arcs (its delay and its setup and
hold values) by one factor. The first SRAM path fails setup at ss at a factor
of 11.38, the read of u_cb3 from ``dout1[28]`` into ``read_data[28]``, which
keeps +4.08 ns as signed off because read data leaves after the falling edge.
No factor from 1 down to 0 fails hold at ff. The worst SRAM hold path, into
``din0[0]`` of u_tm0, keeps +0.089 ns with the SRAM's arcs at zero.

Own checks
----------

Every own check passed: clk_core insertion 2.82 ns and skew 0.19 ns at ss,
1.07 ns and 0.07 ns at ff, the scheduled offsets within 0.18 ns, eight scan
chains with all 5,218 flops, the four-state start-up, the random-start check
(11 runs equal from seeds 11 and 29) and the four-state testbench runs (six
pass, five listed misses fail as listed).

Not checked: metal density, crosstalk, and crossings in ``shift``.
