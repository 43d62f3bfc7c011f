release_1_4: the power recovery, all four revisions from a clean clone
======================================================================

Release 1.4 gates the ingress and router registers, takes their part of the clock tree off
the shared stages and rebuilds the four-tap block's leaves (specification, sections Ingress
and router clock gates, Clocking and Power; run power_03). This run built all four
revisions from commit 4d97539 in a fresh clone with an empty ``build/`` folder, on
8 threads a block (cores 0 to 7 for ``bhs_slice``, 7 to 14 for ``bhs_slice_t5``),
and signed them off with ``--release``. Commits after 4d97539 change only documents, run
records and a comment in the Makefile.

What ran
--------

``make signoff SIGNOFF_FLAGS="--record --release" THREADS=8`` in the clone built both
chains, from synthesis to the 133 MHz round, and ran every own check, in 11,444 s
(191 minutes). Sign-off refused the pair of flags at each of its four calls, without
running a check (exit 2)::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The chains' last lines::

    make signoff: bhs_slice 128 MHz sign-off 2, own checks 0; 133 MHz ECO 0, sign-off 2, own checks 0
    make signoff: bhs_slice_t5 128 MHz sign-off 2, own checks 0; 133 MHz ECO 0, sign-off 2, own checks 0
    make signoff: bhs_slice 2, bhs_slice_t5 2

The release's figures move against those of release 1.3 (power by 11 to 14%), so the
``record`` check needs new figures. In the same clone and on the same databases,
``signoff run signoff/NAME.toml --record`` then ran once for each revision and wrote
its 16 figures to ``runs/signoff.csv``, and ``signoff run signoff/NAME.toml --release``
ran once for each revision after that, comparing against them. The derivative's
release runs were started while its record runs were in their last check (DRC), with
their reports in ``build/signoff_release/NAME`` so as not to empty the record runs'
folders; their ``record`` check, made at the end of the run, passed on the figures that
the record runs had written by then. The Makefile's comment
that named the pair of flags now says this. ``signoff`` reported version 1.6d. The
clone lay in a cache folder outside the checkout's, and a link beside it gave sign-off's
lock check the locked files. The link was made after the record run of ``bhs_slice``
had started, so that run found no lock to compare; the other seven runs compared it.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record`` run
     - ``--release`` run
     - not applicable in the release run
   * - ``bhs_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
   * - ``bhs_slice_133``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults
   * - ``bhs_slice_t5``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
   * - ``bhs_slice_t5_133``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults

Every own check passed on all four revisions: scan shift, four-state reset, clock
insertion and skew, scan control settling, utilization, TopMetal2, the SRAM outputs'
capacitance and, on the 133 MHz revisions, the count of touched instances.

Figures
-------

Sign-off's figures, with release 1.3's in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - setup slack, slow, typical, fast (ns)
     - +0.150, +1.540, +2.276 (+0.158, +1.528, +2.270)
     - +0.081, +1.469, +2.197 (+0.016, +1.403, +2.109)
     - +0.158, +1.683, +2.394 (+0.131, +1.503, +2.260)
     - +0.081, +1.534, +2.239 (+0.088, +1.467, +2.201)
   * - hold slack, fast, typical, slow (ns)
     - +0.063, +0.116, +0.175 (+0.018, +0.114, +0.257)
     - +0.064, +0.118, +0.176 (+0.026, +0.119, +0.251)
     - +0.040, +0.115, +0.126 (+0.055, +0.135, +0.225)
     - +0.050, +0.123, +0.129 (+0.062, +0.135, +0.226)
   * - power on the workload run
     - 67.59 mW (76.12), -11.2%
     - 70.22 mW (79.09), -11.2%
     - 70.13 mW (81.79), -14.3%
     - 72.84 mW (84.96), -14.3%
   * - this release's power bound, 10% below release 1.3
     - 68.51 mW, met by 0.92 mW
     - 71.18 mW, met by 0.96 mW
     - 73.61 mW, met by 3.48 mW
     - 76.47 mW, met by 3.63 mW
   * - static IR drop (VDD)
     - 0.098% (0.092%)
     - 0.101% (0.096%)
     - 0.075% (0.090%)
     - 0.078% (0.094%)
   * - worst setup path, slow corner
     - ``cfg_data[26]`` into ``configuration.bad_pending``
     - lane 1's delay-line read into its filter's tap register
     - plan macro read into ``dwell.plan_route[9]``
     - lane 3's delay-line read into its filter's tap bank
   * - worst hold path, fast corner
     - ``cfg_data[29]`` into lane 0's coefficient write data
     - ``cfg_data[26]`` into ``configuration.held_word[90]``
     - a filter product register into a coefficient register's scan input
     - lane 0's coefficient macro address
   * - synthesized and placed cells
     - 32,423; 44,153
     - 32,423; 44,167
     - 38,225; 51,586
     - 38,225; 51,622
   * - timed endpoints
     - 37,235 (37,158)
     - 37,235 (37,158)
     - 40,836 (40,759)
     - 40,836 (40,759)

