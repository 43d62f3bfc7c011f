power_01: power breakdown of release 1.3
=========================================

Release 1.3 draws 76.12 mW at 128 MHz on the workload run, and the power recovery work
is ordered by where that power sits. ``scripts/power_breakdown.py`` sums sign-off's
per-instance power table (``power/instances.tsv``) by class and by unit, using the final
netlist (``layout/final.v``) to attribute the unnamed cells. It was run on each of the
four sign-off folders of the release_1_3 run (commit 8da0060), read from a copy of that
run's ``build/signoff/NAME``::

    python3 scripts/power_breakdown.py build/signoff/bhs_slice
    python3 scripts/power_breakdown.py --format csv build/signoff/bhs_slice

Every figure below comes from those four runs of the script, or from sign-off's own
``report.json`` of the same release_1_3 run. Sign-off's activity comes from a
zero-delay simulation of the workload test, so glitch power is left out (its own note:
"activity comes from a run without cell delays, so glitch power is left out"). The
corner is typical, mode func.

Sign-off's figures
------------------

==============  =============  =================  ================  ====================
figure (mW)     ``bhs_slice``  ``bhs_slice_133``  ``bhs_slice_t5``  ``bhs_slice_t5_133``
==============  =============  =================  ================  ====================
power           76.120         79.085             81.793            84.965
clock           22.945         23.827             25.067            26.044
sequential      22.797         23.690             24.812            25.786
combinational   9.811          10.199             11.406            11.838
macro           20.567         21.369             20.507            21.297
internal        60.364         62.731             63.693            66.170
switching       15.742         16.341             18.085            18.780
leakage         0.013          0.013              0.015             0.015
==============  =============  =================  ================  ====================

In all four revisions the instance table sums to power_mw, and the classes below add up
to sign-off's clock, sequential, macro and combinational figures to the third decimal:
the clock-tree buffers and clock gates give the clock figure, the registers the
sequential figure, and the remaining classes the combinational figure.

Attribution
-----------

Registers, macros, clock gates and the tie cells of registers keep their hierarchical
names, and their unit is the first part of the name (``lanes[2].lane.u_fir.sum_i[3]$_DFF_PN0_``
is in ``lanes[2]``, part ``u_fir``). The clock network is found by tracing back from
every clock pin (registers, macros and clock gates, as Liberty marks them) through
buffers and inverters to ``clk_sample`` or ``clk_ref``. A tree buffer below a clock gate
belongs to the gate's unit, and the rest form the unit "clock tree, ungated". Leaf buffers
are those named ``clkbuf_leaf_*``. The name check agrees with the trace: every
``clkbuf_*``, ``delaybuf_*`` and ``clock_*`` instance is on the traced network, and no
other instance is.

Every other cell is given the unit of the register, macro, gate or output port that it
feeds, by a breadth-first search backwards from their inputs through unnamed cells,
where the nearest sink wins and ties go to the first in the netlist. The search runs
three times, from D pins and the inputs of macros, gates and output ports, then from SCD
pins, then from SCE and RESET_B pins, so that a cell shared between the data path and a
scan or reset path goes to the data path. An output port counts as its driving
register, through buffers. The few cells that no search reaches (antenna diodes, tie
cells) take the unit of a named or attributed cell on the same net. Multipliers are the
cells attributed to the FIR's product registers (``u_fir.product_*``). Port registers
are registers whose D comes from an input port, or whose Q drives an output port, through
buffers only (``scan_out`` is left out), so they are the ingress registers, the lanes'
output registers and the configuration and time-reference port registers.

By class
--------

