===============================
bhs_slice_t5 integration notes
===============================

``bhs_slice_t5`` is the five-tap derivative of ``bhs_slice``. It has the same ports,
pin edges and pin order, the same clocks, resets, scan chains and power pins, and it
takes the same place between the channelizer and the beamformer. Its outline, its
coefficient packet and its clock arrivals differ, so it carries its own cell name in
every view and cannot be placed where the chip expects ``bhs_slice``. What the
``bhs_slice`` integration notes say holds for the derivative unless it is given here.
The figures come from the first full pass (run t5_full_01), which is not signed off.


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
active edge at the port registers as sign-off measured it on the 128 MHz layout (run
t5_full_01).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_sample`` (ns)
     - ``clk_ref`` (ns)
   * - slow (1.08 V, 125 C)
     - 2.568
     - 0.763
   * - typical (1.20 V, 25 C)
     - 1.660
     - 0.492
   * - fast (1.32 V, -40 C)
     - 1.165
     - 0.336

``clk_sample`` arrives about 0.05 ns later than in ``bhs_slice`` at the slow corner.
Its insertion delay is 2.991 ns and its skew 0.551 ns over all sinks, within the caps
of 3.0 ns and 0.6 ns.


Power
=====

Sign-off read 82.00 mW on the workload run at 128 MHz and a static IR drop of 0.090%
(1.08 mV) from the TopMetal1 pins. The supply straps have the same width and pitch as
in ``bhs_slice``, 29 VDD and 30 VSS pins across the wider die.


Revisions
=========

The 133 MHz revision is the 128 MHz database after ECO round 1, with the same outline,
pins, macros, power grid and clock tree. Its clock arrivals are those above to within
1 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - 128 MHz
     - 133 MHz
   * - setup and hold slack (sign-off)
     - +0.106 ns, +0.080 ns
     - +0.024 ns, +0.081 ns
   * - cells changed against the 128 MHz database
     -
     - 29 resized, 6 added (2 hold delay cells, 4 antenna diodes)
   * - power on the workload run
     - 82.00 mW
     - 85.18 mW
