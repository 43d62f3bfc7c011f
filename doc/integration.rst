===========================
bhs_slice integration notes
===========================

The payload processor places four identical bhs_slice blocks between the
channelizer and the beamformer. Each slice takes the whole 480-bit sub-channel
bus on its west edge, serves four of the 16 element paths on its east edge, and
shares the configuration host, the onboard time reference, the clocks and the
scan controller on its south edge. The block is delivered in two revisions, at
128 MHz and at 133 MHz. Both have the same outline, pins, macros and power grid. The
five-tap derivative ``bhs_slice_t5`` has its own outline and integration notes.


Epoch alignment
===============

All four slices sample ``tref_epoch`` on the same ``clk_ref`` edge, but each
passes the request through its synchronizer into ``clk_sample``. A flag
change close to a ``clk_sample`` edge can resolve one edge later in one slice
than in another, so the slices' epoch events, and with them their superframe
starts at E + 32, differ by at most one sample cycle (7.8125 ns at 128 MHz,
7.519 ns at 133 MHz). Each slice keeps that offset for the whole superframe. A path's first flip of a dwell follows its
slice's boundary by 8 + D cycles, so paths with equal D in different slices flip
within one cycle of each other.

Where the system needs the four slices aligned to the sample, the chip can
synchronize the epoch once and drive one synchronized event to all four slices.
That removes the offset but needs a sample-domain epoch input on the slice, which
this revision does not have.


Clocks
======

``clk_sample`` is shared system-synchronously with the channelizer and the
beamformer, which balance their clock trees to this slice's insertion delay. The
slice's tree is built to a budget of 2.5 ns at the slow corner within a cap of
3.0 ns, with at most 0.6 ns of skew. The neighbours' trees should be balanced to
the routed figures below and not to the budget. They are the mean arrival of the
active clock edge at the 875 port registers of ``clk_sample`` (and the 52 of
``clk_ref``), as sign-off measured it on the extracted layout of each revision with the
kit's cell library, revision 0.1.4 (run release_1_4).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_sample``, 128 MHz (ns)
     - ``clk_sample``, 133 MHz (ns)
     - ``clk_ref``, both (ns)
   * - slow (1.08 V, 125 C)
     - 2.485
     - 2.486
     - 0.768
   * - typical (1.20 V, 25 C)
     - 1.602
     - 1.602
     - 0.493
   * - fast (1.32 V, -40 C)
     - 1.118
     - 1.119
     - 0.335

The port registers of ``clk_sample`` lie within 0.270 ns of each other at the slow
corner in both revisions. The ingress and router registers among them hang below clock
gates on a tree of their own (specification, section Clocking), which sets the spread.
The 133 MHz ECO resized no clock-tree cell, and the picosecond between the revisions
comes from clock nets routed again.

``clk_ref`` (20 MHz) is asynchronous to ``clk_sample`` and reaches only the
epoch capture. In shift mode both clocks run at 40 ns (25 MHz). The roots of both
trees are their pins in the south gap.


Port budgets
============

The port budgets are given in the specification, section Timing budgets, as
shares of the port clock's period. The chip's side of each budget counts from the
mean clock arrival at the slice's registers. Both revisions keep the same shares,
so the outside times shrink with the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
     - Outside at 7.8125 ns
     - Outside at 7.519 ns
   * - ``ch_*`` in
     - 45%
     - 3.516 ns
     - 3.384 ns
   * - ``bf_*`` out
     - 40%
     - 3.125 ns
     - 3.008 ns
   * - ``cfg_*``, ``sts_*`` in and out
     - 50%
     - 3.906 ns
     - 3.760 ns
   * - ``tref_*`` in (``clk_ref``, 50 ns)
     - 40%
     - 20 ns
     - 20 ns

Each port is driven from a register or feeds one directly, and ``cfg_ready`` is a
register output, so the host can register its side of both streams without
combinational paths through the slice.


Resets
======

The two resets are independent and can be applied alone, together or in any
order. Their minimum lengths are given in the specification, section Clocks and
resets.

* ``clk_sample`` must run while ``rst_sample_n`` is low, because both the
  assertion and the release of the sample reset take effect at a clock edge.
  ``rst_ref_n`` asserts asynchronously and needs ``clk_ref`` only for its
  release.
* Both resets are required after power-up, and a functional reset of both domains
  is required after leaving ``scan_mode``, with ``scan_mode`` low.
* SRAM contents survive both resets but are undefined after power-up and after a
  scan test. The host then writes each plan entry and coefficient phase that it
  will use before it arms a swap.
* After a sample reset bank 1 is the shadow, whatever was active before. The host
  writes the plan it wants into bank 1, or relies on what bank 1 already holds,
  and arms a swap. A packet cut by the reset is lost, and the host resends from a
  packet boundary.
