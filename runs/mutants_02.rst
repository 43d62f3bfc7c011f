mutants_02: second draw of mutants and the guard case that answers it
=====================================================================

``signoff run signoff/bhs_slice.toml --only mutants --seed 2 -j 6 --out build/signoff/mutants_seed2``
on commit 2201413 passed and left one survivor. Of the 30 mutants of the general draw, 29 were
caught, 1 was proved equivalent and 2 were set aside and redrawn. All 20 of the control draw were
caught.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 58 s
           note: all: set aside by rule, without proof, and redrawn: 5, 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/bhs_delay_line.sv:303: lanes[1].lane.u_delay_line.load_select[7] stuck at 1 in 'entry_guard[i] & {8{load_select[i]}}', in the logic of lanes[1].lane.u_delay_line.load_guard (Yosys's $and, pin B, bit 7 of 8)

Survivor 2 ORs bit 7 of boundary-queue entry 7's guard into the guard that lane 1 loads with every
marked word. The queue entries are shift registers that keep their descriptor after the entry is
no longer valid, so entry 7 holds the guard of the dwell pushed seven dwells earlier. The mutant
therefore adds 128 to a guard below 128 whenever a guard of 128 or more was programmed seven
dwells before. No case used a guard above 40, so bits 6 and 7 of G were never set, although the
specification (section Filter) defines the guard over all 8 bits.

The case ``guard_lengths_above_127`` in ``+test=filter`` runs eleven dwells with guards of 200, 0,
1, 2, 100, 4, 5, 6, 255, 130 and 0, each dwell longer than its guard except the one of 255, whose
guard the next marker restarts. Short guards thus follow long ones both one and seven dwells
later. It catches survivor 2 at cycle 2482 on ``bf_data[1]`` (expected ``238b5``, read ``0``),
the seventh output of dwell 7 (G = 6), which the mutant zeroes as if G were 134. The case files
were regenerated with ``make cases``, and only the two filter cases changed.

.. list-table::
   :header-rows: 1

   * - run
     - general draw
     - control draw
     - surviving mutants
   * - seed 2, before
     - 29 caught, 1 equivalent, 2 set aside
     - 20 caught
     - number 2
   * - seed 2, after
     - 30 caught, 1 equivalent, 2 set aside
     - 20 caught
     - none
   * - first draw, after
     - 29 caught, 3 equivalent, 1 set aside
     - 18 caught, 5 equivalent
     - numbers 9, 93 and 95

The check runs were made on commit 2201413 with the new case in the working tree. The run
``--only bench,mutants,coverage -j 6 --out build/signoff/mutants_seed2_check`` has no ``--seed``
and so draws the first set.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 12 s
   PASS  mutants      2 of 2 items passed, 86 s
           note: survivor 9 (all): rtl/bhs_sync.sv:12: time_sync.flag_sync.first_stage inverted
           note: survivor 93 (control): rtl/bhs_coef_fetch.sv:46: lanes[1].lane.u_coef_fetch.running is never reset
           note: survivor 95 (control): rtl/bhs_dwell.sv:119: dwell.read_issued is never reset

The same run with ``--seed 2 --out build/signoff/mutants_seed2_check_seed2`` gave these lines.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 50 s

Coverage is 100% of lines and 99.5% of branches in both. The three survivors of the first draw
are the ones argued in mutants_01, and they still have no port-visible test.

The sign-off bench runs only at 7.8125 ns. The regenerated 7.519 ns filter case was run once by
hand with the check run's bench and passed, and with survivor 2 switched on it fails at cycle 2483
on ``bf_data[1]``. Not run: mutants of the gate-level netlist, gate-level simulation, and draws
beyond seed 2.
