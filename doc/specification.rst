========================
bhs_slice specification
========================

The bhs_slice is one slice of the beam-hopping time synchronizer and router. The
payload processor carries four identical slices, and each serves four element
paths of the 16-path feed array. A slice takes the 24 channelizer sub-channels on
its west edge, selects one sub-channel for each of its four paths in each dwell,
delays each path by an integer number of samples and by a fractional phase, and
passes the four paths with their bank-flip strobes to the beamformer on its east
edge. A hop plan of dwells is loaded through an in-band configuration stream and
started on the onboard-time epoch.

The block is built in IHP SG13G2 as one flat level. It is signed off at 128 MHz,
and a timing ECO on the routed database takes it to 133 MHz. The filter length is
set by ``TAPS`` in the package ``bhs_pkg`` (4 as planned, 3 to 5 allowed), and
the figures below are for ``TAPS = 4`` unless stated. Ports, formats, packets and
the outcome of requests that meet on one resource are given in the interface
specification.

The RTL is frozen as of the first full pass to GDS (run full_01), whose reports
called for no RTL change. The outline is fixed with it: a core of
2120.64 x 1413.72 um in a die of 2140.80 x 1436.40 um. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The block is signed off
at 128 MHz on the layout of run full_06, built by ``make signoff`` from a clean checkout
with no RTL change after the freeze.


Overview
========

Every cycle each path takes one complex sample (10-bit I and Q) and emits one,
across dwell boundaries too. The data moves through five units per path, in this
order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``bhs_ingress``
     - Capture registers for ``ch_data`` and ``ch_valid`` beside the west pins.
   * - ``bhs_router``
     - Per path, a 6:1 select inside each quarter of the bus, then a 4:1 select
       across the quarters. Attaches valid, the dwell marker and the bank id.
   * - ``bhs_delay_line``
     - Write and read pointers on the two-port SRAM, the zero-delay bypass, the
       staging registers, the boundary queue and the choice of the word that
       leaves the lane.
   * - ``bhs_coef_fetch``
     - Reads the coefficient set of each staged phase and keeps configuration
       writes apart from those reads.
   * - ``bhs_fir``
     - Tap registers, active coefficient registers, 2 x ``TAPS`` multipliers,
       adder, rounding, saturation, guard zeroing and the bank flip.

``bhs_lane`` holds the last three for one path, and the slice has four lanes. The
control units are ``bhs_dwell`` (dwell counter, plan prefetch, epoch hold-off,
superframe start and swap), ``bhs_plan_store`` (the four plan SRAMs as an active
and a shadow bank), ``bhs_config`` (packet parser, writes, swap arming, counters,
flags and status packets) and ``bhs_time_sync`` (epoch capture in the reference
domain and its crossing). SRAMs, clock gates and synchronizers sit behind the
wrappers ``bhs_sram_plan``, ``bhs_sram_coef``, ``bhs_sram_delay``,
``bhs_clock_gate``, ``bhs_sync`` and ``bhs_reset_sync``.

Cycle numbers in this document count ``clk_sample`` edges. A register loaded at
edge n holds its new value in the cycle after edge n. Edge 0 of a sample is the
edge at which ``bhs_ingress`` captures it from ``ch_data``.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk_sample``
     - 7.8125 ns (128 MHz), 7.519 ns (133 MHz) after the ECO
     - 40 ns
     - everything except the epoch capture
   * - ``clk_ref``
     - 50 ns (20 MHz), asynchronous to ``clk_sample``
     - 40 ns
     - epoch capture, spacing counter, held time, request flag

Only three signals cross from ``clk_ref`` to ``clk_sample``: the request flag
(through ``bhs_sync``), the held time (qualified by the synchronized flag) and
``rst_ref_n`` (through a second ``bhs_sync``). Nothing crosses the other way.

Sample-domain reset
-------------------

``rst_sample_n`` passes a two-stage synchronizer whose flops have no reset of
their own. Its output drives the asynchronous clear of the sample-domain flops,
so both assertion and release take effect at a clock edge. Let edge a be the
second ``clk_sample`` edge after ``rst_sample_n`` falls and edge q the second
edge after it rises. The flops clear just after edge a and stay clear until
just after edge q. The first edge at which the logic loads new values is q + 1.
Because they all clear after the same edge, no write request, SRAM address or
enable is captured half cleared. In ``scan_mode`` the synchronizer is bypassed and
``rst_sample_n`` drives the clear directly.

The macro input registers (address, data and enables of the 12 SRAMs) have no
reset. The memory enables are held inactive while the domain is in reset, so the
SRAM contents survive. A write whose macro edge is at or before edge a completes.
The only write that can still be in flight is one whose last packet word was
accepted at edge a itself. A coefficient write of that kind is dropped, because
each coefficient fetch gates its macro enables with a register (``running``) that
clears after edge a. A plan write of that kind is written whole or not at all.

After a sample reset no plan is active, bank 0 is the active bank (so bank 1 is
the shadow), no swap is armed, and the counters and flags are zero. The paths
carry zero with valid low and no flip is sent until a swap activates a plan. The
reference domain is not disturbed. The port values in reset are listed in the
interface specification, section Reset at the ports.

Reference-domain reset
----------------------

``rst_ref_n`` clears the reference domain through a conventional reset
synchronizer, with asynchronous assertion and release after two ``clk_ref``
edges. ``scan_mode`` bypasses it. The epoch spacing counter clears with the
domain, and the held time register has no reset.

The sample domain takes ``rst_ref_n`` through a plain two-stage level
synchronizer, which the sample reset clears. Nothing in the sample domain is
cleared asynchronously by ``rst_ref_n``. While the synchronized copy is low, the
epoch detector raises no event, and its last-seen register follows the fourth
flag stage. A reference reset clears the request flag, and that change needs four
sample edges to reach the detector against two for the blocking copy, so the
block always arrives first. A reference reset therefore drops an epoch in flight
and creates none, and the schedule keeps running on its count.

The same blocking holds for 8 cycles after a sample reset ends (edges q + 1 to
q + 8), while the cleared flag stages fill from the reference domain's flag. A
sample reset alone therefore creates no epoch.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_sample_n``
     - 16 ``clk_sample`` cycles
     - The assertion takes two edges to pass the synchronizer, after which all
       flops clear together. The rest is margin.
   * - ``rst_ref_n``
     - 4 ``clk_ref`` cycles (200 ns)
     - Covers the two-edge release of the reference synchronizer, and lasts
       more than 25 sample cycles, so the sample-side copy always sees it.
       With the release it also keeps accepted epochs at least 7 ``clk_ref``
       cycles apart across the reset.

The resets are independent. Either can be applied alone, in mid-traffic, or both
together in any order.


Data path and pipeline
======================

Each port is driven from a register or feeds one directly. The sample path has
no stall, so each path emits one sample per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - ``bhs_ingress`` captures ``ch_data`` and ``ch_valid``.
   * - 1
     - Router quarter select (6:1 inside each quarter).
   * - 2
     - Router path select (4:1 across quarters), marker, bank id and valid.
   * - 3
     - Lane transport register, which drives the delay-line macro's port A pins.
   * - 4
     - Macro write on port A, and the bypass register.
   * - 4 + D
     - Macro read on port B, for D from 1 to 255.
   * - 5 + D
     - Tap register takes the read data or the bypass through one 2:1 select and
       the zeroing gate. Coefficient load.
   * - 6 + D
     - Products.
   * - 7 + D
     - Sum.
   * - 8 + D
     - Rounding, saturation and guard zeroing into the output registers, which
       drive ``bf_data``, ``bf_valid``, ``bf_flip`` and ``bf_bank``.

The latency from the west pins to the east pins is 8 + D cycles for each
delivered sample, against the required 11 + D, which leaves three cycles in
reserve. The SRAM read and the multipliers each take one full cycle and get no
extra stage.

Router
------

Each path p has a 5-bit route r. Routes 0 to 23 select sub-channel r, which lies
in quarter r / 6 at index r mod 6. Routes 24 to 31 select nothing, and the path
carries a zero sample with valid low. The valid of a routed word is ``ch_valid``
at its edge 0 with r < 24, and a word whose valid is low carries a zero sample.

The route register that selects a sample travels down the router pipeline with
it, so the quarter select and the path select of one sample always use the same
route. The route and bank registers take the new dwell's values at boundary edge
B, so the sample captured at edge B is the first of the new dwell. At edge 2 that
sample is marked in all four paths, with the dwell's bank id.

Ingress and router clock gates
------------------------------

A path uses one of the 24 sub-channels in a dwell, so the ingress registers and
the router's quarter registers load only where a path will read them. Each
sub-channel's 20 ingress bits sit behind a clock gate of their own, and so does
each path's quarter register in each of the four quarters (24 and 16 gates). The
valid register and the router's select, marker and bank registers load in every
cycle as before. A closed register keeps its old word, which no path reads, so
the function at the ports is unchanged cycle for cycle.