The clock figures are the project's clock check on the final databases (slow corner,
``func`` mode); the port registers' mean is at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - revision
     - insertion (ns)
     - skew (ns)
     - port registers' mean (ns)
   * - ``bhs_slice``
     - 2.857 (2.933)
     - 0.532 (0.576)
     - 2.508, 1.616, 1.128 (2.509, 1.632, 1.155)
   * - ``bhs_slice_133``
     - 2.853 (2.929)
     - 0.527 (0.583)
     - 2.508, 1.616, 1.128
   * - ``bhs_slice_t5``
     - 2.738 (2.675)
     - 0.557 (0.433)
     - 2.354, 1.517, 1.056 (2.354, 1.524, 1.075)
   * - ``bhs_slice_t5_133``
     - 2.734 (2.668)
     - 0.553 (0.426)
     - 2.352, 1.516, 1.056

``bhs_slice`` misses the insertion aim of 2.8 ns by 0.057 ns, and ``bhs_slice_t5`` the
derivative's skew aim of 0.55 ns by 0.007 ns (0.003 ns at 133 MHz), all within the caps
of 3.0 and 0.6 ns. The port registers keep release 1.3's mean at the slow corner to
0.001 ns, and arrive up to 0.027 ns earlier at the typical and fast corners.

Margins that this run left thin, all within their limits: the derivative's worst SRAM
output is now a plan macro's, 45.37 fF at 128 MHz and 48.43 fF at 133 MHz against 64 fF
(release 1.3 19.57 and 19.76 fF; its cause was not looked into), the worst slew at an
SRAM input, a coefficient macro's ``A_DIN[15]``, is 0.594 ns in both derivative
revisions and 0.577 ns in the four-tap block against 0.595 ns, and the worst cell output
carries 295 fF (four-tap) and 295.6 fF (derivative) against 300 fF.

The flow's ECO stage and the 133 MHz round:

.. list-table::
   :header-rows: 1

   * - stage
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - flow ECO stage, routed database
     - round 0 setup -0.240 ns, hold -0.036 ns, 4 slew and 7 capacitance misses; two
       rounds to +0.150 and +0.063 ns; 268 cells added, 24 resized or moved (0.67% of
       43,885)
     - round 0 setup -1.157 ns, hold -0.063 ns, 22 slew and 6 capacitance misses; one
       round to +0.158 and +0.040 ns; 258 cells added, 36 resized or moved (0.57% of
       51,328)
   * - 133 MHz round
     - before -0.141 ns (24 endpoints), after three reroute passes +0.081 ns, hold
       +0.064 ns; 14 added (5 hold delay cells, 9 antenna diodes), 62 resized, 40
       moved: 76 of 44,153 cells (0.172%)
     - before -0.135 ns (18 endpoints), after three reroute passes +0.081 ns, hold
       +0.050 ns; 36 added (22 hold delay cells, 14 antenna diodes), 35 resized, 20
       moved: 71 of 51,586 cells (0.138%)

Power against release 1.3
-------------------------

``python3 scripts/power_breakdown.py build/signoff/NAME`` on each release run's folder
gave the tables below; the instance table summed to sign-off's ``power_mw`` in each.
Release 1.3's figures are those of run power_01.

