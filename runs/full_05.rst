full_05: fixed outline, scan-enable tree, and one clean make signoff at 128 MHz
===============================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 21a1571, made beside the
checkout so that sign-off finds the locked limits, with an empty ``build/`` and no hand
step. It rebuilt synthesis, floorplan, grid, placement, repair, clock tree, route, the ECO
stage and finishing, streamed the GDS, ran ``signoff run signoff/bhs_slice.toml --record``
and then ``make own-checks``. Sign-off gave **SIGNOFF PASS**
with 29 checks passed, the lock and the new outline goal among them, and wrote
``runs/signoff.csv``. ``make own-checks`` failed on one check: the clock skew at the slow
corner is 0.687 ns against the 0.6 ns limit (below). ``make signoff`` therefore ended with
an error, and the base is not signed off as a whole.

Stage times on 8 threads: floorplan 2 s, grid 8 s, placement 87 s, placement repair 77 s,
tree 95 s, route 915 s, ECO 1,062 s, finishing 33 s. Sign-off took about 20 minutes (DRC 1,181 s, LVS 442 s),
the own checks under 2 minutes, and the whole ``make signoff`` 60 minutes.

What changed since full_04
--------------------------

- The outline is an input. The settings hold the die of the freeze (2140.80 x 1436.40 um)
  and the floorplan places the netlist in it. The scan netlist gives 53.00% there, as it
  did when the outline was derived. The utilization and floorplan checks fail on a die off
  that outline, and on a netlist whose area moves utilization more than one point from 53%.
  The ``TAPS`` = 5 netlist of synth_01, placed by the floorplan stage in a scratch folder,
  shows both:

  .. code-block:: text

     floorplan: cells 714500 um2, macros 1041188 um2, core 2120.64 x 1413.72 um, utilization 58.56%
     utilization: FAIL floorplan utilization 58.56% is not within 1.00 points of 53.00%
     check_floorplan: ok   die 2140.80 x 1436.40 um, the fixed outline
     check_floorplan: FAIL utilization at the floorplan 0.5856 against 0.53 +- 0.01

  The floorplan check's self-test now also moves the die up by one row and sees the check
  fail ("die 2140.80 x 1440.18 um is not the fixed outline").
- ``scan_en`` and ``scan_mode`` get a designed tree in the repair stage, and the func SDC
  states the tester's protocol (below).
- The reclustered leaves of each gated tree are matched to clusters by the place of the
  leaf's parent buffer, farthest clusters first.
- The ECO stage routes every double-width clock net again whole in each round, scales the
  extracted capacitance at the slow (1.12) and fast (0.88) corners as sign-off does, and
  leaves buffer removal out of its setup repair.

Scan enable on the full_04 layout
---------------------------------