Sub-channel k loads at an edge when, before that edge, a plan is active and k is
the route of at least one path in the router's route register or in the dwell
unit's staged next route. A route counts only when it is below 24. The router's
quarter register of path p and quarter q loads when, before the edge, the route
register of path p holds a route below 24 that lies in quarter q. The enables
come from registers only, and ``ch_valid`` takes no part in them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Ingress enables
   * - entry staged at B + 4 (prefetch)
     - The next dwell's sub-channels load from B + 5, which is 27 edges before
       the next boundary at the shortest dwell. The staged route is kept until
       the prefetch after the next boundary replaces it.
   * - boundary B
     - The sample captured at B is the first of the new dwell and is read at
       B + 1 with the new route. The old dwell's sub-channels load for the last
       time at B, one edge more than needed, and close from B + 1 unless a path
       of the new dwell or the staged entry still uses them.
   * - epoch restart at E
     - Entry 0 is staged at E + 4 and its sub-channels load from E + 5. The cut
       dwell keeps its route register, so its sub-channels load through
       E + 32, and entry 0 starts at E + 32. A prefetch that completes just
       after E stages its own entry until E + 4 and opens that entry's
       sub-channels meanwhile.
   * - first swap
     - The plan becomes active at E + 1, and entry 0 opens its sub-channels
       from E + 5 as for a restart.
   * - last entry
     - No prefetch follows, so the staged route equals the running route and
       its sub-channels load until the next epoch.
   * - none route (24 to 31)
     - Opens nothing, in the route register and in the staged route alike.
   * - sample reset
     - The plan is inactive, the route register holds the none route and the
       staged route is 0, so every ingress gate is closed and the registers hold
       zero until a swap.
   * - ``ch_valid`` low
     - No effect on the enables. The registers load whatever the pins carry,
       and the router zeroes the sample of an invalid word as before.

The quarter registers change with the route register itself. At boundary B the
new route's quarter register loads from B + 1, which is the first edge that
reads the new dwell's samples, and a path on the none route loads none of its
four. Stage 2 selects the quarter register of the route that stage 1 used, so a
closed quarter register is never selected.

The router asserts in simulation that an open ingress gate has an active plan
and a route to its sub-channel in the route register or the staged route (the
testbench fails on the assertion), so a none route or an inactive plan opens no
gate. The gates' ``SCE`` pin is ``scan_en``, so every gate passes the clock in
shift, and capture follows the enables.

Delay line
----------

The delay-line macro holds 256 words and port A writes one word per cycle, at
the write pointer. Port B reads the word written D cycles earlier, for D from 1 to
255, so the two port addresses always differ. D = 0 is served by the bypass
register, and port B is then idle. The wrapper asserts that the A and B addresses
differ whenever both ports are enabled, because the macro has no conflict
handling and the kit's model would hide a collision by returning the old word.

A lane stages the next plan entry's descriptor (D, G, phase F and route valid)
and the fetched coefficient set. When it writes a marked word (edge 4 of the
boundary sample), it pushes the staged descriptor, the coefficient set and the
write address of that word into its boundary queue. The staging registers load
the following entry at that same edge, and the push takes the old value.

Each dwell keeps its programmed delay, with no clamp. For one lane,
let dwell j have its marked word written at edge w(j) and delay D(j). Its first
read is at S(j) = w(j) + D(j). At any read edge t the owner of the output is the
youngest dwell j with S(j) <= t. The owner outputs its word t - D(j) while that
word is older than the next dwell's marked word (t - D(j) < w(j+1)). Otherwise
the lane outputs a gap word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Word into the filter
   * - owned word
     - The word from the macro or the bypass, with its valid, marker and
       bank id.
   * - gap word (D rises)
     - Zero sample, marker and bank cleared, valid equal to the route valid of
       the queue head (the next pending dwell).
   * - no owner
     - Zero sample, valid low, marker cleared. This holds before the first dwell
       after a reset and after activation from no active plan.

When a younger dwell becomes owner while older queue entries have not started,
those entries are removed. Their markers never reach the output, so the whole
overtaken dwell is missing from the output, and the sticky flag ``dwell_dropped``
is set. A delay fall of k samples with k below the old dwell's length loses only
the last k samples of that dwell. A swap from an active plan acts as an ordinary boundary. Because an owner
only reads words at or after its marked word, no word written before a reset
is ever read.

The boundary queue holds each entry from the write of its marked word until a
younger dwell becomes owner. An entry that has not yet started satisfies
t - 254 <= w(j) <= t, a window of 255 edges, and marked words are written at
least 32 edges apart. At most 8 pending entries fit in that window (t, t - 32, up
to t - 224), and the owner adds one, so the queue holds 9 entries. An assertion in
the RTL checks that it does not overflow.

Filter
------

The filter computes, on I and on Q separately,

   y = sat10((c(0) x(n) + c(1) x(n-1) + ... + c(TAPS-1) x(n-TAPS+1) + 32) >>> 6)

where x(n) is the newest sample, the taps c(k) are signed 8-bit values read as
c(k) / 64 (range -2 to 1.984), ``>>>`` is an arithmetic shift and sat10 limits the
result to -512 to 511. A product is 18 bits and the sum fits in 20 bits for up to
5 taps (5 x 512 x 128 = 327,680 < 2^19). Tap 0 at 64 with the others at zero
passes the sample unchanged.

The active coefficient registers take the owner's coefficient set at the edge at
which the tap register takes the marked word. The lane knows that edge a cycle
ahead and registers a load strobe, duplicated for fanout, that reaches all
2 x ``TAPS`` x 8 coefficient flops and the guard counter. Older samples in the tap
line are not cleared, so the first ``TAPS`` - 1 outputs of a dwell mix the new
coefficients with samples of the previous dwell.

The guard counter is loaded with G when the marked sample reaches the output
stage. The marked output and the following G - 1 outputs carry zero data with
their valid unchanged. G = 0 zeroes nothing, and a new marker restarts the guard
with the new dwell's G. ``bf_flip[p]`` is high for one cycle with the marked
output, and ``bf_bank[p]`` takes the dwell's bank id at that edge and holds it.


Dwell schedule and epoch
========================

A boundary B is the edge at which ``bhs_ingress`` captures the first sample of a
dwell. The dwell unit's boundary register is high for the cycle after edge B. The
next boundary follows at B + L, where L is the entry's dwell length. An
entry with L < 32 runs for 32 cycles and sets the sticky flag ``short_dwell``
when it is staged.

Prefetch
--------

At each boundary the dwell unit reads the next entry of the active bank and the
lanes fetch its coefficient sets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - B + 1
     - Plan address register loaded with the next entry.
   * - B + 2
     - Plan macros read (low and high macro of the active bank together).
   * - B + 3
     - Plan read-data register loaded, through one 2:1 bank select.
   * - B + 4
     - Lane staging registers (D, G, F, route valid) and the dwell unit's staged
       L, bank id, routes and last flag loaded. The marked word of the sample
       captured at B is written at this edge and pushes the previous staged
       descriptor.
   * - B + 5
     - Coefficient macro input register loaded with the staged phase F.
       ``cfg_ready`` is low in the cycle that ends with this edge.
   * - B + 6
     - Coefficient macro read.
   * - B + 7
     - Staged coefficient set loaded.

There is no prefetch after an entry marked last or after entry 255. That dwell
runs until the next epoch starts a superframe, and its L is not used.

Epoch crossing
--------------

The reference domain samples ``tref_epoch`` at each ``clk_ref`` edge. An epoch
closer than 8 ``clk_ref`` cycles to the last accepted one is ignored, unless a
reference reset came between them. An accepted epoch at edge r loads the held
time register with ``tref_time`` and toggles the request flag at r.

In the sample domain the flag passes the two-stage synchronizer and two more
delay stages. The first stage loads at s1, the first ``clk_sample`` edge after r,
and the fourth at s1 + 3. The epoch event register is high for the cycle after
edge E = s1 + 4, and the epoch time is taken from the held time register at edge
E. The held time has been stable for at least four sample cycles by then, so this
is a qualified crossing. Because the first stage may resolve a flag change one
edge late, s1 is known to within one sample cycle.

Superframe start
----------------

At edge E + 1 the swap decision takes effect. If a swap is armed and the epoch
time is at or after T (48 bits, unsigned), the shadow bank becomes active and a
plan becomes active. A swap counts as armed here when its packet's last word was
accepted at edge E - 1 or earlier and no other swap packet was accepted at edge E.
A swap packet accepted at edge E replaces the armed swap, so that epoch fires no
swap and the new T is judged from the next epoch on.

