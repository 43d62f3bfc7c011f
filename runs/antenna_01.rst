antenna_01: diodes at the SRAM pins, strict antenna reading
===========================================================

A stricter reading of release 1.4's GDS than the kit's antenna deck found three address
nets of a plan macro (``plan_store.macros[1].high.macro/A_ADDR[5]``, ``[6]`` and ``[7]``)
over the antenna limit of 200, with ratios of 236 to 253 from Metal3. ``check_antennas``
and sign-off's antenna check passed them. The SRAM views give each input a gate area, but
not the macro's own wire behind the pin (82 of the limit's 200 at an address pin of the
two-port macro, 69 at the plan macro), and the kit's deck counts a driver on every layer
once it is on the net, although the layout joins it to the gate only from the layer that
reaches it. This run is the four-tap block and its derivative built again with a diode
beside every SRAM input that logic drives and beside every gate that an SRAM output drives
(specification, section Antennas).

What ran
--------

The checkout's ``build/`` folder began empty. Synthesis to the tree stage ran from commit
fb364c7, whose stage inputs are unchanged since, and the routing stage, the 128 MHz ECO,
finishing and the 133 MHz round from commits 1990546 to 7be3ee7, on 8 threads a block
(cores 0 to 7 and 7 to 14). The 128 MHz ECO of 1990546 stopped after two rounds with
setup at -0.068 ns on its own extraction, and a partial sign-off of that database read
-0.065 ns and three plan macro inputs over their slew limit; commit 5085845 gave the
stage a third round, and both blocks' ECO stages ran again. Sign-off (``signoff`` 1.6d)
then ran with ``--release`` on each revision in its own folder, and the own checks,
``antenna-strict`` among them, on each layout. ``bhs_slice``'s sign-off started while the
held-status cases still sat in the locked config run; commit 507dd4e moved them to a run
of their own.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - failed
   * - ``bhs_slice``
     - SIGNOFF FAIL, 28 passed
     - electrical (one SRAM input slew), lock (the config cases, since restored)
   * - ``bhs_slice_133``
     - SIGNOFF PASS with ``--release``, 31 passed
     -
   * - ``bhs_slice_t5``
     - SIGNOFF FAIL, 28 passed
     - electrical (two SRAM input slews), record (12,622 excepted endpoints against
       12,628 recorded)
   * - ``bhs_slice_t5_133``
     - SIGNOFF FAIL, 30 passed (run without ``--release``)
     - record (12,622 excepted endpoints against 12,628 recorded)

The netlists and the floorplan, grid, placement, repair and tree databases of both
blocks came out with the MD5 sums that ``runs/release_1_4.rst`` lists, on another machine.

Diodes
------

The routing stage placed 1,166 diodes in ``bhs_slice`` (688 SRAM inputs, 490 gates on SRAM
outputs) and 1,231 in the derivative (720 and 522). They lie 23 to 124 um from their pins
in ``bhs_slice`` (median 35 um), since the halo keeps them 20 um out and neighbours share
the rows. The 128 MHz ECO counted a diode as serving its pin only within 40 um, and each
of its rounds added diodes again for pins whose diodes legalisation had placed further
away (34, 22 and 23 in ``bhs_slice``; 27, 23 and 23 in the derivative). The final
layouts hold 1,245 diodes from this step in ``bhs_slice`` and 1,304 in the derivative,
beside ``repair_antennas``' own. ``check_antennas`` found no violation after routing::

    macro diodes: 688 SRAM inputs and 490 gates on SRAM outputs, 1166 diodes added
    [INFO ANT-0002] Found 0 net violations.

Strict antenna reading
----------------------

``make antenna-strict`` reads the final GDS with a run-time copy of the kit's deck in
which a diffusion counts on a layer only where that layer joins it to the gate. Each
reading took 19 to 25 minutes on 3 threads beside the other jobs.

.. list-table::
   :header-rows: 1

   * - layout
     - gates over 200
     - largest ratio
     - verdict
   * - ``bhs_slice`` 128 MHz
     - 0
     -
     - pass
   * - ``bhs_slice_133``
     - 0
     -
     - pass
   * - ``bhs_slice_t5`` 128 MHz
     - 2
     - 204 from Metal4, at the input of hold delay cell ``hold16445``
     - pass (up to 220 may stand)

