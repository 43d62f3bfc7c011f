kitlib_01: both revisions signed off on the kit's cell library
==============================================================

Sign-off now reads the library that the flow, the ECO rounds and the hand-off views read:
the kit's standard-cell views (Liberty revision 0.1.4) and the kit's views of the three
SRAM masters. Both configurations include ``signoff/bhs_slice.kit.toml``, which names the
three corners with the kit's Liberty, the kit's technology LEF, cell LEF, cell GDS and
cell netlist under ``[platform]``, and every view of each SRAM under ``[[macro]]``.
``signoff validate`` accepted both configurations.

The databases did not change. ``signoff run signoff/bhs_slice.toml`` read the 128 MHz
database of full_06 (as rebuilt bit for bit by release_1_0), and
``signoff run signoff/bhs_slice_133.toml`` the round 1 database of eco133_01. Both gave
**SIGNOFF PASS**, with 30 and 31 checks passed, and the ``record`` check passed against
the release 1.0 figures (every change lies within 2% of the period). Both were then run
again with ``--record``, which wrote ``runs/signoff.csv``. Each run took about 25 to 30 minutes,
most of it the kit's DRC deck with its extra rules (1,168 to 1,289 s). No ECO round was added,
since round 1 meets the 133 MHz target on the kit's library.

The "before" columns are sign-off's figures on the platform's copy of the library
(revision 0.1.3): at 133 MHz the release 1.0 run, and at 128 MHz a run of the timing and
power checks of the release 1.0 configuration (commit 5345c7a) on the same database.

Cause of the change
-------------------

``scripts/library_views.py`` compares the two copies view by view, and its output is
``runs/library_views.txt``. The delay tables of the two Liberty revisions differ by at
most 0.27%, in 11 cells. What moves the slack is that revision 0.1.4 gives about 200
input pins a real ``rise_capacitance_range`` and ``fall_capacitance_range``, where
revision 0.1.3 repeats the nominal figure. OpenSTA takes the upper bound on late paths
and the lower bound on early ones. For example, ``sg13g2_buf_16`` pin A has 18.6 fF
nominal and a range of 16.8 to 20.1 fF at the fast corner, so the late clock net from
``clk_sample`` to the first trunk buffer reads 28.29 fF where it read 26.85 fF. Every
setup and hold check thus sees a little more of the spread between launch and capture.
The worst setup path lost 0.054 ns at 128 MHz and 0.046 ns at 133 MHz, and fast-corner
hold on the configuration stream's input registers lost 0.046 and 0.043 ns.

Of the SRAM views, only the hop plan master ``RM_IHPSG13_1P_256x64_c2_bm_bist`` had a
second copy. Its timing tables are the same in both. The platform's Liberty gives the
``A_DOUT`` capacitance limit in farads in a library whose unit is the picofarad, and its
GDS lacks the boundary shape (189/4) that the kit's has.

128 MHz (``bhs_slice``)
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (func mode)
     - platform library 0.1.3
     - kit library 0.1.4
   * - setup slack, slow, typical, fast
     - +0.212, +1.632, +2.325 ns
     - +0.158, +1.528, +2.270 ns
   * - hold slack, slow, typical, fast
     - +0.308, +0.169, +0.064 ns
     - +0.257, +0.114, +0.018 ns
   * - mean ``clk_sample`` arrival at port registers, slow, typical, fast
     - 2.517, 1.633, 1.148 ns
     - 2.516, 1.631, 1.147 ns
   * - mean ``clk_ref`` arrival at port registers, slow, typical, fast
     - 0.772, 0.497, 0.339 ns
     - 0.771, 0.496, 0.338 ns
   * - power on the workload run (clock share)
     - 75.36 mW (22.65 mW)
     - 76.12 mW (22.95 mW)
   * - static IR drop
     - 0.091% (release_1_0)
     - 0.092%
   * - sign-off clock skew, port-register skew
     - 0.574, 0.179 ns
     - 0.574, 0.179 ns

The worst setup path is now ``time_sync.epoch_time`` into ``plan_store.memory_enable[1]``
(it was the ``lanes[2]`` delay-line read into ``u_fir.tap_bank[6]``), and the worst hold
path ``cfg_data`` into ``configuration.held_word[62]`` at the fast corner.

133 MHz (``bhs_slice_133``, round 1)
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (func mode)
     - platform library 0.1.3
     - kit library 0.1.4
   * - setup slack, slow, typical, fast
     - +0.062, +1.477, +2.165 ns
     - +0.016, +1.403, +2.109 ns
   * - hold slack, slow, typical, fast
     - +0.304, +0.168, +0.070 ns
     - +0.252, +0.119, +0.026 ns
   * - mean ``clk_sample`` arrival at port registers, slow, typical, fast
     - 2.513, 1.630, 1.147 ns
     - 2.512, 1.629, 1.145 ns
   * - mean ``clk_ref`` arrival at port registers, slow, typical, fast
     - 0.772, 0.497, 0.339 ns
     - 0.771, 0.496, 0.338 ns
   * - power on the workload run (clock share)
     - 78.30 mW (23.52 mW)
     - 79.09 mW (23.83 mW)
   * - static IR drop
     - 0.095%
     - 0.096%
   * - sign-off clock skew, port-register skew
     - 0.580, 0.185 ns
     - 0.580, 0.185 ns

The worst setup path stays the ``lanes[2]`` delay-line read into ``u_fir.tap_i[8]``, and
the worst hold path is ``cfg_data`` into ``configuration.held_word[54]`` at the fast
corner. Shift mode keeps over 3.2 ns of setup and the same hold as func mode.

The flow's extraction against sign-off
--------------------------------------

``make correlate`` (``scripts/correlate.tcl``) times each database one corner a session,
on the clock check's nominal extraction scaled as sign-off scales it (1.12 slow, 1.0
typical, 0.88 fast), with the constraints read after the parasitics. It read sign-off's
worst setup and hold slack, endpoint and port-budget reference register exactly, to
0.1 ps, at all three corners of both revisions. With one library, the two extractions
agree.

An ECO round differs in one respect. It loads the slow and fast corners together and
reads the constraints before the parasitics, so its port budgets count from a reference
register chosen on unextracted wires (``configuration.snapshot_bad[15]`` on round 1's
database, where sign-off chooses ``ingress.sample_data[245]`` at the fast corner). On the
same database the round's own session read:

.. list-table::
   :header-rows: 1

   * - check
     - ECO session
     - sign-off
     - difference
   * - setup, slow corner
     - +0.0158 ns
     - +0.0158 ns
     - 0.000 ns
   * - hold, slow corner
     - +0.2515 ns
     - +0.2515 ns
     - 0.000 ns
   * - setup, fast corner
     - +2.033 ns
     - +2.109 ns
     - -0.075 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.026 ns
     - +0.051 ns

A probe session that read the constraints again after the parasitics, still with both
corners, chose ``plan_store.data_in[90]`` and read +0.022 ns of fast hold at
``configuration.held_word[54]``. Round 1 stays as it is, so the ECO's targets in
``eco/settings.tcl`` now carry the measured differences: setup 0.0 ns at the slow
corner, and hold 0.051 ns at the fast corner in place of the 0.03 ns margin that was
set before.

Not run
-------

These runs did not use ``--release``, which release_1_1 does. The hand-off views were not
rebuilt, since their Liberty models already came from the kit's library.