If a plan is active, after the swap or before it, the superframe restarts. The
plan address register is loaded with entry 0 of the active bank at edge E + 1,
which overrides a prefetch load at that edge. Entry 0 is read at E + 2, its data
registered at E + 3 and staged at E + 4, its coefficient fetch loads the macro
input register at E + 5 (``cfg_ready`` low in the cycle ending there), and the
staged coefficient sets are loaded at E + 7. Prefetches whose address was loaded
at E or earlier complete, and entry 0 then replaces what they staged.

Ordinary boundaries due at edges E + 1 to E + 31 are not taken, and the first
boundary of the superframe is B = E + 32, whatever dwell was running. A boundary
due at edge E itself is taken. The dwell that is cut therefore lasts at least 32
cycles. Each slice starts its superframe at E + 32 of its synchronizer, so the
four slices start within one sample cycle of each other.

Accepted epochs are at least 8 ``clk_ref`` cycles apart, which is 51 sample
cycles at 128 MHz and 53 at 133 MHz, and at least 7 across a reference reset
(section Minimum reset lengths), which is 44 and 46. A second epoch therefore
cannot arrive before E + 32. If no plan is active and no swap fires, an epoch
only updates the last epoch time and the epoch count.


Configuration and status
========================

``bhs_config`` parses 32-bit packets from the ``cfg_*`` stream. A packet starts
with a header whose bits [31:24] hold the opcode and ends with ``cfg_last``. The
packet and status formats are given in the interface specification, sections
Configuration packets and Status packet. The behaviour is as follows.

* A write packet carries one plan entry or one coefficient set. Its words are
  held, and the write is issued only when ``cfg_last`` arrives on the expected
  last word. The last data word goes straight from ``cfg_data`` into the macro
  input register at the edge that accepts it, and the macro writes one edge
  later.
* A packet with ``cfg_last`` early, without ``cfg_last`` on its expected last
  word, or with an unknown opcode is bad. Nothing is written, the bad-packet
  counter increments once, and the parser resumes after the next ``cfg_last``,
  which may be on the word that made the packet bad.
* Plan writes go to the shadow bank only. A plan write whose header is accepted
  while a swap is armed is consumed without writing and counted as rejected.
* A swap packet arms a swap with time T, and a later one replaces T. After a swap
  fires, the old active bank becomes the shadow.
* ``cfg_ready`` is a register. It is low while the sample domain is in reset and
  in each cycle that ends with an edge at which a lane loads its coefficient macro
  input register with a fetch. The dwell unit announces those edges one cycle
  ahead, so a configuration write and a fetch do not reach a coefficient macro in
  the same cycle. Otherwise ``cfg_ready`` is high, and it never waits on
  ``sts_ready``.
* A status request sets a request bit. The status packet takes its snapshot in
  one cycle, at the edge at which its first word is loaded, and clears the sticky
  flags it captured. Requests merge only until the snapshot is taken. One later
  request is remembered and answered by a new packet with a new snapshot.

Counters and flags are in the sample domain and clear only with the sample reset.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 18 14 16

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Area each (um²)
     - Area (mm²)
   * - hop plan
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 784.48 x 118.78
     - 93,180
     - 0.373
   * - coefficients
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - 416.64 x 118.78
     - 49,488
     - 0.198
   * - delay line
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - 96,267
     - 0.385
   * - total, ``TAPS`` = 3 or 4
     -
     - 12
     -
     -
     - 0.956
   * - coefficients at ``TAPS`` = 5
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - 596.48 x 118.78
     - 70,850
     - 0.283
   * - total, ``TAPS`` = 5
     -
     - 12
     -
     -
     - 1.041

Sizes are from the kit's LEF views. The plan banks each use a low macro (entry
bits [63:0]) and a high macro ([127:64]) read in the same cycle. Each lane has one
coefficient macro (256 phases of ``TAPS`` x 8 bits) and one delay-line macro, port
A writing and port B reading, both on ``clk_sample``.

The wrappers ``bhs_sram_plan``, ``bhs_sram_coef`` and ``bhs_sram_delay`` tie the
BIST inputs inactive, ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones.
``bhs_sram_coef`` selects the 256x48 macro by a generate on ``TAPS``.

Read data leaves a macro 5.25 to 5.40 ns after its clock at the slow corner, so it
goes into a register placed beside the macro pins through at most one 2:1 select.
Everything else that the read decision needs is registered a cycle ahead. The
read budget is derived in section Timing budgets. The macro address, data and
enable inputs need up to 1.0 ns of hold at the slow corner against about 0.4 ns
of flop clock-to-output, so about 700 macro inputs take hold buffers. The cell
estimate below counts them.


Scan and clock gating
=====================

All flops are scan flops, the macro input registers and synchronizers included.
The RTL declares ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and
``scan_out[8:0]`` and ties ``scan_out`` low, and the flow builds the chains.
Chains 0 to 7 are on ``clk_sample`` and chain 8 is on ``clk_ref``. Chains are
built per clock domain, so no lockup latch is needed, and stitched by placement.
No chain ends on the first stage of a synchronizer. Shift runs at 25 MHz with
both clocks at 40 ns.

``scan_mode`` bypasses both reset synchronizers, so the tester controls the
resets. A functional reset of both domains is required after leaving
``scan_mode``. Shifting toggles the macro input registers, so the SRAM contents
are not kept across a scan test.

Clock gates are ``bhs_clock_gate`` instances, which wrap ``sg13g2_slgcp_1`` with
``GATE`` as the enable, ``SCE`` driven by ``scan_en``, ``CLK`` and ``GCLK``. They sit
on register groups that load rarely: the active coefficient registers, the
boundary-queue entries, the staging descriptors and staged coefficient sets, and
the configuration holding registers. The ingress registers and the router's
quarter registers have a gate for each sub-channel and for each path and
quarter, which open only for the routes in use (section Ingress and router clock
gates). The kit's cells are used only inside the
wrappers.

Scan controls
-------------

The tester moves ``scan_en`` and ``scan_mode`` only while both clocks are
stopped, at least one sample period after the last clock edge and at least one
sample period before the next. A capture edge can therefore follow the last
shift edge at the functional rate. Both controls must settle at every sink within
one sample period of their change at the pin (7.8125 ns, and 7.519 ns at
133 MHz), counted without the sinks' clock latency. ``scan_mode`` is held for the
whole test, but is held to the same bound because it selects the resets of every
flop through the reset bypass.

``scan_en`` reaches the ``SCE`` pin of every scan flop and clock gate, about
6,100 sinks. The flow builds its distribution in the placement repair stage,
before the clock tree, as a buffered tree at the library's fanout limit of 8.
The root buffer sits beside the south pin. Each level splits its sinks by place
into groups of equal count, halving along the longer side, and puts one buffer
at the centre of each group (moved out of a macro's keep-out where the centre
falls inside one). Five levels of buffers cover the sinks. Each buffer is then
sized from the leaves up to the smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16``
whose output and load pins stay under 0.3 ns of slew. The tree's cells and nets
are marked do-not-touch, so the later repairs and the timing ECO leave them as
built. ``scan_mode`` drives two reset-bypass multiplexers and gets a root buffer
only.


Floorplan
=========

The outline is fixed at RTL freeze from the first synthesis and does not change
afterwards, because macros, pins, grid and outline are frozen for the ECO. The
figures below are the first estimate, and the measured outline is entered in
section Results.

The flow takes the die of 2140.80 x 1436.40 um as a fixed input. It was derived
once from the scan netlist of run full_01 at 53% utilization and 1.5:1, with the
core width rounded to the 0.48 um site and its height to the 3.78 um row, and a
margin of 10.08 um (x) and 11.34 um (y) to the die edge. A later netlist is
placed in the same outline, and the utilization check reports the netlist's
utilization in it and fails when that moves more than one point from 53%.

Outline
-------

The core is a rectangle of 1.5:1, east-west, at 53% utilization. The utilization
counts the macros and the standard cells of the netlist at the floorplan, after
scan replacement and before the clock tree and repair, which add another 15 to
20% of cell area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - First estimate (``TAPS`` = 4)
   * - macro area
     - 0.956 mm²
   * - standard-cell area at the floorplan
     - 0.64 mm² (about 30,000 cells)
   * - core area, (0.956 + 0.64) / 0.53
     - 3.011 mm²
   * - core width, sqrt(1.5 x 3.011 mm²)
     - 2125 um
   * - core height, width / 1.5
     - 1417 um
   * - cell density outside the macros and their 20 um halos
     - 38% at the floorplan, about 45% after tree and repair
   * - cell count at ``TAPS`` = 4
     - see section Results

The cell count is estimated at 27,500 at ``TAPS`` = 3, 30,000 at ``TAPS`` = 4 and
36,500 at ``TAPS`` = 5. Most of it lies in the 2 x ``TAPS`` multipliers per path
(about 440 cells each) and in about 5,600 scan flops. The cell limit of 64,000 is
twice the customer's figure of about 32,000.