.. list-table::
   :header-rows: 1

   * - class, ``bhs_slice``
     - release 1.3 (mW)
     - release 1.4 (mW)
     - change (mW)
   * - SRAM macros
     - 20.57
     - 20.57
     - -0.00
   * - clock tree, ungated leaf buffers
     - 11.52
     - 8.95
     - -2.57
   * - clock tree, ungated branch and trunk buffers
     - 10.88
     - 10.41
     - -0.47
   * - clock tree, gated buffers
     - 0.48
     - 0.82
     - +0.34
   * - clock gates
     - 0.07
     - 0.20
     - +0.13
   * - port registers
     - 5.85
     - 3.19
     - -2.66
   * - pipeline and other registers
     - 16.95
     - 14.79
     - -2.16
   * - hold buffers
     - 1.32
     - 1.22
     - -0.10
   * - other repair buffers
     - 1.51
     - 1.48
     - -0.03
   * - multipliers
     - 4.05
     - 4.07
     - +0.02
   * - other logic
     - 2.93
     - 1.88
     - -1.05
   * - total
     - 76.12
     - 67.59
     - -8.53

.. list-table::
   :header-rows: 1

   * - unit, ``bhs_slice``
     - release 1.3 (mW)
     - release 1.4 (mW)
     - change (mW)
   * - configuration
     - 0.70
     - 0.70
     - -0.01
   * - dwell
     - 0.44
     - 0.42
     - -0.01
   * - ingress
     - 5.84
     - 3.49
     - -2.36
   * - plan_store
     - 0.30
     - 0.30
     - -0.00
   * - ref_reset
     - 0.00
     - 0.00
     - -0.00
   * - router
     - 5.64
     - 2.60
     - -3.04
   * - sample_reset
     - 0.01
     - 0.01
     - +0.00
   * - time_sync
     - 0.07
     - 0.07
     - +0.00
   * - lanes[0]
     - 10.48
     - 10.64
     - +0.16
   * - lanes[1]
     - 10.18
     - 10.16
     - -0.03
   * - lanes[2]
     - 10.16
     - 9.95
     - -0.21
   * - lanes[3]
     - 9.88
     - 9.88
     - +0.00
   * - clock tree, ungated
     - 22.40
     - 19.35
     - -3.05
   * - total
     - 76.12
     - 67.59
     - -8.53

.. list-table::
   :header-rows: 1

   * - class, ``bhs_slice_t5``
     - release 1.3 (mW)
     - release 1.4 (mW)
     - change (mW)
   * - SRAM macros
     - 20.51
     - 20.51
     - +0.00
   * - clock tree, ungated leaf buffers
     - 12.68
     - 6.14
     - -6.54
   * - clock tree, ungated branch and trunk buffers
     - 11.81
     - 11.31
     - -0.50
   * - clock tree, gated buffers
     - 0.51
     - 1.13
     - +0.62
   * - clock gates
     - 0.07
     - 0.20
     - +0.13
   * - port registers
     - 5.71
     - 3.05
     - -2.66
   * - pipeline and other registers
     - 19.11
     - 16.88
     - -2.23
   * - hold buffers
     - 1.26
     - 1.24
     - -0.02
   * - other repair buffers
     - 1.58
     - 2.19
     - +0.61
   * - multipliers
     - 5.22
     - 5.21
     - -0.01
   * - other logic
     - 3.34
     - 2.25
     - -1.09
   * - total
     - 81.79
     - 70.13
     - -11.66

.. list-table::
   :header-rows: 1

   * - unit, ``bhs_slice_t5``
     - release 1.3 (mW)
     - release 1.4 (mW)
     - change (mW)
   * - configuration
     - 0.71
     - 0.91
     - +0.20
   * - dwell
     - 0.45
     - 0.45
     - +0.00
   * - ingress
     - 5.77
     - 3.45
     - -2.32
   * - plan_store
     - 0.29
     - 0.29
     - -0.01
   * - ref_reset
     - 0.00
     - 0.00
     - -0.00
   * - router
     - 5.69
     - 2.61
     - -3.08
   * - sample_reset
     - 0.01
     - 0.01
     - +0.00
   * - time_sync
     - 0.07
     - 0.07
     - -0.00
   * - lanes[0]
     - 11.45
     - 11.77
     - +0.32
   * - lanes[1]
     - 11.05
     - 11.18
     - +0.13
   * - lanes[2]
     - 11.04
     - 10.97
     - -0.07
   * - lanes[3]
     - 10.77
     - 10.88
     - +0.11
   * - clock tree, ungated
     - 24.49
     - 17.45
     - -7.03
   * - unattributed
     - none
     - 0.09
     - +0.09
   * - total
     - 81.79
     - 70.13
     - -11.66

