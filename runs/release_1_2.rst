release_1_2: all four revisions from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of the release
commit, made beside the checkout, with no ``build/`` folder and no hand step. It builds
the four-tap block's two revisions on cores 0 to 7 and the derivative's on cores 7 to 14
side by side, each with ``make revisions``: the 128 MHz database, ``signoff run
--release``, ``make own-checks``, ECO round 1, ``signoff run --release`` on the 133 MHz
database and ``make own-checks-133``.

The release run is the second of two. The first, on commit 9b69156, ended with status 2;
the second, on commit 856ee0b, which holds the derivative's recorded figures in
``runs/signoff.csv`` and no change to any source, script or constraint, ended with
exit 0 in 5,224 s (87 minutes) and gave **SIGNOFF PASS** for all four revisions.

.. list-table::
   :header-rows: 1

   * - configuration
     - first run, 9b69156
     - ``--record`` on its databases, extra DRC rules
     - release run, 856ee0b
   * - ``bhs_slice``
     - SIGNOFF PASS, 30 passed
     - (kitlib_01)
     - SIGNOFF PASS, 30 passed
   * - ``bhs_slice_133``
     - SIGNOFF PASS, 31 passed
     - (kitlib_01)
     - SIGNOFF PASS, 31 passed
   * - ``bhs_slice_t5``
     - SIGNOFF FAIL, record alone (29 passed)
     - SIGNOFF PASS, 29 passed, 862 rules clean
     - SIGNOFF PASS, 30 passed
   * - ``bhs_slice_t5_133``
     - SIGNOFF FAIL, record alone (30 passed)
     - SIGNOFF PASS, 30 passed, 862 rules clean
     - SIGNOFF PASS, 31 passed
   * - ``make signoff``
     - status 2, 6,707 s
     -
     - exit 0, 5,224 s

The last lines of the release run's log::

    make signoff: bhs_slice 128 MHz sign-off 0, own checks 0; 133 MHz ECO 0, sign-off 0, own checks 0
    make signoff: bhs_slice_t5 128 MHz sign-off 0, own checks 0; 133 MHz ECO 0, sign-off 0, own checks 0
    make signoff: bhs_slice 0, bhs_slice_t5 0

In the first run, the derivative failed ``record`` on one figure::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 12634, recorded as 12658 (within 0.02)

``runs/signoff.csv`` then held the derivative's figures of its first pass (t5_full_01),
and the closure's buffers and tree changed the count of endpoints under a timing
exception by 24. A count must match exactly, while every other figure lay within 2%.
``signoff run --record`` on the first run's databases, in the same clone with its own
output folders, wrote the derivative's figures and ran the kit's extra DRC rules that a
release of this size leaves out (862 rules, no marker), and ``signoff run --release`` on
the same databases then passed. That ``runs/signoff.csv`` is the one in commit 856ee0b,
and in the release run ``record`` passed 18 of 18 items for every revision.

Databases
---------

The release run's four-tap files are byte for byte those of release 1.1: the ten files
of that release's list (``bhs_slice.v`` 009ca187, ``7_final.odb`` 9e1db857,
``round_1.odb`` 1af3e4df, and every stage between) have the same MD5 sums. All 48
netlists, DEF files and databases of both chains are byte for byte those of the first
run. The four GDS files differ from the first run's only in their date records (one
BGNLIB and 436 to 442 BGNSTR records, compared record by record), and KLayout's layout
comparison finds their geometry identical. The derivative's databases, new in this
release:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/t5/synth/bhs_slice_t5.v``
     - 29f83cec140d9e9a0a33a1ecf6ac2ed0
   * - ``build/t5/pnr/4_repair.odb``
     - 7123956f585d9b45ea72a3ac67c200b4
   * - ``build/t5/pnr/5_cts.odb``
     - e70dad8dc60fd71f0753888bfbabe2b5
   * - ``build/t5/pnr/6_route.odb``
     - 5762a0fec5f3a29bf1a9f16f4bd6d799
   * - ``build/t5/pnr/6_eco.odb``
     - 687bf4f1d23a14891bacb41ac3c5d0fe
   * - ``build/t5/pnr/7_final.odb``
     - f578d3e88368c2cedcc17adf69103c56
   * - ``build/t5/eco133/round_1.odb``
     - f08ddbd68ef4bb14d9fe26c12b5eea9a

