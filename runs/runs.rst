Runs
====

The place runs reached the named stage with the flow in ``flow/`` at the slow corner
(slow_1p08V_125C, the platform's RC per unit length, ideal clocks). Their overflow is that
of a global route on the run's database, a probe and not a flow stage, and they were not
routed. Area counts macros and cells, and the cell count of a place run includes the 12
macros and the tie cells.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - place_01
     - repair
     - -0.737
     - -3.654
     - -0.502
     - 0
     - not routed
     - 1646360
     - 39178
   * - place_02
     - repair
     - -0.319
     - -1.225
     - -0.573
     - not probed
     - not routed
     - 1647704
     - 39575
   * - place_03
     - repair
     - 0.409
     - 0.000
     - -0.547
     - 0
     - not routed
     - 1646296
     - 39521
   * - full_01
     - GDS, sign-off
     - -0.492
     - -9.358
     - -0.187
     - 0
     - 0 (router and kit deck)
     - 1756254
     - 43619
   * - full_02
     - GDS, sign-off timing only
     - -0.078
     - -0.078
     - -0.045
     - 0
     - router 0, deck not run
     - not read
     - not read
   * - full_03
     - GDS, sign-off timing only
     - 0.109
     - 0.000
     - 0.082
     - 0
     - router 0, deck not run
     - not read
     - not read
   * - full_04
     - GDS, sign-off, SIGNOFF PASS
     - 0.082
     - 0.000
     - 0.029
     - 0
     - 0 (router and kit deck)
     - 1757945
     - 43774
   * - full_05a
     - GDS, sign-off FAIL (names, supplies, two opens)
     - 0.114
     - 0.000
     - 0.051
     - 0
     - 3 (kit deck, M4.d at the opens)
     - 1759853
     - not read
   * - full_05b
     - ECO round 2, tool crash
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not read
     - not read
   * - full_05
     - GDS, sign-off, SIGNOFF PASS; clock skew own check failed
     - 0.200
     - 0.000
     - 0.080
     - 0
     - 0 (router and kit deck)
     - 1760233
     - 43688
   * - full_06
     - GDS, sign-off, SIGNOFF PASS; own checks pass
     - 0.212
     - 0.000
     - 0.064
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - eco133_01
     - 133 MHz ECO round 1, GDS, sign-off, SIGNOFF PASS; own checks pass
     - 0.062
     - 0.000
     - 0.070
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - release_1_0, 128 MHz
     - GDS, sign-off with --release, SIGNOFF PASS; own checks pass
     - 0.212
     - 0.000
     - 0.064
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - release_1_0, 133 MHz
     - ECO round 1, GDS, sign-off with --release, SIGNOFF PASS; own checks pass
     - 0.062
     - 0.000
     - 0.070
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - kitlib_01, 128 MHz
     - sign-off on the kit's cell library, SIGNOFF PASS
     - 0.158
     - 0.000
     - 0.018
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - kitlib_01, 133 MHz
     - sign-off on the kit's cell library, SIGNOFF PASS
     - 0.016
     - 0.000
     - 0.026
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - release_1_1, 128 MHz
     - GDS, sign-off with --release on the kit's library, SIGNOFF PASS; own checks pass
     - 0.158
     - 0.000
     - 0.018
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - release_1_1, 133 MHz
     - ECO round 1, GDS, sign-off with --release on the kit's library, SIGNOFF PASS; own checks pass
     - 0.016
     - 0.000
     - 0.026
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - t5_place_01
     - repair at 7.519 ns, five-tap netlist judged
     - 0.102
     - 0.000
     - -0.516
     - not routed
     - not routed
     - 1827751
     - 46027
   * - t5_tree_01
     - route, routed trial tree; the flow's ECO stage stopped
     - -0.024
     - not taken
     - 0.050
     - 0
     - 0 (router)
     - not taken
     - not taken
   * - t5_full_01, 128 MHz
     - GDS, sign-off SIGNOFF FAIL (capacitance at two macro outputs); own checks pass
     - 0.106
     - 0.000
     - 0.080
     - 0
     - 0 (router and kit deck)
     - 1945100
     - 50407
   * - t5_full_01, 133 MHz
     - ECO round 1, GDS, sign-off SIGNOFF FAIL (capacitance at three pins); own checks pass
     - 0.024
     - 0.000
     - 0.081
     - 0
     - 0 (router and kit deck)
     - 1945255
     - 50413
   * - t5_close_01, 128 MHz (first attempt)
     - GDS, sign-off SIGNOFF FAIL (grid and drop: read-data buffers' supplies unconnected)
     - 0.015
     - 0.000
     - 0.055
     - 0
     - 0 (router and kit deck)
     - 1944897
     - 50450
   * - release_1_2, ``bhs_slice``
     - GDS, SIGNOFF PASS with --release; own checks pass; databases of release 1.1
     - 0.158
     - 0.000
     - 0.018
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - release_1_2, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.016
     - 0.000
     - 0.026
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - release_1_2, ``bhs_slice_t5``
     - GDS, SIGNOFF PASS with --release; own checks pass (the first run, on 9b69156,
       failed record alone)
     - 0.131
     - 0.000
     - 0.055
     - 0
     - 0 (router, kit deck and its extra rules)
     - 1944823
     - 50439
   * - release_1_2, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass (the first run, on
       9b69156, failed record alone)
     - 0.088
     - 0.000
     - 0.062
     - 0
     - 0 (router and kit deck)
     - 1944992
     - 50449
   * - release_1_3, ``bhs_slice``
     - GDS, SIGNOFF PASS with --release; own checks pass; databases of release 1.2
     - 0.158
     - 0.000
     - 0.018
     - 0
     - 0 (router and kit deck)
     - 1758393
     - 43567
   * - release_1_3, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.016
     - 0.000
     - 0.026
     - 0
     - 0 (router and kit deck)
     - 1758856
     - 43581
   * - release_1_3, ``bhs_slice_t5``
     - GDS, SIGNOFF PASS with --release; own checks pass; databases of release 1.2
     - 0.131
     - 0.000
     - 0.055
     - 0
     - 0 (router and kit deck)
     - 1944823
     - 50439
   * - release_1_3, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.088
     - 0.000
     - 0.062
     - 0
     - 0 (router and kit deck)
     - 1944992
     - 50449
   * - power_02, routed trial of 40c46f4, ``bhs_slice``
     - route, gated ingress and router; stopped in the flow's ECO stage (skew 0.741 ns)
     - 0.025
     - not taken
     - 0.050
     - 0
     - 0 (router)
     - not taken
     - not taken
   * - power_03, db53ce1, ``bhs_slice``
     - GDS, SIGNOFF PASS; stopped before its own checks and 133 MHz round
     - 0.108
     - 0.000
     - 0.078
     - 0
     - 0 (router and kit deck)
     - 1766134
     - 44197
   * - power_03, aaefd25, ``bhs_slice_t5``
     - GDS, SIGNOFF FAIL on setup alone (3 endpoints)
     - -0.029
     - -0.050
     - 0.068
     - 0
     - 0 (router and kit deck)
     - 1966164
     - 51591
   * - power_03, e0ad553, ``bhs_slice``
     - GDS, SIGNOFF FAIL on clock slew alone (one pin, 158.9 ps); own checks pass
     - 0.151
     - 0.000
     - 0.079
     - 0
     - 0 (router and kit deck)
     - 1764642
     - 44119
   * - power_03, 60eeb8c, ``bhs_slice_t5``
     - GDS, SIGNOFF PASS; own checks pass
     - 0.127
     - 0.000
     - 0.076
     - 0
     - 0 (router and kit deck)
     - 1966284
     - 51619
   * - power_03, e0ad553, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF FAIL on clock slew alone (one pin, 159.4 ps); own checks pass
     - 0.074
     - 0.000
     - 0.078
     - 0
     - 0 (router and kit deck)
     - 1765210
     - 44134
   * - power_03, 60eeb8c, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF PASS; own checks pass
     - 0.049
     - 0.000
     - 0.079
     - 0
     - 0 (router and kit deck)
     - 1966579
     - 51633
   * - power_03, 5b05918, ``bhs_slice``
     - GDS, SIGNOFF PASS; own checks pass
     - 0.156
     - 0.000
     - 0.071
     - 0
     - 0 (router and kit deck)
     - 1765176
     - 44174
   * - power_03, 5b05918, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS; own checks pass
     - 0.084
     - 0.000
     - 0.081
     - 0
     - 0 (router and kit deck)
     - 1765722
     - 44191
   * - release_1_4, ``bhs_slice``
     - GDS, SIGNOFF PASS with --release after a --record run; own checks pass
     - 0.150
     - 0.000
     - 0.063
     - 0
     - 0 (router and kit deck)
     - 1765074
     - 44153
   * - release_1_4, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release after a --record run; own checks
       pass
     - 0.081
     - 0.000
     - 0.064
     - 0
     - 0 (router and kit deck)
     - 1765563
     - 44167
   * - release_1_4, ``bhs_slice_t5``
     - GDS, SIGNOFF PASS with --release after a --record run; own checks pass
     - 0.158
     - 0.000
     - 0.040
     - 0
     - 0 (router and kit deck)
     - 1965928
     - 51586
   * - release_1_4, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release after a --record run; own checks
       pass
     - 0.081
     - 0.000
     - 0.050
     - 0
     - 0 (router and kit deck)
     - 1966505
     - 51622
   * - antenna_01, ``bhs_slice``
     - GDS with the SRAM diodes, SIGNOFF FAIL (one SRAM input slew); own checks pass
     - 0.154
     - 0.000
     - 0.080
     - 0
     - 0 (router and kit deck)
     - 1772041
     - 45382
   * - antenna_01, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.052
     - 0.000
     - 0.068
     - 0
     - 0 (router and kit deck)
     - 1772449
     - 45390
   * - antenna_01, ``bhs_slice_t5``
     - GDS with the SRAM diodes, SIGNOFF FAIL (two SRAM input slews, record); own checks
       pass
     - 0.123
     - 0.000
     - 0.055
     - 0
     - 0 (router and kit deck)
     - 1972861
     - 52828
   * - antenna_02, ``bhs_slice``
     - GDS, commit 5b9e030's 128 MHz ECO on antenna_01's routed database, SIGNOFF FAIL
       (three clock pins over the clock slew limit at typical)
     - 0.168
     - 0.000
     - 0.077
     - 0
     - 0 (router and kit deck)
     - 1771582
     - 45296
   * - antenna_01, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF FAIL (record only, 30 passed)
     - 0.032
     - 0.000
     - 0.054
     - 0
     - 0 (router and kit deck)
     - 1973489
     - 52874
   * - antenna_02, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF FAIL (the same three clock pins, 30 passed)
     - 0.015
     - 0.000
     - 0.078
     - 0
     - 0 (router and kit deck)
     - 1772014
     - 45306
   * - release_1_5, ``bhs_slice``
     - GDS, ECO of commit fea2f91 (one clock leaf given the double-width rule), SIGNOFF PASS with --release; own checks pass
     - 0.168
     - 0.000
     - 0.068
     - 0
     - 0 (router and kit deck)
     - 1771582
     - 45296
   * - release_1_5, ``bhs_slice_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.015
     - 0.000
     - 0.075
     - 0
     - 0 (router and kit deck)
     - 1772025
     - 45308
   * - release_1_5, ``bhs_slice_t5``
     - GDS, flow of commit 50a8fdb, SIGNOFF PASS with --release; own checks pass
     - 0.152
     - 0.000
     - 0.054
     - 0
     - 0 (router and kit deck)
     - 1972393
     - 52754
   * - release_1_5, ``bhs_slice_t5_133``
     - ECO round 1, GDS, SIGNOFF PASS with --release; own checks pass
     - 0.074
     - 0.000
     - 0.050
     - 0
     - 0 (router and kit deck)
     - 1972790
     - 52783

The records are ``synth_01.rst`` (cell count against TAPS), ``place_01.rst``,
``place_02.rst``, ``place_03.rst``, ``full_01.rst``, ``cts_02.rst`` (tree changes judged
at global route), ``full_02.rst`` (full_02 and full_03: the reworked tree and the ECO
stage), ``full_04.rst`` (the signed-off pass from a clean checkout), ``full_05.rst``
(fixed outline, scan-enable tree, and the clean ``make signoff``, with full_05a and
full_05b on the way), ``full_06.rst`` (the register tree kept beside its leaves, and the
signed-off base), ``eco133_01.rst`` (the 133 MHz revision, ECO round 1),
``release_1_0.rst`` (both revisions from a clean checkout with the release bars),
``kitlib_01.rst`` (both revisions signed off on the kit's cell library, with the
library comparison in ``library_views.txt``), ``release_1_1.rst`` (both revisions on
the kit's library from a clean checkout with the release bars),
``mutants_01.rst``, ``mutants_02.rst`` and ``mutants_03.rst`` (the case that answers
survivor 93 in both builds), and for the five-tap derivative
``t5_synth_01.rst`` (its first synthesis), ``t5_place_01.rst`` (the netlist judged at
7.519 ns), ``t5_tree_01.rst`` (the routed trial tree), ``t5_full_01.rst`` (the first
full pass of both revisions), ``t5_close_01.rst`` (the closure changes, the routed trial of
the derivative's own tree and two attempts stopped short of sign-off) and
``release_1_2.rst`` (all four revisions from a clean checkout with the release bars, run
on commit 9b69156 and, with the derivative's figures recorded, on commit 856ee0b),
``release_1_3.rst`` (all four revisions again from a clean checkout, byte for byte, with
the new timing models, their comparison and read-back), and for the hand-off views
``views_compare.rst`` (timing models against the flat netlists), ``views_1_2.txt`` and
``views_1_3.txt`` (the views of each release with their sizes and MD5 sums), and for the
power recovery ``power_01.rst`` (the breakdown of release 1.3 by class and unit) and
``power_02.rst`` (the tree for the ingress and router gates, its trials at the tree stage
and the routed trial) and ``power_03.rst`` (the closing runs, the configuration input,
the SRAM clock buffers, the derivative's tree and the leaf span), and
``release_1_4.rst`` (all four revisions of the power recovery from a clean clone, with
the release bars, power by class and unit against release 1.3, the views, their
comparison and read-back, and ``views_1_4.txt``), and ``antenna_01.rst`` (the diodes at
the SRAM pins and the strict antenna reading, three revisions rebuilt in the checkout, and
run antenna_02, the four-tap block's ECO of commit 5b9e030), and ``release_1_5.rst`` (the cause
and repair of the clock slew miss at the typical corner, and all four revisions signed off
with ``--release``). The power_02 row holds the flow's own figures after detailed
routing, on global-route parasitics.
The t5_tree_01 row holds the flow's own figures on global-route parasitics after
detailed routing. The rows of the full runs hold sign-off's figures of the extracted layout (slow corner setup, worst hold of any
corner), and their cell count is sign-off's placed cells (no fill or tap cells).
``signoff.csv`` is written by ``signoff run --record`` and holds the figures of
release_1_4, except ``bhs_slice_t5``'s, which are antenna_01's, and ``bhs_slice_t5_133``'s
exception figures, which antenna_01 wrote with ``--record --only exceptions``; each
release run of release_1_5 passed its record check against them.
