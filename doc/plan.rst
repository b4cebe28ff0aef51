Carluke-CEQ specification
=========================

Carluke-CEQ is the HSDPA receiver block of the handset modem that sits between
the receive front end and the HARQ combiner. It takes T/2-spaced 8-bit I/Q
samples at 7.68 Msps, stores them as chips, and combines the multipath either
with a rake or with a 32-tap chip-level NLMS equalizer. The combined chips are
descrambled and despread for up to 15 SF16 codes, and the soft symbols leave on
a valid/ready stream. A pilot searcher measures the delay profile once per slot
and picks the mode. The block is one flat level in sky130hd, clocked at
76.8 MHz (20 times the chip rate), with seven 256x32 SRAMs.

The port list, command packets, status registers and reset behaviour are given
in "Carluke-CEQ interface". This document gives the function, the arithmetic
that the reference model and the RTL share bit for bit, the memories, the
clocking and the floorplan.

Terms and numbers
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - chip rate
     - 3.84 Mcps, so one chip every 20 clk_core cycles
   * - sample
     - 8-bit signed I and Q, two per chip (even sample first)
   * - slot
     - 2,560 chips, 10 pilot blocks of 256 chips
   * - frame
     - 38,400 chips (15 slots), starting at the sample that carries ``smp_frame``
   * - symbol
     - 16 chips (SF16); 160 symbols per code and slot
   * - hypothesis
     - a path delay of 0 to 127 half-chips (64 chips)
   * - filter span
     - 32 taps at half-chip spacing (16 chips)

A sign bit of 0 in a scrambling or OVSF code means +1 and a 1 means -1.
``x >>> n`` is an arithmetic shift right (rounding towards minus infinity),
``sat_b(x)`` clamps x to the signed b-bit range, and ``msb(x)`` is the index of
the highest set bit of a non-negative x, with ``msb(0) = 0``.

Signal path
-----------

Samples cross from clk_smp to clk_core in the sample FIFO. The chip writer
pairs them into chip words and writes each word into the chip buffer as soon as
it is complete. The searcher and the filter read the chip buffer independently.
The filter produces one combined chip per chip step, the despreader
accumulates it into 15 code accumulators, and the output formatter queues the
soft symbols and drives the ``sym_*`` stream.

Chip words and the chip buffer
------------------------------

After each acquisition start the chip writer numbers the words it writes with
a sequence number s = 0, 1, 2 and so on (16 bits, wrapping). Word s holds the
samples x[2s] and x[2s+1] of the stream that starts at the frame marker:

.. list-table::
   :header-rows: 1

   * - bits
     - 31:24
     - 23:16
     - 15:8
     - 7:0
   * - content
     - I of x[2s]
     - Q of x[2s]
     - I of x[2s+1]
     - Q of x[2s+1]

Word s is written into bank ``s[1:0]`` (u_cb0 to u_cb3) at address ``s[9:2]``,
so the buffer holds the last 1,024 words. The writer keeps the frame chip count
apart from s: s is never reloaded by a frame marker, and every unit that needs
a slot or frame position counts it itself, because 65,536 is a multiple of
neither 2,560 nor 38,400. A frame that does not end after exactly 38,400 chips
restarts acquisition.

Pilot searcher
--------------

The common pilot carries the symbol 1+j on the all-ones code, scrambled by the
cell's primary scrambling code S(i). The searcher correlates the received
samples with the pilot chip ``q(i) = (1+j) S(i) / 2``, which is one of 1, j, -1
and -j:

.. list-table::
   :header-rows: 1

   * - S(i) sign bits (I, Q)
     - q(i)
     - x times conj(q)
   * - 0, 0
     - j
     - (xQ, -xI)
   * - 0, 1
     - 1
     - (xI, xQ)
   * - 1, 0
     - -1
     - (-xI, -xQ)
   * - 1, 1
     - -j
     - (-xQ, xI)

The correlation follows the known-sequence cross-correlation, peak search and
threshold of "A Robust and Low-Complexity Timing Synchronization Algorithm for
ADSRC System", section 3, applied to the common pilot.

Coherent sums
  For the pilot block that starts at word c0 (c0 a multiple of 256) and each
  hypothesis h from 0 to 127::

     A(h) = sum over i = 0..255 of x[2(c0+i) + h] * conj(q(c0+i))

  A(h) has 17-bit signed I and Q parts.

Block energy and the delay profile
  ``a = A >>> 1`` per part (16 bits), ``e(h) = aI*aI + aQ*aQ`` (30 bits). The
  profile entry of a slot is the sum of the ten block energies of that slot,
  saturated at 2^32 - 1. A slot is numbered from the acquisition start, and
  its profile is stored in the half of the delay-profile RAM given by the slot
  number's lowest bit.

Processing order
  A block is processed once the writer has written word c0 + 318, the last
  that the block needs. The searcher runs eight passes, pass g covering
  hypotheses 16g to 16g+15: it reads words c0+8g to c0+8g+262 in order and
  keeps the last eight in a window, so hypothesis 16g+k of step i uses word
  c0+i+8g+(k>>1), even sample for even k. After a pass the sixteen energies are
  added into the profile by read-modify-write (block 0 of a slot writes them
  unadded). A block must finish before the next one starts, which leaves
  about twice the time that it needs.

Decision point
  The decision for a slot is taken when the writer has written word 1,024 of
  the slot (slot chip 1024), from the profile of the previous slot, once
  that profile's half is marked valid. The configuration (forced mode, finger
  threshold, spread and geometry thresholds) is sampled at that moment.

Profile metrics, from the 128 entries E(h) of the previous slot:

.. list-table::
   :header-rows: 1

   * - metric
     - definition
   * - peak
     - ``Emax`` and ``hpeak``, the smallest h with the largest E(h)
   * - threshold
     - ``T = Emax >> finger_shift``
   * - spread
     - last h minus first h with ``E(h) >= T`` (0 to 127)
   * - mean
     - ``M = sum of (E(h) >> 7)`` over all h
   * - geometry
     - ``G = msb(Emax) - msb(M)``, clamped to 0 to 31 (3 dB steps)

Mode decision
  A forced mode (rake or equalizer) wins. In automatic mode the first decision
  after an acquisition start selects the rake. Otherwise, from rake the next slot
  is an equalizer slot when ``spread >= spread_on`` and ``G >= geom_on``; from
  the equalizer it returns to rake when ``spread < spread_off`` or
  ``G < geom_off``. The comparison is against the mode already decided for the
  current slot.