The south band sets a lower limit on the width. Two plan macros side by side with
the 160 um gap, their halos and the 300 um west column need
300 + 2 x 784.48 + 160 + 2 x 20 = 2069 um. At 1.5:1 and 53% that width is reached
when the standard cells fall below 0.557 mm², so a smaller netlist keeps the
2069 um width and a lower utilization.

Placement
---------

Macros keep a 20 um halo, so channels between macros are 40 um wide.

West column
   About 300 um wide. ``bhs_ingress`` sits beside the 481 west pins, which are
   ordered by sub-channel from north to south. The quarter selects sit next to
   their quarter of the edge, and the path selects where each lane begins.

Lanes
   Four lanes lie above the south band, path 0 to the north. In each lane the
   delay-line macro and, east of it, the coefficient macro sit at the top of the
   lane in R0, with their pins facing down into the lane's logic band. The band
   holds the delay-line control, ``bhs_coef_fetch`` and ``bhs_fir``. The path's
   output registers and its 30 east pins lie at the lane's east end. Along a lane
   the west column, the two macros and the channel take
   300 + 20 + 702.83 + 40 + 416.64 + 20 = 1499 um, which leaves about 626 um at
   the east end for filter logic and output registers.

South band
   The plan macros stand in two facing rows, bank 0 on the core edge mirrored (MX,
   pins up) and bank 1 above it in R0 (pins down). ``bhs_dwell``, ``bhs_config``
   and ``bhs_time_sync`` sit in the channel between the rows. A gap of about
   160 um between the two lower macros brings the south pins and the clock roots
   into that channel.

The stacked macros take 2 x 118.78 + 4 x 136.97 = 785 um of the 1417 um height.
The remaining 631 um, less halos, is shared between the south channel and the
four lane logic bands, whose heights the floorplan script sets from the
synthesized netlist.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
   * - west
     - ``ch_data`` (480), ``ch_valid``
     - 481
     - Metal3, 2.95 um over 1417 um
   * - east
     - ``bf_data`` (80), ``bf_valid`` (4), ``bf_flip`` (4), ``bf_bank`` (32),
       30 per path in its lane
     - 120
     - Metal3
   * - south
     - ``cfg_*`` (35), ``sts_*`` (35), ``tref_epoch``, ``tref_time`` (49),
       clocks and resets (4), ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out`` (20)
     - 143
     - Metal2 and Metal4, 2.24 um per layer in the 160 um gap
   * - north
     - none
     - 0
     -

Pins sit on layers whose preferred direction is across their edge (Metal3
horizontal at 0.42 um, Metal2 and Metal4 vertical at 0.48 um). The west pitch is
about seven Metal3 tracks. The 143 south pins average 1.12 um in the gap,
alternating between Metal2 and Metal4.


Clocking
========

The ``clk_sample`` tree has at most 3.0 ns of insertion delay and 0.6 ns of skew
at the slow corner over all sinks, the 16 macro clock pins included (four plan
macros, four coefficient macros and two pins on each delay-line macro). The
channelizer and the beamformer balance their trees to this slice's insertion
delay, so the cap is a system figure. The ECO cannot rebuild the tree, so the
base database must meet both caps.

The root is the ``clk_sample`` pin in the south gap, and the farthest sinks lie
about 2.5 mm away (Manhattan, to the north-west corner of the core). The tree
therefore has a designed trunk of strong buffers about 200 um apart, running up
the channel between the delay-line and coefficient macros to the middle of the
lanes and then out to each lane, routed with double width and double spacing.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Insertion budget, slow corner
     - ns
   * - port driver
     - 0.2
   * - trunk
     - 1.5
   * - leaf levels, fanout 8 or less
     - 0.6
   * - clock gate
     - 0.2
   * - total
     - 2.5
   * - reserve for routing, to the 3.0 ns cap
     - 0.5

Registers aim at 0.45 ns of skew, which leaves 0.15 ns of the 0.6 ns cap for
routing. The macro clock pins are balanced with the registers, with no useful
skew, because the SRAM read paths meet timing without it. Stock tree settings
reached 2.3 to 3.1 ns before routing on this floorplan, so the tree settings are
fixed in the scripts, and insertion and skew are measured on the routed design
by the project's clock check. The ``clk_ref`` tree is small and is held only to the
sign-off limits.

The tree builder splits a gated tree's sinks into halves by count, so one leaf
can take registers hundreds of microns apart. The flow therefore shares each
gated tree's registers out again among its leaf buffers by place, at most eight a
leaf, and moves each leaf buffer to the centre of its registers. A cluster goes to
the free leaf whose parent buffer is nearest, and the clusters farthest from any
parent choose first, so that no cluster is left hanging far from its parent.

