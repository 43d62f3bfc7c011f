release_1_5: clock slew repair in the ECO, all four revisions signed off
========================================================================

Run antenna_02 left ``bhs_slice`` failing sign-off's clock check: three registers of the
leaf ``clock_half_0_0_1_1_0`` read 175.55 ps against the limit of 150 ps at the typical
corner. This run finds the cause, mends it in the ECO stages, and builds and signs off
all four revisions with ``--release``.

Cause
-----

The leaf is an ``sg13g2_buf_16`` that drives eight registers, three of them
(``dwell.plan_bank[5]`` to ``[7]``) 180 um south of the other five. On sign-off's typical
extraction of antenna_02 its wire carries 0.216 pF, and the path from the driver to the
far registers has 651 to 677 ohm of wire, two vertical runs of 152 and 158 ohm among
them, against 89 to 146 ohm to the near ones. The driver's output slew is 48 ps; the
wire takes it to 175 ps. In antenna_01 the same leaf read 145.2 ps (0.185 pF of wire),
5 ps inside the limit. Both ECOs started from the same routed database, and the first
reading of this run's ECO on that database gives 175.5 ps: the routing stage leaves the
leaf over the limit, and antenna_01's ECO had routed it again shorter by chance. Neither
ECO could see it, since they time the slow and fast corners only, and the clock slew
limit is sign-off's at the typical corner. A stronger driver cannot mend it: the driver
is the family's largest, and the wire sets the slew.

Repair
------

Commit dcb647d adds ``flow/clock_slew_check.tcl`` and ``flow/clock_slew.tcl``. Each
extraction of the 128 MHz ECO and of the 133 MHz round now also reads the typical slew of
every pin of ``all_registers -clock_pins`` (6,062 in ``bhs_slice``, 6,654 in the
derivative) on the stage's own nominal extraction, in a session of its own. On
antenna_02's final database it read 175.5 ps at ``dwell.plan_bank[5]``, as sign-off did,
and 145.2 ps on antenna_01's. A leaf with a pin over 140 ps starts a round, which sizes up
its driver, or, at the family's largest size, gives the leaf the trunk's rule
``clock_double`` (double width and spacing), or, for a leaf that has it already, moves the
pins over the target to a copy of the driver. Clock nets whose pins or cells change are
now routed again like signal nets.

The first version (dcb647d) split the leaf at once. In the four-tap block it met the
limit (worst clock pin 105 ps at typical), but the copy's wire added 56 fF to the parent
net ``clock_half_0_0_1_1``, whose slew rose from 116 to 134 ps, and its other leaves came
45 ps later: the own clock check read 2.894 ns of insertion and 0.582 ns of skew at the
slow corner, against 2.843 and 0.532 ns before. That build was stopped after its 128 MHz
sign-off and not kept. Commit fea2f91 gives the leaf the double-width rule instead and
keeps splitting for a leaf that already has the rule. With it the ECO read 110.5 ps at
the leaf after its first round and 112.0 ps at the end (worst clock pin of the block),
and sign-off read 112.0 ps.

What ran
--------

Two clones under a cache folder, each with an empty ``build/`` link:

- ``bhs_slice`` and ``bhs_slice_133`` from commit fea2f91 (clone of that commit).
- ``bhs_slice_t5`` and ``bhs_slice_t5_133`` from commit 50a8fdb, whose flow is that of
  dcb647d. The derivative's ECO and 133 MHz round found no clock pin over 140 ps in any
  round (worst 73 ps), so the repair was never entered; fea2f91 changes only that
  repair, so it builds the same derivative. This was reasoned from the logs, not shown by
  a second build.