Window origin
  At the first decision after an acquisition start the searcher fixes the
  filter window origin ``o = 0`` if ``hpeak < 4``, otherwise
  ``o = min((hpeak - 4) & ~1, 96)``. The origin is even, and the filter covers
  hypotheses o to o+31 in both modes. It changes only at the next acquisition
  start.

Fingers
  Hypotheses h from o to o+31 in increasing order with ``E(h) >= T``,
  ``E(h) > E(h-1)`` and ``E(h) >= E(h+1)`` (E outside 0..127 reads as 0); at
  most the first four. A path outside the window gets no finger.

Channel estimates and rake taps
  The coherent sums A(h) of block 4 of the current slot (words 1,024 to 1,279
  of the slot) at the finger hypotheses are the channel estimates. With m the
  largest of ``|AI|`` and ``|AQ|`` over the fingers and ``sh = msb(m) - 12``,
  the tap of a finger is ``conj(A)`` shifted right by sh (left by -sh when sh
  is negative), which puts the largest part between 2^12 and 2^13. A finger
  at h sets tap ``d = o + 31 - h``. Every other tap is zero, and with no finger
  (or m = 0) all taps are zero.

Chip FIR
--------

Tap d (0 to 31) multiplies the sample d half-chips older than the newest one.
The output chip t is filtered from the 16 words that end at word
``n = t + o/2 + 15``, so it combines hypotheses o to o+31 in both modes with
the same window end::

   acc(t) = sum over d = 0..31 of w_d * x[2n + 1 - d]
   y(t)   = sat_16(acc >>> 10)              (per part)

Tap pair k (0 to 15) holds tap 2k, which multiplies the odd sample of word n-k
(in TM1), and tap 2k+1, which multiplies the even sample of word n-k (in TM0).
Taps are 16-bit signed complex numbers.

Equalizer update
  The pilot chip of output chip t gives the reference ``256 q(t)`` and the
  error ``e(t) = sat_12(256 q(t) - y(t))`` per part. The window power is
  ``P(t) = sum over d of xI^2 + xQ^2`` for the same 32 samples, and
  ``ns(t) = max(0, msb(P(t)) + mu - 10)``. With the delay D = 2, step t
  updates every tap d::

     v_d      = e(t-2) * conj(x[2(n-2) + 1 - d])
     u_d      = sat_16((v_d + r) >>> ns(t-2)),  r = 2^(ns(t-2) - 1), or 0 if ns(t-2) = 0
     w_d(t+1) = sat_16(w_d(t) + u_d)        (per part)

  The step is rounded to nearest, because a truncated step biases every tap by
  half a bit per chip and the taps drift. ns(t) uses the mu of the slot of
  output chip t. The error and the slot error are computed in every slot. The
  update runs only in equalizer slots that are not converged, and it takes the
  error of the first two steps after acquisition or after a switch into the
  equalizer as zero, so it changes no tap in those two steps. With LANES = 3 the single update lane updates the taps of
  TM0 (odd d) in steps with even t and the taps of TM1 (even d) in steps with
  odd t.

Convergence
  ``Se`` is the sum over the chips of a slot of ``(eI^2 + eQ^2) >> 8``. At
  every slot boundary ``S = sat_16(Se >> 10)`` is latched for the status
  register. After an equalizer slot, ``S < conv_thr`` stops the update and
  ``S > restart_thr`` starts it again, both with the thresholds of the slot
  that ends. Every switch into the equalizer clears the converged state. The
  error is dominated by the other codes, so S settles near a level set by the
  pilot's share of the power, and the thresholds must be chosen for the cell.
  ``conv_thr`` leaves reset at 620, which stops the update of a cell with a 10%
  pilot at the reset ``mu`` of 8 (256 up to release 1.2, which never stops it;
  620 from release 1.2.1 by a metal-only change, and in the RTL and base layers
  from release 1.3).

Despreader and output
---------------------

The scrambling code S(i) is the downlink Gold code of the code number n
configured by command: the x sequence starts at ``x(0) = 1`` and
``x(1..17) = 0`` advanced by n steps, the y sequence at all ones, with
``x(i+18) = x(i+7) + x(i)`` and ``y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)``
modulo 2. The I sign bit is ``x(i) + y(i)`` and the Q sign bit is
``x(i+4) + x(i+6) + x(i+15) + y(i+5) + y(i+6) + y(i+8) + ... + y(i+15)``
(y terms 5, 6 and 8 to 15), which equals the I bit of the sequence shifted by
131,072. Both sequences restart at every frame start.

The descrambled chip is ``z(t) = y(t) * conj(S(t))``, with 17-bit parts. Code
index c (0 to 14) with OVSF code k accumulates
``z(t) * C16,k(t mod 16)`` over a symbol, where
``C16,k(j) = (-1)^popcount(bitreverse4(k) & j)``, in 21-bit accumulators. At
the last chip of a symbol the enabled codes leave in index order, each scaled
to ``sat_8(acc >>> shift)``, where shift is ``rake_shift`` or ``eq_shift`` by
the mode of the slot.

Chip step
---------

A chip arrives every 20 clk_core cycles on average, with a spacing of 19 to 21
cycles from the synchronizers. The writer writes each word on port 0 of its
bank as soon as it is packed. A chip step for output chip t starts when word n
has been written, the previous step has issued its last read, and, for the
last chip of a symbol, the output queue has room for a whole burst. A step
issues 16 read cycles: in cycle k the filter reads word n-k on port 1 of bank
``(n-k) mod 4`` and tap pair k on port 1 of TM0 and TM1, and the update reads
word n-2-k on bank ``(n-2-k) mod 4``. These two banks are two apart, so the
searcher can always read one of the other two. The drain of the MAC pipeline,
the error and the tap write-back overlap the next step, so steps may follow
each other every 18 cycles, and the filter keeps up with a sample clock up to
10% fast.

The update of tap pair k uses the tap that the filter read in the same cycle.
It is written back through port 0 of TM0 and TM1 a few cycles later, always
before the next step reads that pair, so the delayed-LMS loop closes within one
step. Rake taps are written only into a standby set, in the port-0 cycles that
the update leaves free.

Mode switching and tap sets
---------------------------

Each tap macro holds four sets of 16 words, addressed ``{2'b00, mode, set,
pair[3:0]}`` with mode 0 for rake and 1 for the equalizer. Each mode has an
active and a standby set.