The 133 MHz revisions have the same classes with a few more hold and repair cells, and
every class scales with the clock: 70.22 mW in ``bhs_slice_133`` and 72.84 mW in
``bhs_slice_t5_133``. The derivative's ``unattributed`` row is four cells, 0.09 mW, that
the script's search reached from no register, macro, gate or port and that have no
named neighbour; they were not looked up one by one.

In both blocks the ingress and router fell by more than half, the ungated leaf buffers
by 2.57 mW in ``bhs_slice`` and 6.54 mW in the derivative (``sg13g2_buf_8`` leaves),
and the pipeline and other registers by 2.16 and 2.23 mW, since the ingress and router
registers behind the gates are counted there. The buffers below clock gates and the 40
new gates add 0.47 and 0.75 mW. The SRAM macros, the multipliers and the lanes stay
within 0.21 mW of release 1.3, apart from the derivative's lane 0 (+0.32 mW).

Databases
---------

The netlists, DEF files and databases of both chains, 26 files from synthesis to the
133 MHz round, have these MD5 sums, so that a later run can be compared file by file.
After the release run, ``make CPUS=7-14 THREADS=8 cts`` in the checkout (commit
3389b66, whose stage inputs are those of 4d97539, with an empty build folder) built the
four-tap block's netlist and its floorplan, grid, placement, repair and tree databases
again, and each has the MD5 sum listed below; the later stages were not built again, so
their repetition is not shown. The derivative's tree stage wrote the database that two
runs of that stage alone wrote on another machine before this release (MD5 cb4cff22,
run power_03, section Repeatability of the tree stage). Release 1.3's databases are not repeated: the RTL, the
tree script and its settings changed for both blocks.

::

    2c2f48ca1945352df04047e86a24f382  build/eco133/final.odb
    868c5907d8d4fe75e610b44b2c08d748  build/eco133/round_1.def
    2c2f48ca1945352df04047e86a24f382  build/eco133/round_1.odb
    11db6bed8d113ce63c5e9f97ce58e9f4  build/pnr/1_floorplan.odb
    bdcd888d7367bb72d4d44c77f4c479af  build/pnr/2_pdn.odb
    b561d81ba7f86b3ed6e4be22f9f7f706  build/pnr/3_place.odb
    25a3789ebf676f75f560d3f7f739824b  build/pnr/4_repair.odb
    63dec2e58c9b82a743c2c229f178bd93  build/pnr/5_cts.odb
    3b044933e677393c4868b6f0cfa0bc8d  build/pnr/6_eco.odb
    b5f6afaf3c26080e5d70d92ac7f72a6b  build/pnr/6_route.odb
    723326036850181597a44325adbce4f5  build/pnr/7_final.def
    2451df15093d8f0c00622363ccd5006c  build/pnr/7_final.odb
    a0be7740880acfbfb114a46d1ea7d948  build/synth/bhs_slice.v
    3e11675f58aa7cf2d49353d92bf2372d  build/t5/eco133/final.odb
    4f131c53a1ddd517cd8a6711199a6347  build/t5/eco133/round_1.def
    3e11675f58aa7cf2d49353d92bf2372d  build/t5/eco133/round_1.odb
    f600f3ea4645024b52346ccdd4552d88  build/t5/pnr/1_floorplan.odb
    9ad44f454781f3cd6ffba1bdde4e1b3b  build/t5/pnr/2_pdn.odb
    72d0a2cdb605e8bd36c774b4e7c046f3  build/t5/pnr/3_place.odb
    81b4b3c8918476512907d70b2a700622  build/t5/pnr/4_repair.odb
    cb4cff22c2950005c90927c1d2bae009  build/t5/pnr/5_cts.odb
    4ec46dac5e285ef9c2f391604292cc46  build/t5/pnr/6_eco.odb
    9bb01731e0048c3250777f1789be3f03  build/t5/pnr/6_route.odb
    7be3383dd5f73ce61c0fe4d631860eb7  build/t5/pnr/7_final.def
    40e994be0008e89eabb09216126144b4  build/t5/pnr/7_final.odb
    50cb57eca751ffdd717bb6caf932bc00  build/t5/synth/bhs_slice_t5.v

