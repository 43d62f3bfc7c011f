t5_tree_01: the routed trial tree of the five-tap derivative
============================================================

The derivative's sinks lie up to about 150 um farther from the clock root than the
four-tap block's, whose tree used 2.933 of the 3.0 ns insertion cap and 0.576 of the
0.6 ns skew cap, and the ECO cannot rebuild a tree. The tree was therefore measured on a
routed trial before any closure work: ``make VARIANT=t5 finish`` with the released tree
script, through ``6_route.odb``, and the clock check (``scripts/clock_check.sh``)
on that database at every sink, the 16 SRAM clock pins among them.

Trunk
-----

The tree script derives the trunk from the outline. The ``clk_sample`` pin lies on the
axis x = 1126.6 um, the hub at the middle of the four lanes (y = 998.4 um), and the
buffers stop about 200 um apart where no macro keep-out lies across the axis: y = 15.1,
215.1, 415.1 and 660.4 um, then the hub. Five sg13g2_buf_16 take the clock to the hub
in 0.575 ns at the slow corner, against 0.583 ns in the four-tap block, so the longer
outline costs the trunk nothing. The tree stage built 1,662 clock buffers.

Result
------

``scripts/clock_stages.tcl`` traced the paths stage by stage on the same extraction
(slow corner, no derate). The earliest register sinks are the ingress registers behind
17 buffers (2.441 ns), and the latest are the plan store's data registers behind their
clock gate (2.988 ns), whose gated tree spans both halves of the south band: its last
two branch levels took 0.33 ns and 0.17 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - SRAM clock pins (ns)
     - insertion (ns)
     - skew, all sinks (ns)
   * - slow
     - 2.441 to 2.988
     - 2.039 to 2.708
     - 2.988
     - 0.949
   * - typical
     - 1.575 to 1.985
     - 1.327 to 1.751
     - 1.985
     - 0.658
   * - fast
     - 1.112 to 1.419
     - 0.947 to 1.234
     - 1.419
     - 0.473

::

    clock_check: slow func: all sinks: insertion 2.988 ns, skew 0.949 ns, mean arrival 2.599 ns
    clock_check: slow func:   earliest 2.039 plan_store.macros[1].high.macro/A_CLK
    clock_check: slow func:   earliest 2.040 plan_store.macros[0].high.macro/A_CLK
    clock_check: slow func:   earliest 2.441 ingress.sample_data[96]$_DFF_PN0_/CLK
    clock_check: slow func: FAIL skew 0.949 ns over 0.600 ns

Cause and fix
-------------

Insertion stayed under the cap, and the registers alone spread by 0.547 ns, but the two
high plan macros arrived 0.4 ns before every register. The tree script hangs each SRAM
clock pin on a copy of the nearest leaf buffer whose path to the hub holds no clock
gate. In the derivative's outline the nearest such leaf to the east half of the south
band was a leaf of the tree builder's gate tree, which the builder balances to the
clock gates' pins, a gate and a gated tree earlier than the registers. In the four-tap
block every SRAM happened to find a register-tree leaf.

The derivative's tree script (``flow/t5/cts.patch`` on the released script) accepts only
leaves below the register tree's root buffer. The same pass also showed a fault in the
routed-database timing ECO of the flow: a driver with no stronger size whose net has an
escaped name made the stage stop (``invalid command name "NULL"``), since the database
lookup by name does not find such a net. ``flow/t5/eco.patch`` and
``eco/t5/common.patch`` look the net up through the timer instead. Both fixes apply to
the derivative alone, since the four-tap block's stages must not change. The pass ended
with that failure, and was made again from the floorplan as t5_full_01.

Not measured here: the shift mode's figures passed the check and are not listed, and no
timing, hold or electrical figure of this trial was taken further.
