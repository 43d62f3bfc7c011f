====================
bhs_slice interface
====================

The slice exchanges one sample per path with the channelizer and the beamformer
every cycle, takes configuration packets and returns status packets on two 32-bit
valid/ready streams, and takes the epoch from the onboard time reference. All
ports except ``tref_*`` belong to ``clk_sample``. The internal design is given in
the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 7 53

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_sample``
     - 1
     - in
     -
     - south
     - Sample clock, 128 MHz (133 MHz after the ECO).
   * - ``clk_ref``
     - 1
     - in
     -
     - south
     - Reference clock, 20 MHz, asynchronous to ``clk_sample``.
   * - ``rst_sample_n``
     - 1
     - in
     - async
     - south
     - Sample-domain reset, active low.
   * - ``rst_ref_n``
     - 1
     - in
     - async
     - south
     - Reference-domain reset, active low.
   * - ``ch_data``
     - 480
     - in
     - ``clk_sample``
     - west
     - Sub-channel k at [20k+19:20k], I in [20k+19:20k+10] and Q in
       [20k+9:20k], two's complement.
   * - ``ch_valid``
     - 1
     - in
     - ``clk_sample``
     - west
     - Qualifies all 24 sub-channels.
   * - ``bf_data``
     - 80
     - out
     - ``clk_sample``
     - east
     - Path p at [20p+19:20p], same format as a sub-channel.
   * - ``bf_valid``
     - 4
     - out
     - ``clk_sample``
     - east
     - Valid of path p's output word.
   * - ``bf_flip``
     - 4
     - out
     - ``clk_sample``
     - east
     - High for one cycle with the first output sample of a dwell on path p.
   * - ``bf_bank``
     - 32
     - out
     - ``clk_sample``
     - east
     - Bank id of path p at [8p+7:8p], loaded with ``bf_flip[p]`` and held until
       the next flip.
   * - ``cfg_data``
     - 32
     - in
     - ``clk_sample``
     - south
     - Configuration packet word.
   * - ``cfg_valid``
     - 1
     - in
     - ``clk_sample``
     - south
     - The host offers a word.
   * - ``cfg_last``
     - 1
     - in
     - ``clk_sample``
     - south
     - Marks the last word of a packet.
   * - ``cfg_ready``
     - 1
     - out
     - ``clk_sample``
     - south
     - The slice accepts a word at the next edge. Register output.
   * - ``sts_data``
     - 32
     - out
     - ``clk_sample``
     - south
     - Status packet word.
   * - ``sts_valid``
     - 1
     - out
     - ``clk_sample``
     - south
     - The slice offers a status word.
   * - ``sts_last``
     - 1
     - out
     - ``clk_sample``
     - south
     - Marks word 4 of a status packet.
   * - ``sts_ready``
     - 1
     - in
     - ``clk_sample``
     - south
     - The host accepts a status word at the next edge.
   * - ``tref_epoch``
     - 1
     - in
     - ``clk_ref``
     - south
     - Epoch pulse, high for one ``clk_ref`` cycle.
   * - ``tref_time``
     - 48
     - in
     - ``clk_ref``
     - south
     - Onboard time code of the epoch, valid with ``tref_epoch``.
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - Scan shift enable, also the test enable of the clock gates. Low in
       function mode.
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - Test mode. Bypasses both reset synchronizers. Low in function mode.
   * - ``scan_in``
     - 9
     - in
     - chain clock
     - south
     - Chain inputs, chains 0 to 7 on ``clk_sample`` and chain 8 on
       ``clk_ref``.
   * - ``scan_out``
     - 9
     - out
     - chain clock
     - south
     - Chain outputs. Tied low in the RTL and connected by the flow.


Conventions
===========

Edges are ``clk_sample`` edges unless stated. A register loaded at edge n holds
its new value in the cycle after edge n. A word is accepted at edge k when valid
and ready are both high in the cycle that ends with edge k. The slice holds
``sts_data`` and ``sts_last`` stable while ``sts_valid`` is high and the word is
not accepted. While ``sts_valid`` is low, ``sts_last`` is low and ``sts_data`` may
take any value. It reads ``cfg_data`` and ``cfg_last`` only at an accepting edge.

