release_1_0: both revisions signed off
======================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once in a fresh clone of commit
beef5e9, made beside the checkout, with no ``build/`` folder and no hand step. It built
the 128 MHz database, ran ``signoff run --release`` on ``signoff/bhs_slice.toml``, ran
``make own-checks``, applied ECO round 1, ran ``signoff run --release`` on
``signoff/bhs_slice_133.toml`` and ran ``make own-checks-133``. Both configurations gave
**SIGNOFF PASS** with the release bars, every own check passed, and ``make signoff``
ended with status 0. ``make views`` then built the hand-off views of both revisions.
Commits after beef5e9 change only documents and run records.

Without ``--record`` the ``record`` check compared each run's figures with
``runs/signoff.csv`` (full_06 and eco133_01) and passed. The release rebuilt the databases
bit for bit: ``5_cts.odb``, ``6_route.odb`` and ``7_final.odb`` have the same MD5 sums
as those of full_06, and ``round_1.odb`` the same as that of eco133_01.

Stage times
-----------

On 8 threads: synthesis about 1.5 minutes, floorplan 2 s, grid 8 s, placement 108 s,
placement repair 66 s, tree 94 s, route 1,060 s, ECO 951 s, finishing 35 s, the 133 MHz
round 522 s. Sign-off took 8 minutes at 128 MHz (DRC 494 s, LVS 462 s) and
8 minutes at 133 MHz. A release leaves out the kit's extra DRC rules on a
design of over 10,000 cells, which is why DRC took a quarter of full_06's time. The whole
``make signoff`` took 68 minutes (4,106 s), and ``make views`` 4 minutes.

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
     - 7.8125 ns, +0.212 ns
     - 7.519 ns, +0.062 ns
   * - hold slack, fast and slow corners
     - +0.064, +0.308 ns
     - +0.070, +0.304 ns
   * - power on the workload run, static IR drop
     - 75.36 mW, 0.091%
     - 78.30 mW, 0.095%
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

No clock-tree cell is among the 61 cells that the instance count lists.

Not run or open
---------------

- DRC did not check density, and fill is left to the chip. The release left out the
  kit's extra DRC rules, which full_06 and eco133_01 ran and passed.
- The skew margin is thin in both revisions (0.576 and 0.583 ns against 0.6 ns).
- Three first-draw mutants survive with written arguments, and gate-level mutants were
  not run.
- The views were built, and their content was not compared with another tool.
