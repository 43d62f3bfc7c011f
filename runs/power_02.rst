power_02: clock tree for the ingress and router gates
=====================================================

The ingress and router gates (specification, section Ingress and router clock gates) put
800 of the block's 5,992 registers behind 40 new clock gates. The RTL change and the case
run ``gating`` passed on the first try. The tree took most of the work, because a gate in
front of registers that sat on the last stage of release 1.3's tree adds 0.22 to 0.27 ns
to them, and the block had 0.024 ns of skew left.

Each trial below ran the tree stage alone on one placed and repaired database of commit
6192b14 (``4_repair.odb``, 8 threads) in a scratch folder, with the tree script of its
row. The figures are the project's clock check on the result with placement estimates at
the slow corner, without derates, over the 5,992 registers, and the clock group of
``scripts/power_estimate.tcl`` at the typical corner, which takes the workload's share of
open cycles for the new gates (one in three for the ingress, one in four for the router)
and none for the others. On release 1.3's tree database the same two scripts read 0.419 ns
of skew, a port-register mean of 2.459 ns and 22.30 mW of clock power, the reference for
every row.

.. list-table::
   :header-rows: 1

   * - tree
     - skew (ns)
     - port registers' mean (ns)
     - clock power (mW)
   * - release 1.3, same stage
     - 0.419
     - 2.459
     - 22.30
   * - A: gates left to the tree builder as gate-tree sinks
     - 0.752 (tree log, before the balance rounds)
     - not measured
     - 19.40
   * - B: A with ``sg13g2_buf_4`` leaves
     - not measured
     - not measured
     - 12.99
   * - C: A with ``sg13g2_buf_8`` leaves
     - not measured
     - not measured
     - 15.01
   * - D: gates off the builder's tree, hung on the nearest last-level branch, moved up one buffer a round
     - 0.746
     - 2.563
     - not measured
   * - E: D with five shared tap buffers moved by arrival
     - 0.511
     - 2.454
     - not measured
   * - F: one tap buffer a gate, moved by arrival every round
     - did not settle
     - not measured
     - not measured
   * - G: the gates' own tree built by halves under one tap
     - 0.461
     - 2.423
     - 17.75
   * - H: G with ``sg13g2_buf_4`` leaves
     - 0.479
     - 2.447
     - 11.33
   * - I: G with the four delay-line queue trees rebuilt by halves
     - 0.348
     - 2.418
     - not measured
   * - J: I with ``sg13g2_buf_4`` leaves
     - 0.443
     - 2.455
     - not measured
   * - K: I, with the tree built as if ungated and the registers put back after it (committed, af36d05)
     - 0.287
     - 2.492
     - 20.00

What each row taught:

* A. The tree builder counts a gate's subtree into its insertion and matched every
  register of the block to the slowest gate. All 5,992 registers came 0.3 ns later
  (``clk_sample registers slow ... insertion 2.668 to 3.420 ns, mean 2.873 ns`` against
  2.352 to 2.853 ns, mean 2.565 ns in release 1.3).
* D to F. Without the ingress registers the west column had no tree nets early enough
  nearby. Moving a gate one buffer a round left the far west gates 0.35 ns late after
  five rounds. Far taps loaded the branch nets and moved the whole register mean by
  0.26 ns in five rounds, and a long wire from a shared tap buffer spread its eight gates
  by up to 0.5 ns. One buffer for each gate did not settle, since its wire delay, estimated at
  0.2 ps/um, was off by up to 0.4 ns over 2 mm.
* G. A tree of the gates' own, built by halves, keeps them within about 0.15 ns of each
  other, and only its root has to find a tree net. The balance rounds move the root only
  when the latest gate is more than one balance buffer late or more than two early, and
  otherwise add balance buffers to early gates.
* H and J. Leaves of ``sg13g2_buf_4`` save 6 mW of clock power at this stage, but spread
  the lane registers (fir taps to 2.761 ns) and cost 0.1 to 0.2 ns of skew. The leaves stay
  ``sg13g2_buf_16``, since release 1.3's skew must not grow.
* I. The delay-line queue trees spread 0.42 ns and held both ends of the skew. Built by
  halves they spread 0.28 ns.
* K. Built without the 800 registers the register tree lost shared stages and its
  balance against the gate tree changed. Built with them and then cleared (137 tree
  buffers left without loads removed), it keeps release 1.3's shape.

The trial of row K set the gated registers' goal 0.04 ns ahead of the register mean.
They came out 0.05 ns behind it (ingress and router mean 2.501 ns against 2.449 ns in
release 1.3), because the root moves only once its latest gate is a balance buffer
late. A goal 0.09 ns ahead left them 0.05 ns early, and 0.065 ns ahead gave, in the
flow's own tree stage of commit 40c46f4, 0.264 ns of skew, insertion 2.615 ns and a
port-register mean of 2.452 ns.

Routed trial
------------

