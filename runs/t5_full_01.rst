t5_full_01: first full pass of the five-tap derivative, both revisions
=====================================================================

This is the first pass of ``bhs_slice_t5`` to GDS at 128 MHz and through ECO round 1 to
133 MHz, on commit ede7093: ``make VARIANT=t5 finish`` (the frozen netlist of
t5_synth_01, scan chains, the tree with ``flow/t5/cts.patch``, routing, the flow's
routed-database ECO and the GDS), then
``signoff run signoff/bhs_slice_t5.toml --record``, ``make VARIANT=t5 own-checks``,
``make VARIANT=t5 eco133`` with the released ``eco/round_1.tcl`` and the derivative's
settings, ``signoff run signoff/bhs_slice_t5_133.toml --record`` and
``make VARIANT=t5 own-checks-133``, all with 8 threads. The four-tap block was not built
again.

Flow
----

The floorplan put 721,104 um² of scan-netlist cells and 1,041,188 um² of macros in a
core of 2233.44 x 1489.32 um (52.98%). Nine scan chains hold 823 ``clk_sample`` flops
each (chains 0 to 7) and the 54 ``clk_ref`` flops (chain 8). After repair the worst
setup slack at 7.8125 ns was +0.346 ns on placement estimates. The tree stage built
1,664 clock buffers, and with the patch every SRAM clock pin hangs on the register tree
(2.619 to 2.779 ns estimated with derates, against 2.165 ns for two plan macros in
t5_tree_01). Global routing ended without overflow at 4.06 m, detailed routing with no
violation after 129 antenna diodes. The routed-database ECO of the flow began at
-0.217 ns of setup and -0.061 ns of hold on its extraction and ended after two rounds
at +0.151 ns and +0.077 ns, with two macro output pins still over their capacitance
limit::

    eco: round 0, setup -0.217 ns, hold -0.061 ns, slew misses 18, capacitance misses 7
    eco: round 2, setup 0.151 ns, hold 0.077 ns, slew misses 0, capacitance misses 2

Stage times on 8 threads: placement 90 s, repair 63 s, tree 101 s, route 1,337 s, ECO
845 s, finishing 31 s, the 133 MHz round 1,035 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - 128 MHz
     - 133 MHz, round 1
   * - verdict
     - SIGNOFF FAIL, electrical alone (28 checks passed)
     - SIGNOFF FAIL, electrical alone (29 checks passed, frozen among them)
   * - setup slack, slow / typical / fast (ns)
     - +0.106 / +1.482 / +2.237
     - +0.024 / +1.444 / +2.196
   * - hold slack, fast / typical / slow (ns)
     - +0.080 / +0.154 / +0.243
     - +0.081 / +0.154 / +0.243
   * - capacitance over the limit
     - 2 pins, worst 70.37 fF against 64 fF
     - 3 pins, worst 70.37 fF against 64 fF
   * - power on the workload run
     - 82.00 mW
     - 85.18 mW
   * - static IR drop
     - 0.090% (1.08 mV)
     - 0.093% (1.12 mV)
   * - placed cells, cell area
     - 50,407, 903,912 um²
     - 50,413, 904,067 um²
   * - DRC, LVS
     - clean (density not checked), clean
     - clean (density not checked), clean

The worst setup paths at 128 MHz are ``sts_ready`` into the status word register
(+0.106 ns, an input port at 50% of the period), then the multipliers of paths 2 and 3
(``tap_q[2]`` to ``product_q[85]`` at +0.151 ns). The delay-line read into the taps
comes after them. The worst hold paths, all at the fast corner near +0.080 ns, end at
the plan store's data registers and a delay-line bypass register. Sign-off compared the
GDS top cell with the final netlist (``lvs top/bhs_slice_t5: compared 148529 instances,
51415 nets and 746 ports``), the final netlist with the synthesized ``bhs_slice_t5``
(equiv) and with the RTL built with ``BHS_T5`` (rtl).

``make VARIANT=t5 views`` then wrote both revisions' hand-off views into
``build/t5/views``: the GDS's top cell, the LEF's macro, the Liberty cell of each corner
and the Verilog module are all named ``bhs_slice_t5``.