With the flow's constraints (scan controls free) and sign-off's slow-corner parasitics of
full_04, ``scan_en`` reached the clock gates' ``SCE`` pins 8.482 ns after its pin, against
7.451 ns (one sample period less the gate's 0.361 ns setup):

.. code-block:: text

   scan_en (in)                                   0.041
   input12024/X    sg13g2_buf_1   0.033 pF  0.217   0.297
   fanout13434/X   sg13g2_buf_1   0.144 pF  0.911   1.103
   fanout13144/X   sg13g2_buf_2   0.337 pF  1.069   2.165
   fanout13057/X   sg13g2_buf_1   0.158 pF  1.002   3.244
   fanout12994/X   sg13g2_buf_1   0.213 pF  1.345   4.492
   ...             (six more buffers)
   fanout3080/X    sg13g2_buf_2   0.221 pF  0.701   8.455
   configuration.hold[0].held_gate.gate/SCE         8.482   slack -1.031

The net had no tree of its own. Placement repair split its 6,049 pins by fanout alone,
with the smallest buffers, so the worst sink sat 13 buffers deep. The buffers were
``sg13g2_buf_1`` and ``sg13g2_buf_2`` driving 0.14 to 0.34 pF, with slews of 0.7 to
1.35 ns and about 1 ns a stage at the top of the net.

The repair stage now builds the distribution before the tree and the repairs. A root
buffer sits beside the south pin. Each level splits its sinks by place into groups of
equal count, at most 8 a buffer, and puts a buffer at the group's centre. For 6,077 sinks
that is 879 buffers in five levels. Each level is then sized from the leaves up to the
smallest buffer whose output and load slews stay under 0.3 ns (818 ``sg13g2_buf_2``, 49
``_4``, 10 ``_8`` and 3 ``_16``). The tree's cells and nets are marked do-not-touch, so
the later repairs and the ECO do not rebuild it on unextracted nets. They are released
only for diodes, and for a resize where the ECO's extraction shows a slew or capacitance
miss. At placement it settled in 2.388 ns.

The budget now comes from the test protocol. The tester moves the controls only with both
clocks stopped, at least one sample period after the last edge and one before the next.
The SDC gives the two pins an input delay of 0 (max) and one period (min), so hold is
checked without an exception, and bounds them at one sample period from the pin with
``set_max_delay -ignore_clock_latency``. The former ``set_false_path -hold`` on the two
pins is gone. On the final layout the project's scan control check (flow constraints, the
clock check's extraction scaled to the slow corner) gives:

.. code-block:: text

   scan_control: scan_en   settling arrival 2.828 ns, slack +4.462 ns at dwell.next_bank[7]$_DFF_PN0_/SCE
   scan_control: scan_en   hold     arrival 9.294 ns, slack +8.683 ns at time_sync.held_time[18]$_DFF_P_/SCE
   scan_control: scan_mode settling arrival 4.498 ns, slack +2.969 ns at configuration.held_word[94]$_DFF_PN0_/RESET_B
   scan_control: scan_mode hold     arrival 9.249 ns, slack +6.702 ns at lanes[0].lane.u_delay_line.entry_coef[163]$_DFF_PN0_/RESET_B

``scan_mode`` settles last through the reset bypass multiplexer and the reset tree behind it,
which the tree does not cover. The same check on full_04's layout fails, with the same
-1.031 ns as above.

Runs that failed on the way
---------------------------

Sign-off of the checkout's own build at commit a35fa34 (full_05a) failed on five causes,
each fixed before the clean run.

.. list-table::
   :header-rows: 1

   * - sign-off lines
     - cause
     - fix
   * - ``rtl``, ``equiv``, ``crossings``, ``power``, ``ir``, ``gatesim``: Yosys, "Cannot
       add cell \scan_en_tree_1 because a signal with the same name was already created"
     - the tree's buffers and nets had the same names
     - buffers are named ``..._tree_buffer_N``
   * - ``grid``: 1,760 supply pins on no net
     - ``global_connect`` passes over do-not-touch cells, and the tree was held before it
       ran
     - ``global_connect`` before the hold
   * - ``parasitics``: 882 nets without parasitics
     - the same name clash
     - as above
   * - ``routing``, ``lvs``, ``drc`` (M4.d, 3): clock_trunk_112219 and clock_trunk_012220
       open
     - the ECO's detailed route ripped up two double-width trunk nets as neighbours and
       wrote them back without a Metal4 segment
     - every double-width net is routed again whole in each ECO round
   * - ``electrical``: 4 capacitance misses (329 fF against 300) and one slew miss
       (2.5076 ns against 2.5074)
     - the ECO read the nominal extraction at both corners, 12% under sign-off's slow
       capacitance
     - the ECO scales its extraction at each corner as sign-off does

The first clean clone (commit e207596) was stopped at route once full_05a had shown the
name clash. The second (commit 0b63fc5) stopped in the ECO's second round with signal 11
in ``Resizer::stitchTrees``, under ``UnbufferMove``, the crash first seen in the 133 MHz
trial. The ECO's setup repair now runs with ``-skip_buffer_removal``, and the third clone is
this run.

Results against full_04
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full_04
     - full_05
   * - setup slack, slow corner, 7.8125 ns
     - +0.082 ns
     - +0.200 ns, ``lanes[2]`` delay-line macro read into ``u_fir.tap_bank[6]``
   * - hold slack, fast, typical and slow corners
     - +0.029, +0.166, +0.222 ns
     - +0.080, +0.172, +0.277 ns
   * - mean clock arrival at the port registers, ``clk_sample``, slow, typical, fast
     - 2.499, 1.622, 1.142 ns
     - 2.520, 1.636, 1.152 ns
   * - port-register skew, ``clk_sample``, slow corner
     - 0.282 ns
     - 0.285 ns
   * - clock insertion and skew, all sinks, slow corner (clock check)
     - 2.797 and 0.558 ns
     - 2.942 and **0.687 ns** (typical 1.958 and 0.496, fast 1.410 and 0.373)
   * - ``scan_en`` settling, slow corner (scan control check)
     - 8.482 ns, -1.031 ns of slack
     - 2.828 ns, +4.462 ns of slack
   * - power on the workload run
     - 75.50 mW
     - 75.33 mW (clock 22.61 mW)
   * - static IR drop
     - 0.083% (1.00 mV)
     - 0.090% (1.08 mV)
   * - die area
     - 3,075,045 um2
     - 3,075,045 um2 (goal at most 3,075,050)
   * - utilization at the floorplan and final
     - 53.00% and 58.64%
     - 53.00% and 58.71%
   * - placed cells and cell area
     - 43,774 and 802,202 um2
     - 43,688 and 804,490 um2
   * - wire length and vias
     - 2.554 m and 304,908
     - 2.583 m and 305,399
   * - ECO
     - 1 round, 295 cells added, 17 resized or moved (0.72%)
     - 2 rounds, 396 cells added, 38 resized or moved (1.00%)
   * - DRC, LVS
     - clean
     - clean (862 KLayout rules, 129,952 instances compared)
   * - scan shift, four-state reset, TopMetal2
     - pass
     - pass (9 chains, 1,562 shifts)

The ECO's own extraction, now scaled per corner, read +0.102 ns of setup and +0.052 ns of
hold at the end, where sign-off read +0.200 and +0.080 ns. It is now on the safe side of
sign-off, where the unscaled reading of full_04 was 0.06 ns optimistic.

Fast-corner hold
----------------

The fast-corner hold is set by the delay-line macro inputs and by the configuration
stream's input registers:

.. code-block:: text

   0.0796 lanes[0].lane.u_delay_line.transport[11] -> lanes[0].lane.u_delay_line.u_sram.macro
   0.0806 lanes[2].lane.u_delay_line.transport[12] -> lanes[2].lane.u_delay_line.u_sram.macro
   0.0877 cfg_data[2] -> configuration.held_word[34]
   0.0890 lanes[0].lane.u_delay_line.transport[7] -> lanes[0].lane.u_delay_line.u_sram.macro
   0.0900 cfg_data[12] -> configuration.held_word[44]

The macro's data and address pins need 0.8 to 1.0 ns of hold, so these paths run through
chains of hold buffers, and ``cfg_data`` has a minimum input delay of 0. The ECO stage
repairs hold with a margin of 0.08 ns and stops a round once its own extraction shows
0.02 ns in hand at the fast corner. The 133 MHz rounds add their cells near the same SRAM
read paths, so hold there must be read again after every round.

Not run or open
---------------

- The own clock check fails: 0.687 ns of skew at the slow corner against 0.6 ns. The
  latest sinks (2.942 ns) hang on a register-tree branch whose buffers the tree builder
  placed below the lane 3 delay-line macro while their leaves lie above it, so every leaf
  wire goes round the 703 um macro. The earliest sink (2.255 ns, ``lanes[2].lane.u_fir.out_bank[7]``)
  is a register on a branch net whose leaves were all full. The miss was listed in
  ``signoff/pending`` and is answered by run full_06.
- Fill and density are not checked, as before. They are left to the chip.
- The 133 MHz revision was not run.
