full_02 and full_03: the clock tree reworked, and a timing ECO on the routed database
========================================================================================

Two passes through the whole flow after full_01, each judged by ``signoff run --only timing``
on its final database (slow, typical and fast corners, ``func`` and ``shift`` modes). Neither
ran the other sign-off groups; the pass after them, from a clean checkout, runs them all.
Both used the synthesis netlist and placement of full_01, which the flow rebuilt unchanged.

Changes in the clock-tree stage (``flow/cts.tcl``)
---------------------------------------------------

- The 16 SRAM clock pins are taken off the tree builder's net before the tree and hung on
  the register tree after it, each macro through a copy of the nearest ungated leaf buffer,
  fed from that leaf's own input (change B of ``cts_02.rst``).
- The clock gates, which the tree builder treats as macro sinks, are clustered at most 2 a
  buffer within 100 um (``tree_macro_cluster_size``, ``tree_macro_cluster_diameter``).
- The leaves of each gated tree are clustered again by place. The tree builder splits a
  gated tree's sink region by count, so one leaf of ``dwell.plan_clock`` (129 registers over
  1,650 um) drove four flops 578 um apart. The pass keeps each tree's leaf buffers and shares
  its registers out again among them by capacitated k-means (at most 8 a leaf): the widest
  leaf of that tree fell from 578 to 141 um, and of the delay-line queue trees from 335 to
  520 um down to 139 to 231 um.
- Registers that the tree builder left on a branch net, beside the buffers that net drives,
  move to the nearest of those buffers that has room (22 registers, full_03 only). In
  full_02 one such register, ``lanes[2].lane.u_delay_line.entry_valid[2]``, saw 191 ps of
  clock slew at the typical corner from a 250 um branch wire.
- ``repair_design`` runs again after hold repair, in the tree stage and after global route.

The ECO stage (``flow/eco.tcl``, full_03 only)
-----------------------------------------------

The routed database is extracted (in a session of its own, ``flow/extract.tcl``), timed at
both corners, and repaired on those parasitics, with every unchanged cell locked through
legalisation. In full_03 the repairs were ``repair_design``, setup and hold repair and
``repair_design`` again, on the flow's constraints with the scan controls free. The
nets whose pins changed, and the nets of every new, resized or moved cell, lose their wires
and are routed again incrementally, with antenna repair. A round runs while setup is under
0.1 ns or hold under 0.02 ns on this extraction, at most two rounds. In full_03 the stage
ran two rounds: 344 cells added, 19 resized or moved, 0.83% of 43,479 instances.

Results
-------

.. list-table::
   :header-rows: 1

   * - sign-off item (slow corner unless named)
     - full_01
     - full_02
     - full_03
   * - setup slack
     - -0.492 ns
     - -0.078 ns (1 endpoint)
     - +0.109 ns
   * - hold slack, worst corner
     - -0.187 ns
     - -0.045 ns (fast, 1 endpoint)
     - +0.082 ns
   * - clock-pin slew, typical (at most 150 ps)
     - 502.9 ps, 48 pins
     - 191.1 ps, 1 pin
     - passes
   * - data slew
     - 55 pins, worst 1.429 ns
     - 4 pins, worst 2.548 ns against 2.507 ns
     - passes
   * - capacitance (at most 300 fF)
     - 7 pins, worst 385.8 fF
     - 4 pins, worst 335.9 fF
     - 2 pins: ``_44862_/Y`` 342.9 fF, ``place6101/X`` 308.3 fF
   * - parasitics
     - passes
     - fails: 11 ``clock_macro_*`` nets
     - fails: ``clk_sample``

The routed sample clock of full_03, from ``scripts/clock_check.sh`` on its final database
(the check itself failed, on the open ``clk_sample`` wire below):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - SRAM clock pins (ns)
     - insertion, skew (ns)
   * - slow
     - 2.229 to 2.788
     - 2.395 to 2.783
     - 2.788, 0.559
   * - typical
     - 1.446 to 1.850
     - 1.552 to 1.846
     - 1.850, 0.404
   * - fast
     - 1.027 to 1.333
     - 1.098 to 1.330
     - 1.333, 0.306

Both caps (3.0 ns insertion and 0.6 ns skew at the slow corner) are met on this tree, against
3.289 and 1.063 ns in full_01.

What each failure was, and the change for the next pass
-------------------------------------------------------

- full_02, parasitics: the SRAM branch buffers and their nets had the same names
  (``clock_macro_N``). The buffers are now ``clock_macro_buffer_N``; full_03 passed on them.
- full_03, parasitics: ``clk_sample`` was open between its pin and the first trunk buffer.
  A test on full_03's routed database showed the cause: ``detailed_route``, run on a database
  read from disk, drops the first segment of a double-width wire that starts on a block pin
  with no extension, even where nothing changed. The ECO now routes such nets (those with a
  non-default rule and a block pin) again in its own session, whose write-back keeps them
  whole. The same test found that ``extract_parasitics`` reorders the wires it reads, after
  which the router stops on off-grid stubs at macro and port pins (DRT-1010), so the ECO
  extracts in a separate session.
- full_03, capacitance: an inverter driving one net into all four lanes (800 um) and a
  placement buffer 890 um from its flop. ``repair_design`` estimates such a net from its
  placement, at about half its extracted capacitance, and a trial that made it split every
  net over 400 um in the ECO gave weak buffers on the new nets, which the timer reads without
  parasitics until they are routed: setup -0.871 ns and 107 slew misses after one round. The
  ECO now leaves ``repair_design`` out, sizes up each driver that the extraction shows over
  its slew or capacitance limit, repairs setup by sizing and pin swaps alone, and repairs
  hold with buffers next to their loads.
- full_03, the flow's own settling budget for ``scan_en`` and ``scan_mode`` (one sample
  period from the pin, set only in the flow's constraints, not judged by sign-off, whose
  modes hold the pins by case analysis): -0.388 ns on the extraction before the ECO.
  Repairing it in the ECO rebuilt the scan-enable tree on nets it read without parasitics
  and made it worse (-0.920 ns after round 2), so the ECO now works on the ``func`` mode
  constraints alone. The budget stays open as a flow figure.

The ECO stage as committed (sizing and pin swaps for setup, local buffers for hold, drivers
sized up for slew and capacitance, ``clk_sample`` routed again in the stage's own session)
was then run on full_03's routed database, with the finishing stage, at 7 threads. It took
one round: setup -0.018 to +0.141 ns and hold -0.056 to +0.024 ns on its own extraction,
one inverter sized up, 295 cells added and 17 resized or moved (0.72% of 43,479). Sign-off
(``--only timing``) then read setup +0.082 ns, hold +0.029 ns, parasitics complete, and no
slew, capacitance or clock-slew miss; ``scripts/clock_check.sh`` read 2.797 ns insertion and
0.558 ns skew at the slow corner. The next pass, from a clean checkout, runs this flow.

Not run on full_02 and full_03: function, logic, layout and deck groups of sign-off, and the
project's scan shift, four-state, utilization and TopMetal2 checks.