The following edges are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Definition
   * - n
     - The edge at which a sample is captured from ``ch_data`` (its edge 0).
   * - B
     - A boundary, the edge at which the first sample of a dwell is captured.
   * - r
     - The ``clk_ref`` edge that accepts an epoch.
   * - s1
     - The first ``clk_sample`` edge after r.
   * - E
     - The epoch event edge, s1 + 4.
   * - a
     - The second ``clk_sample`` edge after ``rst_sample_n`` falls. The sample
       domain is in reset from just after a.
   * - q
     - The second ``clk_sample`` edge after ``rst_sample_n`` rises. The sample
       domain leaves reset just after q, and q + 1 is the first edge at which it
       loads new values.
   * - b
     - The second ``clk_sample`` edge after ``rst_ref_n`` falls. The sample-side
       copy of ``rst_ref_n`` is low from just after b.

A flop can resolve an asynchronous change one edge late, so s1, a, q and b each
carry one cycle of uncertainty against the port. The outcomes below are stated
against these edges.


Reset at the ports
==================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Sample domain in reset (after a, until q)
     - After q
   * - ``cfg_ready``
     - low
     - high from edge q + 1, so the first word is accepted at q + 2 at the
       earliest
   * - ``sts_valid``, ``sts_last``, ``sts_data``
     - low, low, zero
     - low until a status request is answered
   * - ``bf_valid``, ``bf_flip``
     - low
     - low until a plan is active and a marked word reaches the output
   * - ``bf_data``, ``bf_bank``
     - zero
     - zero until then
   * - ``ch_*``, ``cfg_*``, ``sts_ready``
     - ignored
     - used from edge q + 1

No port accepts a transfer while the logic behind it is in reset. The reference
domain is in reset from the fall of ``rst_ref_n`` until just after the second
``clk_ref`` edge after its rise. It ignores ``tref_epoch`` and ``tref_time`` in
that time, so the first epoch after a reference reset is accepted at the third
``clk_ref`` edge after the rise at the earliest.

After a sample reset no plan is active, bank 0 is active and bank 1 is the shadow,
no swap is armed, and the counters and flags are zero. SRAM contents survive both
resets. Counters, flags, the last epoch time and the plan state are in the sample
domain, so a reference reset leaves them unchanged.


Sample streams
==============

The slice captures ``ch_data`` and ``ch_valid`` at every edge. For each path the
route of the current dwell selects one sub-channel. Routes 24 to 31 select
nothing, and the path then carries a zero sample with valid low. A word captured
with ``ch_valid`` low also carries a zero sample with valid low.

Each path delays its words by the dwell's integer delay D, filters them with the
dwell's coefficient set and rounds and saturates the result to 10 bits on I and
Q. ``bf_valid[p]`` is the valid of the newest word in the filter, and
``bf_data[p]`` is the filter output whatever the valid. A word with valid low
enters the filter as zero. The filter, gap and drop rules are given in the
specification, sections Delay line and Filter.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge
   * - sample captured at the west pins
     - n
   * - its result launched on ``bf_data[p]`` and ``bf_valid[p]``
     - n + 8 + D, D of the dwell that owns the word
   * - first sample of a dwell captured
     - B
   * - ``bf_flip[p]`` high and ``bf_bank[p]`` loaded
     - B + 8 + D(p), unless the dwell is dropped on path p
   * - outputs zeroed by the guard of length G
     - B + 8 + D(p) to B + 7 + D(p) + G
   * - next boundary
     - B + max(L, 32), unless the entry is marked last or is entry 255, or an
       epoch restarts the superframe first
   * - epoch accepted (``tref_epoch`` high at a ``clk_ref`` edge at least 8
       ``clk_ref`` cycles after the last accepted one, unless a reference reset
       came between them)
     - r
   * - epoch event, last epoch time and epoch count updated
     - E = s1 + 4
   * - swap fires, ``plan_active``, ``active_bank`` and ``swap_done`` change
     - E + 1
   * - first boundary of the superframe, when a plan is active
     - E + 32
   * - ``cfg_ready`` low for a coefficient fetch
     - the cycle ending with X + 5, for each plan read whose address was loaded
       at X + 1 (see below)
   * - status snapshot and word 0 loaded
     - e, the first edge after the request's header edge at which the status
       output registers are empty or their last word is accepted

A plan read is started at B + 1 for each boundary B whose dwell is neither marked
last nor entry 255, and at E + 1 for each epoch after which a plan is active. A
read due at E + 1 from a boundary at E is replaced by the read of entry 0, so both
cases give one fetch at E + 5. A read whose address was loaded at E or earlier
completes, with its ``cfg_ready`` low cycle. A plan read uses the bank that is
active just after the edge that loads its address.


