full_04: the first signed-off pass at 128 MHz, from a clean checkout
=====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 24c3d65, whose flow files are
those of the current flow, with an empty ``build/``. It rebuilt synthesis, floorplan, grid,
placement, repair, clock tree, route, the ECO stage and finishing, and streamed the GDS. Its
own ``signoff run`` step read the func SDC with the flow's scan setting (``make`` exported
``FLOW_SCAN_FREE=1`` to every recipe) and timed the flow-only settling budget of
``scan_en``: setup -0.978 ns into the clock gates' SCE pins. That step was stopped, the
Makefile was changed so that the setting reaches the flow stages alone (commit f1d44af),
and the clone was brought to f1d44af, which changes neither the flow scripts nor the
constraints. In that clone, on the databases that ``make signoff`` had built, sign-off and
the own checks then ran by hand, as ``make signoff`` runs them:

- ``signoff run signoff/bhs_slice.toml --record``: **SIGNOFF PASS**, 28 checks passed;
  not applicable: lock (the clone has no copy of the locked limits beside it), frozen,
  rebuilt, levels, faults, and record (this run wrote ``runs/signoff.csv``).
- ``make own-checks``: scan shift, four-state reset, clock insertion and skew,
  utilization and TopMetal2 all pass.

Stage times on 8 threads: placement 80 s, placement repair 36 s, tree 98 s, route 1,003 s,
ECO 287 s, finishing 37 s. Sign-off took 1,406 s for DRC, 454 s for LVS and under 8
minutes for the rest.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, 7.8125 ns
     - +0.082 ns, ``lanes[2]`` delay-line macro read into ``u_fir.tap_q[5]``
   * - hold slack, worst corner (fast)
     - +0.029 ns, ``lanes[0].lane.u_delay_line.transport[7]`` into the delay-line macro
   * - hold slack, slow and typical corners
     - +0.222 ns and +0.166 ns
   * - timed endpoints, exceptions
     - 37,161 endpoints, 7 exceptions covering 11,470 endpoints
   * - clock-pin slew, data slew, capacitance, fanout
     - no miss at any corner or mode
   * - mean clock arrival, ``clk_sample``, slow corner
     - 2.499 ns
   * - power on the workload run
     - 75.50 mW (clock 22.79 mW, leakage 0.013 mW)
   * - static IR drop
     - 0.083% (1.00 mV), supplies at the 28 TopMetal1 pin shapes of each rail
   * - wire length, vias, router violations
     - 2.554 m, 304,908 vias, 0
   * - placed cells, cell area
     - 43,774 cells, 802,202 um2 (fill and tap cells not counted)
   * - synthesis cells
     - 31,942
   * - DRC, LVS
     - clean with the kit's decks; density not checked, SRAMs black boxes
   * - bench
     - 10,276 cycles, 1.0 samples per cycle, latency 8 cycles

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, slow corner (limits 3.0 and 0.6 ns)
     - 2.797 ns and 0.558 ns (typical 1.856 and 0.403, fast 1.337 and 0.305)
   * - utilization at the floorplan (53% target, 1 point tolerance)
     - 53.00%; 58.64% final
   * - scan shift through the final netlist
     - 9 chains (8 x 749 on ``clk_sample``, 54 on ``clk_ref``), 1,562 shifts
   * - four-state reset (Icarus)
     - no control output unknown after reset
   * - TopMetal2 rule
     - no TopMetal2 shape in the GDS

Flow figures
------------

The ECO stage ran one round on its own extraction: setup -0.018 to +0.141 ns, hold -0.056
to +0.024 ns, one inverter (``_44862_``) sized up for capacitance, 295 cells added and 17
resized or moved, 0.72% of 43,479 instances. The tree stage added 1,535 clock buffers and
2,076 hold cells, and moved 22 registers off branch nets.

Open, outside sign-off: the flow's own budget for ``scan_en`` and ``scan_mode`` to settle
within one sample period of the pin, which sign-off does not time, since its modes hold
both pins by case analysis. On the extraction before the ECO it read -0.388 ns in full_03,
and this run's ECO leaves that tree as routed. The fast-corner hold margin is thin
(+0.029 ns).

Not run: a second draw of mutants, and the 133 MHz revision.