* A reference reset leaves the running schedule alone. It drops an epoch in
  flight and creates none.


Configuration host
==================

The host sends packets on ``cfg_*`` and drains status on ``sts_*``. ``cfg_ready``
never waits on ``sts_ready``, so a host may send commands while it holds status.
One status request after a snapshot is remembered, and further requests merge
into its packet, so a host that needs a reply after each command waits for the
reply before its next request. Packet formats and the outcome of requests that
meet are given in the interface specification.


Scan
====

The slice has nine chains, chains 0 to 7 on ``clk_sample`` and chain 8 on
``clk_ref``, each with a ``scan_in`` and a ``scan_out`` pin. All flops are scan
flops, the clock gates take ``scan_en`` as their test enable, and
``scan_mode`` hands the resets to the tester. In function mode ``scan_en`` and
``scan_mode`` are held low. The tester may move them only while both clocks are
stopped, at least one sample period after the last edge and one before the next
(specification, section Scan controls). The chains need no lockup latch inside the slice. A
chip that joins chains of different clock domains or of different slices adds
lockup latches at the joins. The macros' BIST ports are tied inactive
inside the slice, so the chip has no BIST access to the twelve SRAMs.


Power
=====

The block's supply pins are TopMetal1 straps (VDD and VSS), 28 of each, running
north to south over the whole core height. Each is 6.0 um wide, straps of one net
repeat every 75.6 um, and VSS lies 37.8 um east of VDD. The abstract LEF view
gives their exact positions. The block draws
nothing on TopMetal2, which belongs to the chip, so the chip's TopMetal2 grid can
run over the block and drop onto the TopMetal1 pins. The chip's TopMetal2 straps
must keep the kit's TM2.bR spacing (5 um between lines where one is wider than
5 um and they run side by side for over 50 um).

The block's static IR drop is signed off at 3% per rail, measured from its
TopMetal1 pins. Sign-off read 0.098% (1.18 mV) at 67.59 mW on the workload run at
128 MHz and 0.101% (1.21 mV) at 70.22 mW at 133 MHz (run release_1_4), so the block
takes about 0.1% of the supply. The drop in the chip's grid down to those pins adds to it, so the
chip's budget must hold the chip's share on top of the block's.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - west
     - ``ch_data`` by sub-channel from north to south, sub-channel 0 at the north
       end, and ``ch_valid``, on Metal3.
   * - east
     - One group of 30 pins per path (``bf_data``, ``bf_valid``, ``bf_flip``,
       ``bf_bank`` of that path) at the east end of its lane, path 0 to the
       north, on Metal3.
   * - south
     - ``cfg_*``, ``sts_*``, ``tref_*``, the clocks, the resets and the scan
       ports, inside the 160 um gap between the lower plan macros, on Metal2
       and Metal4.
   * - north
     - No pins.

The channelizer therefore lies to the west and the beamformer to the east of
each slice. The pin order (``doc/pin_order.csv``) gives every signal pin with its
edge, layer and centre, generated by ``scripts/pin_order.tcl`` from the floorplan
database. It is fixed with the outline at RTL freeze, CI holds the floorplan to it,
and the 133 MHz revision keeps it exactly (sign-off's frozen check). The supply
pins are the TopMetal1 straps of section Power and are not in the table.


Revisions
=========

The 133 MHz revision is the 128 MHz database after one timing ECO round
(``eco/round_1.tcl``). Outline, pins, macros, power grid, clock tree and netlist
function are the same. The differences are these.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz
     - 133 MHz
   * - sample period
     - 7.8125 ns
     - 7.519 ns
   * - setup uncertainty on ``clk_sample``
     - 0.234 ns
     - 0.234 ns
   * - cells changed against the 128 MHz database
     -
     - 62 resized, 40 moved, 14 added (5 hold delay cells, 9 antenna diodes)
   * - setup and hold slack (sign-off)
     - +0.150 ns, +0.063 ns
     - +0.081 ns, +0.064 ns
   * - power on the workload run
     - 67.59 mW
     - 70.22 mW

The chip can take either revision into the same place in its floorplan. The 133 MHz
views must be used with the 133 MHz port budgets.


Library of record
=================

The block is built, signed off and modelled on one library: the IHP SG13G2 kit's
standard cells, Liberty revision 0.1.4, and the kit's SRAM views. The SRAMs are timed
with the kit's only fast view, at 1.32 V and -55 C, at the fast corner (specification,
section Library of record). The chip should time the block with the same revision. The
OpenROAD flow scripts' platform folder holds an older copy of the cell library (revision
0.1.3), which gave about 0.05 ns more setup and hold slack on the worst paths, because
its input pins have no capacitance range. ``runs/library_views.txt`` lists what differs
between the two copies, view by view.