Formats
=======

Plan entry
----------

A plan entry has 128 bits. Bits [63:0] are held in the bank's low macro and
[127:64] in its high macro.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 19:0
     - Dwell length L in cycles. A value below 32 is used as 32 and sets
       ``short_dwell``.
   * - 27:20
     - Guard length G.
   * - 35:28
     - Bank id.
   * - 36
     - Last entry of the superframe.
   * - 56:37
     - Route of path p at [37+5p +: 5]. Routes 24 to 31 select nothing.
   * - 63:57
     - Reserved, ignored.
   * - 95:64
     - Integer delay D of path p at [64+8p +: 8], 0 to 255.
   * - 127:96
     - Phase F of path p at [96+8p +: 8], which selects the path's
       coefficient set.

Delay-line word
---------------

Each lane writes one 32-bit word per cycle into its delay-line macro.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 19:0
     - Sample, I in [19:10] and Q in [9:0].
   * - 20
     - Valid.
   * - 21
     - Dwell marker, set on the first sample of a dwell.
   * - 29:22
     - Bank id of the dwell, meaningful with the marker.
   * - 31:30
     - Zero, masked off on read.

Coefficient set
---------------

A coefficient set holds ``TAPS`` signed 8-bit taps, tap k at [8k+7:8k]. A tap
value v stands for v / 64 (range -2 to 1.984, so 64 is unity). Tap 0 multiplies
the newest sample. A lane's coefficient macro holds 256 sets, one per phase, in
32-bit words (48-bit words at ``TAPS`` = 5).


Configuration packets
=====================

A packet is a header word followed by its data words, with ``cfg_last`` on the
last word. Header bits [31:24] hold the opcode. Bits marked ignored may hold any
value.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Opcode
     - Packet
     - Words with header
     - Effect at the edge k that accepts the last word
   * - 0x01
     - plan write
     - 5
     - Shadow-bank macro input registers loaded at k, macros written at k + 1.
   * - 0x02
     - coefficient write
     - 2 (3 at ``TAPS`` = 5)
     - Path p's coefficient macro input register loaded at k, macro written at
       k + 1.
   * - 0x03
     - swap arm
     - 3
     - Swap armed with T from edge k.
   * - 0x04
     - status request
     - 1
     - Request bit set at k.

Plan write
----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - [31:24] 0x01, [23:8] ignored, [7:0] entry index.
   * - 1
     - Entry [31:0]: L in [19:0], G in [27:20], bank id [3:0] in [31:28].
   * - 2
     - Entry [63:32]: bank id [7:4] in [3:0], last in [4], route of path p in
       [5+5p +: 5], [31:25] ignored.
   * - 3
     - Entry [95:64]: D of path p in [8p +: 8].
   * - 4
     - Entry [127:96]: F of path p in [8p +: 8]. ``cfg_last`` high.

Coefficient write
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - [31:24] 0x02, [23:10] ignored, [9:8] path, [7:0] phase.
   * - 1
     - Tap k in [8k+7:8k] for k below ``TAPS`` and below 4. At ``TAPS`` = 3 bits
       [31:24] are ignored. ``cfg_last`` high at ``TAPS`` = 3 or 4.
   * - 2
     - Only at ``TAPS`` = 5: tap 4 in [7:0], [31:8] ignored. ``cfg_last`` high.

Swap arm
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - [31:24] 0x03, [23:0] ignored.
   * - 1
     - T [31:0].
   * - 2
     - T [47:32] in [15:0], [31:16] ignored. ``cfg_last`` high.

At the first epoch whose time, compared unsigned over 48 bits, is at or after T,
the shadow bank becomes active and the superframe starts from its entry 0.

Status request
--------------

One word, [31:24] 0x04 and [23:0] ignored, with ``cfg_last`` high.

Packet checks
-------------

A write packet is held until its last word, and nothing is written unless
``cfg_last`` arrives on the expected last word. A packet is bad in three cases,
each counted once in ``bad_packets`` at the edge that accepts the word named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Counted at
     - Words discarded
   * - unknown opcode
     - the header
     - up to and including the next ``cfg_last``
   * - ``cfg_last`` on a word before the expected last word
     - that word
     - none further
   * - ``cfg_last`` low on the expected last word
     - that word
     - up to and including the next ``cfg_last``