Two more steps keep the register tree's sinks at one depth and its last wires
short. A register that the tree builder left on a branch net moves to the nearest
leaf below with room, or, where every leaf there is full, gets a leaf buffer of its
own, a copy of the nearest leaf on that leaf's input net. A last-level branch
buffer that lies more than 60 um from the centre of its leaves moves there (or to
the nearest free edge of a macro's keep-out). The tree builder places such a
buffer at a branch point that can lie across a lane's delay-line macro from its
leaves, and clock wires cannot cross the macro on Metal4, so each leaf wire went
round it.


The 40 ingress and router gates (section Ingress and router clock gates) are kept
off the tree builder's gate tree. There, with their registers' insertion counted,
they made the builder delay every register of the block by 0.3 ns to match them.
Instead the tree is built as if those registers were ungated, with the gates taken
off the clock net and their 800 registers put on it, so that the register tree keeps
the shape and depth of release 1.3. The registers then go back behind their gates,
and the tree buffers left without loads (137 in the trial) are removed, which takes
out the shared leaf and branch stages of the west column. Each gate's 20 registers
are shared among three leaf buffers (``sg13g2_buf_4``) at the centres of their
clusters, and the gate stands at the centre of its leaves. The gates' clock pins get
a tree of their own, built by halves like the rebuilt gated trees below (15
``sg13g2_buf_16``), which keeps the gates within about 0.15 ns of each other. Its root
is the tap. The tap's input moves to the branch net of the ungated tree, within
600 um, whose arrival best matches the target less the measured delay from the tap
to its registers, counting 0.2 ps per um of distance. The balance rounds move the tap
again while its latest gate is late by more than one balance buffer (0.12 ns) or early
by more than two, and otherwise give each early gate as many balance buffers as it is
early. The port registers must keep the mean arrival of release 1.3, to which the
neighbours balance, and 480 of the 863 of them are ingress registers. Their goal at
the tree stage is therefore set 0.04 ns behind the register mean. The tree stage
estimates clock wires at 2.49 ohm/um, while the router puts them on Metal4 at
0.63 ohm/um, and the tap's input wire is the block's longest clock wire at about 2 mm.
On the first routed trial these registers arrived 0.19 ns earlier than the tree stage
had estimated and the rest 0.04 ns later, which broke the skew cap (0.741 ns, run
power_02). The error follows the tap wire's length, so the tap is kept within 600 um
of the gates. On a routed trial of these settings the port registers' mean came within
0.025 ns of release 1.3's at every corner, with 0.575 ns of skew.

Three more gated trees are rebuilt as binary trees that halve their registers at the
median of their longer side, with a buffer at the centre of each part: the dwell
unit's plan read-data registers, which feed all four lanes and once had a leaf hung
1,400 um from its parent, and the four delay-line queue trees, whose spread of 0.42 ns
set both ends of the block's skew. The derivative rebuilds these and its plan store's
tree in the same way. A part of eight registers or fewer becomes a leaf, unless its
registers span more than 300 um (half perimeter of their box); then it becomes two
leaves side by side on the same net, so that the split adds no depth. One leaf of the
dwell tree without that limit reached 158.9 ps of clock slew against the 150 ps limit,
and a further level for such leaves made their registers 0.26 ns later (run power_03).

The tree builder can give one last-level branch buffer leaves on both sides of a lane's
delay-line macro, 703 um wide, and the step above then centres the buffer on one side.
The wires to the leaves on the other side go round the macro, and those leaves' sinks
came about 0.2 ns later after routing than the tree stage had estimated. Each SRAM's
clock pins therefore hang on a copy of the nearest leaf of the register tree whose
parent, where the script will centre it, has a path to the pins that crosses no macro
and lies on the pins' side of their own macro; the copy stands midway between the leaf
and the pins and is fed from the leaf's input net. Any other register-tree leaf whose
parent stands across a macro from it moves to the nearest last-level branch net whose
buffer has a clear path to it. In release 1.4's first closing runs lane 3's delay-line
macro, hung on such a leaf, arrived 0.29 ns later than in release 1.3 and left the
133 MHz round 0.04 ns short on the macro's read into the filter, and the write-address
registers on the leaf beside it set the skew at 0.589 ns (run power_03). The derivative
keeps release 1.3's rule, the nearest leaf, and moves no leaf.

The clock pins' slew limit of 150 ps holds at the typical corner, which the ECO stages'
slow and fast corners do not time. So each extraction of the 128 MHz ECO and of every
133 MHz round also reads the typical slew of every register and SRAM clock pin on the
stage's own extraction, in a session of its own (``flow/clock_slew_check.tcl``), and a
leaf with a pin over 140 ps starts a round. The round sizes up the leaf's driver; at the
family's largest size it gives the leaf the trunk's rule of double width and spacing,
which halves its wire's resistance and keeps the tree; a leaf that has the rule already
is split, a copy of its driver on the same input net taking the pins over the target.
Clock nets whose pins or cells a round changes are routed again. In ``bhs_slice`` one
leaf left by the routing stage, an ``sg13g2_buf_16`` with three of its eight registers
180 um from the rest, read 175.5 ps, with 660 ohm of wire to the far registers; with the
rule it reads 112.0 ps (run release_1_5).

Power
=====

Power is measured by sign-off on the workload run (``+test=workload``), in the ``func``
mode at the typical corner, with the activity of a zero-delay simulation of the final
netlist. Release 1.3 drew 76.12 mW at 128 MHz, 79.09 mW at 133 MHz, and 81.79 and
84.96 mW in the derivative. In ``bhs_slice`` the clock tree and its gates took
22.95 mW, the registers 22.80 mW, the SRAM macros 20.57 mW and the logic 9.81 mW (run
power_01). The four delay-line macros are written and read in every cycle, so their
20.39 mW is the function's own.

The largest part that the function does not need was the ingress and router: 17.34 mW
with their share of the clock tree, because their 800 data registers loaded in every
cycle while each path reads one of the 24 sub-channels in a dwell. Release 1.4 gates
them (section Ingress and router clock gates) and takes their part of the tree off the
shared leaf and branch stages (section Clocking). The ungated leaf buffers were the next
part (11.52 mW in 473 ``sg13g2_buf_16`` of 6.3 registers each). Smaller leaf buffers
saved 6 mW of clock power on a trial tree of the four-tap block but added 0.1 to 0.2 ns
of skew, so its leaves stay as they were (run power_02). The derivative, whose skew had
more room, takes leaves of ``sg13g2_buf_8`` (section Five-tap derivative, Clock budget).

Release 1.4 draws 67.59 mW in ``bhs_slice`` (-11.2%), 70.22 mW at 133 MHz (-11.2%),
70.13 mW in ``bhs_slice_t5`` (-14.3%) and 72.84 mW at 133 MHz (-14.3%) (run
release_1_4). By class, in ``bhs_slice``: ungated leaf buffers 8.95 mW (11.52),
branch and trunk buffers 10.41 mW (10.88), port registers 3.19 mW (5.85), pipeline and
other registers 14.79 mW (16.95), other logic 1.88 mW (2.93), while the buffers below
clock gates and the 40 new gates added 0.47 mW. In ``bhs_slice_t5`` the leaf buffers
draw 6.14 mW (12.68). The SRAM macros' 20.57 mW is unchanged.

Power grid
==========

The grid uses Metal1 followpin rails, Metal5 straps that cross the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and TopMetal1 straps, which are
the block's supply pins. TopMetal2 belongs to the chip and is not drawn. Signals
route on Metal1 to Metal5.

Static IR drop is at most 3% per rail, measured from the TopMetal1 pins, where
the chip's straps land. The strap pitch and width are derived in the grid
script from that budget, and the measured drop is entered in section Results.


Antennas
========

The antenna limit is the technology LEF's cumulative ratio of 200, metal area over
gate area summed up the layers. In the layout a driver's or a diode's diffusion
protects a gate only from the metal layer that joins it to the gate. The SRAM views
do not show the layout behind their pins, so ``check_antennas`` can pass a net across
a macro edge that breaks the rule, and an SRAM's own wire behind an address pin takes
41% of the limit before any routing is added.

Every SRAM input driven by logic therefore has an ``sg13g2_antennanp`` in the first
row outside the halo beside its pin, and every gate driven by an SRAM output has one
beside it. The routing stage places them after its last timing repair and before the
global route is closed, and each ECO round adds one wherever a new net reaches such a
pin or gate. A tie cell stands beside the one SRAM pin that it drives, and its output
diffusion (0.30 or 0.39 um²) protects that net as a diode does, so tied pins have no
diode of their own. ``repair_antennas`` then treats the rest of the block as before.

The own check ``make antenna-strict`` reads the final GDS with the kit's antenna deck,
changed at run time so that a diffusion counts on a layer only where that layer joins
it to the gate. It lists every gate over 200 with its instance and fails on a ratio
above 220. A ratio from 200 to 220 may stand, and is listed.


Library of record
=================

Synthesis, placement, the clock tree, routing, the ECO rounds, the own checks, sign-off
and the hand-off views read one library: the IHP SG13G2 kit's standard cells (Liberty
revision 0.1.4 with its technology LEF, cell LEF, GDS and CDL netlist) and the kit's views
of the three SRAM masters. The block is timed at three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Role
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - slow_1p08V_125C
     - setup and hold
     - slow_1p08V_125C
     - slow_1p08V_125C
     - nominal x 1.12
   * - typ_1p20V_25C
     - power, clock slew
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
   * - fast_1p32V_m40C
     - hold
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - nominal x 0.88

The kit characterizes the SRAMs at 1.32 V and -55 C for its fast corner and has no
view at -40 C, so the macros are timed with the -55 C view at the fast corner, where
only hold is at stake. Hold at the macro pins keeps at least +0.080 ns at 128 MHz and
+0.078 ns at 133 MHz on that view (run kitlib_01), against +0.018 ns at the block's
worst hold endpoint. The cell libraries of revision 0.1.4 give many input pins a capacitance range,
whose upper bound the timer uses on late paths and whose lower bound on early ones.

Timing budgets
==============

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and hold, and
at the fast corner for hold, with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - setup uncertainty
     - 0.234 ns on ``clk_sample`` (3% of 7.8125 ns, kept at 7.519 ns), 1.5 ns on
       ``clk_ref``, 1.2 ns in shift mode
   * - hold uncertainty
     - 50 ps
   * - on-chip variation
     - 5% early and 5% late derates on cells and nets
   * - crossings ``clk_ref`` to ``clk_sample``
     - ``set_max_delay -ignore_clock_latency`` at one sample period, with
       ``set_false_path -hold``
   * - ``scan_en`` and ``scan_mode`` (flow only)
     - ``set_max_delay -ignore_clock_latency`` at one sample period from the
       pins, with input delays of 0 (max) and one sample period (min), as in
       section Scan controls. Sign-off holds both pins by case analysis.

Port budgets
------------

A port budget is the share of the port clock's period that the outside world
uses, counted from the mean clock arrival at the registers, because the
channelizer and beamformer balance their trees to this slice.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share
     - Outside at 7.8125 ns
     - Inside at 7.8125 ns
     - Inside at 7.519 ns
   * - ``ch_*`` in
     - ``clk_sample``
     - 45%
     - 3.516 ns
     - 4.297 ns
     - 4.135 ns
   * - ``bf_*`` out
     - ``clk_sample``
     - 40%
     - 3.125 ns
     - 4.688 ns
     - 4.511 ns
   * - ``cfg_*``, ``sts_*`` in and out
     - ``clk_sample``
     - 50%
     - 3.906 ns
     - 3.906 ns
     - 3.760 ns
   * - ``tref_*`` in
     - ``clk_ref``
     - 40%
     - 20 ns
     - 30 ns
     - 30 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 50%
     - 20 ns in shift
     - 20 ns in shift
     - 20 ns in shift

The inside time still has to hold the setup uncertainty and the wire from the
pin. The configuration budgets each way leave no room for logic between a
configuration input and ``cfg_ready``, so ``cfg_ready`` is a register output.

SRAM read
---------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Read path, slow corner
     - 7.8125 ns
     - 7.519 ns
   * - access time with 5% late derate, 5.40 x 1.05
     - 5.670
     - 5.670
   * - setup of the scan flop (``sg13g2_sdfrbp_1``, 0.1 ns slews)
     - 0.350
     - 0.350
   * - setup uncertainty
     - 0.234
     - 0.234
   * - left for the 2:1 select, wire and skew
     - 1.558
     - 1.265

The setup time is read from the kit's slow Liberty view. About 1.5 ns at
128 MHz and 1.2 ns at 133 MHz remain, which is why the macro clocks need no
useful skew and why the read register must sit beside the pins.


Timing ECO to 133 MHz
=====================