Each sign-off check reads these views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checks
     - Views
   * - timing (corners, slack, clocks, electrical, sdc, constrained, exceptions),
       power, IR drop
     - the kit's cell Liberty of each corner and the SRAMs' Liberty of the same
       corner (fast at -55 C), on parasitics that sign-off extracts with the kit's
       OpenRCX rules
   * - equivalence, structure, crossings, gate simulation
     - cell functions from the kit's typical Liberty, SRAM models from the kit's
       Verilog
   * - placement, macros, grid, routing, antennas
     - the database, which carries the kit's technology and cell LEF that the flow
       read; the routing check compares it with the same LEF files, and the macros
       check with the kit's SRAM LEF
   * - DRC
     - the GDS, streamed with the kit's cell and SRAM GDS, and the kit's KLayout deck
   * - LVS
     - the GDS against the database, with the kit's CDL netlist of the cells; the
       SRAMs are black boxes

Hand-off views
==============

``make views`` builds the views of both revisions from their signed-off databases
into ``build/views/128/`` and ``build/views/133/``. They are built and not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bhs_slice.gds``
     - the layout, without fill
   * - ``bhs_slice.lef``
     - abstract with pins, obstructions and the TopMetal1 supply straps
   * - ``bhs_slice_CORNER_MODE_late.lib``, ``bhs_slice_CORNER_MODE_early.lib``
     - timing models for the late and the early analysis, for each corner (``slow``
       at 1.08 V 125 C, ``typical`` at 1.20 V 25 C, ``fast`` at 1.32 V -40 C) and mode
       (``func``, ``shift``), twelve in all
   * - ``bhs_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, capacitance scaled 1.12, 1.0 and 0.88 as sign-off
       scales it
   * - ``bhs_slice.v``, ``bhs_slice.pg.v``
     - the netlist without and with supply pins
   * - ``bhs_slice.func.sdc``, ``bhs_slice.shift.sdc``
     - the constraints of each mode as the timer writes them

The written constraints name the port budgets' reference register inside the
block, so they serve with the netlist and SPEF, and not with the timing models.

Timing models
-------------

The models give the flat netlist's timing at every port within 20 ps, at every corner
and in both modes, across their tables (``make views-compare``, run release_1_4). They
are read in pairs, one pair for each corner and mode:

.. code-block:: tcl

   read_liberty -corner slow -max bhs_slice_slow_func_late.lib
   read_liberty -corner slow -min bhs_slice_slow_func_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_cells slice0]
   set_timing_derate -late -cell_delay 1.0 [get_cells slice0]

The late model serves setup and the latest clock-to-output time, the early model hold
and the earliest clock-to-output time. Both hold the same setup and hold arcs. The
block's own 5% on-chip variation is inside every arc, so the chip's cell-delay derate
must not be applied to the block's instance again. Its net derates apply to the chip's
wires as usual.

The delay tables are indexed by the load outside the block, and the block's own wire to
each output pin is inside the arcs. The chip's load on a pin is its own wire and pins.

The arcs count from the block's clock ports, so the chip's clock arrival at
``clk_sample`` and ``clk_ref`` is the reference of every check and clock-to-output time.
The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the
insertion delay for balancing.

The reset inputs have setup and recovery arcs against both clocks that hold the delay
and margin inside the block. The chip applies the block's own bound to them, one sample
period with the clock latency ignored and no hold check:

.. code-block:: tcl

   set_max_delay 7.8125 -ignore_clock_latency -from [get_pins {slice0/rst_sample_n slice0/rst_ref_n}]
   set_false_path -hold -from [get_pins {slice0/rst_sample_n slice0/rst_ref_n}]

with 7.519 ns for the 133 MHz revision. Without the bound, a chip whose resets are
launched by a clock checks the same arcs in a single cycle, with the block's clock
latency left out of the capture side, which is pessimistic by that latency. The time
reference inputs reach only ``clk_ref``
registers, so the ``clk_ref`` to ``clk_sample`` bound of the constraints stays inside the
block.

The models leave out the block's internal paths, the clock reconvergence between the
chip's tree and the block's, the clock uncertainty, which the chip sets, signal
integrity and power. Where these matter, the netlist and SPEF serve in the models'
place.


Left to the chip
================

* TopMetal2 and the chip's power grid above the block.
* The clock sources, and the balancing of the channelizer and beamformer trees to
  the slice's insertion delay.
* Reset generation and sequencing, including the functional reset after scan.
* Distribution of ``tref_epoch`` and ``tref_time``, and a shared epoch
  synchronizer if the slices must be aligned to the sample.
* The scan controller, the joining of chains, and any SRAM test access.
* Metal and active fill, and the density rules that need it. The block's GDS
  holds no fill shapes, and its DRC run does not check density.