============================================  =====  =============  ======  =====  ================  ======  =================  ====================
class                                         count  ``bhs_slice``  share   count  ``bhs_slice_t5``  share   ``bhs_slice_133``  ``bhs_slice_t5_133``
============================================  =====  =============  ======  =====  ================  ======  =================  ====================
SRAM macros                                   12     20.567         27.0%   12     20.507            25.1%   21.369             21.297
clock tree, ungated leaf buffers              473    11.517         15.1%   521    12.680            15.5%   11.970             13.178
clock tree, ungated branch and trunk buffers  350    10.882         14.3%   365    11.806            14.4%   11.290             12.263
clock tree, gated buffers                     705    0.478          0.6%    754    0.513             0.6%    0.496              0.533
clock gates                                   31     0.068          0.1%    31     0.068             0.1%    0.071              0.070
port registers                                872    5.849          7.7%    848    5.706             7.0%    6.077              5.929
pipeline and other registers                  5174   16.948         22.3%   5790   19.106            23.4%   17.613             19.857
hold buffers                                  2440   1.321          1.7%    2467   1.262             1.5%    1.375              1.310
other repair buffers                          3848   1.507          2.0%    4298   1.580             1.9%    1.563              1.636
scan-enable and scan-mode trees               880    0.000          0.0%    1026   0.000             0.0%    0.000              0.000
multipliers                                   13258  4.049          5.3%    17325  5.221             6.4%    4.210              5.425
other logic                                   15536  2.934          3.9%    17014  3.342             4.1%    3.051              3.467
total                                         43579  76.120         100.0%  50451  81.793            100.0%  79.085             84.965
============================================  =====  =============  ======  =====  ================  ======  =================  ====================

Power is in mW. The 133 MHz revisions have the same classes as their 128 MHz bases
with 11 and 2 more hold buffers and a few more logic cells, and every class scales with
the clock. The split into internal, switching and leakage power:

============================================  ========  =========  =======  ========  =========  =======
class                                         internal  switching  leakage  internal  switching  leakage
                                              (base)    (base)     (base)   (t5)      (t5)       (t5)
============================================  ========  =========  =======  ========  =========  =======
SRAM macros                                   20.548    0.017      0.002    20.486    0.019      0.002
clock tree, ungated leaf buffers              8.757     2.760      0.001    9.637     3.042      0.001
clock tree, ungated branch and trunk buffers  6.170     4.711      0.000    6.631     5.175      0.001
clock tree, gated buffers                     0.312     0.165      0.001    0.333     0.179      0.001
clock gates                                   0.066     0.003      0.000    0.065     0.003      0.000
port registers                                5.152     0.696      0.001    5.017     0.688      0.001
pipeline and other registers                  15.541    1.404      0.004    17.274    1.828      0.004
hold buffers                                  1.041     0.278      0.001    0.977     0.284      0.001
other repair buffers                          0.365     1.142      0.001    0.374     1.206      0.001
scan-enable and scan-mode trees               0.000     0.000      0.000    0.000     0.000      0.000
multipliers                                   1.463     2.584      0.002    1.831     3.388      0.002
other logic                                   0.950     1.983      0.002    1.068     2.272      0.002
total                                         60.364    15.742     0.013    63.693    18.085     0.015
============================================  ========  =========  =======  ========  =========  =======

The pipeline and other registers draw 3.28 µW each on average in ``bhs_slice`` and
3.30 µW in ``bhs_slice_t5``, and the port registers 6.71 and 6.73 µW.

By unit
-------

The last two columns share out the ungated tree over the clock pins below each of its
buffers, in equal parts per pin, so that the unit "clock tree, ungated" is split once
more by the registers, macros and gates that it clocks.

.. list-table:: ``bhs_slice`` (mW)
   :header-rows: 1

   * - unit
     - count
     - internal
     - switching
     - leakage
     - total
     - share
     - clock pins
     - ungated tree
   * - ingress
     - 1605
     - 4.811
     - 1.032
     - 0.001
     - 5.844
     - 7.7%
     - 481
     - 2.868
   * - router
     - 5089
     - 4.060
     - 1.583
     - 0.001
     - 5.644
     - 7.4%
     - 467
     - 2.988
   * - dwell
     - 1159
     - 0.382
     - 0.056
     - 0.000
     - 0.438
     - 0.6%
     - 245
     - 0.501
   * - plan_store
     - 1754
     - 0.272
     - 0.029
     - 0.001
     - 0.302
     - 0.4%
     - 157
     - 0.278
   * - configuration
     - 1284
     - 0.645
     - 0.058
     - 0.001
     - 0.704
     - 0.9%
     - 359
     - 1.144
   * - time_sync
     - 341
     - 0.069
     - 0.000
     - 0.000
     - 0.069
     - 0.1%
     - 114
     - 0.210
   * - sample_reset
     - 7
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0%
     - 2
     - 0.031
   * - ref_reset
     - 4
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
     - 2
     - 0.010
   * - lanes[0]
     - 8010
     - 8.957
     - 1.520
     - 0.002
     - 10.479
     - 13.8%
     - 1052
     - 3.438
   * - lanes[1]
     - 7804
     - 8.771
     - 1.408
     - 0.002
     - 10.182
     - 13.4%
     - 1054
     - 3.537
   * - lanes[2]
     - 7862
     - 8.843
     - 1.318
     - 0.002
     - 10.163
     - 13.4%
     - 1088
     - 3.745
   * - lanes[3]
     - 7837
     - 8.614
     - 1.266
     - 0.002
     - 9.882
     - 13.0%
     - 1068
     - 3.650
   * - clock tree, ungated
     - 823
     - 14.927
     - 7.471
     - 0.001
     - 22.400
     - 29.4%
     -
     -
   * - total
     - 43579
     - 60.364
     - 15.742
     - 0.013
     - 76.120
     - 100.0%
     - 6089
     - 22.400