The 133 MHz revision starts from the signed-off 128 MHz database, whose RTL and flow
stay as they are. Each ECO round is a script in ``eco/`` that reads the routed
database of the round before it, times it at 7.519 ns on its own extraction at the
slow and fast corners, repairs it, routes the changed nets again and writes its own
database with fill. A round may resize, buffer and move standard cells. Macros, pins,
pin order, power grid and outline stay as they are, and all rounds together touch at
most 3% of the base's instances, each counted once.

The ports keep their shares of the period and the setup uncertainty stays at
0.234 ns. Because a new net has no extracted wire until it is routed, setup is
repaired by sizing and pin swaps alone and hold by delay cells beside their loads.
Every cell that a round does not change is locked during legalisation. Clock-tree
cells may be resized only while the tree stays within its caps of section Clocking.

Round 1 sizes cells and swaps pins on the failing paths, adds hold delay cells, routes
the changed nets again, and then reads slack, slew and capacitance on its own
extraction, repairing and rerouting again up to three times until nothing misses. It
reads the constraints again after each extraction, so that its port budgets count from
the reference register that sign-off picks on extracted wires; its fast-corner hold
target in ``eco/settings.tcl`` keeps 0.051 ns above zero. In release 1.5 the round
resized 62 cells, moved 44 and added 12, 74 of 45,296 cells (0.163%), and
``bhs_slice_133`` signed off with +0.015 ns of setup and +0.075 ns of fast-corner hold
(run release_1_5).


Five-tap derivative
===================

``bhs_slice_t5`` is the block built with ``TAPS`` = 5. Its RTL, flow scripts and ECO
scripts are those of ``bhs_slice`` (two scripts with a patch, see Build), and its
ports, pin edges and pin order are the same. It takes the same way to sign-off, at
128 MHz on its routed database and at 133 MHz after a timing ECO under the same rules.
The four-tap block stays as released.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - cell name in every view
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - coefficient macro
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um, 32 bits used
     - RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x 118.78 um, 40 of 48 bits used
   * - coefficient write packet
     - header and one data word
     - header and two data words, written once both have arrived
   * - status word 0, bits 15:8
     - 0
     - 5
   * - filter per path
     - 8 multipliers, 4 products summed in 20 bits
     - 10 multipliers, 5 products summed in 21 bits
   * - latency, west pins to east pins
     - 8 + D cycles
     - 8 + D cycles
   * - logic cells at synthesis
     - 31,926 (estimate 30,000)
     - 37,774 (estimate 36,500, limit 73,000)
   * - macro area
     - 0.956 mm²
     - 1.041 mm²
   * - die
     - 2140.80 x 1436.40 um
     - 2253.60 x 1512.00 um
   * - core
     - 2120.64 x 1413.72 um
     - 2233.44 x 1489.32 um

Bits 47:40 of each coefficient word are written as zero and their read data is not
used. The sum before rounding is 21 bits wide (18-bit products and three bits of
growth), and the filter rounds, shifts by 6 and saturates to 10 bits as at four taps.
A coefficient write in the four-tap format is a bad packet in the derivative (see the
interface specification, section Packet checks), and the filter length in status word 0
lets a host tell the two formats apart.

Build
-----

The define ``BHS_TAPS`` sets ``TAPS`` and ``BHS_T5`` gives the top module its name, so
the synthesized netlist, the database, the DEF, the GDS top cell and the hand-off views
all carry ``bhs_slice_t5``. ``make VARIANT=t5`` builds the derivative into
``build/t5``. Its stages run the released stage and ECO scripts through
``flow/variant.tcl``, which reads ``flow/t5/settings.tcl`` after ``flow/settings.tcl``
(and a file of the same name in ``eco/t5`` after ``eco/settings.tcl``, where there is
one), and links ``bhs_slice_t5``. Where the derivative needs other code, its folder holds
a patch on the released script, which make applies to a copy in ``build/t5/patched``
and the derivative runs in place of the released script. There are two. Placement
repair buffers the coefficient macros' distant read-data pins (``flow/t5/repair.patch``,
see Coefficient read data). The tree script hangs the SRAM clock pins only on leaves of
the register tree (run t5_tree_01, ``flow/t5/cts.patch``). Rebuilding gated trees by
halves and moving late clock gates up the tree began in the derivative and are now in
the four-tap tree script, which the derivative's settings point at its plan store (see
Clock budget). The
routed-database ECO of the flow and of the 133 MHz rounds looks cells and nets up
through the timer, since the database does not find an escaped name, and reads the
constraints again after each extraction, so that its port budgets count from the
reference register that sign-off picks on extracted wires. The 133 MHz round reads slack,
slew and capacitance on its own extraction after it reroutes and repairs what misses before
it writes the database. These three are in the shared scripts, so both blocks run
them. Release 1.4 changed the shared RTL, the four-tap tree script and its settings, so
a change made for the derivative may now rebuild the four-tap stages, and run
release_1_4 is the reference for the MD5 sums of both blocks. The derivative's test cases lie in
``tests/cases/t5``.

Synthesis maps the derivative's logic at 7.519 ns, the period that its frozen netlist
must reach after the ECO (run t5_synth_01). The netlist was judged on a placed and
repaired run at 7.519 ns at the slow corner, with scan flops, clock gates, derates and
uncertainty (run t5_place_01). The five-input sum kept +1.80 ns there, so it gets no
register stage, and every class of path had positive slack. The worst was the
delay-line read into the tap registers (+0.10 ns), the path that the four-tap block's
ECO round also closed. The netlist was frozen as synthesized.

Outline
-------

The outline follows the four-tap block's rule from the derivative's scan netlist: its
721,104 um² of cells and 1,041,188 um² of macros at 53% give a core of 3.325 mm², and
at 1.5:1 a width of 2233.44 um (to the 0.48 um site) and a height of 1489.32 um (to the
3.78 um row). With the same margins of 10.08 um and 11.34 um the die is
2253.60 x 1512.00 um (3.407 mm²), and the utilization at the floorplan is 52.98%. The
floorplan places the macros as in ``bhs_slice``: lanes with path 0 to the north, the
delay-line macro west of the coefficient macro at the top of each lane, the plan macros
in the south band, and the pins in the same order on the same edges
(``doc/pin_order_t5.csv``).

Coefficient read data
---------------------

The 48-bit coefficient macro is 180 um wider than the four-tap one, and its 40 used
read-data pins spread over 596 um of its south edge (x = 1147 to 1743 um), while each
lane's staging registers sit west of the pins' middle. On the first pass's placed and
repaired database (run t5_full_01), the distance from each pin to its load was:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Path
     - staging registers, mean x (um)
     - pin to load, mean and farthest (um)
     - placed estimate, worst (fF)
     - routed, worst (fF)
   * - 0
     - 1320
     - 99, 234
     - 44.35
     - 53.55
   * - 1
     - 1304
     - 97, 223
     - 41.52
     - 62.84
   * - 2
     - 1218
     - 172, 288
     - 53.68
     - 70.37
   * - 3
     - 1349
     - 63, 171
     - 33.43
     - 35.13

Path 2's staging registers lie about 230 um west of the pins' middle, against 96 to
141 um in the other lanes, so its pins reach farthest. Placement repair put a wire
buffer on each of these nets as far from the pin as its estimate allowed, and the
routed wire at the slow corner, scaled as sign-off scales it, read 1.31 times that
estimate, over the macro's limit of 64 fF. In the derivative, placement repair puts a
sg13g2_buf_4 just outside the macro's halo on each read-data pin whose farthest load
lies more than 60 um away, and holds it there against later repair
(``flow/t5/repair.patch``). The coefficient read path has about 2 ns of setup slack,
so the buffer costs nothing that matters. ``make macro-outputs`` lists the worst three
pins of each macro type on the placed database and on the final one and fails where a
pin keeps less than 5% of its limit. On the signed-off layouts of both revisions the
worst coefficient read-data pin carries 13.62 fF and the worst SRAM output of any kind
19.76 fF (run release_1_2).

Clock budget
------------

The caps are those of section Clocking, 3.0 ns of insertion and 0.6 ns of skew over all
sinks at the slow corner. The derivative aims at 2.8 ns and 0.55 ns. The budget below
starts from the four-tap block's measured arrivals on its signed-off layout, stage by
stage along its latest register path, by ``scripts/clock_stages.tcl`` at the slow corner
without derates. The trial column is the released tree script in the derivative's
outline (run t5_tree_01), and the last column the derivative's own tree on its routed
trial (run t5_close_01).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage, slow corner
     - ``bhs_slice`` measured (ns)
     - ``bhs_slice_t5`` budget (ns)
     - released tree, trial (ns)
     - ``bhs_slice_t5`` tree (ns)
   * - port driver and trunk to the hub (five sg13g2_buf_16, three in the derivative)
     - 0.583
     - 0.60
     - 0.575
     - 0.389
   * - root of the register tree at the hub
     - 0.212
     - 0.21
     - 0.211
     - 0.211
   * - lane branches, levels 1 to 4
     - 1.404
     - 1.40
     - 1.269
     - 1.281
   * - last branch levels
     - 0.474
     - 0.35
     - 0.483
     - 0.528
   * - leaf
     - 0.260
     - 0.20
     - 0.259
     - 0.223
   * - latest register without a clock gate
     - 2.933
     - 2.76
     - 2.797
     - 2.632
   * - clock gate (sg13g2_slgcp_1)
     - 0.270
     - 0.27
     - 0.213
     - 0.217
   * - gated tree below the gate
     - 0.967
     - 0.95
     - 1.252
     - 0.755
   * - latest register behind a clock gate
     - 2.763
     - 2.76
     - 2.988
     - 2.672