That tree was routed (``6_route.odb`` of commit 40c46f4, before the flow's ECO stage)
and measured by ``scripts/clock_check.sh`` on its own extraction at every sink, the 16
SRAM clock pins included::

    clock_check: slow func: registers: 5992 sinks, arrival min 2.161, max 2.903, mean 2.472 ns, spread 0.741 ns
    clock_check: slow func: SRAM clock pins: 16 of 16, arrival min 2.381, max 2.898, mean 2.657 ns, spread 0.516 ns
    clock_check: slow func: port registers: 863 sinks, arrival min 2.161, max 2.700, mean 2.367 ns, spread 0.539 ns
    clock_check: slow func: FAIL skew 0.741 ns over 0.600 ns

The 800 gated registers arrived 0.18 to 0.21 ns earlier than the tree stage had
estimated, group by group (2.162 to 2.354 ns), and the other 5,208 registers spread
from 2.324 to 2.903 ns, 0.578 ns on their own and 0.04 ns later on average. The tree
stage estimates clock wires at 2.49 ohm/um (the platform's ``set_wire_rc -clock``), and
the router puts them on Metal4 at 0.63 ohm/um. The tap's input wire is the block's
longest clock wire (about 2 mm), so its estimate was too slow, and every gated register
behind it came early. The same run read the worst setup slack at +0.025 ns (slow) and
hold at +0.050 ns (fast) after detailed routing, against -0.019 and +0.048 ns in release
1.3 at the same stage.

The goal of the gated registers was then set 0.185 ns behind the register mean at the
tree stage (commit bb90de1), so that after routing their mean would meet the port
registers' mean of release 1.3. That closing run's routed database (before the ECO
stage) gave, by the same check:

.. list-table::
   :header-rows: 1

   * - routed, before the ECO stage
     - skew, slow (ns)
     - insertion, slow (ns)
     - port registers' mean, slow / typical / fast (ns)
     - tap input wire (um)
   * - release 1.3 (final layout)
     - 0.576
     - 2.933
     - 2.509 / 1.632 / 1.155
     - no tap
   * - commit 40c46f4, goal 0.065 ns ahead
     - 0.741
     - 2.903
     - 2.367 / 1.532 / 1.073
     - 979
   * - commit bb90de1, goal 0.185 ns behind
     - 0.573
     - 2.885
     - 2.608 / 1.690 / 1.186
     - 441
   * - trial on bb90de1's placed database, goal 0.065 ns ahead, tap within 600 um
     - 0.587
     - 2.886
     - 2.440 / 1.574 / 1.100
     - 519
   * - trial on bb90de1's placed database, goal 0.04 ns behind, tap within 600 um
     - 0.575
     - 2.893
     - 2.510 / 1.618 / 1.130
     - 519

The skew is back under release 1.3's, but the port registers now come 0.099, 0.058 and
0.031 ns late, over the 0.05 ns that the neighbours allow at the slow and typical
corners. The correction did not carry over because the tree stage chose another tap: at
441 um the tap's wire was estimated about right (the gated registers came 0.05 ns later
than estimated, like the rest of the tree), while at 979 um it was estimated 0.19 ns too
slow. An offset cannot stand for a wire whose length the rounds choose. The trial in the
last row kept the goal 0.065 ns ahead and limited the tap to 600 um (it took a net
519 um away). It was routed by ``flow/route.tcl`` in a scratch folder, 4 threads, setup
+0.049 ns and hold +0.050 ns after detailed routing, and the port registers then came
0.069, 0.058 and 0.055 ns early. With the tap kept short the error follows the goal at
about two thirds, so a goal about 0.04 ns behind the register mean should meet release
1.3's mean within 0.02 ns. That trial is the last row (same scratch flow, 12 threads,
setup +0.009 ns and hold +0.050 ns after detailed routing): 0.001 ns late, 0.014 and
0.025 ns early, skew 0.575 ns. Its settings (goal 0.04 ns behind the mean, tap within
600 um) are committed for the next closing run. A tree stage that counts clock wires at
the routed layer's resistance would remove the guess.

Three runs crashed in the rounds: ``EST-0104`` when ``insert_buffer`` followed
connections changed since the last timer update, and ``ORD-2018`` and a segmentation
fault in the repair after the rounds, where buffers had been destroyed by odb between
timer updates. The committed script makes the moves before the insertions in each round,
re-estimates between them, and removes buffers left without loads with ``remove_buffers``
after the rounds.

First full run
--------------

``make revisions`` of ``bhs_slice`` on commit bb90de1 from a clean build folder
(8 threads) went on through the ECO stage and sign-off. The 133 MHz round was not
reached before this record was written.

::

    figures: ... power_mw=68.176 period_ns=7.8125 setup_slack_ns=-0.024703 hold_slack_ns=0.069942 ...
    FAIL  slack        38 of 39 items passed, 131 s
            fail setup/func/slow_1p08V_125C: -0.024703 ns (at least 0), cfg_data[31] to configuration.bad_pending$_DFF_PN0_/D; 1 of 12835 endpoints miss, by 0.0247 ns in all
    SIGNOFF FAIL bhs_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them. Power on the workload run fell from
