Carluke-CEQ interface
=====================

The block has three streams: samples from the receive front end on clk_smp,
commands and status requests from the modem controller on clk_core, and soft
symbols with status replies to the HARQ combiner on clk_core. Every output is
driven straight from a register, and ``sym_ready`` and ``cmd_valid`` feed only
registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     -
     - north
     - 76.8 MHz modem clock
   * - ``rst_core_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``clk_smp``
     - in
     -
     - west
     - 7.68 MHz front-end clock
   * - ``rst_smp_n``
     - in
     - async
     - west
     - sample-side reset, active low
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - clk_smp
     - west
     - sample, two's complement
   * - ``smp_valid``
     - in
     - clk_smp
     - west
     - a sample is present
   * - ``smp_frame``
     - in
     - clk_smp
     - west
     - with ``smp_valid``: this is the even sample of frame chip 0
   * - ``cmd_data[15:0]``
     - in
     - clk_core
     - north
     - command word
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - clk_core
     - north
     - command handshake
   * - ``sym_i[7:0]``, ``sym_q[7:0]``
     - out
     - clk_core
     - east
     - soft symbol, or status reply bits 15:8 and 7:0
   * - ``sym_code[3:0]``
     - out
     - clk_core
     - east
     - code index 0 to 14, or 15 for a status reply
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - clk_core
     - east
     - output handshake
   * - ``scan_en``, ``scan_mode``
     - in
     - static in ``func``
     - west
     - scan shift enable, scan test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift clock
     - west
     - eight scan chains

A transfer takes place on a rising clock edge at which valid and ready are
both high. Once ``sym_valid`` is high, the word and ``sym_valid`` hold until
the transfer.

Samples
-------

A sample is taken at each rising edge of ``clk_smp`` with ``smp_valid`` high.
There is no ready signal, because the block drains the FIFO far faster than
samples arrive. ``smp_frame`` marks the first sample of a radio frame. The
block starts acquisition at the first marker after a restart, and afterwards
expects a marker exactly every 76,800 samples. A marker anywhere else starts a
new acquisition at that sample, and a missing one restarts the block, which
then waits for the next marker. Gaps in ``smp_valid`` are allowed and only
delay the processing.

Commands
--------

Commands are packets of 16-bit words. The first word is a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - type
   * - 11:8
     - number of payload words that follow
   * - 7:0
     - argument

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - payload words
     - argument
     - takes effect
   * - 1
     - scrambling code
     - 1: code number in bits 12:0
     - 0
     - at the next frame marker, which restarts acquisition
   * - 2
     - code set
     - 15: word c is code index c, bit 15 enable, bits 3:0 OVSF code
     - 0
     - at the filter's next slot boundary
   * - 3
     - mode thresholds
     - 5, below
     - 0
     - see below
   * - 4
     - forced mode
     - 0
     - bits 1:0: 0 automatic, 1 rake, 2 equalizer
     - at the next decision point
   * - 5
     - status request
     - 0
     - bits 3:0: register
     - reply on the output

Mode thresholds payload:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - reset value
     - takes effect
   * - 0
     - 15:12, 11:8, 7:4, 3:0
     - ``finger_shift``, ``mu``, ``rake_shift``, ``eq_shift``
     - 3, 8, 4, 3
     - ``finger_shift`` at the next decision point, the others at the filter's next slot boundary
   * - 1
     - 14:8, 6:0
     - ``spread_on``, ``spread_off``
     - 8, 4
     - next decision point
   * - 2
     - 12:8, 4:0
     - ``geom_on``, ``geom_off``
     - 4, 2
     - next decision point
   * - 3
     - 15:0
     - ``conv_thr``, unsigned
     - 620 (256 up to release 1.2; 620 in metal from 1.2.1, in the base layers from 1.3)
     - filter's next slot boundary
   * - 4
     - 15:0
     - ``restart_thr``, unsigned
     - 1024
     - filter's next slot boundary

Every bit that the tables do not name must be 0. A packet is applied only
when it has been received whole, from shadow registers, at the moment the
table gives. The reset values are scrambling code 0, code index c on OVSF code
c+1 with every index enabled, automatic mode, and the thresholds above.

A zero output gives a slot error S = 640, and a converged equalizer settles a
little above 640 times the share of the power outside the pilot. With a 10%
pilot and ``mu`` = 8, the reference model settles between S = 577 and 610 on
the testbench channels, so ``conv_thr`` leaves reset at 620, with
``restart_thr`` at 1024. A controller that sends no thresholds packet therefore
sees the converged bit on such a cell, and the update stops there. A smaller
``mu`` settles higher, up to 626 at ``mu`` = 4, so a controller that lowers
``mu`` should raise ``conv_thr`` with it. A stopped equalizer stays near or below
640 even when the channel changes, so only a change of input level passes
``restart_thr``.