At ``TAPS`` = 5 a coefficient write in the four-tap format (one data word, with
``cfg_last``) is the second case, so the set is not written and ``bad_packets`` rises
by one.

A bad packet writes nothing, arms nothing and requests no status. A plan write
whose header is rejected because a swap is armed is consumed up to its
``cfg_last`` and counted only in ``rejected_plan_writes``, whatever its length.


Status packet
=============

A status packet has five words, with ``sts_last`` on word 4. All words come from
one snapshot taken at edge e (see Timing at the ports), which shows the state as
loaded at edge e - 1 or earlier.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - [31:24] 0x84, [23:19] zero, [18] ``swap_armed``, [17] ``active_bank``,
       [16] ``plan_active``, [15:8] filter length, [7:0] ``current_entry``.
   * - 1
     - Last epoch time [31:0].
   * - 2
     - [31:16] zero, [15:0] last epoch time [47:32].
   * - 3
     - [31:16] ``bad_packets``, [15:0] ``rejected_plan_writes``.
   * - 4
     - [31:16] ``epoch_count``, [15:8] zero, [7:0] flags: [0] ``short_dwell``,
       [1] ``dwell_dropped``, [2] ``swap_done``, [7:3] zero.

The filter length field reads ``TAPS`` at ``TAPS`` = 3 or 5 (5 in ``bhs_slice_t5``) and
zero at ``TAPS`` = 4, so that the released block's status format is unchanged. A host can
tell the coefficient packet format from it.

``current_entry`` is the index of the entry whose dwell started at the last
boundary. It is loaded at each boundary edge B (0 at E + 32) and is 0 after a
sample reset.

Flags and counters
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Name
     - Width
     - Set or counted
     - Cleared
   * - ``short_dwell``
     - 1
     - At the staging edge (B + 4 or E + 4) of an entry with L below 32, the last
       entry included.
     - By a snapshot that captured it, and by the sample reset.
   * - ``dwell_dropped``
     - 1
     - When a lane removes overtaken queue entries, at edge S, where
       S = B + 4 + D is the younger dwell's first read (its ``bf_flip`` follows
       at S + 4). A snapshot at S does not show it and one at S + 1 does.
       Several lanes or entries in one cycle set it once.
     - As above.
   * - ``swap_done``
     - 1
     - At E + 1 when a swap fires.
     - As above.
   * - ``bad_packets``
     - 16
     - Once per bad packet (see Packet checks).
     - Sample reset only. Wraps.
   * - ``rejected_plan_writes``
     - 16
     - At the header edge of a plan write while a swap is armed.
     - Sample reset only. Wraps.
   * - ``epoch_count``
     - 16
     - At each epoch event edge E.
     - Sample reset only. Wraps.
   * - last epoch time
     - 48
     - Loaded at E with the time accepted at r.
     - Sample reset only.

A snapshot at edge e clears the flags it captured at that edge. A flag whose set
event falls on edge e is not in that snapshot and stays set.


Requests that meet
==================

