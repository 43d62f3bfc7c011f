t5_synth_01: first synthesis of the five-tap derivative
=======================================================

``make VARIANT=t5 synth`` synthesized ``bhs_slice_t5`` with ``flow/synth.tcl`` at
``TAPS`` = 5, with the top's name chosen by the define ``BHS_T5``. The derivative
maps its logic at 7.519 ns, the period that its frozen netlist must reach after the ECO,
where the four-tap block maps at 7.8125 ns. The same RTL mapped at 7.8125 ns is listed
for comparison and was not used further. Logic cells exclude ABC's pass-through buffers
and the tie cells, as in synth_01.

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - logic area (um2)
     - flops
     - macro area (um2)
   * - ``bhs_slice``, ``TAPS`` = 4 (release 1.1)
     - 31,926
     - 545,241
     - 6,046
     - 955,743
   * - ``bhs_slice_t5``, mapped at 7.519 ns (frozen)
     - 37,774
     - 624,594
     - 6,638
     - 1,041,188
   * - ``bhs_slice_t5``, mapped at 7.8125 ns
     - 36,924
     - 619,450
     - 6,638
     - 1,041,188

The frozen netlist has 3.5% more logic cells than the estimate of 36,500 and 52% of the
ceiling of 73,000. Mapping for the shorter period costs 850 cells and 0.8% of logic
area. The 592 added flops are the fifth tap's registers, coefficient registers and
product registers of the four paths, and the sum's extra bit.

Four-tap netlist
----------------

The RTL change for the derivative (the ``BHS_T5`` choice of the top module's name and
the filter length in status word 0, both under ``TAPS``) made ``make synth`` run again
for the four-tap block. Its netlist ``build/synth/bhs_slice.v`` came out byte for byte
that of release 1.1 (MD5 009ca18766266c61c07879c01119701c). ``make finish`` and
``make eco133`` then ran no four-tap stage, since every stage's stamp hashes the same
inputs as before (``make eco133`` only streamed round 1's GDS again from its DEF), and the MD5 sums of ``1_floorplan.odb`` to ``7_final.odb`` and
``round_1.odb`` are those of release 1.1.
