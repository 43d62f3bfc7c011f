power_03: closing runs of the power recovery
=============================================

This record follows ``runs/power_02.rst``. It holds the closing runs of both blocks on
the settings that the routed trial of power_02 chose, the causes of what those runs
missed, and the changes made for them. Every run below is a clean ``make revisions``
(8 threads) unless it says otherwise; the trials ran one stage alone in a scratch folder
on a database of the named run.

Configuration input into ``configuration.bad_pending``
------------------------------------------------------

The first full run of ``bhs_slice`` (commit bb90de1, power_02) missed sign-off by
0.025 ns at ``cfg_data[31]`` to ``configuration.bad_pending``, a path that the flow's
ECO stage had read as met with setup +0.101 ns worst. The port budgets count from the
register nearest the mean clock arrival (the SDC's ``at_mean_arrival``), which the
timer picks when it reads the constraints. The ECO stage read them before the
extracted wires, so it picked its reference register on placement estimates. On that
run's final database and SPEF (``7_final.odb``, ``7_final.spef``, slow corner, the
flow's extraction scale):

.. list-table::
   :header-rows: 1

   * - constraints read
     - reference register
     - its clock arrival (ns)
     - slack of the path (ns)
   * - before the SPEF (flow ECO stage)
     - ``lanes[0].lane.u_coef_fetch.macro_address[2]``
     - 2.483
     - +0.151
   * - after the SPEF
     - ``configuration.held_word[59]``
     - 2.664
     - -0.030
   * - sign-off
     - ``lanes[1].lane.u_delay_line.transport[3]``
     - 2.659
     - -0.025

The derivative's patches had already read the constraints again after each
extraction, in the flow's ECO stage and in the 133 MHz round, and the 133 MHz round
repeated its repair on its own extraction after rerouting. Commit db53ce1 moves those
three changes into the four-tap scripts (``flow/eco.tcl``, ``eco/common.tcl``,
``eco/round_1.tcl``) and removes the derivative's three patches, whose patched
scripts equalled the new ones but for a comment. ``flow/variant.tcl`` now runs a
patched copy only while its patch exists, so that a copy left in a build folder by a
removed patch is never run.

On commit db53ce1 the flow's ECO stage read setup -0.148 ns and hold -0.105 ns before
its first round, -0.051 and +0.048 ns after it, and +0.107 and +0.077 ns after the
second (330 cells added, 42 resized or moved, 0.85% of 43,867). Sign-off of that
``bhs_slice`` gave **SIGNOFF PASS** (29 passed; frozen, rebuilt, levels, faults and
record not applicable) with setup +0.108 ns, hold +0.078 ns and 67.74 mW on the
workload run. The project's clock check on its final database gave 0.532 ns of skew
and 2.866 ns of insertion at the slow corner, and the port registers' mean arrival at
2.513, 1.619 and 1.131 ns (release 1.3 2.509, 1.632 and 1.155 ns by the same check).
That run stopped before its own checks and 133 MHz round, because the build restarted
on tree settings edited in the same checkout; the tree change below superseded it.

Delay-line read at 133 MHz
--------------------------

The 133 MHz round on bb90de1's base left four endpoints short, three of them the
delay-line macro of lane 3 read into its filter's tap registers (-0.051 ns). The
macro's clock pin arrived at 3.021 ns in sign-off's slow report, against 2.734 ns in
release 1.3, and at 2.889 ns by the clock check on the routed trial of power_02 (the
block's latest sink). The tree script hangs each SRAM clock pin on a copy of the
nearest ungated leaf, fed from the leaf's input net. Lane 3's nearest leaf lay 40 um
below the macro's pins, but its parent had been centred among its other leaves above
the macro (the macro spans 703 um in x), and the same parent fed lane 2's macro
270 um further north. The wire from the parent to the copy goes round the macro, so
the macro and that leaf's registers came about 0.2 ns later after routing than the
tree stage had estimated.

The new round script alone, run on bb90de1's final database (4 threads, scratch
folder), read -0.193 ns before its first repair and -0.075, -0.040 and -0.040 ns after
its three passes, with one endpoint left; sizing does not recover the clock.

Commit c6be42a takes as an SRAM's clock source the nearest leaf of the register tree
whose parent, where the script will centre it among its leaves and the new copy, has a
path to the macro's clock pins that crosses no macro and lies on the pins' side of the
macro itself (setting ``macro_clock_clear_path``, on in ``bhs_slice`` and off in the
derivative). On the placed database of commit db53ce1 the tree stage then built the
same register tree and tap, hung every macro on the leaf that it had before, and hung
lane 3's delay-line macro on a leaf 100 um away below it, fed from a parent at
(622, 427) um below the macro instead of (683, 639) um above it.

The derivative's tree
---------------------

The first full run of ``bhs_slice_t5`` (bb90de1, power_02) failed sign-off on clock
slew (171.83 ps at ``dwell.stage_phase[0]``) and drew 75.06 mW, 1.45 mW over this job's
bound of 73.61 mW. Its routed tree also failed the project's clock check, which that
record had not read: 0.809 ns of skew and 3.005 ns of insertion at the slow corner,
with the dwell unit's ``stage_delay`` registers latest and the port registers' mean at
2.504, 1.617 and 1.130 ns against release 1.3's 2.354, 1.524 and 1.075 ns (clock check
on release 1.3's final database, run for this record). The dwell unit's plan tree,
rebuilt by halves in the derivative since this release, had a leaf over 546 um in x
(``dwell.plan_entry[1]`` at x 1,127 um, six registers at x 1,583 to 1,672 um), and the
ingress and router registers' goal of 0.185 ns behind the register mean left the port
registers late.

Each trial ran the tree stage of the derivative's settings on bb90de1's placed
database (7 threads, scratch folder). Figures from the clock check with placement
estimates at the slow corner and from ``scripts/power_estimate.tcl`` (clock group,
typical corner); release 1.3's tree-stage database gives 0.364 ns of skew, 2.624 ns of
insertion and a port-register mean of 2.339 ns by the same check.

.. list-table::
   :header-rows: 1

   * - tree stage
     - skew (ns)
     - insertion (ns)
     - port registers' mean (ns)
     - clock-tree buffers (mW)
     - hold cells
   * - bb90de1
     - 0.452
     - 2.660
     - 2.461
     - 22.17
     - 2,505
   * - T6: leaves of ``sg13g2_buf_8``, rebuilt leaves within 300 um
     - 0.577
     - 2.749
     - 2.392
     - 17.68
     - 2,403
   * - T7: T6 with the dwell tree left to the tree builder
     - 0.400
     - 2.575
     - 2.387
     - 17.66
     - 2,025
   * - T8: T7 with the ingress and router goal 0.05 ns ahead of the mean
     - 0.400
     - 2.575
     - 2.353
     - not measured
     - 2,101

In T6 the rebuilt dwell tree alone spread its registers from 2.172 to 2.749 ns; without
those 243 registers the block spread 0.26 ns. The tree builder's own dwell tree (T7)
set both ends at 2.175 and 2.575 ns. The leaves of ``sg13g2_buf_8`` cut the leaf
buffers' clock power from 9.98 to 6.26 mW and the branches' from 11.75 to 10.66 mW at
this stage. In release 1.3 the ingress and router registers stood 0.05 ns ahead of the
register mean (2.311 against 2.360 ns); T8 puts their goal there. Commit aaefd25 holds
T8's settings in ``flow/t5/settings.tcl``.

``make VARIANT=t5 revisions`` on commit aaefd25 reached sign-off of ``bhs_slice_t5``,
which failed on setup alone: -0.029 ns from ``time_sync.epoch_time[31]`` to
``plan_store.bank_issued`` (3 endpoints). The flow's ECO stage had read setup
+0.128 ns after its first round, and its second round, run for one slew miss, rerouted
that path to -0.029 ns, after which the stage stopped at its limit of two rounds.
Every other check passed, clock slew and DRC and LVS among them, with hold +0.068 ns
and **70.14 mW** on the workload run, 14.2% below release 1.3's 81.79 mW. The clock
check on its final database gave 0.565 ns of skew and 2.750 ns of insertion (slow),
with ``configuration.held_word`` latest and the router's quarter registers earliest,
and the port registers' mean at 2.355, 1.517 and 1.056 ns against release 1.3's
2.354, 1.524 and 1.075 ns. Commit 60eeb8c gives the derivative's ECO stage up to four
rounds; the stage stops at the first round that meets its targets, so a run that met
them in two builds the same database.

.. list-table::
   :header-rows: 1

   * - class, ``bhs_slice_t5``
     - release 1.3 (mW)
     - bb90de1 (mW)
     - aaefd25 (mW)
   * - SRAM macros
     - 20.51
     - 20.51
     - 20.51
   * - clock tree, ungated leaf buffers
     - 12.68
     - 9.85
     - 6.14
   * - clock tree, ungated branch and trunk buffers
     - 11.81
     - 11.83
     - 11.32
   * - clock tree, gated buffers
     - 0.51
     - 1.12
     - 1.13
   * - clock gates
     - 0.07
     - 0.21
     - 0.20
   * - port registers
     - 5.71
     - 3.06
     - 3.05
   * - pipeline and other registers
     - 19.11
     - 16.91
     - 16.88
   * - hold buffers
     - 1.26
     - 1.96
     - 1.25
   * - other repair buffers
     - 1.58
     - 2.15
     - 2.19
   * - multipliers
     - 5.22
     - 5.22
     - 5.22
   * - other logic
     - 3.34
     - 2.25
     - 2.25
   * - total
     - 81.79
     - 75.06
     - 70.14

Four-tap closing runs on the new tree rules
-------------------------------------------

``make revisions`` of ``bhs_slice`` on commit b203138 (the SRAM clock rule) was stopped
in its ECO stage: the clock check on its routed database read 0.589 ns of skew and
2.917 ns of insertion (slow, before the ECO stage, which does not touch the tree). Lane
3's delay-line macro now arrived at 2.615 ns (2.889 ns before), but the latest sinks were
lane 3's delay-line write-address and entry-valid registers at 2.916 ns, on the leaf
below that macro whose parent stood above it. Commit e0ad553 moves such leaves: at the
tree stage six leaves moved to a parent on their side of the macros, and the register
tree, the tap and the other macros' leaves stayed as they were.

``make revisions`` on commit e0ad553 (8 threads, a second checkout of the same
repository with its own build folder) gave:

.. list-table::
   :header-rows: 1

   * - ``bhs_slice``, commit e0ad553
     - figure
   * - flow ECO stage
     - round 0 setup -0.169 ns, hold -0.030 ns; round 2 +0.151 and +0.078 ns; 262 cells
       added, 21 resized or moved (0.65% of 43,857)
   * - sign-off
     - SIGNOFF FAIL on clocks alone: slew 158.91 ps (at most 150) at
       ``dwell.plan_route[3]``, one pin, typical corner, both modes; 27 passed; the lock
       comparison did not apply from that checkout's folder and was not run
   * - setup, hold (sign-off)
     - +0.151 ns (slow), +0.079 ns (fast)
   * - power on the workload run
     - 67.60 mW (release 1.3 76.12 mW, -11.2%)
   * - own checks
     - all passed
   * - clock check, slow corner
     - skew 0.484 ns, insertion 2.797 ns
   * - port registers' mean, slow, typical, fast
     - 2.512, 1.618, 1.129 ns (release 1.3 2.509, 1.632, 1.155 ns)

The same run went on to the 133 MHz round and its sign-off. The round read setup
-0.142 ns before its repair (31 endpoints, against -0.193 ns and 47 on bb90de1's base)
and +0.074 ns after it, with hold +0.078 ns, and touched 88 of 44,119 cells (0.199%).
Sign-off of ``bhs_slice_133`` failed on the same clock slew alone (159.38 ps at
``dwell.plan_route[3]``; 28 passed, slack among them, setup +0.074 ns), with 70.22 mW
on the workload run (release 1.3 79.09 mW, -11.2%); its own checks passed.

The skew is 0.092 ns under release 1.3's and the insertion 0.136 ns under it. The slew
miss is a leaf of the rebuilt dwell tree whose eight registers spread over more than
300 um; the same tree had passed on commit db53ce1, whose routing differed. Limiting
such a leaf to 300 um by one more level of halves made its registers 0.26 ns later at
the tree stage (skew 0.531 against 0.270 ns), and leaving the dwell tree to the tree
builder, as the derivative does, gave 0.646 ns. Commit 5b05918 splits such a leaf into
two leaves side by side on the same net instead, which added five buffers to the dwell
tree and read 0.263 ns of skew at the tree stage.

The derivative's closing run
----------------------------

``make VARIANT=t5 revisions`` on commit 60eeb8c (8 threads, cores 7 to 14), with the
ECO stage's limit of four rounds, met the stage's targets in two rounds (setup +0.127 ns,
hold +0.078 ns; 271 cells added, 35 resized or moved, 0.60% of 51,348). Its routed
database was not the same as aaefd25's: the ECO stage read setup -1.198 ns before its
first round, against -1.189 ns on aaefd25, although the derivative's tree script and
settings differ between the two commits only in lines that the derivative switches off.
Whether the stages repeat exactly is checked again by the release run's MD5 comparison.

.. list-table::
   :header-rows: 1

   * - ``bhs_slice_t5``, commit 60eeb8c
     - figure
   * - sign-off
     - **SIGNOFF PASS** (29 passed; frozen, rebuilt, levels, faults and record not
       applicable)
   * - setup, hold (sign-off)
     - +0.127 ns (slow), +0.076 ns (fast)
   * - power on the workload run
     - 70.14 mW (release 1.3 81.79 mW, -14.2%; this job's bound 73.61 mW)
   * - own checks
     - all passed
   * - clock check, slow corner
     - skew 0.569 ns, insertion 2.749 ns (release 1.3 0.433 and 2.675 ns)
   * - port registers' mean, slow, typical, fast
     - 2.354, 1.517, 1.056 ns (release 1.3 2.354, 1.524, 1.075 ns)

The derivative's skew is within the cap of 0.6 ns but over its aim of 0.55 ns, with the
configuration unit's held-word registers latest (2.749 ns) and the router's quarter
registers earliest (2.207 ns).

The same run's 133 MHz round read setup -0.021 ns after its third pass and +0.049 ns
after the last rerouting, with hold +0.080 ns, and touched 59 of 51,619 cells (0.114%).
Sign-off of ``bhs_slice_t5_133`` gave **SIGNOFF PASS** (30 passed; rebuilt, levels,
faults and record not applicable) with setup +0.049 ns, hold +0.079 ns and 72.85 mW on
the workload run (release 1.3 84.96 mW, -14.3%; this job's bound 76.47 mW), and its own
checks passed (skew 0.561 ns, insertion 2.740 ns, port registers' mean 2.352 ns at the
slow corner).

Four-tap closing run on commit 5b05918
--------------------------------------

``make revisions`` of ``bhs_slice`` on commit 5b05918 (8 threads, cores 0 to 7, the
second checkout) gave:

.. list-table::
   :header-rows: 1

   * - ``bhs_slice``, commit 5b05918
     - figure
   * - flow ECO stage
     - round 0 setup -0.164 ns, hold -0.077 ns; round 2 +0.150 and +0.071 ns; 287 cells
       added, 22 resized or moved (0.70% of 43,887)
   * - sign-off
     - **SIGNOFF PASS** (28 passed; frozen, rebuilt, levels, faults and record not
       applicable; the lock comparison did not apply from that checkout's folder and was
       not run)
   * - setup, hold (sign-off)
     - +0.156 ns (slow), +0.071 ns (fast)
   * - power on the workload run
     - 67.60 mW (release 1.3 76.12 mW, -11.2%; this job's bound 68.51 mW)
   * - clock check, slow corner
     - skew 0.547 ns, insertion 2.872 ns (release 1.3 0.576 and 2.933 ns)
   * - port registers' mean, slow, typical, fast
     - 2.511, 1.618, 1.130 ns (release 1.3 2.509, 1.632, 1.155 ns)

The latest sinks are now the dwell tree's (``dwell.plan_route[19]`` at 2.872 ns), whose
split leaves hang side by side on their parents' nets; the insertion is 0.075 ns over
e0ad553's and 0.072 ns over the aim of 2.8 ns, and the skew meets the aim of 0.55 ns.
Power by class against release 1.3:

.. list-table::
   :header-rows: 1

   * - class, ``bhs_slice``
     - release 1.3 (mW)
     - 5b05918 (mW)
     - change (mW)
   * - SRAM macros
     - 20.57
     - 20.57
     - +0.00
   * - clock tree, ungated leaf buffers
     - 11.52
     - 8.95
     - -2.57
   * - clock tree, ungated branch and trunk buffers
     - 10.88
     - 10.41
     - -0.47
   * - clock tree, gated buffers
     - 0.48
     - 0.82
     - +0.34
   * - clock gates
     - 0.07
     - 0.20
     - +0.14
   * - port registers
     - 5.85
     - 3.19
     - -2.66
   * - pipeline and other registers
     - 16.95
     - 14.79
     - -2.15
   * - hold buffers
     - 1.32
     - 1.23
     - -0.09
   * - other repair buffers
     - 1.51
     - 1.48
     - -0.02
   * - multipliers
     - 4.05
     - 4.07
     - +0.02
   * - other logic
     - 2.93
     - 1.88
     - -1.05
   * - total
     - 76.12
     - 67.60
     - -8.52

By unit the ingress fell from 5.84 to 3.49 mW, the router from 5.64 to 2.60 mW and the
ungated clock tree from 22.40 to 19.36 mW; the lanes stay within 0.21 mW of release 1.3.

The same run's 133 MHz round read setup +0.084 ns and hold +0.080 ns after its third
pass and touched 74 of 44,174 cells (0.168%). Sign-off of ``bhs_slice_133`` gave
**SIGNOFF PASS** (29 passed; rebuilt, levels, faults and record not applicable; lock not
run from that folder) with setup +0.084 ns, hold +0.081 ns and 70.22 mW on the workload
run (release 1.3 79.09 mW, -11.2%; this job's bound 71.18 mW), and its own checks passed
(skew 0.546 ns, insertion 2.872 ns, port registers' mean 2.511 ns at the slow corner).

Repeatability of the tree stage
-------------------------------

The derivative's runs on aaefd25 and 60eeb8c routed differently (ECO stage round 0 at
-1.189 and -1.198 ns) although their tree scripts act the same in the derivative. The
tree stage run alone twice, with the same script, database, folder and 8 threads
(cores 7 to 14), wrote databases with different MD5 sums and identical logs; their DEF
files differ in the order of the supply net's connections, that is in the ids of the
instances that the script makes. The tree script of this release removed emptied
tree buffers and orphans in the order of ``lsort -unique`` over their handles, which
name memory addresses and so change from run to run; the database reuses the ids of
removed objects, so the ids of the objects made after them changed too, and with them
the order in which later stages visit those objects. Release 1.3's script removed
nothing in that way, and its databases repeated byte for byte. The script now takes
those objects in the order of their names (procedure ``by_name``).
With that change the same test wrote the same database twice (MD5 cb4cff22c2950005c90927c1d2bae009,
identical logs). The closing runs in this record were made before the change, so
their databases cannot be built again byte for byte, and release 1.4 needs closing
runs of both blocks on a commit that has it.