Figures
-------

Sign-off's figures at the slow corner, against release 1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
   * - setup slack (ns)
     - +0.154 (+0.150)
     - +0.052 (+0.081)
     - +0.123 (+0.158)
   * - hold slack, fast (ns)
     - +0.080 (+0.063)
     - +0.068 (+0.064)
     - +0.055 (+0.040)
   * - power on the workload run (mW)
     - 67.64 (67.59)
     - 70.28 (70.22)
     - 70.17 (70.13)
   * - cell area (um2)
     - 816,299 (809,331)
     - 816,707
     - 931,670 (924,740)
   * - wire length (um)
     - 2,619,060 (2,601,400)
     - 2,620,005
     - 3,189,300 (3,174,730)
   * - worst SRAM input slew (ns, limit 0.5952)
     - 0.6045
     - within
     - 0.6074
   * - clock insertion, skew (ns, own check)
     - 2.843, 0.532 (2.857, 0.532)
     - 2.828, 0.520 (2.853, 0.527)
     - 2.749, 0.576 (2.738, 0.557)

The 133 MHz round touched 71 of 45,382 cells of ``bhs_slice`` (0.156%: 8 added, 63
resized, 45 moved) and met its targets after one pass.

The slew misses
---------------

Sign-off's electrical check::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst plan_store.macros[0].high.macro/A_ADDR[3] 0.6045 ns (at most 0.5952)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst plan_store.macros[0].high.macro/A_DIN[24] 0.6074 ns (at most 0.5952), plan_store.macros[1].high.macro/A_DIN[24] 0.6074 ns (at most 0.5952)

The first net carries four diodes beside one pin and is driven by a ``sg13g2_buf_2``; the
second carries five beside two pins and is driven by a hold delay cell. Both are the
ECO's repeated additions. Commit 5b9e030 counts a diode within 100 um as serving its
pin in the 128 MHz ECO, as the 133 MHz rounds already did, so that a round adds diodes
only where a new net reaches an SRAM pin or gate. The 133 MHz round repaired
``bhs_slice``'s miss by sizing its driver (``place8260``, ``sg13g2_buf_2`` to
``sg13g2_buf_4``) and added one diode.

Build of commit 5b9e030 (antenna_02)
------------------------------------

A clone of commit 5b9e030 took this run's ``bhs_slice`` databases up to routing, which
that commit does not change, and ran the 128 MHz ECO, finishing and the 133 MHz round
again. The ECO added 1 diode in its first round instead of 34, and met its targets in
its third round (setup +0.168 ns, hold +0.076 ns, no slew or capacitance miss on its own
extraction; 300 cells added, 34 resized or moved). Sign-off with ``--release`` then found
every SRAM input within its slew limit, and three clock pins over the clock slew limit at
the typical corner::

    fail slew/func/typ_1p20V_25C: 175.55 ps (at most 150), dwell.plan_bank[5]$_DFF_PN0_/CLK; 3 of 6046 pins over
    SIGNOFF FAIL bhs_slice (not signed off): 29 passed; failed: clocks

The pin hangs on leaf ``clock_half_0_0_1_1_0`` (an ``sg13g2_buf_16`` driving 8 registers),
which carries no diode and passed in the first build; the cause was not looked into.
Setup was +0.168 ns, hold +0.077 ns, power 67.63 mW, 45,296 placed cells, and the own
clock check read 2.843 ns of insertion and 0.532 ns of skew.

``bhs_slice_133`` on antenna_02's database: the round met its targets after one pass
(setup +0.015 ns, hold +0.078 ns on its own extraction) and touched 72 of 45,296 cells,
every own check passed, and sign-off failed the same three clock pins (175.42 ps), with
30 checks passed.

The derivative's 133 MHz round on antenna_01's database added no diode and met its
targets (setup +0.032 ns, hold +0.054 ns at sign-off, 72.88 mW). Its strict antenna
reading found the same two gates at 204. ``make VARIANT=t5 own-checks-133`` started to
rebuild the derivative's ECO under commit 5b9e030 and was stopped, so its other own
checks were not run.

Not done in this run: the derivative with commit 5b9e030, a sign-off of either 128 MHz
revision that passes, the derivative's own checks at 133 MHz other than the strict
antenna reading, the views and their comparison, and a second build after the tree stage.
