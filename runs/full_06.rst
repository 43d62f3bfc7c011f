full_06: the register tree kept beside its leaves, and the base signed off at 128 MHz
===================================================================================

``make signoff THREADS=8`` ran once more in a fresh clone of commit bba17ba, made beside
the checkout, with an empty ``build/`` and no hand step. Sign-off gave **SIGNOFF PASS** with 29 checks passed, the lock and the
outline goal among them, and wrote ``runs/signoff.csv``. ``make own-checks`` then passed
every check, so ``make signoff`` ended with status 0 and the base is signed off at 128 MHz.

Stage times on 8 threads: floorplan 2 s, grid 9 s, placement 91 s, placement repair 71 s,
tree 101 s, route 1,354 s, ECO 1,254 s, finishing 53 s. Route and ECO ran beside a trial in
the checkout and took longer than in full_05. Sign-off took about 31 minutes (DRC 1,825 s,
LVS 658 s), the own checks 2 minutes, and the whole ``make signoff`` 82 minutes.

Cause and fix
-------------

full_05 passed sign-off but missed the own clock check, with 0.687 ns of skew at the slow
corner against 0.6 ns. Reading the two ends of its tree on the extracted layout:

- The latest sinks (2.942 ns, ``lanes[3].lane.u_delay_line.read_address``) hung on leaf
  buffers below the lane 3 delay-line macro (y 480 to 617 um), driven by last-level
  buffers above it, which the level above drove from below again. Clock wires stay on
  Metal4 and Metal5 and cannot cross the macro on Metal4, so each of these wires went round
  its 703 um width. One stage took 0.334 ns after routing against 0.181 ns at placement.
- The earliest sinks were four registers that the tree builder left on branch nets whose
  leaves were all full (``lanes[2].lane.u_fir.out_bank[7]`` at 2.255 ns, a stage early).

The tree stage now gives such a register a leaf of its own, a copy of the nearest leaf on
that leaf's input net, and moves a last-level buffer that lies more than 60 um from the
centre of its leaves to that centre, or to the nearest free edge of a macro's keep-out.
In this run 26 registers left branch nets (4 on leaves of their own) and 41 last-level
buffers moved.

A trial of the same tree, routed in the checkout, still showed a slew miss at the ECO's
end: an ``sg13g2_o21ai_1``, which has no stronger size in the kit, drove a macro address
register 270 um away across a coefficient macro (2.53 ns against 2.51 ns at the slow
corner). The ECO now puts a ``sg13g2_buf_4`` beside such a driver to take over its wire,
and takes each driver once, where two misses on one net had sized a buffer up twice.

Results against full_05
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full_05
     - full_06
   * - clock insertion and skew, all sinks, slow corner (clock check)
     - 2.942 and 0.687 ns
     - 2.933 and 0.576 ns (typical 1.952 and 0.425, fast 1.404 and 0.322)
   * - port-register skew, ``clk_sample``, slow corner
     - 0.285 ns
     - 0.179 ns
   * - mean clock arrival at the port registers, ``clk_sample``, slow, typical, fast
     - 2.520, 1.636, 1.152 ns
     - 2.517, 1.633, 1.148 ns
   * - setup slack, slow corner, 7.8125 ns
     - +0.200 ns
     - +0.212 ns, ``lanes[2]`` delay-line macro read into ``u_fir.tap_bank[6]``
   * - hold slack, fast, typical and slow corners
     - +0.080, +0.172, +0.277 ns
     - +0.064, +0.169, +0.308 ns
   * - ``scan_en`` and ``scan_mode`` settling, slow corner (scan control check)
     - 2.828 and 4.498 ns
     - 2.676 and 4.319 ns
   * - ECO
     - 2 rounds, 396 cells added, 38 resized or moved (1.00%)
     - 2 rounds, 368 cells added (2 of them wire buffers), 38 resized or moved (0.94%)
   * - power on the workload run, static IR drop
     - 75.33 mW, 0.090%
     - 75.36 mW, 0.091% (1.09 mV)
   * - placed cells, cell area, final utilization
     - 43,688, 804,490 um2, 58.71%
     - 43,567, 802,651 um2, 58.65%
   * - wire length and vias
     - 2.583 m and 305,399
     - 2.581 m and 304,869
   * - DRC, LVS, scan shift, four-state reset, TopMetal2
     - clean, pass
     - clean (129,957 instances compared), pass

The fast-corner hold is now set by the configuration stream's input registers
(``cfg_data[30]`` into ``configuration.held_word[62]``, +0.064 ns, with a minimum input
delay of 0), ahead of the delay-line macro inputs that set it in full_05. The ECO's own
extraction read +0.127 ns of setup and +0.068 ns of hold at its end.

Not run or open
---------------

- The skew margin is thin: 0.576 ns against 0.6 ns. The latest sinks are still the
  ``lanes[3]`` delay-line control registers, whose leaf lies below the lane 3 macro and is
  driven from above it (2.933 ns). A leaf there is not moved to another parent, since that
  would change the balance of the tree builder's branch.
- Fill and density are not checked. They are left to the chip.
- The 133 MHz revision was not run.
