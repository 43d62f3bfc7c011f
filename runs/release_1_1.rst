release_1_1: both revisions signed off on the kit's cell library
================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once in a fresh clone of commit
b1eec89, made beside the checkout, with no ``build/`` folder and no hand step. It built
the 128 MHz database, ran ``signoff run --release`` on ``signoff/bhs_slice.toml``, ran
``make own-checks``, applied ECO round 1, ran ``signoff run --release`` on
``signoff/bhs_slice_133.toml`` and ran ``make own-checks-133``. Both configurations now
read the kit's cell library (revision 0.1.4) and the kit's SRAM views, through
``signoff/bhs_slice.kit.toml``. Both gave **SIGNOFF PASS** with the release bars, every
own check passed, and ``make signoff`` ended with status 0. ``make views`` then built the
hand-off views of both revisions. Commits after b1eec89 change only documents and run
records.

The ``record`` check compared each run's figures with ``runs/signoff.csv`` (kitlib_01)
and passed. The release rebuilt the databases bit for bit: ``5_cts.odb``, ``6_route.odb``,
``7_final.odb`` and ``round_1.odb`` have the same MD5 sums as those that release_1_0 built
and kitlib_01 signed off.

Stage times
-----------

On 8 threads: synthesis 20 s, floorplan 2 s, grid 9 s, placement 58 s, placement repair
53 s, tree 73 s, route 913 s, ECO 831 s, finishing 34 s, the 133 MHz round 478 s.
Sign-off took 7 minutes at 128 MHz (DRC 431 s, LVS 399 s) and 8 minutes at 133 MHz
(DRC 471 s, LVS 440 s), and the own checks 2 minutes for each revision. A release leaves
out the kit's extra DRC rules on a design of over 10,000 cells, which kitlib_01 ran and
passed. The whole ``make signoff`` took 60 minutes (3,623 s), and ``make views`` 4 minutes
(233 s).

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 128 MHz (``bhs_slice``)
     - 133 MHz (``bhs_slice_133``)
   * - verdict with ``--release``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - not applicable
     - frozen, rebuilt, levels, faults
     - rebuilt, levels, faults
   * - period, setup slack at the slow corner
     - 7.8125 ns, +0.158 ns
     - 7.519 ns, +0.016 ns
   * - setup slack, typical and fast corners
     - +1.528, +2.270 ns
     - +1.403, +2.109 ns
   * - hold slack, fast, typical and slow corners
     - +0.018, +0.114, +0.257 ns
     - +0.026, +0.119, +0.252 ns
   * - mean ``clk_sample`` arrival at port registers, slow, typical, fast
     - 2.516, 1.631, 1.147 ns
     - 2.512, 1.629, 1.145 ns
   * - power on the workload run, static IR drop
     - 76.12 mW, 0.092% (1.10 mV)
     - 79.09 mW, 0.096% (1.15 mV)
   * - cell area, placed cells
     - 802,651 um2, 43,567
     - 803,113 um2, 43,581
   * - frozen check: cells added, removed, resized, moved
     -
     - 11, 0, 47, 32

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 128 MHz
     - 133 MHz
   * - clock insertion and skew, slow corner
     - 2.933 and 0.576 ns, pass
     - 2.929 and 0.583 ns, pass
   * - scan shift, 9 chains
     - pass
     - pass
   * - four-state reset (Icarus)
     - pass
     - pass
   * - ``scan_en`` settling, slow corner
     - 2.676 ns, pass
     - 2.672 ns, pass
   * - utilization, floorplan and final
     - 53.00% and 58.65%, pass
     - 53.00% and 58.67%, pass
   * - TopMetal2 (TM2.bR)
     - no shape, pass
     - no shape, pass
   * - instances touched by the ECO
     -
     - 61 of 43,567 (0.140%), pass

Changes since release 1.0
-------------------------

Only the library of record changed. Sign-off read the OpenROAD flow scripts' copy of
the cell library (revision 0.1.3) and of the hop plan SRAM's views, and now reads the
kit's, as the flow, the ECO round and the views do. The capacitance ranges of revision
0.1.4 cost 0.054 ns of setup at 128 MHz and 0.046 ns at 133 MHz, and 0.046 and 0.043 ns
of fast-corner hold (run kitlib_01). No ECO round was added.

Not run or open
---------------

- DRC did not check density, and fill is left to the chip. The release left out the
  kit's extra DRC rules, which kitlib_01 ran and passed.
- The skew margin is thin in both revisions (0.576 and 0.583 ns against 0.6 ns).
- The fast-corner hold margin is thin (+0.018 and +0.026 ns), at the configuration
  stream's input registers.
- Three first-draw mutants survive with written arguments, and gate-level mutants were
  not run.
- The views were built, and their content was not compared with another tool.