Sign-off's reports of the release run carry the same figures as those of the first run
and of the derivative's ``--release`` run after ``--record``: of about 1,350 to 1,400
entries in each revision's report, only the RTL simulation time and the names of the
output folders differ.

Stage times
-----------

Both chains ran at once on 15 cores, so each stage took longer than alone. The figures
are those of the release run, with the first run's in brackets.

.. list-table::
   :header-rows: 1

   * - stage (s)
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - placement, repair, tree
     - 72, 60, 114 (89, 51, 85)
     - 102, 86, 173 (250, 73, 151)
   * - route
     - 1,064 (1,095)
     - 1,462 (1,942)
   * - ECO on the routed database, finishing
     - 957, 36 (1,018, 37)
     - 844, 42 (1,104, 57)
   * - 133 MHz round
     - 464 (583)
     - 1,076 (1,309)
   * - chain, synthesis to the last own check
     - 4,059 (about 4,430)
     - 5,219 (6,707)

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - setup slack, slow, typical, fast (ns)
     - +0.158, +1.528, +2.270
     - +0.016, +1.403, +2.109
     - +0.131, +1.503, +2.260
     - +0.088, +1.467, +2.201
   * - hold slack, fast, typical, slow (ns)
     - +0.018, +0.114, +0.257
     - +0.026, +0.119, +0.251
     - +0.055, +0.135, +0.225
     - +0.062, +0.135, +0.226
   * - worst setup path, slow
     - (release 1.1)
     - (release 1.1)
     - ``sts_ready`` to ``configuration.sts_data[2]``
     - plan macro read to ``dwell.stage_delay[18]``
   * - worst hold path, fast
     - (release 1.1)
     - (release 1.1)
     - ``plan_store.address[14]`` to a plan macro address
     - the same
   * - power on the workload run, IR drop (VDD)
     - 76.12 mW, 0.092%
     - 79.09 mW, 0.096%
     - 81.79 mW, 0.090%
     - 84.96 mW, 0.094%
   * - placed cells, cell area
     - 43,567, 802,651 um2
     - 43,581, 803,113 um2
     - 50,439, 903,635 um2
     - 50,449, 903,803 um2
   * - worst capacitance at a cell output, slow
     - (release 1.1)
     - (release 1.1)
     - 295.6 fF of 300 fF (``place9877/X``)
     - 298.0 fF of 300 fF (``dwell.stage_delay[2]/Q``)

Own checks
----------

Every own check passed on all four revisions.

.. list-table::
   :header-rows: 1

   * - check
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - clock insertion and skew, slow (ns)
     - 2.933, 0.576
     - 2.929, 0.583
     - 2.675, 0.433
     - 2.668, 0.426
   * - SRAM clock pins, slow (ns)
     - (release 1.1)
     - (release 1.1)
     - 2.303 to 2.566
     - 2.303 to 2.566
   * - worst SRAM output, slow (fF)
     - 45.37
     - 45.37
     - 19.57
     - 19.76
   * - utilization, floorplan and final
     - 53.00%, 58.65%
     - 58.67%
     - 52.98%, 58.47%
     - 58.47%
   * - instances touched by the ECO
     -
     - 61 of 43,567 (0.140%)
     -
     - 36 of 50,439 (0.071%)

Scan shift through the nine chains, the four-state reset simulation, scan control
settling and the TopMetal2 check passed as well on each revision.