76.12 to 68.18 mW (10.4%), by class and by unit from ``scripts/power_breakdown.py`` on
the sign-off folders of run release_1_3 and of this run:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (mW)
     - bb90de1 (mW)
     - change (mW)
   * - SRAM macros
     - 20.57
     - 20.57
     - +0.00
   * - clock tree, ungated leaf buffers
     - 11.52
     - 8.95
     - -2.57
   * - clock tree, ungated branch and trunk buffers
     - 10.88
     - 10.22
     - -0.66
   * - clock tree, gated buffers
     - 0.48
     - 0.82
     - +0.34
   * - clock gates
     - 0.07
     - 0.21
     - +0.14
   * - port registers
     - 5.85
     - 3.19
     - -2.66
   * - pipeline and other registers
     - 16.95
     - 14.80
     - -2.15
   * - hold buffers
     - 1.32
     - 2.03
     - +0.71
   * - other repair buffers
     - 1.51
     - 1.43
     - -0.07
   * - scan-enable and scan-mode trees
     - 0.00
     - 0.00
     - +0.00
   * - multipliers
     - 4.05
     - 4.07
     - +0.02
   * - other logic
     - 2.93
     - 1.89
     - -1.05
   * - total
     - 76.12
     - 68.18
     - -7.94

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3 (mW)
     - bb90de1 (mW)
     - change (mW)
   * - configuration
     - 0.70
     - 0.70
     - -0.00
   * - dwell
     - 0.44
     - 0.42
     - -0.02
   * - ingress
     - 5.84
     - 4.21
     - -1.64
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
     - -0.00
   * - lanes[0]
     - 10.48
     - 10.65
     - +0.17
   * - lanes[1]
     - 10.18
     - 10.17
     - -0.02
   * - lanes[2]
     - 10.16
     - 9.96
     - -0.21
   * - lanes[3]
     - 9.88
     - 9.92
     - +0.04
   * - clock tree, ungated
     - 22.40
     - 19.17
     - -3.23
   * - total
     - 76.12
     - 68.18
     - -7.94

The registers and their share of the tree gave most of the saving: the router's
quarter registers and the ingress registers now load only for routes in use, and 101
ungated leaf buffers went with them. The ingress unit fell less than the router
(1.64 mW against 3.04 mW) because its 481 input hold buffers still follow
``ch_data`` in every cycle, and the later clock at the gated registers took 332 more
hold buffers (2,772 against 2,440, +0.71 mW). The buffers below clock gates, the 120
new leaf buffers among them, add 0.34 mW. The bound of this job, 68.51 mW for ``bhs_slice``, is met by 0.33 mW on
this run, but not with the margin that the other revisions will need, whose bounds
scale with their larger trees.

The setup miss is a configuration input path, whose budget counts from the capture
register's clock arrival; the flow's ECO stage read it as met on its own extraction.

The same run went on to the 133 MHz round (``eco/round_1.tcl`` on the new base) and its
sign-off. The round left four endpoints short, the delay-line read into the filter's tap
registers that it closed in release 1.3::

    fail setup/func/slow_1p08V_125C: -0.051225 ns (at least 0), lanes[3].lane.u_delay_line.u_sram.macro/B_DOUT[26] to lanes[3].lane.u_fir.tap_bank[4]$_DFF_PN0_/D; 4 of 12835 endpoints miss, by 0.1223 ns in all

Its power on the workload run was 70.84 mW against 79.09 mW (10.4%). Every other
sign-off check passed (29), DRC and LVS among them, and so did the own checks of both
revisions; the round touched 101 of 44,575 cells (0.227%).

The derivative
--------------

The same script on the derivative's placed database (placed with 3 threads) came out
0.32 ns late at this stage: register mean 2.683 ns against 2.360 ns in release 1.3,
insertion 3.044 ns. The tree builder inserted 62 delay buffers to match the register
tree to the gate tree, against 41 in release 1.3, with or without the 800 registers on
the tree. With ``-no_insertion_delay`` the 30 older gates started 0.5 to 1.4 ns late and
five to seven rounds did not bring them in. On the 8-thread placement the same three
delay buffers stood at the register tree's root, between the hub and the register tree,
and none in release 1.3. Commit 964e154 removes such a chain in the derivative's tree
script, which gave 0.316 ns of skew at the tree stage (release 1.3 0.364 ns), insertion
2.585 ns and a port-register mean of 2.368 ns (release 1.3 2.339 ns).

``make VARIANT=t5 revisions`` on commit bb90de1 reached sign-off of ``bhs_slice_t5``.
Every check passed but one: the clock slew limit of 150 ps at the typical corner, with
four register clock pins of the dwell unit's plan read-data tree over it (worst
171.83 ps at ``dwell.stage_phase[0]``). That tree is rebuilt by halves in the derivative
since this release, and one of its leaves is too long. Power on the workload run was
75.06 mW against 81.79 mW in release 1.3 (8.2%), 1.45 mW over this job's bound of
73.61 mW. The derivative needs a further saving, and the smaller leaf buffers of rows H
and J are the next candidate, since its skew has more room (0.433 ns in release 1.3).
