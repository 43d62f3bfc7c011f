t5_close_01: closure of the five-tap derivative
===============================================

The first full pass (t5_full_01) failed sign-off on capacitance alone, at two read-data
pins of the path 2 coefficient macro and, at 133 MHz, at one register output that the
ECO round routed again. Its tree held the caps with 9 ps and 0.049 ns to spare and
missed the budget's aims of 2.8 ns and 0.55 ns. This record covers the changes made for
closure, the routed trial of the new tree and two closure attempts whose faults were
found before the release run. The signed-off databases are those of release_1_2.

Capacitance at the coefficient macros
-------------------------------------

``scripts/macro_outputs.tcl`` lists every SRAM output pin with its capacitance at the
slow corner, its limit and the distance to its loads. On t5_full_01's placed database
(placement estimate) and on its final database (sign-off's slow extraction) it gave:

.. list-table::
   :header-rows: 1

   * - path
     - staging registers, mean x (um)
     - pin to load, mean and farthest (um)
     - placed, worst (fF)
     - routed, worst (fF)
   * - 0
     - 1320
     - 99, 234
     - 44.35
     - 53.55
   * - 1
     - 1304
     - 97, 223
     - 41.52
     - 62.84
   * - 2
     - 1218
     - 172, 288
     - 53.68
     - 70.37
   * - 3
     - 1349
     - 63, 171
     - 33.43
     - 35.13

The 40 used read-data pins of each 48-bit macro spread over 596 um of its south edge,
with their middle at x = 1445 um. Path 2's staging registers lie about 230 um west of
that middle, against 96 to 141 um in the other lanes, so its pins reach farthest.
Placement repair had buffered each of these nets with a ``wire`` buffer as far from
the pin as its estimate allowed (A_DOUT[0] drove ``wire13697`` 261 um away), and the
routed wire, scaled to the slow corner, read 1.31 times the estimate.

``flow/t5/repair.patch`` now puts a sg13g2_buf_4 just outside the macro halo on each
coefficient read-data pin whose farthest load lies more than 60 um away, and holds it
(FIRM, dont_touch). 129 pins took one (28, 36, 40 and 25 in paths 0 to 3). On the
placed database of the closure attempt, the worst coefficient pin fell from 53.68 fF
to 11.12 fF::

    RM_IHPSG13_1P_256x48_c2_bm_bist    192 pins, worst 11.12 fF
    RM_IHPSG13_1P_256x64_c2_bm_bist    256 pins, worst 17.43 fF
    RM_IHPSG13_2P_256x32_c2_bm_bist    256 pins, worst 21.20 fF
    macro_outputs: all 704 SRAM output pins keep 5.0% or more below their capacitance limit

The repair stage buffered the pins before ``global_connect`` had tied the new cells'
supplies, and ``global_connect`` passes over a held cell. The first closure attempt's
sign-off therefore failed ``grid`` (258 supply pins on no net) and ``ir``, while LVS,
which reads the abutting rails, passed. The patch now connects the supplies before it
holds the buffers. The same attempt's ``electrical`` check failed only on its stale
pending row, so ``signoff/pending`` is empty.

Clock tree
----------

The routed trees of t5_full_01 put the latest sinks behind the plan store's write-data
gate: 128 registers in one row of the south channel, 1,484 um long and 53 um tall, whose
tree took 1.26 ns below the gate and spread 0.46 ns, after a balance buffer had been put
ahead of the gate. Three changes in ``flow/t5/cts.patch`` and ``flow/t5/settings.tcl``
followed, each judged on the tree stage's estimates first:

* the plan store's write-data tree is rebuilt as a binary tree that halves its registers
  at the median of their longer side, with a sg13g2_buf_16 at the centre of each part,
  down to leaves of eight (31 buffers for 47);
* a clock gate whose registers arrive later than the ungated registers' mean by more than
  half a balance step moves up the tree to the input net of the buffer that drives it,
  one buffer a round, in up to five rounds;
* the trunk steps 400 um instead of 200 um. A trunk stage took 0.12 ns in the four-tap
  block, nearly all of it in the sg13g2_buf_16, so three buffers reach the hub in
  0.389 ns where five took 0.575 ns.

A fourth idea, a tree-builder buffer distance of 300 um in place of 150 um, was tried at
the tree stage on a side build and dropped. It lowered the estimated insertion by
0.5 ns, but long branch wires gave single stages of up to 0.47 ns and the estimated
skew rose to 0.49 ns from 0.38 ns.

Routed trial
~~~~~~~~~~~~

The first closure attempt routed the new tree (``6_route.odb``), and the clock check
(``scripts/clock_check.sh``) read every sink on it, the 16 SRAM clock pins among them.
It failed: 189 pins of 31 clock nets had no parasitics. The rebuilt buffers carried the
names of their own nets (``clock_half_0`` for both), and the extraction's internal nodes
(``clock_half_0:49``) then read as pins of the buffer. The buffers are now named
``clock_half_buffer_*``. With that change the same trial read:

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - SRAM clock pins (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - 2.242 to 2.672
     - 2.303 to 2.566
     - 2.672
     - 0.430
   * - typical
     - 1.450 to 1.753
     - 1.494 to 1.667
     - 1.753
     - 0.303
   * - fast
     - 1.024 to 1.235
     - 1.057 to 1.179
     - 1.235
     - 0.211

::

    clock_check: slow func: all sinks: insertion 2.672 ns, skew 0.430 ns, mean arrival 2.398 ns
    clock_check: slow func:   latest   2.672 dwell.next_bank[2]$_DFF_PN0_/CLK
    clock_check: slow func:   earliest 2.242 ingress.sample_data[96]$_DFF_PN0_/CLK

Both aims hold with margin. ``scripts/clock_stages.tcl`` on the same extraction (slow,
no derate) gives the stage budget in the specification: the latest register sits behind
``dwell.staged_gate`` (gate 0.217 ns, gated tree 0.755 ns), and the latest ungated one
behind 20 buffers (2.632 ns).

The 133 MHz round
-----------------

The first attempt's round ended 3 ps short on its own extraction after rerouting::

    eco: after rerouting, pass 1, setup -0.003 ns, hold 0.031 ns, 1 setup endpoints below zero

The round now repeats sizing, hold repair and the electrical repair after each reroute,
up to three passes, until its own extraction shows 10 ps of setup, the hold target and
no slew or capacitance miss (``eco/t5/round_1.patch``). A second run of the round
reached setup +0.098 ns and hold +0.055 ns in two passes. Sign-off's timing on that
database still failed::

    fail setup/func/slow_1p08V_125C: -0.052834 ns (at least 0), cfg_data[28] to configuration.bad_pending$_DFF_PN0_/D; 5 of 14011 endpoints miss

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and the round picked that register when it read the constraints,
before the parasitics. Read again after them, the round's timer gave -0.051 ns on the
same database, within 2 ps of sign-off. Both the flow's ECO and the 133 MHz round of the
derivative now read the constraints again after each extraction (``flow/t5/eco.patch``,
``eco/t5/common.patch``). The 128 MHz sign-off of the first attempt had kept +0.015 ns at
the same input, where the flow's ECO had seen +0.166 ns.

Not done here: the first attempt's databases were not signed off again after these
fixes. The release run rebuilt every stage from a fresh clone (release_1_2).