After the decision of slot s the searcher writes the new rake taps into the
standby rake set. When the decision switches from rake to the equalizer it
also writes them into the standby equalizer set, which seeds the equalizer.
The filter takes the decision at its own next slot boundary (output chip t a
multiple of 2,560): it swaps the rake sets, switches the mode, and on a switch
into the equalizer swaps the equalizer sets and clears the converged state. A
decision that is not completely loaded by then waits for the next boundary.
The mode and set selects fan out through registers of equal depth and load on
the same chip-step strobe, so every lane switches on the same chip.

The decision of slot s therefore takes effect at the start of slot s+1. Its
profile is that of slot s-1 and its channel estimates come from block 4 of
slot s. The first decision after an acquisition start counts as a switch from
rake, so a forced equalizer starts from its rake taps.

Acquisition
-----------

A restart clears the datapath: after a reset of either domain, a frame marker
that is missing or arrives early, a new scrambling code, or an output
overflow. The tap sets are then cleared, and the writer waits for the next
frame marker, which starts acquisition at word 0 (slot 0). Slot 0 is
accumulated, the first decision at slot chip 1024 of slot 1 fixes the origin
and loads the first taps, and the filter starts at output chip 5,120, the
first chip of slot 2. The first symbols are those of slot 2, so no symbol
leaves with taps that were never loaded. A restart that reaches the core
while a symbol's burst is entering the output queue lets that burst finish,
so every burst leaves whole or not at all. The first slot runs in rake mode
unless the equalizer is forced.

Output queue and backpressure
-----------------------------

The output queue holds 16 symbols. A burst of up to 15 symbols enters it one
per cycle after the last chip of each symbol. While ``sym_ready`` is low the
queue fills, and the chip step that would complete the next symbol waits until
the queue holds at most one symbol. The chip buffer absorbs the delay, and the
filter catches up at two cycles per chip once the stream moves again. If the
filter falls 512 words behind the writer (about 10,000 cycles of
``sym_ready`` low), the block counts an output overflow and restarts, so that
a symbol is never dropped silently from a burst.

Latency
-------

Latency is counted from the clk_smp edge that delivers the last sample used by
a symbol (the odd sample of word n of its last chip) to the cycle in which the
symbol is transferred. Both modes read the same window, so the latency is the
same in both.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - FIFO crossing
     - 4
   * - writer
     - 2
   * - chip step reads
     - 17
   * - MAC pipeline and despreader
     - 8
   * - output queue (15 codes)
     - up to 15
   * - output register
     - 1

The planned worst case is about 50 cycles with ``sym_ready`` high, against the
limit of 200.

Memories
--------

