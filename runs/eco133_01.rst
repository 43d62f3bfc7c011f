eco133_01: the 133 MHz revision, round 1
========================================

Round 1 (``eco/round_1.tcl``) read the signed-off 128 MHz database of full_06
(``build/pnr/7_final.odb``, rebuilt in the checkout from the same commit's flow), timed it
at 7.519 ns, and repaired it by sizing, pin swaps and hold buffers. Sign-off of the round's
database with ``signoff/bhs_slice_133.toml`` gave **SIGNOFF PASS** with 30 checks passed,
the frozen check among them, and ``make own-checks-133`` passed every check. The round
took about 8 minutes on 8 threads, sign-off 35 minutes (DRC 1,485 s, LVS 495 s).

Cause and fix
-------------

At 7.519 ns the base missed setup on the flow's extraction by 0.136 ns, with 24
endpoints below zero, in two families:

- the delay-line macros' read data into the filter's tap registers (``lanes[2]`` worst),
  where the SRAM's 5.56 ns clock-to-output leaves about 1 ns for two gates and a
  ``sg13g2_buf_2`` or ``sg13g2_buf_1`` driving 80 to 140 fF of wire to the register;
- ``time_sync.epoch_time`` into the plan store's address and enables, launched from the
  gated ``time_sync`` clock, where an ``sg13g2_sdfrbpq_1`` drove 154 fF and two
  ``sg13g2_buf_1`` placement buffers drove 110 and 141 fF.

Both are weak drivers of long wires, so the round sizes them up. Buffering is left out,
because a new net has no extracted wire until it is routed, and the same holds for the
flow's own ECO. ``repair_timing -setup`` with a 0.08 ns margin resized 51 cells (22 of them
``sg13g2_buf_2``), and hold repair at the fast corner added 11 delay cells. Every other
cell stayed locked in legalisation, 140 nets were routed again (the changed nets and every
double-width clock net), and the router ended with no violation. Antenna repair added 3
diodes.

The same base timed with sign-off's SPEF read -0.136 ns with the kit's Liberty and
-0.082 ns with the platform's copy of the cell library that sign-off reads (revision 0.1.3
against the kit's 0.1.4). The flow and the round keep the kit's views, so the round aims
at zero on its own figure and expects about 0.05 ns more at sign-off.

Worst setup paths, slow corner
------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - before (flow)
     - after (flow)
     - after (sign-off)
   * - ``time_sync.epoch_time[2]`` to ``plan_store.memory_enable[1]``
     - -0.136 ns
     - met
     - met
   * - ``lanes[2]`` delay-line macro to ``u_fir.tap_bank[6]``
     - -0.128 ns
     - +0.066 ns
     - +0.118 ns
   * - ``lanes[2]`` delay-line macro to ``u_fir.tap_i[2]``
     - -0.107 ns
     - met
     - met
   * - ``lanes[2]`` delay-line macro to ``u_fir.tap_i[8]``
     - met
     - +0.016 ns
     - +0.062 ns (worst)

The worst path after the round is ``B_DOUT[18]`` of the ``lanes[2]`` delay-line macro
through an ``sg13g2_o21ai_1``, an ``sg13g2_a21oi_1`` and an ``sg13g2_buf_1`` that drives
81 fF to ``tap_i[8]`` (0.477 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base at 7.519 ns
     - round 1
   * - setup slack, slow corner (sign-off)
     - -0.082 ns (probe with sign-off's SPEF and cell library)
     - +0.062 ns
   * - hold slack, fast corner (sign-off)
     - +0.064 ns (full_06)
     - +0.070 ns
   * - flow's extraction, setup and hold
     - -0.136 and +0.068 ns
     - +0.016 and +0.077 ns
   * - clock insertion and skew, slow corner (clock check)
     - 2.933 and 0.576 ns
     - 2.929 and 0.583 ns
   * - power on the workload run (sign-off)
     - 75.36 mW at 7.8125 ns
     - 78.30 mW at 7.519 ns
   * - IR drop (sign-off)
     - 0.091%
     - 0.095%

Instances touched
-----------------

.. list-table::
   :header-rows: 1

   * - count
     - round 1
     - all rounds
   * - added (delay cells and diodes, own check)
     - 14
     - 14
   * - resized
     - 47
     - 47
   * - moved
     - 32
     - 32
   * - touched, each once (own check ``eco-touch``)
     - 61 of 43,567 (0.140%)
     - 61 (0.140%), limit 3% (1,307)

The moved cells are resized cells that legalisation shifted, so they count once. Sign-off's
frozen check gave ``cells_added`` 11, ``cells_removed`` 0, ``cells_resized`` 47,
``cells_moved`` 32 and ``nets_rerouted`` 169. It counts the 11 delay cells as added and
leaves the 3 diodes out. No clock-tree cell was resized, and macros, pins, pin order,
outline and the TopMetal1 grid are unchanged (frozen check, and the own check for the
macros).

New checks and their failures
-----------------------------

The instance count (``scripts/eco_touch.tcl``, ``make eco-touch``) compares the final
database with the frozen base by instance name and counts each cell once, whether added,
removed, resized or moved. Fill is left out, because every round places it again, and a
macro that differs fails the check outright. ``make eco-touch-selftest`` (part of
``make own-checks-selftest``) showed it failing as it must::

  eco_touch selftest same: passed as expected: eco_touch: PASS 0 of 43567 cells touched (0.000%)
  eco_touch selftest shifted: failed as expected: eco_touch: FAIL 1742 of 43567 cells touched (3.998%), over the 3.000% limit (1307 cells)
  eco_touch selftest macro: failed as expected: eco_touch: FAIL macros or design differ from the base (1)
  eco_touch selftest missing: failed as expected: eco_touch: FAIL error: build/checks133/eco_touch_selftest/absent.odb is missing

The pin-order check (``make check-pin-order``, in CI) writes the table again from the
floorplan database and compares it with ``doc/pin_order.csv``. With ``ch_data[0]`` and
``ch_data[1]`` swapped in a copy of the table it failed with
``check-pin-order: FAIL the pins of build/pnr/1_floorplan.odb differ from
build/pin_order/swapped.csv``.

Not run or not checked: the round was run by hand in the checkout with the same inputs as
the make rule, whose stamp was then written, and was not repeated from a clean build
here. DRC did not check density.
