=======================
bhs_slice design review
=======================

Each fault that the reviews of the plan showed with a worked case is listed below,
with its severity, the fix now in the specification (or the reason for none) and
the test or run that covers it. Rows S1 to S6 come from the second review, and
their fixes replaced parts of the first. Rows D1 to D4 come from the review of the
five-tap derivative ``bhs_slice_t5``, and rows P1 to P4 from the review of the
power recovery (section Ingress and router clock gates of the specification).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - D = 255 read the word written at edge 4 at edge 5 + D = 260, when port A
       writes the same address. The two-port macro has no conflict handling, and
       the kit's model returns the old word, so simulation passed.
     - serious
     - Port B reads D cycles after the write for D from 1 to 255, and D = 0
       comes from a bypass register through the 2:1 select. Latency is 8 + D.
       The wrapper asserts that the port addresses differ.
     - testbench run +test=delays (D = 0 and 255), wrapper assertion,
       gate-level testbench run
   * - R2
     - 32-cycle dwells with D going from 100 to 0. The clamp
       D_next >= D - L + 32 held D at 100 for every later dwell, so latency was
       108 cycles against 11.
     - serious
     - The fetched coefficient set travels in the queue entry, so an output
       dwell can be short. Each dwell now keeps its programmed delay (see S4).
     - testbench run +test=workload (latency per dwell), testbench run
       +test=delays (falls of L - 1 at L = 32)
   * - R3
     - Epoch in dwell 2 of 4. The next descriptor was already in the queue,
       entry 0's marker popped it, and every later dwell used the previous
       entry's D, F and G.
     - serious
     - Descriptors wait in per-lane staging registers and are pushed when the
       marked word is written. The restart reads entry 0 at E + 1 and stages it
       at E + 4, long before the first boundary at E + 32.
     - testbench run +test=epochs (epoch in dwell 2 of 4, one cycle before and
       after the last dwell starts)
   * - R4
     - L = 32 with D going from 0 to 40. The gap re-read the previous marked
       word, pulsed ``bf_flip`` with the old bank 32 cycles early and restarted
       the guard. Pre-reset words and the first-activation gap did the same
       with valid high.
     - serious
     - Gap words are zero with marker and bank cleared and carry the route valid
       of the queue head. Before the first owner every read is zero with valid
       low. An owner reads only words at or after its marked word, so no
       pre-reset word is read.
     - testbench run +test=delays (gaps of 0 to 255), testbench run
       +test=resets
   * - R5
     - Taps scaled by 1/128 cannot express unity. Taps [127, 0, 0, 0] turned
       511 into 507, so a pure integer delay changed its samples.
     - serious
     - Taps are value / 64 and y = sat10((sum + 32) >>> 6).
     - testbench run +test=filter (unity taps at several phases, both rails)
   * - R6
     - Asynchronous reset asserted 0.3 ns before a coefficient write edge
       changed the macro's enables, address and data inside its setup and hold
       window, so a surviving phase could be overwritten.
     - serious
     - Macro input registers have no reset. The sample reset asserts and
       releases at a clock edge for every flop (see S3), and the enables are
       inactive in reset.
     - testbench run +test=resets (reset in each cycle of a coefficient burst,
       then read back through the filter)
   * - R7
     - Sample reset alone while the reference request flag was 1. The cleared
       synchronizer saw a toggle after release and took the old held time as
       an epoch. A reference reset racing its sample-side copy did the same.
     - serious
     - For 8 cycles after a sample reset the detector raises no event and its
       last-seen register follows the fourth flag stage. The reference reset is
       handled as in S2.
     - testbench run +test=resets (each reset alone at its minimum length, in
       each cycle of an epoch transfer)
   * - R8
     - Route change from sub-channel 3 to 20 with both router stages switching
       on one edge. The boundary sample came from sub-channel 21 or 2.
     - minor
     - The route travels down the router pipeline with its sample.
     - testbench run +test=basic (routes changing quarter at every dwell)
   * - R9
     - Epochs 4 ``clk_ref`` cycles apart (25.6 sample cycles) against a start
       that could wait 16 + 16 cycles. A pending start was overtaken and the lag
       grew.
     - minor
     - Epochs closer than 8 ``clk_ref`` cycles to the last accepted one are
       ignored. The start is fixed at E + 32 (see S1), before any later epoch.
     - testbench run +test=epochs (epochs 8 and 7 ``clk_ref`` cycles apart)
   * - R10
     - Dwell length below 32, from a host error or an unwritten bank. Queue
       occupancy reached 16 against 9.
     - minor
     - L below 32 is used as 32 and sets ``short_dwell``.
     - testbench run +test=epochs (L = 4)
   * - R11
     - A status request while one was pending held ``cfg_ready`` low, and a host
       that drains status only after its command buffer deadlocked. Malformed
       packets were undefined.
     - minor
     - ``cfg_ready`` never waits on ``sts_ready``, and requests merge until the
       snapshot (see S5). Packets are framed by ``cfg_last``, and a bad one
       writes nothing and is counted (see S6).
     - testbench run +test=config (two requests with ``sts_ready`` low; short,
       long and unknown packets)
   * - R12
     - The 48-bit epoch time could tear across two status words, and a flag set
       on the clearing cycle was lost. Swap ordering was open.
     - minor
     - One-cycle snapshot, and a flag set on the snapshot edge stays set. A
       second swap replaces T, a swap accepted at E or E + 1 waits for the next
       epoch, and plan writes are judged at their header.
     - testbench run +test=config (status timed onto a flag and onto an epoch,
       swap cases)
   * - R13
     - The four slices synchronize the epoch separately and can start a
       superframe one sample apart.
     - minor
     - No fix in the block, because each slice must synchronize the epoch
       itself unless the chip shares one synchronizer. The integration notes
       state the window and offer a shared synchronizer.
     - testbench run +test=epochs (first boundary at E + 32)
   * - R14
     - Macro address and data inputs need 0.8 to 1.0 ns of hold at the slow
       corner against about 0.4 ns of clock-to-output, so about 700 inputs are
       each about 0.6 ns short, which takes 700 to 1,400 delay cells.
     - budget note
     - The hold cells are counted in the cell estimate and in the ECO's instance
       base, and the flow repairs hold with margin.
     - sign-off run full_04 (hold at every corner): 2,076 hold cells at the tree
       and 295 cells in the routed-database ECO; +0.029 ns at the fast corner,
       +0.222 ns at the slow corner (full_01 was -0.187 ns); +0.064 ns at the
       fast corner on full_06
   * - R15
     - The plan clocked the SRAMs 0.3 ns early, but trial trees spread the
       register arrivals alone by 0.55 to 0.92 ns, so the offset broke the
       0.6 ns skew cap over the 16 macro clock pins. Stock settings gave 2.3 to
       3.1 ns of insertion.
     - serious
     - No useful skew on macros, registers aimed at 0.45 ns of skew, a designed
       trunk with a 2.5 ns insertion budget and fixed tree settings. Insertion
       and skew are measured on the routed design.
     - clock check on run full_04: 2.797 ns insertion and 0.558 ns skew at the
       slow corner after extraction, with the SRAM clock pins on the register
       tree and the gated leaves clustered by place (full_01 was 3.289 and
       1.063 ns). full_05 read 0.687 ns of skew, from one branch routed round
       a delay-line macro; full_06 reads 2.933 ns and 0.576 ns with the last
       branch level kept beside its leaves
   * - R16
     - The 53% utilization and the 0.64 mm² of cells were not tied to one
       netlist. After tree and repair growth the same cells take 0.74 to
       0.80 mm².
     - minor
     - The 53% counts macros and cells at the floorplan after scan replacement,
       and the estimates per ``TAPS`` are written down. The outline derived from
       it is fixed in the flow's settings.
     - floorplan and utilization checks (53.00% on full_06; the ``TAPS`` = 5
       netlist gives 58.56% in the same outline and fails both)
   * - S1
     - All slices end a dwell at cycle 100, and slice X sees the epoch at 100
       while Y sees it at 101. X starts the superframe at 116, while Y has just
       begun a dwell and waits until 132, or starts at 148 if ordinary
       boundaries continue. The slices stay apart for the whole superframe.
     - serious
     - Ordinary boundaries are held back from E + 1 to E + 31, and the first
       boundary of a superframe is always E + 32. A cut dwell lasts at least
       32 cycles, and the slices start within one cycle of each other.
     - testbench run +test=epochs (epochs at each offset from a dwell
       boundary)
   * - S2
     - After an odd number of epochs the last flag stage and the last-seen
       register are both 1. ``rst_ref_n`` falls just before a ``clk_sample``
       edge, its asynchronous clear reaches the two flops at different times,
       and the detector sees a request. A false epoch restarts the superframe
       or fires a swap, or only some flops take it.
     - serious
     - Nothing in the sample domain is cleared asynchronously by ``rst_ref_n``.
       A two-stage level synchronizer blocks the detector while its copy is low,
       and two extra flag stages make the block arrive before the flag change.
     - testbench run +test=resets (``rst_ref_n`` in each cycle of an epoch
       transfer)
   * - S3
     - ``rst_sample_n`` falls just before the edge at which a coefficient write
       for phase 37 reaches the request register. The parser and address flops
       clear at different times, and the request captures a write with a
       partly cleared address (36 or 0), which overwrites another word.
     - serious
     - The sample reset passes a two-stage synchronizer whose output clears
       the sample-domain flops just after one edge, for assertion and release
       alike, and the macro enables are inactive in reset.
     - testbench run +test=resets (reset in each cycle of a coefficient burst),
       recovery and removal checks in the routed sign-off run
   * - S4
     - Dwell 1 has L = 32 and D = 255, dwell 2 has L = 1,000,000 and D = 0. The
       fall clamp raised dwell 2's delay to 224 for its whole length, so its
       latency was 232 cycles against 11.
     - serious
     - No clamp. Each dwell keeps its programmed delay. Older dwells that the
       new marked word overtakes are removed from the queue, their markers
       do not appear, and ``dwell_dropped`` is set.
     - testbench run +test=delays (fall of L + 10), testbench run +test=epochs
       (epoch cutting a long dwell at D = 255 followed by D = 0)
   * - S5
     - A status packet took its snapshot at cycle 100 and is held by
       ``sts_ready`` low. The host arms a swap at 110 and requests status at
       120. The request merged into the packet in flight, which shows no swap
       pending, and no other packet follows.
     - minor
     - Requests merge only until the snapshot. One later request is remembered
       and answered by a new packet with a new snapshot after the current one.
     - testbench run +test=config (request after the snapshot with ``sts_ready``
       low)
   * - S6
     - A plan write header for two entries with ``cfg_last`` on the sixth word.
       A parser that checks only the header writes entry 0 and half of entry 1
       before the error shows, leaving a mixed entry that a later swap runs.
     - serious
     - A write packet carries one plan entry or one coefficient set. Its words
       are held and written only when ``cfg_last`` arrives on the expected last
       word.
     - testbench run +test=config (short, long and unknown packets)
   * - D1
     - The four-product sum had 1.000 ns of slack at 7.8125 ns (place_03), about
       0.71 ns at 7.519 ns. A fifth 21-bit operand costs an estimated 0.4 to
       0.8 ns, and the ECO cannot add a register, so a stage decided from a
       128 MHz report could leave 133 MHz out of reach.
     - serious
     - The five-tap netlist is judged on a placed and repaired run at 7.519 ns
       before it is frozen. A stage, if needed, goes between the product
       registers and the output register, since the multipliers and the
       SRAM-read-to-filter path get none.
     - placement repair at 7.519 ns with the worst path of each class
       (t5_place_01), sign-off of the 133 MHz revision and the instances its
       round touched (release_1_2)
   * - D2
     - The released tree used 2.933 of 3.0 ns and 0.576 of 0.6 ns. About 150 um
       more to the farthest sinks is most of one trunk stage, so the same
       construction could reach about 3.03 ns, and the ECO cannot rebuild the
       tree.
     - serious
     - A tree budget stage by stage from the released block's measured
       arrivals, aiming at 2.8 ns and 0.55 ns, and a routed trial tree in the
       new outline measured at every sink, macro clock pins included.
     - clock check on the routed trials of the released tree (t5_tree_01) and
       of the derivative's own tree (t5_close_01), and on both final layouts
       (release_1_2)
   * - D3
     - The derivative's outline, tap points and cases would go into files that
       the four-tap stages hash, so the released databases would be rebuilt
       differently and ECO round 1 would no longer apply to them.
     - serious
     - The derivative's values live in overlays beside the released settings
       files, read through ``flow/variant.tcl``, its cases in their own folder,
       and it builds into its own folder.
     - warm build with no four-tap stage redone and the four-tap netlist byte
       for byte that of release 1.1 (t5_synth_01), MD5 sums of the four-tap
       databases equal to release 1.1's in the release run (release_1_2)
   * - D4
     - A host written for the four-tap format sends one data word per
       coefficient set to a five-tap slice. The set is not written, the macros
       keep their power-up contents and the paths filter with undefined taps,
       and two cells named ``bhs_slice`` with different outlines reach the chip.
     - serious
     - The derivative carries the cell name ``bhs_slice_t5`` in every view, and
       status word 0 bits 15:8 read 5 at five taps (0 at four, so the four-tap
       netlist is unchanged). A four-tap packet is bad and is counted.
     - five-tap testbench (four-tap packet, bad-packet count and length field),
       cell names in the netlist, database, GDS and views (t5_full_01,
       release_1_2)
   * - P1
     - A boundary at edge 100 puts path 0 on sub-channel 5 (L = 32), and the
       next entry moves it to 9. The prefetch loads at 101, the read data is
       registered at 103 and the staged route takes 9 at 104. A gate opened
       from the staged route alone closes sub-channel 5 from 105, so the
       samples captured at 105 to 131 leave as copies of the word of 104. An
       epoch restart fails the same way, since the staged entry is replaced at
       E + 4 while the cut dwell runs to E + 31.
     - serious
     - Sub-channel k loads while k is in the route register or in the staged
       route, and the router's quarter registers follow the route register.
     - testbench run +test=gating (32-cycle dwells that move every path at each
       boundary, an epoch inside such a dwell); every existing run fails when
       the route register is left out of the enable
   * - P2
     - A gate in front of each sub-channel's leaves adds 0.22 to 0.27 ns to
       every ingress register. The base reads 2.933 ns latest and 0.576 ns
       skew, so its earliest sink is at 2.357 ns and no sink may arrive after
       2.957 ns. Any ingress register later than 2.69 ns breaks the skew cap,
       the four-tap tree script has no handling of late gates (only the
       derivative's has it), and the 133 MHz ECO would have no room left to
       resize clock cells.
     - serious
     - Gates tap the tree above the last branch levels and replace shared
       stages, with the gate's clock pin reached by about 2.4 ns. The late-gate
       handling moves into the four-tap tree script. The west column's
       arrivals are read first, a routed trial is measured at every sink
       before closure, and the port registers' mean arrival stays within 50 ps
       of release 1.3's.
     - clock check on the routed trial and on the final layouts of every
       revision, with the port registers' arrival table
   * - P3
     - The five-tap rules keep every four-tap file, setting and case as
       released and compare the four-tap MD5 sums with release 1.1, so the
       first build after this change fails its own rule, and the tree-script
       change of P2 is forbidden by it.
     - serious
     - Release 1.4 supersedes that rule. Its closing run is the new MD5
       reference, and the release record lists the four-tap files that
       changed.
     - release 1.4 record: MD5 of every database against the closing run
   * - P4
     - After a sample reset the staged route is 0 on all four paths with no
       plan active, so a decode without the plan state keeps sub-channel 0
       open until a swap. The router's quarter and index decode maps routes 26
       to 31 to quarter 3, index 0 to 5, so a gate decode that reuses it opens
       sub-channels 18 to 23 for a none route. The outputs stay correct, so
       only the power figure shows it.
     - minor
     - An enable counts a route only when it is below 24 and a plan is active.
       The router asserts that an open ingress gate has an active plan and a
       route to its sub-channel.
     - router assertion in every testbench run (seen to fail when a gate is
       forced open); power breakdown by unit after the change