.. list-table:: ``bhs_slice_t5`` (mW)
   :header-rows: 1

   * - unit
     - count
     - internal
     - switching
     - leakage
     - total
     - share
     - clock pins
     - ungated tree
   * - ingress
     - 1608
     - 4.810
     - 0.963
     - 0.001
     - 5.774
     - 7.1%
     - 481
     - 2.764
   * - router
     - 5121
     - 4.056
     - 1.634
     - 0.001
     - 5.691
     - 7.0%
     - 467
     - 2.902
   * - dwell
     - 1008
     - 0.386
     - 0.063
     - 0.000
     - 0.449
     - 0.5%
     - 245
     - 0.575
   * - plan_store
     - 1828
     - 0.263
     - 0.030
     - 0.001
     - 0.294
     - 0.4%
     - 157
     - 0.371
   * - configuration
     - 1409
     - 0.648
     - 0.063
     - 0.000
     - 0.711
     - 0.9%
     - 359
     - 1.138
   * - time_sync
     - 333
     - 0.069
     - 0.000
     - 0.000
     - 0.069
     - 0.1%
     - 114
     - 0.161
   * - sample_reset
     - 7
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0%
     - 2
     - 0.022
   * - ref_reset
     - 4
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
     - 2
     - 0.009
   * - lanes[0]
     - 9615
     - 9.466
     - 1.979
     - 0.002
     - 11.448
     - 14.0%
     - 1198
     - 3.793
   * - lanes[1]
     - 9440
     - 9.258
     - 1.787
     - 0.002
     - 11.047
     - 13.5%
     - 1199
     - 4.000
   * - lanes[2]
     - 9647
     - 9.353
     - 1.681
     - 0.003
     - 11.037
     - 13.5%
     - 1243
     - 4.478
   * - lanes[3]
     - 9545
     - 9.103
     - 1.668
     - 0.002
     - 10.773
     - 13.2%
     - 1214
     - 4.272
   * - clock tree, ungated
     - 886
     - 16.268
     - 8.217
     - 0.001
     - 24.486
     - 29.9%
     -
     -
   * - total
     - 50451
     - 63.693
     - 18.085
     - 0.015
     - 81.793
     - 100.0%
     - 6681
     - 24.486

The lanes' parts, summed over the four lanes (a lane has no cell outside its parts):

==============  ======  ==========  ======  ==========
part            count   base (mW)   count   t5 (mW)
==============  ======  ==========  ======  ==========
u_delay_line    8648    25.446      9169    25.651
u_fir           21445   14.562      27118   17.945
u_coef_fetch    1420    0.698       1960    0.710
total           31513   40.706      38247   44.306
==============  ======  ==========  ======  ==========

Clock tree
----------

Every tree buffer is sg13g2_buf_16 but for the ``clock_balance*`` buffers on the ungated
branches (17 sg13g2_buf_4 in the base, 5 in the derivative).

==========================  =====  ==========  ==========  =====  ==========  ==========
part                        count  base (mW)   registers   count  t5 (mW)     registers
                                               per leaf                       per leaf
==========================  =====  ==========  ==========  =====  ==========  ==========
ungated leaf buffers        473    11.517      6.28        521    12.680      6.17
ungated branch and trunk    350    10.882                  365    11.806
gated leaf buffers          257    0.171       7.97        303    0.198       7.71
gated branch and trunk      448    0.307                   451    0.316
total                       1528   22.877                  1640   24.999
==========================  =====  ==========  ==========  =====  ==========  ==========