All seven memories are sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
port 0 read/write, port 1 read only, read data after the falling edge,
typical timing only) behind ``ceq_sram_256x32``. Port 0 only writes, port 1
only reads, and a register right at ``dout1`` captures every read.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - address
     - port 0
     - port 1
   * - u_cb0 to u_cb3
     - chip words
     - ``s[9:2]`` in bank ``s[1:0]``
     - writer
     - filter, update and searcher
   * - u_tm0, u_tm1
     - taps (TM0 odd d, TM1 even d), {I[31:16], Q[15:0]}
     - ``{2'b00, mode, set, pair}``
     - update write-back, tap loads, clearing
     - filter and update reads
   * - u_dp
     - profile entries
     - ``{slot[0], h[6:0]}``
     - accumulate write
     - accumulate read, decision scan

Every word is written before it is read: the tap sets are cleared at every
restart, and each half of the profile carries a valid bit that is set when the
tenth block of its slot has been added.

Each port has its own clock gate in the wrapper, with ``scan_en`` as its test
enable. Both port clocks run in the cycles of an access and in the one cycle
after each access. The macro latches its chip select at every clock edge, and
that last edge latches it high again. Without it the write port would keep the
select of the last write, and a read of that address would be taken for a
collision and give an unknown word. The read port would keep the word line of
the last row read, and a write into that row would have to overcome the
floating port-1 bit lines (design review V3). The register at ``dout1`` loads
at the rising edge after a read. That same edge starts the next read or
deselects the port. After a read edge the word falls shortly after it, so no
later edge can take it when reads follow each other.

Clocks, resets and scan
-----------------------

clk_core (76.8 MHz) clocks everything but the write side of the sample FIFO,
which runs on clk_smp (7.68 MHz, asynchronous). Resets are active low,
asserted asynchronously and released through ``ceq_reset_sync`` in their own
domain. The only crossings are the FIFO's Gray pointers and the words that
they qualify, and the resets.

Datapath registers that are written before their value is used have no reset.
The step-size buffer of the equalizer update (``shift_buffer`` in ``ceq_fir``,
one 5-bit entry for each chip parity) is the exception. It is written when a
chip leaves the filter, and when the first slot after power-up is an equalizer
slot, the first two update steps read it before any chip has written it. Those
steps take the error as zero, so the taps are written back unchanged, but state
that nothing has set must not be read, and four-state simulation of the block
or of a system that contains it would mark every later symbol unknown.

The buffer is therefore cleared by ``rst_n``. The other remedy, holding the
update off until its entry has been written, needs a valid bit for each entry
and a gate on the update operands. The reset changes the kind of ten flip-flops
and adds no cell. It puts nothing on the update's data path, since the reset
pins are timed only for recovery and removal against ``rst_n``. The
symbols are the same as before in every two-state testbench run, bit for bit,
because no symbol depends on the value that the first steps read.

Clock gates (``ceq_clock_gate``, sky130_fd_sc_hd__sdlclkp with its test enable
on ``scan_en``) stop the update lanes in rake slots and once converged, the
filter lanes while no chip is in any MAC or error stage, and the searcher
while it has no block to process.

Scan is full, with eight chains stitched by placement. ``scan_mode`` bypasses
the reset synchronizers. The block is constrained and signed off in three
modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
     - ``rst_core_n``, ``rst_smp_n``
   * - ``func``
     - 0
     - 0
     - clk_core 13.02 ns and clk_smp 130.2 ns, asynchronous
     - asserted and released at any time
   * - ``shift``
     - 1
     - 1
     - the tester's 25 MHz clock on both pins
     - held high
   * - ``capture``
     - 0
     - 1
     - the tester's 25 MHz clock on both pins
     - held high

In capture the tester pulses clk_core and clk_smp together from one source,
with the same arrival at both pins, for each capture edge. Every register then
captures through its functional path, the FIFO's pointers and words included,
so these paths are timed in ``capture`` as single-cycle paths between the two
trees. The clock gates run on their functional enables. Both resets must stay
high through shift and capture, because with ``scan_mode`` set they reach every
register clear directly and a low level would clear the chains. ``scan_en`` is
changed only while both clocks are low.

Clock tree and scheduled offsets
--------------------------------

clk_core has one balanced tree, with insertion delay at most 3.5 ns and skew at
most 0.6 ns across the balanced registers at ss and at ff. clk_smp is brought
level with it by clock buffers at its root. A few clock pins are clocked apart
from the balanced tree on purpose. Each such offset is written in the skew
schedule of the flow (flow/skew_schedule.tcl) with its reason and the paths
that call for it, lies within 1.5 ns of the tree, and is achieved within
0.25 ns of its scheduled value at both ss and ff.

A late offset is built from clock buffers on the leaf net after the tree. Gate
delay shrinks by a factor of about 2.7 to 3.4 from ss to ff, so an offset of
a ns at ss is a third of that or more at ff, and the scheduled value lies
between the two. Both corners then stay within 0.25 ns only for a up to about
0.7 ns at ss. An early offset would need its own branch tapped higher in the
tree, since leaf delay can only add. The buffers are counted on the placement
estimate, with 0.10 ns at ss and 0.04 ns at ff added to each corner's error for
the drift that routing adds (run 26).

The schedule is chosen from a slack table of every SRAM clock pin and of the
delayed-LMS loop registers, setup at ss and hold at ff. The separate clock pins
of each macro let the write port (clk0) and the read port (clk1) be scheduled
apart.

.. list-table::
   :header-rows: 1

   * - pins
     - scheduled offset
     - reason
   * - u_tm0.u_macro/clk0, u_tm1.u_macro/clk0
     - +0.30 ns
     - The delayed-LMS write-back (term and tap_add registers, the clamped sum, din0) is the only SRAM path with less than 3.7 ns of setup slack. Its launching registers cannot move earlier, because their own inputs have no more slack, so the write clocks are made late.

Every other SRAM port has 3.8 ns or more, and the read arcs do not bind, so no
early branch is built. No register is scheduled, so the scan chains cross no
offset group. The hold that a late write clock takes from the paths into the
write port at ff is restored by hold repair.

Clock gating
------------

A register stage of 16 bits or more on clk_core that loads on fewer than a
quarter of the cycles on the workload sits behind a clock gate
(sky130_fd_sc_hd__sdlclkp_4, through ``ceq_clock_gate`` or inferred in
synthesis). The smallest set behind a gate of its own is 16 bits (half of an
SRAM wrapper's read data), and 20 bits among the gates of the RTL (an output
queue entry). Two sets are left without one: the output port registers
(20 bits, loaded on 4.3% of the cycles, 0.07 mW of register power in the power
report of release 1.2) and the sample FIFO's words on clk_smp (8 x 17 bits,
12% of the clk_smp cycles, 0.005 mW each). The gate's enable is the register's load condition, or covers the
load conditions of a whole stage, whose registers keep their own conditions
inside. Every gate has ``scan_en`` as its test enable, so that shift clocks
every flip-flop, and in ``func`` and ``capture`` the gates run on their
enables. A gate in front of registers with an asynchronous reset is also open
while that reset is asserted. The RTL simulators see the reset of such a
register only at a clock edge when the reset input has no edge of its own, as
at the start of a run.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers behind it
   * - ``u_cb0`` to ``u_cb3``, ``u_dp``, ``u_tm0``, ``u_tm1``: write and read gates
     - a write and the cycle after it, a read
     - the SRAM's clk0 and clk1
   * - same wrappers, two inferred gates each
     - the cycle after a read
     - ``read_data`` (32 bits)
   * - ``u_despreader.g_acc[c].u_acc_gate``, 15 gates
     - the update of code c
     - accumulator row c (42 bits)
   * - ``u_despreader``: chip, slot and symbol gates
     - a chip, a chip at a slot start, the last step of a symbol
     - the rotated chip (40 bits), the slot's code set (83 bits), the symbol (50 bits)
   * - ``u_output.g_queue[e].u_entry_gate``, 16 gates, and the skid gate
     - a symbol written to entry e, a word held while the port stalls
     - queue entry e (20 bits), the skid word (20 bits)
   * - ``u_command``: collect, configuration and code gates
     - a packet word; an applied packet or a forced-mode header; a code applied, being prepared or taken at acquisition
     - packet words (168 bits), configuration (149 bits), code preparation (77 bits)
   * - ``u_writer.u_pack_gate``
     - a sample taken from the FIFO
     - word packing (56 bits)
   * - ``u_fir``: scrambler, done, error, sum and slot gates
     - a code step or load, the last tap of a chip, a chip of each parity, a slot-sum step, a slot strobe or restart
     - scrambling code (36 bits), chip and window power (52 bits), error rows (24 bits each), slot sum (27 bits), slot settings (61 bits)
   * - ``u_fir``: filter and update gates
     - the filter busy, an update lane on
     - the filter lanes, the update lanes
   * - ``u_searcher``: engine, tracking, save, decision and finger gates
     - the engine busy, a word written, the second word of a block, the decision states, a finger capture
     - the search engine, the tracking code (36 bits), the saved code states (72 bits), the decision registers, the finger estimates

Registers whose enable is busy most of the time keep a multiplexer, such as the
despreader's step stage (86 bits, loaded on 69% of the cycles).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at ss, 1.60 V, 100 C
   * - register to register
     - (13.02 - 0.39 uncertainty - 0.6 skew - 0.15 clock OCV - 0.47 setup - 0.75 clock to output) / 1.05, about 10.2 ns of logic, or about 8 full-adder delays (fa_1 is 1.15 to 1.32 ns)
   * - SRAM read
     - 6.51 ns from the falling edge, with the arc derated by 10%
   * - ``sym_*`` and ``sym_ready``
     - 13.02 - 8.46 - 0.39 = 4.17 ns from the mean clock arrival, so the port registers sit near the east pins
   * - ``cmd_*``
     - 13.02 - 6.5 - 0.39 = 6.13 ns
   * - ``smp_*``
     - 130.2 - 58.6 = 71.6 ns into the FIFO's write registers
   * - scan shift and capture
     - 40 ns, ports 10 ns

Multipliers are split into a partial-product stage and a final-adder stage.

Sizing
------