The four-tap block's latest register hangs on a leaf below a lane 3 delay-line macro,
whose last branch wire goes round the macro, so the budget takes 0.18 ns out of its last
branch levels and leaf. In the released tree script the derivative's latest registers
were the plan store's write-data registers, 128 flops in one row of the south channel,
1,484 um long, whose gated tree took 1.25 ns. The derivative's tree script differs in
three ways. The trunk steps 400 um, since a sg13g2_buf_16 stage costs 0.12 ns whatever
the length of its double-width wire at these distances. The plan store's write-data
tree is rebuilt as a binary tree that halves the registers at the median of their
longer side, with a buffer at the centre of each part. A clock gate whose registers
arrive later than the ungated registers' mean by more than half a balance step moves up
the tree by one buffer a round, just as an early gate gets a buffer in front of it. The
routed trial then read 2.672 ns of insertion and 0.430 ns of skew over all sinks, the
16 SRAM clock pins among them (2.303 to 2.566 ns).

Release 1.4 carries the four-tap block's tree changes into the derivative through the
shared script (section Clocking), with three settings of its own: leaves of
``sg13g2_buf_8`` in place of the builder's ``sg13g2_buf_16``, the dwell unit's plan
tree left to the tree builder, and the ingress
and router registers' goal 0.05 ns ahead of the register mean, where release 1.3's tree
had them. The smaller leaves took 6.5 mW off the derivative's workload power; the
four-tap block keeps ``sg13g2_buf_16`` leaves, since its skew has no room for the 0.1 to
0.2 ns that they added there (run power_02). Built by halves on the derivative's
placement, the dwell tree spread its own registers over 0.58 ns and one leaf spanned
546 um, at 171.8 ps of clock slew (run power_03). The derivative's routed-database
ECO stage takes up to four rounds, since its second round once rerouted a path from
+0.128 to -0.029 ns.

First full pass
---------------

The derivative's first pass (run t5_full_01) was not signed off. Both revisions met
timing at every corner, the clock caps, the IR-drop limit, DRC and LVS. Sign-off failed
only its capacitance check, on two read-data outputs of the path 2 coefficient macro
(worst 70.37 fF against the macro's limit of 64 fF), which the flow did not buffer at
the pin, and at 133 MHz on one register output that the ECO round routed again. Both
are fixed at their cause in the signed-off revisions below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 128 MHz
     - 133 MHz, ECO round 1
   * - setup slack, slow corner
     - +0.106 ns
     - +0.024 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.081 ns
   * - clock insertion and skew, slow corner
     - 2.991 ns, 0.551 ns
     - 2.982 ns, 0.541 ns
   * - utilization at the floorplan, final
     - 52.98%, 58.48%
     - 52.98%, 58.48%
   * - power on the workload run
     - 82.00 mW
     - 85.18 mW
   * - instances touched by the ECO
     -
     - 35 of 50,407 (0.069%)

Signed-off revisions
--------------------

Release 1.4 (run release_1_4) built both revisions from a clean clone with the power
recovery. Each passed every check of sign-off with the release bars on its own
recorded figures, and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 128 MHz
     - 133 MHz, ECO round 1
   * - setup slack, slow corner
     - +0.158 ns (plan macro read)
     - +0.081 ns (delay-line read into a filter tap)
   * - hold slack, fast corner
     - +0.040 ns (filter product into a coefficient register's scan input)
     - +0.050 ns (coefficient macro address)
   * - clock insertion and skew, slow corner
     - 2.738 ns, 0.557 ns
     - 2.734 ns, 0.553 ns
   * - worst SRAM output, slow corner
     - 45.37 fF (plan macro), 16.39 fF (coefficient macro)
     - 48.43 fF (plan macro), 16.39 fF (coefficient macro)
   * - worst cell output capacitance, slow corner
     - 295.6 fF against 300 fF
     - 295.6 fF against 300 fF
   * - utilization at the floorplan, final
     - 53.13%, 59.10%
     - 53.13%, 59.12%
   * - power on the workload run
     - 70.13 mW
     - 72.84 mW
   * - static IR drop, VDD
     - 0.075% (0.90 mV)
     - 0.078% (0.94 mV)
   * - instances touched by the ECO
     -
     - 0.138% (71 of 51,586)

Hand-off views
==============

``make views`` writes the views of each revision from its signed-off database into
``build/views/128`` and ``build/views/133`` (``build/t5/views`` for the derivative):
the GDS, an abstract LEF, the netlist with and without supply pins, SPEF at three
corners, the SDC of each mode as the timer writes it, and the timing models. Every file
carries the revision's cell name. The parasitics are extracted once with the kit's
rules and scaled by 1.12, 1.0 and 0.88 for the slow, typical and fast corners, as
sign-off scales them.

Timing models
-------------

Each revision has a late and an early Liberty model for each corner and mode, twelve in
all (``bhs_slice_slow_func_late.lib``, ``bhs_slice_slow_func_early.lib`` and so on, with
``typical`` and ``fast``, and ``shift`` for the 25 MHz scan mode). A model is written by
``scripts/views_model.tcl`` in a session of its own, with one corner loaded. The session
reads the database, that corner's SPEF and the kit's cell and SRAM Liberty, and sign-off's
constraints of the mode without the ports' drivers and loads, with sign-off's derates
(0.95 early and 1.05 late on cells and nets) and propagated clocks. The script measures
every arc on the flat netlist at every point of its table, one timing update a point,
and writes the tables itself. OpenSTA's ``write_timing_model`` is not used, because it
sets the derates aside while it measures and gives each output a single clock-to-output
arc.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Arc
     - Timing type
     - Value at each table point
   * - setup at an input
     - ``setup_rising``
     - the worst, over every register and SRAM pin that the port reaches, of the late
       data delay from the port less the early latency of the capturing clock plus the
       setup time
   * - hold at an input
     - ``hold_rising``
     - the worst of the late capture latency less the early data delay plus the hold
       time
   * - reset inputs
     - ``setup_rising`` and ``recovery_rising`` against ``clk_sample`` and ``clk_ref``
     - the late delay from the port plus the setup or recovery time, without the clock
       latency, as the bound of one sample period in the constraints takes it
   * - clock to output
     - ``rising_edge``
     - from the clock edge at the clock port to the port, with the latest (late model)
       or earliest (early model) clock latency, clock-to-Q and data path
   * - output transition
     - with the clock to output
     - the port's slew on the same path
   * - clock pins
     - ``min_clock_tree_path``, ``max_clock_tree_path``
     - the earliest early and the latest late latency of any register

Check tables are indexed by the clock's transition at its port (0.0186, 0.0966, 0.174
and 0.3294 ns) and the data transition at the input (0.0186 to 1.263 ns in six steps).
Delay tables are indexed by the clock's transition and the load outside the block at the
output (0.001 to 0.3 pF in nine steps, with 0.005 and 0.0117 pF added to the kit's
seven, since the delay bends at small loads). With parasitics on a net, the timer takes a
port's ``set_load`` as the net's whole capacitance, so the script sets each output's
load to the table's value plus the capacitance of the port's own net (19.8 fF at
``sts_data[2]``, for example). An input's capacitance is its net's wire and pin
capacitance at that corner. An output's ``max_capacitance`` is 0.3 pF less its own net.
Each input is measured by a path search at the first table point. A port with a single
check then follows its own slack through the other points of the table, and at the other
clock transitions also the shift of its input's arrival, which is the same for every port
on that clock. A port that reaches more than one check or a path delay bound is searched
at every point.

The late and early models hold the same arcs and differ only in the clock-to-output and
output transition tables, so the timer pairs them. A chip reads them for each corner with
``read_liberty -corner CORNER -max`` on the late model and ``-min`` on the early one. The
arcs already hold the block's own 5% variation, so the chip sets the cell-delay derate of
the block's instance to 1.0 (``set_timing_derate -early -cell_delay 1.0`` and ``-late``,
naming the instance). The chip also applies the block's reset bound and the
``clk_ref`` to ``clk_sample`` bound at the ports, as in the block's constraints, since the
reset arcs hold only the delay and margin inside the block.