Up to release 1.2, ``conv_thr`` left reset at 256. That value never stops the
update, because the slot error of a converged equalizer stays far above it, so
a controller had to program ``conv_thr`` before the converged bit could set.
Release 1.2.1 changes only this reset value.

Faulty packets are dropped whole and counted in status register 5:

- unknown type (0 or 6 to 15): the given number of payload words is skipped;
- malformed: a known type with the wrong length, a reserved bit set, or forced
  mode 3; the given number of payload words is skipped;
- truncated: two words of one packet are taken 256 or more cycles apart; the
  parser then expects a header again.

A packet that is both faulty and truncated counts once.

``cmd_ready`` is low while clk_core is in reset and from a status request
until its reply has left the symbol queue, which can be before the reply is
transferred, and high otherwise. A forced mode or thresholds packet that
arrives while a decision is being loaded does not change that decision; each
field applies at its moment in the table. A new
scrambling code is prepared in up to 8,192 cycles after its packet; it applies
at the first frame marker after that.

Status registers
----------------

A status request returns one word with ``sym_code`` 15, bits 15:8 on ``sym_i``
and bits 7:0 on ``sym_q``.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - 0
     - 12:0
     - active scrambling code number
   * - 1
     - 14:8, 2, 1, 0
     - window origin, acquired (set within 300 cycles after the first decision point after an acquisition start), converged, mode of the filter's current slot (1 equalizer); cleared by a restart
   * - 2
     - 14:8, 4:0
     - spread and geometry of the last decision, set within 300 cycles after the decision point and cleared by a restart
   * - 3
     - 10:8, 6:0
     - number of fingers and peak hypothesis of the last decision, set within 300 cycles after the decision point and cleared by a restart
   * - 4
     - 15:0
     - slot error S of the last slot, cleared by a restart
   * - 5
     - 15:8, 7:0
     - dropped packets, restarts since the core reset (each saturating at 255); a sample-side reset, a missing or early marker, an output overflow and a marker that applies a new scrambling code each count once, and a marker that is both counts once; a sample-side reset counts only if it ends after the core reset
   * - 6
     - 14:0
     - enable bits of the active code set
   * - 7
     - 15:12, 11:8, 1:0
     - ``finger_shift``, ``mu`` and forced mode as last received
   * - 8 to 15
     -
     - read as 0

Soft symbols and replies
------------------------

After the last chip of each symbol the enabled codes leave in index order, one
word per code. A status reply waits until the symbol queue is empty, so it
never splits a burst. With the symbol queue empty a reply is on the output
within three cycles of its request; otherwise it follows the last symbol ahead
of it. Symbols and replies never overwrite each other. While
``sym_ready`` is low the queue of 16 symbols fills, the filter then holds, and
after 512 chips of delay the block counts a restart and acquires again (see
the specification's output queue section). The number of restarts is in
status register 5. Every restart but a core reset keeps the symbols already
queued.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` low
     - clears every clk_core register, the configuration included, and the FIFO's pointers on both sides; ``cmd_ready`` and ``sym_valid`` are low; samples are dropped
   * - ``rst_smp_n`` low
     - clears the FIFO's write side at once; it is caught asynchronously, synchronized into clk_core, and there clears the FIFO's read side and restarts the datapath synchronously; the configuration, the counters and the symbols already queued are kept; samples are dropped until the core has finished
   * - either, released
     - the block waits for the next frame marker and acquires again

Both resets are released through two-stage synchronizers. ``cmd_ready`` is
a register of the command parser and leaves reset with it, so it rises at the
third rising edge of clk_core after ``rst_core_n`` rises, and the command port
accepts a word from the fourth. No word is taken while the parser is in
reset. The sample port takes samples from the third rising edge of clk_smp
after the later of the two resets rises, once the core has finished clearing
the FIFO's read side (which always happens first). A reset pulse shorter than
one clk_smp period still clears both sides.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - outcome
   * - output port
     - a burst of symbols goes first; a status reply leaves when the symbol queue is empty
   * - chip buffer read ports
     - filter and update reads use two banks two apart; the searcher reads only from the other two
   * - tap memory write port
     - the update write-back goes first; rake tap loads use the free cycles and only touch standby sets
   * - tap memory read port
     - used only by the filter; the update takes the same read
   * - command during a mode switch
     - applies at the next decision point or slot boundary, as tabled; a packet never changes a switch already loaded
   * - two packets of one kind before they take effect
     - the later one wins

Whether a packet that completes within two chip periods of the filter's slot
boundary applies at it or at the next one is free.