The requirements estimate about 38,000 instances with four MAC lanes and
accept three to six. The first synthesis at ss, with the units kept apart
(``make count``, run 1 in runs/), counts the cells below. There are no buffers
yet, so every cell counts as a logic cell.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at LANES = 4
     - registers
     - cells at LANES = 3
   * - ``ceq_fir``
     - 12,592
     - 1,505
     - 10,496
   * - ``ceq_searcher``
     - 8,477
     - 1,481
     - 8,442
   * - ``ceq_despreader``
     - 3,256
     - 908
     - 3,261
   * - ``ceq_output``
     - 1,447
     - 377
     - 1,471
   * - ``ceq_command``
     - 1,267
     - 447
     - 1,266
   * - ``ceq_sample_fifo``
     - 488
     - 178
     - 491
   * - ``ceq_chip_writer``
     - 298
     - 97
     - 295
   * - top, wrappers and SRAMs
     - 283
     - 224
     - 271
   * - total
     - 28,108
     - 5,445
     - 25,993

LANES = 4 comes nearer 38,000 and is kept. The planned size is corrected to
about 28,000 cells, since nothing is added to reach an estimate. The flat
synthesis that the flow uses gives 28,263 cells, of which 5,270 are registers.

Size as built
~~~~~~~~~~~~~

The layout adds the clock trees, repair and hold buffers, the scan enable
tree, the SRAM pin drivers, antenna diodes and spare cells to the synthesized
cells. The table counts the instances of the signed-off layout of release 1.2
(run 16) by kind, from the hand-off report, beside the 26,168 cells of its
synthesis. Release 1.0.1 (run 9 and run 10) had 32,664 placed cells from a
synthesis of 27,961, and release 1.1 kept them with ten registers of the
resettable kind.

.. list-table::
   :header-rows: 1

   * - kind
     - instances
   * - logic, clock gates and tie cells from synthesis
     - 20,524
   * - registers and the lockup latch
     - 5,233
   * - logic remapped by timing repair
     - 780
   * - repair buffers
     - 3,026
   * - clock tree buffers and inverters, skew buffers included
     - 563
   * - clock gate copies beside their registers, and enable buffers
     - 27
   * - hold buffers
     - 190
   * - scan enable tree
     - 77
   * - SRAM pin drivers
     - 140
   * - antenna diodes, repeaters and load gates
     - 436
   * - spare cells and their tie cells
     - 276
   * - total without taps, fill and SRAMs
     - 31,272
   * - taps
     - 26,487
   * - fill and decap
     - 227,456
   * - SRAMs
     - 7

The 31,272 placed cells are 20% more than synthesis gave. Against release
1.0.1, synthesis gives 1,793 fewer cells, because registers behind a clock gate
need no feedback multiplexer, and they lie below the 38,000 of the
requirements' estimate because the planned size was corrected to what the
function needs.

Floorplan and power
-------------------

The outline is a rectangle of 1.4:1 at 46% utilization, counting standard
cells and macros over the core area::

   core area = (cell area + 7 x 479.78 x 397.5) / 0.46
   core height = sqrt(core area / 1.4),  core width = 1.4 x core height

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south row
     - u_cb0 to u_cb3 west to east, 80 um apart and 60 um from the core edge, read port (dout1) facing the band
   * - north row
     - u_dp (west), mirrored so that its read port faces the band, and u_tm0 and u_tm1 (centre), unmirrored so that their write port (din0, clk0) faces the band; the north-east corner is left for the command unit
   * - middle band
     - FIFO and writer (west), searcher (west-centre), filter lanes (centre), despreader and output (east)

