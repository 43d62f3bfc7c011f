===============================
bhs_slice_t5 integration notes
===============================

``bhs_slice_t5`` is the five-tap derivative of ``bhs_slice``. It has the same ports,
pin edges and pin order, the same clocks, resets, scan chains and power pins, and it
takes the same place between the channelizer and the beamformer. Its outline, its
coefficient packet and its clock arrivals differ, so it carries its own cell name in
every view and cannot be placed where the chip expects ``bhs_slice``. What the
``bhs_slice`` integration notes say holds for the derivative unless it is given here.
Both revisions are signed off, and the figures come from release 1.4 (run release_1_4).


Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - die
     - 2140.80 x 1436.40 um
     - 2253.60 x 1512.00 um
   * - core
     - 2120.64 x 1413.72 um
     - 2233.44 x 1489.32 um
   * - pin table
     - ``doc/pin_order.csv``
     - ``doc/pin_order_t5.csv``

The derivative's pin table holds the same 744 signal pins in the same order on the
same edges and layers as the four-tap table, at positions that follow its taller and
wider outline. CI compares both tables with the floorplans and with each other.


Configuration host
==================

A coefficient write has two data words at five taps: taps 0 to 3 in the first, tap 4
in bits [7:0] of the second (interface specification, section Coefficient write). A
host must read status word 0 before it writes coefficients. Bits [15:8] give the filter
length, 5 in ``bhs_slice_t5`` and 0 in ``bhs_slice``. A four-tap coefficient write
sent to the derivative is a bad packet: it writes nothing and raises ``bad_packets``.


Clocks
======

The neighbours' trees should be balanced to these arrivals, the mean arrival of the
active edge at the port registers as sign-off measured it on the 128 MHz layout. The
133 MHz revision keeps the same tree, and its mean arrivals differ by at most 2 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_sample`` (ns)
     - ``clk_ref`` (ns)
   * - slow (1.08 V, 125 C)
     - 2.379
     - 0.769
   * - typical (1.20 V, 25 C)
     - 1.533
     - 0.494
   * - fast (1.32 V, -40 C)
     - 1.067
     - 0.337

``clk_sample`` arrives about 0.11 ns earlier than in ``bhs_slice`` at the slow corner,
since the derivative's trunk has three buffers where the four-tap block's has five. Its
insertion delay is 2.738 ns and its skew 0.557 ns over all sinks at the slow corner,
within the caps of 3.0 ns and 0.6 ns and the insertion aim of 2.8 ns; the skew misses
the derivative's aim of 0.55 ns by 0.007 ns. The spread at the port registers is
0.329 ns (slow), since the ingress and router registers among them hang below clock
gates on a tree of their own.


Port budgets
============

Each budget counts from the mean arrival above and is the share of the period that the
specification gives the neighbour (section Clocking), so it follows the period of the
revision that the chip runs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - 128 MHz (ns)
     - 133 MHz (ns)
   * - ``ch_data``, ``ch_valid`` (input delay)
     - 45% of the period
     - 3.516
     - 3.384
   * - ``bf_*`` (output delay)
     - 40% of the period
     - 3.125
     - 3.008
   * - ``cfg_*``, ``sts_ready`` in, ``cfg_ready``, ``sts_*`` out
     - 50% of the period
     - 3.906
     - 3.760
   * - ``tref_epoch``, ``tref_time`` (on ``clk_ref``)
     - 40% of 50 ns
     - 20.0
     - 20.0

The worst setup path at 128 MHz is a plan macro read into the dwell unit, with
+0.158 ns at the slow corner, and at 133 MHz a delay-line read into a filter tap
register (+0.081 ns); no port path has less.


Power
=====

Sign-off read 70.13 mW on the workload run at 128 MHz and 72.84 mW at 133 MHz, and a
static IR drop of 0.075% (0.90 mV) at 128 MHz and 0.078% (0.94 mV) at 133 MHz from the
TopMetal1 pins. The supply
straps have the same width and pitch as in ``bhs_slice``, 29 VDD and 30 VSS pins across
the wider die.


Revisions
=========

The 133 MHz revision is the 128 MHz database after ECO round 1, with the same outline,
pins, macros, power grid and clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz
     - 133 MHz
   * - setup slack, slow corner (sign-off)
     - +0.158 ns
     - +0.081 ns
   * - hold slack, fast corner (sign-off)
     - +0.040 ns
     - +0.050 ns
   * - clock insertion and skew, slow corner
     - 2.738 ns, 0.557 ns
     - 2.734 ns, 0.553 ns
   * - cells changed against the 128 MHz database
     -
     - 71 of 51,586 (0.138%): 35 resized, 36 added (22 hold delay cells and 14
       antenna diodes), 20 moved
   * - power on the workload run
     - 70.13 mW
     - 72.84 mW


Views
=====

``make VARIANT=t5 views`` writes both revisions' views under ``build/t5/views/128`` and
``build/t5/views/133``, every one under the cell name ``bhs_slice_t5``: the GDS, an
abstract LEF with pins, obstructions and the TopMetal1 straps, a late and an early
Liberty timing model for each corner and mode (``bhs_slice_t5_slow_func_late.lib`` and
so on), SPEF at the slow, typical and fast corners, the netlist with and without supply
pins, and the SDC of the ``func`` and ``shift`` modes. ``runs/views_1_4.txt`` lists every
file with its size and MD5 sum.

The models are built, read and bounded as those of the four-tap block
(``bhs_slice`` integration notes, section Timing models, with the instance's cell name
``bhs_slice_t5``). The late model is read with ``read_liberty -max`` and the early one
with ``-min`` for each corner, the chip's cell-delay derate of the block's instance is set
to 1.0, since the arcs hold the block's own variation, and the chip applies the reset
bound of one sample period at ``rst_sample_n`` and ``rst_ref_n``. They were compared with
the flat netlists at every corner, in both modes and across their tables (``make
VARIANT=t5 views-compare``, ``runs/views_compare.rst``).