The capacitance misses are read-data outputs of the path 2 coefficient macro, whose
limit is 64 fF::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      lanes[2].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[0] 70.37 fF (at most 64),
      lanes[2].lane.u_coef_fetch.u_sram.wide.macro/A_DOUT[23] 67.88 fF (at most 64)

The 48-bit macro is 180 um wider than the four-tap one, and the flow's repairs size
drivers or buffer a driver's wire but never put a buffer at a macro output pin. The
133 MHz round added a third miss, ``dwell.stage_delay[1]/Q`` at 301.98 fF against
300 fF, on a net that it routed again. All three stand in ``signoff/pending``.

Clock
-----

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - SRAM clock pins (ns)
     - insertion (ns)
     - skew, all sinks (ns)
   * - slow
     - 2.440 to 2.991
     - 2.494 to 2.739
     - 2.991
     - 0.551
   * - typical
     - 1.576 to 1.986
     - 1.615 to 1.781
     - 1.986
     - 0.410
   * - fast
     - 1.113 to 1.418
     - 1.145 to 1.269
     - 1.418
     - 0.305

Both caps hold at the 128 MHz revision (clock check, pass) and the 133 MHz revision
(clock check, pass, 2.982 ns and 0.541 ns), but neither aim of the tree budget is met: the latest sinks are the plan
store's data registers at 2.991 ns, behind a gated tree of 1.25 ns that spans both
halves of the south band, against 2.8 ns, and the spread is 0.551 ns against 0.55 ns.
Sign-off's mean arrival at the port registers is 2.568 ns (slow), 1.660 ns (typical)
and 1.165 ns (fast) for ``clk_sample``, and 0.763, 0.492 and 0.336 ns for ``clk_ref``.

Function
--------

The testbench's eight runs passed on the RTL at both periods, and on the synthesized and
final netlists (gatesim). Coverage reached 100% of lines (561) and 99.5% of branches
(201 of 202, the ``scan_mode`` branch of ``bhs_reset_sync`` as in ``bhs_slice``). The
check measures lines and branches of this RTL and not toggles, so the 24 constant bits
of the coefficient wrapper at five taps need no exclusion; an exclusion for them matched
no point and failed the check, so none is configured. The mutants caught 29 of 30 and
18 of 20. The three survivors (9, 93 and 95) are those of ``bhs_slice``, whose effect at
the ports is argued in ``mutants_01.rst``; no new test for them was written in this pass.

Own checks and the ECO
----------------------

Every own check passed on both revisions: scan shift through the nine chains, the
four-state reset simulation, the clock check, scan control settling (``scan_en``
2.697 ns, slack +4.678 ns), utilization (52.98% at the floorplan, 58.48% final) and
the TopMetal2 check. On the same layouts each of them failed on its bad input
(``make VARIANT=t5 own-checks-selftest``, with the instance count's cases), and so did
the floorplan check (``make VARIANT=t5 check-floorplan-selftest``, 9 bad inputs).
ECO round 1 took the setup slack on its own extraction from
-0.142 ns (13 endpoints) to +0.024 ns by sizing and pin swaps, and hold from +0.077 ns
to +0.081 ns::

    eco_touch: 6 added, 0 removed, 29 resized, 16 moved, report in build/t5/checks133/eco_touch.rpt
    eco_touch: PASS 35 of 50407 cells touched (0.069%), within the 3.000% limit (1512 cells)

The six added cells are two hold delay cells and four antenna diodes. Sign-off's frozen
check passed with 2 cells added, 29 resized and 16 moved, and 108 nets routed again.

Rebuild
-------

``make VARIANT=t5 finish eco133`` in a fresh clone of commit ede7093, with an empty
build folder, gave databases with the same MD5 sums from ``1_floorplan.odb`` to
``7_final.odb`` and ``round_1.odb`` (b9684f80 for ``7_final.odb``, c59fa77b for
``round_1.odb``).

Not done in this pass: any closure work on the tree or on the capacitance misses, the
kit's extra DRC rules, density, gate-level mutants, and a comparison of the hand-off
views with another tool.