At the first synthesis (run 1 in runs/) the standard cells take 290,097 um2
and the scan flops add 33,188 um2, which gives a core area of 3,604,966 um2,
a core of 2,246.64 x 1,604.80 um, and with a 12 um margin around it a die of
2,270.56 x 1,626.56 um (3,693,202 um2).
The RTL was frozen at commit 3b7bec6, and the outline with it. A later change
of the RTL needs a reason from a report, a review or a failing test. Four have
been made since. At commit 16e3486 ``cmd_ready`` leaves reset with the command
parser (design review C4). At commit abd7d9f the update's step-size buffer is
cleared by reset (design review E1), and release 1.1 carries this into the
routed layout of release 1.0.1 by a functional ECO, so that the outline,
floorplan and clock trees stay as they were. At commits 94ebf14, 3e80e7a and
1b85af7, the clock gates of section "Clock gating" are added for release 1.2, from the
power report of release 1.1 (runs/power_14.txt), and the layout is built anew
within the same outline. Release 1.2.1 changes the reset value of ``conv_thr``
from 256 to 620 by a metal-only ECO on the routed layout of release 1.2. rtl/
stays as released, the change is a patch in eco/ that the build applies to a
copy, and six spare inverter pairs carry it (section "Metal-only change of
release 1.2.1"). At commit 6b58bb9 the value of 620 goes into rtl/ for release
1.3, which builds the layout anew within the outline and pins of release 1.2,
with the spare plan of section "Spare cells".

Each macro turns the port whose paths bind towards the band. The SRAM has its
read port (dout1, clk1) on the top edge and its write port (din0, clk0,
addr0 and the write controls) on the bottom and left edges. The read data of
the chip buffer and the delay profile leave after the falling edge with half
a cycle, while the write data of the tap memories comes from the delayed-LMS
sum at the end of a full cycle of adders, so the tap memories face the band
with their write port. Run 7 compares both choices at global routing.

The south row needs 4 x 479.78 + 3 x 80 = 2,159 um of core width. If the
measured area leaves less than 40 um at either end, u_cb3 moves to the north
row before the outline is frozen. Each macro has a 20 um halo, and the
channels between macros carry soft placement blockages. Signals route on met1
to met4. The power grid has met1 rails, met4 stripes, and met5 straps that
cross the macros and join their met4 supply pins. The block's supply pins are
the met5 straps at the west and east edges.

Spare cells
-----------

Spare cells let a later change of the function go into the metal layers alone.
Release 1.3 places them by reach. Every flip-flop must have, within its reach,
a free spare of each kind that a reset change or an inverted input takes
(inv_2, inv_4, nand2_2 and nand2_4), and a spare flip-flop within 150 um, so
that such a change can be made on any register within the slew limit at ss.

Reach
~~~~~

The weak leg of a metal-only change is the one that a cell of the design
drives into a spare input: the cell ahead of D, or the flip-flop's own Q with
its scan load. The change of release 1.2.1 measured those legs at ss (run 17).
The a22o_1 or o22a_1 ahead of D and the flip-flop's Q read 0.73 to 1.27 ns over
205 to 430 um of route, which a straight line of 0.20 ns plus 2.6 ps per um
covers within 0.08 ns. The plan holds a margin of 0.3 ns under the 1 ns limit,
which allows 190 um of route on such a leg::

   route length  <= (1.0 - 0.3 - 0.20) ns / 2.6 ps/um = 190 um
   reach         =  190 um / 1.1 - 20 um = 150 um

The changed nets of run 17 were 0.96 to 1.08 times the half-perimeter of their
placed pins, so 1.1 is taken as the ratio of route length to placed distance.
The 20 um allow for the register's own loads and driver, which stand beside
it. Distances are Manhattan, between cell centres.

A weaker driver reaches less. flow/leg_reach.tsv, which scripts/leg_reach.py
writes from the ss Liberty, gives for every cell the route over which its
output drives one spare input within the same 0.7 ns, at 0.2 fF per um of route
and 6 fF of pins with 0.3 ns at its inputs, and within its max_capacitance. The
0.2 fF per um fits every row of run 17. The table gives 198 um for a22o_1, in
line with the 190 um above, but 27 um for o21ai_0, 86 um for nor2_1 and 108 um
for an SRAM's dout1, where its max_capacitance binds. A flip-flop's reach is
the least of 150 um and the reaches of its D driver and of its own Q, each as
route / 1.1 - 20 um. The spare that drives back to D is held the same way. inv_2,
inv_4 and both nand2 cells reach past 150 um, while a21oi_2, o21ai_2 and nor2_2
reach 111 to 130 um, so those three serve gated inputs and added terms within
their own reach and take no part in a reset change.

Sites
~~~~~

The flow places the spares after global placement, from the flip-flops as
placed:

1. Every flip-flop D driver under 30 um of route (an o21ai_0, o32ai_1 or
   o41ai_1, for example), which no cluster could serve, is upsized to the next
   cell of its family and kept ``dont_touch``. Run 19 upsized 459.
2. Full clusters are sited by a greedy cover. From the flip-flop positions on a
   10 um grid, the site that covers the most flip-flops not yet covered within
   120 um is taken, until every flip-flop is covered. The 30 um left to the
   150 um reach take the span of a cluster (20 x 8.2 um) and the moves of
   legalization and repair.
3. Small clusters are sited the same way for each flip-flop that no full
   cluster serves within its own reach less 15 um.
4. After the clock trees and their repair, every D driver that reaches less
   than the way to its nearest spares is upsized within its family, since
   repair and power recovery size cells down. Run 19 upsized 29 there.

A flip-flop that global placement leaves over a macro counts at every edge of
the macro within 30 um of the nearest, since legalization may move it to any
of them. Where a flip-flop's own point has no room for a cluster (beside a
macro halo or the core's edge), the nearest point with room is taken, and a
soft-blocked channel between macros is taken only where nothing else is near
enough. Every site so stands among flip-flops, and none stands where no logic
lies within reach.

Clusters
~~~~~~~~

Each cluster has a tie cell of its own, which holds every input low.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - use
   * - full
     - inv_2 (2), inv_4 (2), nand2_2, nand2_4
     - a reset change, an inverted or gated input; inv_2 and nand2_2 ahead of D, where the small input suits a weak driver, and inv_4 and nand2_4 behind Q, where they drive the functional loads back
   * - full
     - nor2_2, a21oi_2, o21ai_2, and2_2, or2_2, mux2_2, xor2_2, buf_4
     - a gated or selected input, an added term, a repeater
   * - full
     - sdfrtp_1
     - a spare register, with reset
   * - small
     - inv_2, inv_4, nand2_2, nand2_4
     - a reset change or an inverted input of a register with a weak D driver

A nand2 serves as an inverter with both inputs joined. A full cluster serves a
reset change of three registers, and a small cluster one. A wider change takes
spares from the clusters around it, and a change of every bit of a wide
register in one place (the 32 bits of ``u_writer.cb_wr_data`` south of u_cb0,
for example) needs the base layers or its own slew check. Each full cluster
holds one spare flip-flop, so a change that adds several registers in one place
takes them from the clusters around it.

Run 19 has 63 full and 349 small clusters, 2,753 cells with their tie cells.
A full cluster takes 145.1 um2 (53.4 um of row) and a small one 31.3 um2
(11.5 um), 20,061 um2 in all, which is 5.4% of the 372,831 um2 of standard
cells and 0.56 points of utilization on the core of 3,605,408 um2. Release 1.2
had twelve clusters of 22 cells on a grid, 2,718 um2 (0.8%). The layout of run
19 came to 47.4% utilization, against 47.0% for release 1.2.

The logic spares are ``dont_touch``. The spare flip-flops are not, because the
tree builder stops on a ``dont_touch`` flip-flop. The spares stay off the scan
chains and outside the clock tree, since the clock pin of a spare flip-flop is
tied low, so a spare flip-flop that a change uses is not scanned. A change that
uses a spare flip-flop on a gated clock takes the clock from a clock buffer's
leaf net, never from a gate copy that drives registers directly: on the eight
``u_tm1.read_data`` registers behind one such copy, the spare's 26 fF would
move that leaf about 145 ps later at ss. Its layout is then judged again by
``make check-clocks`` and ``make check-offsets`` and by the sign-off's hold at
ff.

``make spare-reach`` checks the routed layout. For every flip-flop it gives the
placed distance to the nearest free spare of each inverting kind and to the
nearest spare flip-flop, against the flip-flop's reach, each kind's own leg and
150 um for the spare flip-flop, and it fails on any beyond. Release 1.2 holds no
inv_4 or nand2_4, and judged on inv_2, nand2_2 and sdfrtp_1 its final DEF
fails, with 4,243 of 5,232 flip-flops beyond their reach and the six changed
``conv_thr`` registers 217 to 297 um from their spares.

Metal-only changes
------------------

A metal-only change starts from the routed database of a named release, which
the whole flow rebuilds and which must match that release's final DEF by its
sha256 (eco/release_1.3.sha256 for release 1.3). A change file names the
registers to invert, and a patch in eco/ changes a copy of the RTL to match.
Each register gets a pair of spare inverters, one ahead of D and one behind Q,
and the second drives the functional loads alone, so the flip-flop holds the
complement and its reset value turns. The scan data input of the next
flip-flop in the chain stays on Q, so the chains shift as before. The stage
takes the nearest free spares: for the leg ahead of D an inv_2 or nand2_2
first, and for the leg behind Q an inv_4 or nand2_4 first, with other
inverting kinds counted 10 to 40 um farther. The changed nets are routed while
every other wire and the metal fill are held, so that nothing else moves.

Release 1.2.1
~~~~~~~~~~~~~

The six bits of ``conv_thr`` whose reset value differs between 256 and 620
(bits 2, 3, 5, 6, 8 and 9) each got a pair of spare inverters from release
1.2's clusters. A nor2_2 or a21oi_2 served as an inverter with its other
inputs left on the tie net, and a nand2_2 with both inputs joined. The
inverters came from the two clusters nearest the register (cluster 4 at about
260 um and cluster 8 at about 340 um). The round trips were 200 to 420 um long,
so the a22o_1 ahead of D, the flip-flop's own Q and the weaker spares drove up
to 1.28 ns of slew at ss on bits 3, 5, 6 and 9, over the 1 ns limit
(runs/17_eco.rst). The spare plan of release 1.3 answers that miss.

SRAM views
----------

The kit gives sky130_sram_1kbyte_1rw1r_32x256_8 a typical Liberty view only,
and its read arc (0.34 to 0.48 ns after the falling edge) is far shorter than
a 256x32 array takes. The block is therefore timed on views characterized
from the macro's transistor netlist at its own three corners.

.. list-table::
   :header-rows: 1

   * - view corner
     - devices
     - supply
     - temperature
   * - ss_100C_1v60
     - ss
     - 1.60 V
     - 100 C
   * - tt_025C_1v80
     - tt
     - 1.80 V
     - 25 C
   * - ff_n40C_1v95
     - ff
     - 1.95 V
     - -40 C

Netlist and models
~~~~~~~~~~~~~~~~~~

The netlist is the kit's plain SPICE of the macro (143,910 devices, with
8,192 dual-port bit cells and the replica column), simulated in ngspice with
the kit's combined device models. The same file serves the characterizer, the
sign-off's models check and the project's own arc check, so that all three
simulate one circuit.