In both clones the netlists and the floorplan, grid, placement, repair, tree and routing
databases were copied from run antenna_01's build folder, whose stage stamps (the content
of each stage's inputs) equal those of both commits, so ``make`` did not run those stages
again; the netlists and tree databases have release 1.4's MD5 sums (section Databases).
The routing stage's scan chain report was copied beside them after the scan shift check
had failed for want of it in all four layouts; that check then passed on all four.
From the routed database on, every stage ran in the clones: the 128 MHz ECO, finishing,
the 133 MHz round, ``signoff run signoff/NAME.toml --release`` for each revision (signoff
1.6d), ``make own-checks`` and ``make own-checks-133``, and ``make views``, on 8 threads a
block (cores 0 to 7 and 7 to 14), with the two chains side by side.

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off with ``--release``
     - not applicable
   * - ``bhs_slice``
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
   * - ``bhs_slice_133``
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults
   * - ``bhs_slice_t5``
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
   * - ``bhs_slice_t5_133``
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults

Each release run's ``record`` check passed against ``runs/signoff.csv`` as it stands
(release 1.4's figures for both four-tap revisions, antenna_01's for the derivative's),
so no record run was needed. ``signoff/pending`` is empty and was removed.

Every own check passed on all four layouts: scan shift, four-state reset, clock
insertion and skew, scan control settling, utilization, TopMetal2, SRAM output
capacitance, the strict antenna reading, and on the 133 MHz layouts the count of
touched instances.

``.ci/run`` on a fresh clone of fea2f91 with ``CI=true`` and an empty ``HOME`` passed in
2,681 s, on a machine loaded with these chains.

Figures
-------

Sign-off's figures, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - setup slack, slow, typical, fast (ns)
     - +0.168, +1.551, +2.283
     - +0.015, +1.400, +2.133
     - +0.152, +1.604, +2.382
     - +0.074, +1.505, +2.222
   * - hold slack, fast, typical, slow (ns)
     - +0.068, +0.109, +0.160
     - +0.075, +0.114, +0.168
     - +0.054, +0.104, +0.114
     - +0.050, +0.116, +0.129
   * - worst clock pin slew, typical (ps)
     - 112.0
     - 118.7
     - 73.0
     - 73.0
   * - power on the workload run (mW)
     - 67.63
     - 70.28
     - 70.16
     - 72.87
   * - static IR drop
     - 0.099%
     - 0.102%
     - 0.075%
     - 0.078%
   * - placed cells, utilization
     - 45,296, 59.09%
     - 45,308, 59.11%
     - 52,754, 59.30%
     - 52,783, 59.31%

The project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - clock insertion, slow corner (ns)
     - 2.844
     - 2.829
     - 2.749
     - 2.745
   * - clock skew, slow corner (ns)
     - 0.533
     - 0.521
     - 0.577
     - 0.574
   * - strict antenna reading
     - none over 200
     - none over 200
     - two gates at 204 (``hold16445``, Metal4)
     - none over 200
   * - worst SRAM output (fF, limit 64)
     - 41.88
     - 41.88
     - 51.01
     - 55.26
   * - ``scan_en`` settling, slack (ns)
     - 2.631, +4.656
     - 2.579, +4.420
     - 2.551, +4.735
     - 2.530, +4.464
   * - instances touched by the 133 MHz round
     -
     - 74 of 45,296 (0.163%)
     -
     - 83 of 52,754 (0.157%)

The 128 MHz ECO ran three rounds in ``bhs_slice`` (setup +0.168, hold +0.067 ns on its own
extraction; 300 cells added, 34 resized or moved) and two in the derivative (+0.152 and
+0.052 ns; 262 added, 37 resized or moved). The 133 MHz round ended at +0.015 ns of setup in
``bhs_slice`` after one pass and at +0.074 ns in the derivative after three passes.

``bhs_slice``'s insertion (2.844 ns) is within release 1.4's 2.857 ns; the aim of 2.8 ns
is missed by 0.044 ns within the cap of 3.0 ns. ``bhs_slice_t5``'s skew is 0.577 ns
against release 1.4's 0.557 ns, its aim of 0.55 ns and its cap of 0.6 ns: a miss of the
release 1.4 figure by 0.020 ns. The skew is set before the ECO: the own clock check on
the derivative's routed database, before any ECO round, reads 0.582 ns and 2.756 ns. The
tree database is release 1.4's (same MD5), so the change arises in the routing stage,
which since release 1.4 places the SRAM diodes before global routing. Its ends are the
ones release 1.4 had: ``configuration.held_word`` latest (2.749 ns, behind the tree
builder's balancing buffer ``clock_balance14002`` and four delay buffers) and the router's
quarter registers earliest (2.173 ns). Which routing change moved them was not isolated.

Databases
---------

::

    a0be7740880acfbfb114a46d1ea7d948  build/synth/bhs_slice.v
    63dec2e58c9b82a743c2c229f178bd93  build/pnr/5_cts.odb
    dd8fda18571c6db8cf522d98c7fdd097  build/pnr/6_route.odb
    3298f0f5d7a25c6e1b0a49fd1cd582cc  build/pnr/6_eco.odb
    2f4acf57dcb11a53aaa4e10e6ca4778f  build/pnr/7_final.odb
    ac4c45dd6fea08674f9a961afa0c582f  build/pnr/7_final.gds
    cd56772f91d5b747d75fbe8489c8cf3c  build/eco133/final.odb
    cac7f024edc07fe9bf9be2cf60f888cd  build/eco133/final.gds
    50cb57eca751ffdd717bb6caf932bc00  build/t5/synth/bhs_slice_t5.v
    cb4cff22c2950005c90927c1d2bae009  build/t5/pnr/5_cts.odb
    d29dd6ff65386908fe53c7a2f6c3d8b1  build/t5/pnr/6_route.odb
    80f971ed1e2b516d724925d0ca87a5bb  build/t5/pnr/6_eco.odb
    6d5fad8add4381e1ddf69c88ca503d8e  build/t5/pnr/7_final.odb
    18a68a7d076239b15098521b33f7cd2e  build/t5/pnr/7_final.gds
    d3b2a499ce1a07ba4ae13c9767ca32c2  build/t5/eco133/final.odb
    b24e9a3b720946a6187e8acb788abeba  build/t5/eco133/final.gds

The netlists and tree databases have release 1.4's sums. No stage from routing on was
built twice, so its repetition is not shown.

Stage times (s), with the two chains side by side on 15 cores: 128 MHz ECO 4,489 and
3,144, finishing 63 and 80, 133 MHz round 1,573 and 7,080 (``bhs_slice`` and
``bhs_slice_t5``).

Views
-----

``make views`` in each clone built the views of all four revisions; the four-tap block's
133 MHz models were finished with ``make -j6 views`` after the serial run was stopped.
``make views-manifest`` and ``make VARIANT=t5 views-manifest`` listed them
(``runs/views_1_5.txt``). The derivative's views were copied with its final databases
into the four-tap block's clone, and ``make views-compare-record`` there timed every
revision's models beside its flat netlist, SPEF and sign-off's constraints at the three
corners and in both modes, 24 cases of 11,828 figures, and ended with exit 0: no figure
over 20 ps and nothing that it could not compare (``runs/views_compare.txt``). The
largest difference is +0.006 ns in both four-tap revisions and +0.007 ns in both
derivative revisions, at the slow corner.

``make views-readback`` and ``make VARIANT=t5 views-readback`` passed on all four::

    views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44988, SDC 4472, 0 failures
    views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44990, SDC 4472, 0 failures
    views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 52376, SDC 4472, 0 failures
    views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 52377, SDC 4472, 0 failures

The self-tests of the comparison and read-back were not run again in this run. The layout
pictures ``runs/final_layout.png`` and ``runs/final_layout_t5.png`` were drawn by the
finishing stage of this run, and ``runs/final_units.png`` and ``runs/final_units_t5.png``
by ``make unit-picture`` and ``make VARIANT=t5 unit-picture`` in the clones.