The models leave out the block's internal paths, the clock reconvergence between the
chip's clock tree and the block's, the clock uncertainty (the chip applies its own), and
power. A bound that ends at a pin without a timing arc onwards has no capture clock and
no arc (each reset at the bypass multiplexer that ``func`` mode turns off, and
``rst_sample_n`` at ten antenna diodes in ``shift`` mode, eleven in the derivative).

Comparison and read-back
------------------------

``make views-compare`` times each revision's late and early models, read with ``-max``
and ``-min``, in a wrapper with the block's ports, beside the flat netlist with its SPEF
and the kit's Liberty, at every corner and in both modes. Both sides read sign-off's
constraints of the mode at the revision's period, and the model's instance has its
cell-delay derates at 1.0. Each port is compared, rise and fall apart, at three points
of the index ranges (0.0186 ns and 0.001 pF, 0.45 ns and 0.085 pF, 1.263 ns and 0.3 pF)
and at the constraints' drivers and loads. On the netlist side each output's own net is
added to the load, as in the models. A figure is the setup or hold requirement at
an input or the late or early clock-to-output time at an output, and a difference over
20 ps fails, as does a port, check, clock or line that cannot be compared.
``make views-compare-selftest`` runs it on six bad inputs.

``make views-readback`` reads each view back against what it came from: the LEF pins
(name, direction, use, layer, shape and edge) against the final DEF and the pin order
table, the Liberty pins and buses of all twelve models against the netlist ports, every
SPEF net against the netlist nets and each corner's capacitance scale, and each mode's
SDC against sign-off's constraints, both evaluated with the timing commands recorded.
``make views-readback-selftest`` plants one fault in each part.


Verification
============

The self-checking testbench ``bhs_slice_tb`` is written from this specification
and the interface specification, and compares the block against the reference
model cycle by cycle at ``bf_*``, ``cfg_ready`` and ``sts_*``. Outputs are judged
only from edge q + 1 of the first sample reset. The rules it needs are these.

* Clocks are ``clk_sample`` at the case's period (7.8125 ns, or 7.519 ns for the
  ECO set) and ``clk_ref`` at 50 ns. A fixed phase cannot keep every
  ``clk_ref`` edge 1 ns away from the sample edges (at 7.8125 ns the edges fall
  on five phases 1.5625 ns apart), so the rule holds for every ``clk_ref`` edge
  that samples ``tref_epoch`` high and for every reset transition, against both
  clocks. Then s1 is known and the model can follow the synchronizer.
* Throughput is the lowest, over the four paths, of valid output samples per
  cycle over a window of at least 8 dwell boundaries, with ``ch_valid`` high and
  all routes below 24. It must be 1.0.
* Latency is the number of edges from the capture of a sample at the west pins
  to the launch of its result on ``bf_data``, measured with D = 0 and tap 0 at
  unity. It is 8, against the limit of 11.
* Resets are applied at their minimum lengths, each alone and both together, in
  mid-traffic, from a random start state and in each cycle of an epoch transfer,
  with an access in the first cycle after each reset ends.
* The RTL asserts that the boundary queue holds at most 9 entries, that the
  delay-line port addresses differ whenever both ports are enabled, and that a
  configuration write and a fetch do not load a coefficient macro input register
  in the same cycle, and that an open ingress gate has an active plan and a route
  to its sub-channel. A failed assertion fails the run.
* The run ``gating`` exercises the ingress and router gates with a different
  value on every sub-channel in every cycle: 32-cycle dwells that move every path
  to a sub-channel and quarter that was closed through the dwell before, epochs
  at offsets 0, 1, 16 and 31 of such a dwell, four paths on one sub-channel, none
  routes between routed dwells, ``ch_valid`` low before, at and after boundaries,
  and a sample reset in a dwell followed by a new plan. A gate that closes early
  shows as a wrong sample at the east pins. A gate that opens when it need not
  changes no port and is caught only by the assertion above.
* The run ``status`` holds a status packet with ``sts_ready`` low while a second
  request waits, and releases it so that the waiting snapshot falls 0, 1 or 2
  edges after a bad packet or a rejected plan write is counted. Word 3 must show
  the count at 1 and 2 edges, and not at 0 (interface specification, section
  Requests that meet).

The port-level timing that the model follows is given in the interface
specification, section Timing at the ports, and the outcomes of requests that meet
in its section Requests that meet.

The same testbench and runs test ``bhs_slice_t5``, built with ``BHS_TAPS`` = 5 and
``BHS_T5``, against cases that the model writes at five taps into ``tests/cases/t5``.
These add a set with only tap 4 non-zero, tap 0 at unity, five large taps at both
rails, a sum beyond 18 bits, a coefficient switch on the marked sample, a set that is
written only with its last word, and two coefficient writes in the four-tap format,
which must write nothing and raise ``bad_packets``. Word 0 of every status reply is
compared whole, so the filter length field is checked in each.


Results
=======

Rows are filled from the runs named, and no row holds a figure before its run.
Figures that rest on an SRAM model with only a typical view are marked as
estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 24 16 24

   * - Quantity
     - Target or estimate
     - Measured
     - Run
   * - cell count at ``TAPS`` = 3
     - 27,500 (estimate)
     - 26,975 logic cells
     - synth_01
   * - cell count at ``TAPS`` = 4
     - 30,000 (estimate), at most 64,000
     - 31,926 logic cells (chosen)
     - synth_01
   * - cell count at ``TAPS`` = 5
     - 36,500 (estimate)
     - 36,660 logic cells
     - synth_01
   * - standard-cell area at the floorplan
     - 0.64 mm² (estimate)
     - 0.633 mm², flops at their scan twins' area
     - place_03
   * - core outline (width x height)
     - 2125 x 1417 um (estimate)
     - 2120.64 x 1413.72 um core, 2140.80 x 1436.40 um die
     - place_03
   * - utilization at the floorplan
     - 53%
     - 53.19% with the clock gates of release 1.4 (53.00% before)
     - release_1_4 (place_03 before), utilization check
   * - ``clk_sample`` insertion delay, slow corner
     - 2.5 ns budget, at most 3.0 ns
     - 2.844 ns routed and extracted (2.508 ns mean); 2.829 ns at 133 MHz
     - release_1_5, clock check
   * - ``clk_sample`` skew, slow corner
     - 0.45 ns aim, at most 0.6 ns
     - 0.533 ns over all sinks, routed and extracted; 0.521 ns at 133 MHz
     - release_1_5, clock check
   * - ``scan_en`` settling, slow corner
     - one sample period
     - 2.631 ns (+4.656 ns of slack); ``scan_mode`` 4.115 ns through the reset tree;
       at 133 MHz 2.579 ns (+4.420 ns)
     - release_1_5, scan control check
   * - setup slack of the SRAM read paths, 7.8125 ns
     - about 1.5 ns
     - +0.212 ns on the platform's copy of the library (full_06); on the kit's library
       the delay-line read into the FIR tap registers keeps +0.166 ns at 7.8125 ns and
       is the worst path at 7.519 ns (+0.016 ns)
     - full_06 and kitlib_01, sign-off
   * - setup slack, routed, 7.8125 ns and 7.519 ns
     - 0 ns or better
     - +0.168 ns at 7.8125 ns; +0.015 ns at 7.519 ns after ECO round 1
     - release_1_5, sign-off
   * - hold slack, routed, slow and fast corners
     - 0 ns or better
     - +0.160 ns slow, +0.109 ns typical, +0.068 ns fast; at 133 MHz +0.168, +0.114
       and +0.075 ns
     - release_1_5, sign-off
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.099% at 67.63 mW; at 133 MHz 0.102% at 70.28 mW
     - release_1_5, sign-off
   * - antenna ratio of any gate, strict reading of the GDS
     - at most 200, up to 220 may stand
     - none over 200 in ``bhs_slice``, ``bhs_slice_133`` and ``bhs_slice_t5_133``; 204 at
       two gates of ``bhs_slice_t5``
     - release_1_5, strict antenna check
   * - die area
     - at most 3,075,050 um²
     - 3,075,045 um²
     - full_06, sign-off
   * - scan chain lengths, chains 0 to 8
     -
     - 8 x 749 on ``clk_sample``, 54 on ``clk_ref``
     - full_06, scan shift check
   * - throughput, samples per cycle per path
     - 1.0
     - 1.0
     - full_06, sign-off bench (+test=workload)
   * - latency at D = 0, cycles
     - 8, at most 11
     - 8
     - full_06, sign-off bench (+test=workload)
   * - instances touched by the 133 MHz ECO
     - at most 3%
     - 0.163% (74 of 45,296 cells: 12 added, 62 resized, 44 moved, each counted once)
     - release_1_5, ECO touch check