``make macro-outputs`` on the derivative, the worst three SRAM output pins of each
macro type on its placed database and on its 133 MHz layout (the 128 MHz layout's
coefficient and delay-line pins read the same, and its worst plan pin 19.57 fF)::

    placed, 4_repair.odb on the placement estimate
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[3].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[37]     11.12 fF of 64.00
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[3].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[28]     11.10 fF of 64.00
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[0].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[27]     10.49 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[0].low.macro/A_DOUT[53]                   17.43 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[0].high.macro/A_DOUT[16]                  16.70 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[1].low.macro/A_DOUT[1]                    16.58 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[3].lane.u_delay_line.u_sram.macro/B_DOUT[20]          21.20 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[0].lane.u_delay_line.u_sram.macro/B_DOUT[20]          18.59 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[0].lane.u_delay_line.u_sram.macro/B_DOUT[0]           16.42 fF of 64.00

    final 133 MHz database, own extraction scaled to the slow corner
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[3].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[23]     13.62 fF of 64.00
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[1].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[29]     12.97 fF of 64.00
      RM_IHPSG13_1P_256x48_c2_bm_bist    lanes[3].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[37]     11.45 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[0].high.macro/A_DOUT[2]                   19.76 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[0].low.macro/A_DOUT[51]                   18.82 fF of 64.00
      RM_IHPSG13_1P_256x64_c2_bm_bist    plan_store.macros[0].high.macro/A_DOUT[0]                   17.89 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[3].lane.u_delay_line.u_sram.macro/B_DOUT[20]          18.88 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[0].lane.u_delay_line.u_sram.macro/B_DOUT[20]          17.68 fF of 64.00
      RM_IHPSG13_2P_256x32_c2_bm_bist    lanes[1].lane.u_delay_line.u_sram.macro/B_DOUT[10]          15.56 fF of 64.00


Views
-----

``make views`` and ``make VARIANT=t5 views`` then built the views of all four revisions
in the release run's clone (250 s and 286 s side by side), the derivative's under the
cell name ``bhs_slice_t5``, and ``runs/views_1_2.txt`` lists the 48 files with their
sizes and MD5 sums (the GDS view of each revision has the MD5 of its final GDS). They
are byte for byte the views built in the first run's clone, except the four GDS files
and the twelve SPEF files, which differ only in their date records. The four-tap
timing models differ from release 1.1's, since they are now written from constraints
without the output load as well as without the driving cell (``views_compare.rst``).

``make views-compare-record``, run on the first run's views, whose timing models,
netlists and constraints are those of the release run byte for byte, compared each slow
timing model with its flat netlist,
SPEF and sign-off's constraints (``runs/views_compare.txt``). Every revision fails, with
1,478 of 1,479 figures over 20 ps:

.. list-table::
   :header-rows: 1

   * - revision
     - largest difference
   * - ``bhs_slice`` 128 MHz
     - -0.270 ns, ``cfg_data[24]`` setup
   * - ``bhs_slice`` 133 MHz
     - -0.255 ns, ``cfg_data[24]`` setup
   * - ``bhs_slice_t5`` 128 MHz
     - -0.264 ns, ``sts_ready`` setup
   * - ``bhs_slice_t5`` 133 MHz
     - -0.259 ns, ``sts_ready`` setup

The models' setup and hold arcs carry none of the on-chip-variation derate of the paths
behind them, and their clock-to-output arcs lie 23 to 55 ps off the netlist's. These are
listed misses of the views. The flat netlist with its SPEF serves where the margin
matters.

Not run in this release: the typical and fast models against their netlists, and the
``shift`` mode's models.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit cca530d, which holds this record but for this
paragraph, with ``CI=true`` and an empty ``HOME``, passed in 389 s (on commit dfdeece,
501 s): sign-off of the sources and both testbench periods for both blocks, and
both blocks' flows through placement with their constraint, floorplan, pin-order and
early sign-off checks.