The table lists the cases in which two requests reach one address or resource
at nearly the same time. X stands for B or E, the edge after which a plan read
started (see Timing at the ports).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Coefficient write and coefficient fetch on one path in one cycle
     - Cannot happen. ``cfg_ready`` is low in the cycle ending with X + 5, so no
       last word is accepted at an edge at which a fetch loads the macro input
       register.
   * - Coefficient write to a phase that a fetch reads
     - A write whose last word is accepted at X + 4 or earlier is in the staged
       set (macro written by X + 5, read at X + 6). A write accepted at X + 6 or
       later is not, and takes effect at the next fetch of that phase.
   * - Coefficient write to the phase of a dwell already queued or running
     - That dwell keeps the set it fetched. The write takes effect at the next
       fetch of the phase.
   * - Plan write and plan read
     - Order free. Writes go to the shadow bank and reads to the active bank,
       which are different macros.
   * - Plan write header while a swap is armed
     - Consumed up to its ``cfg_last``, not written, ``rejected_plan_writes``
       counted at the header edge. A swap is armed at the header edge h if its
       last word was accepted before h and it had not fired before h. A swap
       that fires at h (h = E + 1) still rejects the header.
   * - Plan write header at E + 2 or later after a swap fired, no other swap
       armed
     - Written to the new shadow bank, which was the active bank before the
       swap.
   * - Swap packet while a swap is armed
     - Replaces T. ``swap_armed`` stays high and nothing is counted.
   * - Swap packet whose last word is accepted at E or E + 1
     - Armed for the next epoch. A packet accepted at E replaces an earlier
       armed swap, so no swap fires at this epoch. A packet accepted at E + 1
       stays armed after an earlier swap fires at E + 1. A swap accepted at
       E - 1 is judged at this epoch.
   * - Epoch while a swap is armed and its time is below T
     - No swap, and the swap stays armed. If a plan is active, the superframe
       restarts from entry 0 of the same bank at E + 32.
   * - Epoch with no plan active and no swap firing
     - Only the last epoch time and ``epoch_count`` change, at E.
   * - Ordinary boundary due at E
     - Taken. Its plan read at E + 1 is replaced by the read of entry 0, and the
       dwell it starts ends at E + 32.
   * - Ordinary boundary due at E + 1 to E + 31
     - Not taken. The running dwell continues until E + 32.
   * - Plan read in flight at the epoch (address loaded at E or earlier)
     - Completes, with its ``cfg_ready`` low cycle, from the bank that was
       active just after its address was loaded, so a read loaded at E reads
       the bank that was active before a swap at E + 1. Entry 0 replaces its
       staged values at E + 4 and its coefficient sets at E + 7, and it is not
       pushed.
   * - Epoch during the hold-off (E + 1 to E + 31)
     - Cannot happen. Accepted epochs are at least 8 ``clk_ref`` cycles apart
       (more than 50 sample cycles), and at least 7 across a reference reset.
   * - Epoch while the last entry runs
     - The superframe restarts at E + 32 as from any other dwell.
   * - Two dwells of one lane whose first reads cross (a delay fall of at least
       the dwell length)
     - The younger dwell owns the output from its first read. Older entries that
       have not started are removed, their ``bf_flip`` does not appear, and
       ``dwell_dropped`` is set.
   * - Drops on two or more lanes, or of several entries, in one cycle
     - ``dwell_dropped`` is set once. There is no drop counter.
   * - New marker while the previous dwell's guard is counting
     - The guard restarts with the new G at the new marked output.
   * - Port A and port B of a delay-line macro on one address
     - Cannot happen. Port B reads only for D from 1 to 255, D words behind port
       A. The wrapper asserts it.
   * - Queue push and staging load at one edge (B + 4, or E + 4 with B = E)
     - The push takes the old staged descriptor and the staging registers take
       the new entry.
   * - Status request while an earlier request waits for its snapshot
     - Merged. One packet answers both.
   * - Status request accepted at the snapshot edge e or later, while that
       packet is being sent
     - Remembered (one). Its packet's snapshot and word 0 are loaded at the edge
       that accepts the current packet's last word, with no idle cycle. Further
       requests before that snapshot merge into it.
   * - Status request while no packet is pending, header accepted at h
     - Snapshot and word 0 at h + 1.
   * - Configuration while status is held by ``sts_ready`` low
     - Independent. ``cfg_ready`` never waits on ``sts_ready``.
   * - Flag set at the snapshot edge e
     - Not in this snapshot, stays set, and appears in the next. A flag already
       set and set again at e is in this snapshot and stays set.
   * - Counter increment, last epoch time or swap at the snapshot edge e
     - The snapshot shows the values before edge e. A swap firing at e = E + 1
       shows in the next snapshot, with ``swap_done``.
   * - Sample reset during a configuration packet
     - A packet whose last word is accepted at a - 1 or earlier takes effect. A
       coefficient write whose last word is accepted at a writes nothing. The
       phase keeps the set it held before, and no counter or flag records the
       lost write. A plan write whose last word is accepted at a is written whole
       or not at all (order free), and nothing else changes. Packets unfinished at
       a are lost. The host resends from a packet boundary after q.
   * - Sample reset during a status packet
     - The packet is lost, ``sts_valid`` is low from just after a, and no packet
       follows the reset unless requested.
   * - Sample reset during an epoch transfer
     - No epoch event at edges q + 1 to q + 8. An epoch whose event edge E
       falls from a to q + 8 is lost, and one whose E is q + 9 or later is
       delivered.
   * - Reference reset during an epoch transfer
     - An epoch whose event edge E is at or before b is delivered. One whose
       event would fall at b + 1 or later is dropped, and none is created.
   * - Both resets together
     - Each acts as it does alone. No epoch event is raised until both the
       copy of ``rst_ref_n`` is high and q + 8 has passed.