An ungated leaf buffer draws 24.3 µW in both blocks, against about 20 µW for the 6.2
registers that it clocks (3.3 µW each). The 705 gated tree buffers of the base draw 0.48 mW, so the
31 clock gates already stop almost all of the tree below them.

What it shows
-------------

In ``bhs_slice`` the power sits in three nearly equal parts: the clock tree with its
gates (22.95 mW, 30.1%), the registers (22.80 mW, 30.0%) and the SRAM macros
(20.57 mW, 27.0%). The combinational logic, buffers included, draws 9.81 mW (12.9%).
The derivative has the same shape, with 2.12 mW more in its clock tree, 2.02 mW more
in its registers and 1.17 mW more in its multipliers.

The four delay-line macros (RM_IHPSG13_2P_256x32_c2_bm_bist) draw 20.39 mW together in
sign-off's table (20.36 mW in the derivative), and the eight other macros 0.18 mW.
This is the function's own power, because every delay line is written and read in every
cycle. Note that it is below the 30.4 mW that the kit's energies per access give
(33.45 pJ per write and 26.0 pJ per read at 128 MHz), and the source of that difference
was not traced.

The ingress and router units draw 5.84 and 5.64 mW, and their share of the ungated
tree adds 2.87 and 2.99 mW, so 17.34 mW (22.8%) in all in the base and 17.13 mW (20.9%)
in the derivative. Their 948 registers alone draw 8.57 mW (ingress 9.69 µW and router
8.36 µW per register, against 3.28 µW for a pipeline register), because they load new
data in every cycle. This is the largest part that is not the function's own, and it is
the one that the gating of the section "Power recovery" addresses. The 10% target is
7.61, 7.91, 8.18 and 8.50 mW by revision.

The ungated leaf buffers come next, at 11.52 mW in 473 buffers of 6.28 registers each.
The branch and trunk buffers draw 10.88 mW in 350 buffers. The shared-out column above
already counts both of them for the ingress and router. The multipliers draw 4.05 mW
(5.22 mW in the derivative). The hold buffers draw 1.32 mW, of which 0.76 mW is in the
481 ingress hold buffers, one in the input path of each ingress register. The 548 hold buffers
that feed only scan inputs (SCD) draw 0.08 mW. In order of size, the parts that can be
recovered are thus the ingress and router with their tree share, the rest of the ungated
leaf level, the multipliers and the ingress hold buffers.

Checks and what was not run
---------------------------

``python3 scripts/power_breakdown.py --selftest build/signoff/bhs_slice`` runs the
script on the folder and then on damaged copies of it, each of which must fail::

    good folder: exit 0
    truncated table: exit 1 power_breakdown: FAIL .../power/instances.tsv line 64867 can't be parsed: 'FILLER_120_2406\tsg13g2'
    missing column: exit 1 power_breakdown: FAIL .../power/instances.tsv has no column switching_w
    unparsed number: exit 1 power_breakdown: FAIL .../power/instances.tsv line 101 can't be parsed: '_25364_\tsg13g2_inv_1\tnan?\t3.04470404444146e-8\t4.368136755084073e-11\t3.215564703396012e-8'
    missing heaviest instance: exit 1 power_breakdown: FAIL the instance table sums to 70.8794 mW and report.json gives power_mw 76.1198 mW, more than 0.1% apart
    power_mw 0.2% high: exit 1 power_breakdown: FAIL the instance table sums to 76.1198 mW and report.json gives power_mw 76.2720 mW, more than 0.1% apart
    missing netlist: exit 1 power_breakdown: FAIL .../layout/final.v is missing
    missing report: exit 1 power_breakdown: FAIL .../report.json is missing
    self-test passed

The script also fails when a netlist instance is missing from the table, when an
instance with power is missing from the netlist, or when a cell differs between them.
The filler cells are in the table but not in ``final.v``, and draw nothing.

The attribution is a rule, not a measurement. A cell that feeds several units is
counted once, in the unit of the nearest register, so the router's share includes the
muxes that also reach a lane, and the multipliers include whatever operand logic lies
ahead of the product registers. The tree share counts every clock pin below a buffer
equally, whatever its wire. Glitch power, which the zero-delay activity leaves out,
would add most in the multipliers. The breakdown was not checked against a run with
another workload.