Each device of the kit's SPICE calls a subcircuit that holds its own model
cards, and ngspice copies those cards for every instance. With 144,000
devices the parser then spends its time in model lookups: a deck of the whole
macro had not finished reading after 34 minutes. ``sram/netlist.py`` therefore
writes the netlist with one wrapper for each of the 21 device sizes, whose
model cards stand at the top level with the subcircuit's parameters set to that
size. The circuit, the model equations and every parameter value stay the
same, and the deck reads in about a minute. ``make sram-netlist-check`` drives
every device size through one gate ramp in two decks, one with the kit's
subcircuit and one with the wrapper, and compares the drain and source currents
at eight times: they are equal at every corner (a relative difference of 0),
and one changed threshold parameter is seen as a failure.

The layout's netlist, extracted with coupling capacitance, is measured once at
tt on the read arc against the plain one. It is taken for the views only if a
whole characterization on it fits the run plan below.

Characterization
~~~~~~~~~~~~~~~~

The views are written by the memory compiler's own characterizer (OpenRAM
1.2.48, its stand-alone mode) from the macro's configuration in the compiler's
tree. ``sram/characterize.py`` runs it with these settings, each for a reason
that the compiler's defaults do not meet here:

* the combined models in place of the ngspice folder that the compiler's
  technology names,
* the bit-cell and sense-enable node names of the kit's macro, which was
  compiled with one array level fewer than this compiler writes,
* a stub for the compiler's environment activation, which it runs around every
  simulation,
* only the measured nodes saved, a step limit of 100 ps instead of 10 ps, and
  the KLU solver, since the error control sets the step at every edge and a
  150 ns deck then takes about 80 minutes at ss instead of about four hours,
* ngspice in its own mode, as the sign-off runs it, in place of the HSPICE mode
  that the characterizer sets for its runs. In that mode the rewritten netlist
  no longer matches the kit's device by device, and the kit's models are
  written for ngspice's own.

The characterizer measures the figures as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is measured
   * - read delay and output slew
     - 50% of the falling clock edge to 50% of ``dout``, and 10% to 90% of ``dout``, reading bit 31 of word 255 (row 127, column 63, the corner of the array farthest from the decoder and the sense amplifiers) on both ports, at every grid point, at the minimum period
   * - minimum period
     - bisection from a feasible period down to the shortest at which both ports still read the right word with the read delays within 5% of those at the feasible period
   * - minimum pulse width
     - half the minimum period, on each clock pin
   * - setup and hold
     - bisection of the data edge against the clock on the macro's input flip-flop (the same cell latches ``csb``, ``web``, ``addr``, ``wmask`` and ``din``), until the stored value turns, over the grid's slews on both edges
   * - leakage
     - supply current with both ports deselected
   * - read and write energy
     - supply charge over a read cycle and a write cycle, less leakage

The read is self-timed. After the falling edge the word line rises, and a
replica column of bit cells discharges a replica bit line that fires the
sense-amplifier enable, so the enable tracks the array across corners. The
characterizer checks in every simulation that the enable fires within the
period, that the bit cell holds the written value, and that ``dout`` carries
it. At ss the bit lines discharge slowly and the enable comes late, so a
period whose low phase ends before the read completes fails that check, and
the bisection sets the minimum period above it. The block reads after the
falling edge and captures at the next rising edge, so its own limits are the
read delay against the 6.51 ns half cycle and the minimum period against
13.02 ns.

Grids
~~~~~

Every table is indexed by one input slew (clock and data alike) and by the load
on ``dout``. The grids cover what the routed block presents at the SRAM pins,
read from release 1.3's layout with its sign-off parasitics (``make
sram-pins``).

.. list-table::
   :header-rows: 1

   * - corner
     - slews at the pins
     - slew index
     - ``dout1`` load
     - load index
   * - ss_100C_1v60
     - 0.053 to 0.606 ns (clocks 0.109 to 0.244 ns)
     - 0.05, 0.2, 0.65 ns
     - 4.06 to 17.29 fF
     - 2, 30 fF
   * - tt_025C_1v80
     - between ss and ff
     - 0.04, 0.15, 0.45 ns
     - between ss and ff
     - 2, 30 fF
   * - ff_n40C_1v95
     - 0.024 to 0.247 ns (clocks 0.043 to 0.109 ns)
     - 0.02, 0.1, 0.26 ns
     - 3.92 to 16.81 fF
     - 2, 30 fF

``dout0`` is unconnected in the block, since port 0 only writes. The load
index reaches 30 fF because the view's capacitance limit is its last index, and
the spare plan counts on the 27.56 fF of the kit's view at ``dout1``. Points are
added where the sign-off's check between grid points needs them.

Run plan
~~~~~~~~