Stage times
-----------

Both chains ran at once on 15 cores, and from 01:55 the record and release runs of the
four-tap block and both blocks' views ran beside the derivative's chain, so the later
stages are slower than they would be alone. The figures are this run's, with release
1.3's in brackets; the chain no longer includes sign-off.

.. list-table::
   :header-rows: 1

   * - stage (s)
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - placement, repair, tree
     - 167, 112, 266 (96, 81, 125)
     - 229, 117, 330 (137, 94, 205)
   * - route
     - 2,378 (1,552)
     - 3,452 (2,119)
   * - ECO on the routed database, finishing
     - 1,818, 60 (1,479, 54)
     - 2,332, 91 (1,322, 69)
   * - 133 MHz round
     - 3,256 (770)
     - 4,267 (1,741)
   * - chain, synthesis to the last own check, without sign-off
     - 8,548
     - 11,444

The 133 MHz round now reroutes and repairs up to three times on its own extraction
(specification, section Five-tap derivative), which release 1.3's four-tap round did not.

Views
-----

``make -j4 views`` and ``make -j4 VARIANT=t5 CPUS=7-14 views`` built the views of all
four revisions side by side in 1,471 s and 1,610 s, while the four-tap block's release
runs and the derivative's record runs shared the machine, and ``make views-manifest``
listed them for each block (``runs/views_1_4.txt``, 86 files with their sizes and MD5
sums). No view file has the MD5 sum of its release 1.3 counterpart, since every
database changed.

``make views-compare-record`` timed every revision's models beside its flat netlist,
SPEF and sign-off's constraints at the three corners and in both modes, 24 cases and
11,828 figures a case, and ended with exit 0 in 2,185 s. Every case passed, with no
figure over 20 ps and nothing that it could not compare; ``runs/views_compare.txt`` is
its record and ``runs/views_compare.rst`` its table. The largest difference is +0.006 ns
in both four-tap revisions and +0.007 ns in both derivative revisions, at the slow
corner; over all 283,872 figures the differences run from -0.005 to +0.007 ns.

``make views-readback`` and ``make VARIANT=t5 views-readback`` read every view back
against its database, the pin order table and sign-off's constraints, and passed on
all four revisions::

    views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44968, SDC 4472, 0 failures
    views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44973, SDC 4472, 0 failures
    views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 52365, SDC 4472, 0 failures
    views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 52387, SDC 4472, 0 failures

``make views-readback-selftest`` and ``make VARIANT=t5 views-readback-selftest`` each
rejected its four bad inputs (``views-readback selftest: PASS, 4 bad inputs``).
``make views-compare-selftest`` in the same clone rejected all six bad inputs on
``bhs_slice`` 128 at the slow corner in 1,085 s::

    views-compare selftest shifted: failed as expected: views-compare: FAIL cfg_ready late rise at point low differs by +0.052 ns, over 0.020 ns
    views-compare selftest missing: failed as expected: views-compare: FAIL build/views/128/compare_selftest/missing.txt: missing tref_epoch pin
    views-compare selftest unparsed: failed as expected: views-compare: FAIL build/views/128/compare_selftest/unparsed.txt line 12629 is not understood: figure low tref_epoch setup rise unknown
    views-compare selftest nospef: failed as expected: views: FAIL input build/views/128/compare_selftest/nospef/bhs_slice_slow.spef is missing or empty
    views-compare selftest late_early: failed as expected: views-compare: FAIL cfg_ready early rise at point low differs by +0.404 ns, over 0.020 ns
    views-compare selftest underated: failed as expected: views-compare: FAIL cfg_last setup rise at point low differs by -0.236 ns, over 0.020 ns
    views-compare selftest: 6 bad inputs rejected in 1085 s

It was not run on the derivative's views, which the same scripts write. The layout
pictures ``runs/final_layout.png`` and ``runs/final_layout_t5.png`` were drawn by the
finishing stage of this run, and ``runs/final_units.png`` and ``runs/final_units_t5.png``
by ``make unit-picture`` and ``make VARIANT=t5 unit-picture`` in the same clone.
