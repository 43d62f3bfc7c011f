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
late, so the committed settings set the goal 0.09 ns ahead. The closing run measures
the result.

Three runs crashed in the rounds: ``EST-0104`` when ``insert_buffer`` followed
connections changed since the last timer update, and ``ORD-2018`` and a segmentation
fault in the repair after the rounds, where buffers had been destroyed by odb between
timer updates. The committed script makes the moves before the insertions in each round,
re-estimates between them, and removes buffers left without loads with ``remove_buffers``
after the rounds.

The derivative
--------------

The same script on the derivative's placed database (placed with 3 threads) came out
0.32 ns late at this stage: register mean 2.683 ns against 2.360 ns in release 1.3,
insertion 3.044 ns. The tree builder inserted 62 delay buffers to match the register
tree to the gate tree, against 41 in release 1.3, with or without the 800 registers on
the tree. With ``-no_insertion_delay`` the 30 older gates started 0.5 to 1.4 ns late and
five to seven rounds did not bring them in. The derivative's closing run places with
8 threads, as its release did, and its tree is judged there.