One deck of the whole macro reads in about 55 seconds and then simulates about
1.8 ns a minute at ss with the settings above, so the characterizer's first
deck (15 cycles of 10 ns) takes about 80 minutes. A corner needs about 20 such
decks in sequence (one or two at the feasible period, about five for each read
port's minimum-period bisection, two for leakage and six for the grid), and
each is shorter as the period falls. The flip-flop decks of setup and hold take
minutes.

The three corners run side by side. ngspice runs one thread here (it has no
parallel model evaluation), so decks that do not depend on each other run as
separate processes: the second read port at the feasible period, both
candidates of each bisection step, the two leakage decks and the grid points.
Each corner runs its next deck and up to three more (``SRAM_AHEAD``), which
about halves its sequence to some ten rounds, and keeps 12 of the 15 cores busy
at most.

Every simulation is a piece. ``sram/characterize.py`` keeps the measurements of
each finished run in ``sram/pieces/CORNER/`` under the hash of its decks, its
start-up file, the simulator's version and the kit's release, with the paths
taken out, and a rerun reads a kept piece back in place of simulating it. A
stop therefore loses the decks in flight, up to four for each corner, and the
pieces are committed as they end. ``sram/pieces/CORNER.log`` lists each
simulation with its time. ``make sram-views`` rebuilds the three views from the
committed pieces in minutes, and from nothing in about half a day.

Figures that the views do not measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plain netlist has no wiring, so its read delay, minimum period and clock
insertion are short of the layout's. The read arc is measured at tt on both
netlists (``make sram-extracted-read``), and the views are either taken from the
extracted netlist or scaled by the measured ratio (design review V1). The
characterizer takes setup and hold on the input flip-flop alone, without the
macro's clock buffer (0.20 to 0.23 ns at ff), so hold at the pins is corrected
by that delay (V4). It copies the fall transition of ``dout`` to the rise, gives
every input 6.89 fF and sets the minimum pulse width to half the minimum period
(V9 to V11). The binding read in the block is u_tm1 ``dout1[30]`` into
``read_data[30]``, which allows about 4.18 ns of raw arc after the falling edge
at ss (integration notes, section "SRAM timing"), and the own arc check
(``make sram-arcs``) judges every bit of ``dout1`` against it (V2).

Read data at ss and the capture edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word of a read stands at ``dout1`` from the read delay after the falling
edge of clk1 until shortly after the port's next read edge. On the extracted
netlist (run 24, and run 22 for ff) the window, counted about the rising edge
that follows the read by 13.02 ns, is:

.. list-table::
   :header-rows: 1

   * - corner
     - read from the falling edge
     - word arrives
     - word falls after the next read edge
   * - ss_100C_1v60
     - 7.36 to 8.49 ns
     - +0.85 to +1.98 ns
     - +4.63 to +6.63 ns
   * - tt_025C_1v80
     - 4.72 to 5.37 ns
     - -1.79 to -1.14 ns
     - +2.79 to +3.60 ns
   * - ff_n40C_1v95
     - 3.63 to 3.96 ns
     - -2.88 to -2.55 ns
     - +2.28 ns

The slowest ss read is bit 31 of word 0xffff0000 read after 0x0000ffff, at 16
and 20 ns periods (8.47 and 8.49 ns). At 13.02 ns the next read edge comes
before it, and the same bit reads in 7.59 ns. The figures cover bits 0 and 31
of two words and one all-ones word, from two start states. The extraction has
no resistance, so they are lower bounds.

The wrapper captures the word at the rising edge after the read. At ss the
word comes after that edge, so the present interface cannot work with the real
macro: release 1.6's layout allows 5.101 ns after the falling edge before its
first read path fails (run 27), which misses by 2.26 to 3.39 ns. A capture delayed from the read clock by a cell delay sized for
that at ss shrinks to about 1.2 to 1.5 ns at ff. Whether the word stands long
enough at ff for it is not established: the 2.28 ns comes from the operating
point start, and at tt the ramp start closed the window 0.81 ns earlier.

Until the interface changes, the layout keeps the read paths as short as it
can and no release may allow less than the figure at which the miss is
listed. The flow times every SRAM read arc at ss at 5.05 ns from the clock tree
on, so that its repairs keep each read path allowing that long after the
falling edge, and ``make sram-margin`` fails when the first read path allows
less than 4.934 ns (release 1.4's layout).

A deselect edge 20.5 ns after the read edge left an all-ones word at
``dout1`` for the 8 ns watched, at ss, tt and ff. A deselect edge that comes while
the read is still in progress, as it does at 13.02 ns at ss, was not
simulated.

The tap memories read 16 words in consecutive cycles in every chip step, up to
16 in 18 cycles (``make sram-access``). Reading them at half rate would take 32
cycles a step against the 19 to 21 cycles of a chip. The chip buffers read up
to three words in a row and 13 in 18 cycles, with the filter and the update at
most every other cycle and the searcher between them. Their port 0 writes
about once in 80 cycles.

The clock schedule cannot give 4.2 ns. An offset is at most 1.5 ns and must
land within 0.25 ns of one scheduled value at both ss and ff, which limits an
offset built from cells to about 0.7 ns (section "Clock tree and scheduled
offsets"). An early clk1 of 0.7 ns and a late capture register of 0.7 ns give
1.4 ns at most, and about 224 late capture registers would also cost hold and
scan at ff. The interface must therefore change in one of these ways, each of
which needs a decision beyond this plan:

.. list-table::
   :header-rows: 1

   * - change
     - what it takes
     - what it costs
   * - read clocks on an early branch
     - each macro's clk1 taken from the clock root ahead of the tree, about 2.5 ns early at ss and 1 ns at ff, and the capture registers about 1.7 ns late
     - offsets beyond 1.5 ns that differ between ss and ff, on the read clocks and the capture registers, so the specification's offset targets change for them. The read address, ``csb1`` and read-gate enable paths lose the same 2.5 ns of setup (the clock-gating class had +1.128 ns in run 23), and hold at ff is not established
   * - short high phase on clk1
     - a pulse of about 3.5 ns at ss shaped from the gated clock, so that the read phase is 9.5 ns
     - a clock built from a delay chain and timed by its own generated clock at each corner. At ss it gains only about 1.5 ns: the read slows to 9.05 ns and the word arrives 0.47 ns before the next rising edge (run 24), so it does not suffice alone
   * - taps in registers, other reads alternating ports
     - the active tap set of 16 pairs in 1,024 flip-flops, with the tap memories written in the background. The chip buffers and the profile memory read on port 0 and port 1 in turn, so that each port reads at most every other cycle and a deselect edge or no edge follows each read, and each word is captured one cycle later
     - an estimated 35,000 um2 and 1 mW more, a new filter datapath, one more cycle of latency on the chip-buffer reads, and the port-0 writes fitted between reads

None of these changes is made yet.
