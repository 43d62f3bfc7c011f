views_compare: timing models against the flat netlist
======================================================

``make views-compare-record`` timed each revision's late and early Liberty models in a
wrapper and, beside them, the flat netlist with its SPEF and the kit's cell and SRAM
Liberty, at the slow, typical and fast corners and in the ``func`` and ``shift`` modes,
with sign-off's constraints of the mode at the revision's period and propagated clocks.
The wrapper reads the late model with ``read_liberty -max`` and the early one with
``-min``, and sets the cell-delay derates of the model's instance to 1.0, as a chip
must. Each port was compared with rise and fall apart at four points: the low, middle
and high ends of the models' index ranges (0.0186, 0.45 and 1.263 ns of input transition
with 0.001, 0.085 and 0.3 pF of output load) and the constraints' drivers and loads. The
figures are the setup and hold requirement at each input and the late and early
clock-to-output time at each output. The generated summary of all 24 cases is
``runs/views_compare.txt``.

The comparison passed in all 24 cases, with no figure over 20 ps and nothing that it
could not compare. In both modes the largest difference at each corner was the same to
the picosecond, so each row gives both.

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - figures, func / shift
     - largest at the inputs (ns)
     - largest late (ns)
     - largest early (ns)
   * - ``bhs_slice`` 128
     - slow
     - 11828 / 11828
     - +0.006 (``tref_epoch``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice`` 128
     - typical
     - 11828 / 11828
     - +0.005 (``tref_epoch``)
     - +0.005 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice`` 128
     - fast
     - 11828 / 11828
     - +0.004 (``tref_epoch``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice`` 133
     - slow
     - 11828 / 11828
     - +0.006 (``tref_epoch``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice`` 133
     - typical
     - 11828 / 11828
     - +0.005 (``tref_epoch``)
     - +0.005 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice`` 133
     - fast
     - 11828 / 11828
     - +0.004 (``tref_epoch``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 128
     - slow
     - 11828 / 11828
     - +0.007 (``tref_time[22]``)
     - +0.007 (``scan_out[8]``)
     - +0.005 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 128
     - typical
     - 11828 / 11828
     - +0.006 (``tref_time[38]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 128
     - fast
     - 11828 / 11828
     - +0.005 (``tref_time[22]``)
     - +0.005 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 133
     - slow
     - 11828 / 11828
     - +0.007 (``tref_time[29]``)
     - +0.007 (``scan_out[8]``)
     - +0.005 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 133
     - typical
     - 11828 / 11828
     - +0.006 (``tref_time[33]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_t5`` 133
     - fast
     - 11828 / 11828
     - +0.005 (``tref_time[39]``)
     - +0.005 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)

The differences run from -0.005 ns (``scan_in`` setup in ``bhs_slice_t5`` 128, slow
corner, low point) to +0.007 ns. What is left comes from the table's interpolation and
from the model side, where each input's net is a lumped pin capacitance at the driver.
In all, 283,872 figures were compared. These figures are those of run release_1_4 on
commit 4d97539: ``make views-compare-record`` in the release run's clone, on the views
that ``make views`` built there from the release databases, took 2,185 s for both
blocks side by side, four cases at a time on each block's eight cores, while the
derivative's sign-off runs shared the machine. Release 1.3's comparison (run
release_1_3, commit 8da0060) had its largest difference at +0.006 ns.

``make views-compare-selftest`` in the same clone ran the comparison on its six bad
inputs, on ``bhs_slice`` 128 at the slow corner, and rejected each of them (1,085 s):
a model with one output's late arcs 50 ps later, models without one pin, a table line
of an unknown form, a view folder without its SPEF, a model whose early arcs at one
output are its late ones, and models written without the block's variation. It was not
run on the derivative's views, which the same scripts write.

Release 1.2 models
------------------

The models of release 1.2 were written by OpenSTA's ``write_timing_model`` and
compared at the slow corner in ``func`` mode only. In each revision 1,478 of 1,479
figures were more than 20 ps off, up to -0.270 ns (``cfg_data[24]`` setup in
``bhs_slice`` 128) and -0.264 ns (``sts_ready`` setup in ``bhs_slice_t5`` 128), and the
outputs were -0.032 to +0.055 ns off. The causes were these.

* The writer sets the constraints' derates aside while it measures, so every setup and
  hold arc was nominal, and a chip's ``-cell_delay`` derate does not reach check arcs.
  At ``ch_data[0]`` the flat netlist's setup requirement was -1.237 ns without derates
  and driving cells, the model's own value to the picosecond, and -1.093 ns with both.
* Each output had one clock-to-output arc, written from the late arrival, so the early
  figure was the late arc derated by 0.95, 36 to 55 ps later than the netlist's.
* The reset bound, ``set_max_delay -ignore_clock_latency``, became ``setup_rising`` arcs
  less the clock latency, where the bound ignores the latency, and the recovery checks
  were folded into them.

The release 1.3 writer, ``scripts/views_model.tcl``, measures each arc on the flat
netlist with the derates in place, writes a late and an early model with the same arcs,
indexes the check tables by clock and data transition and the delay tables by clock
transition and load, and gives the resets setup and recovery arcs of delay and margin
alone (specification, section Hand-off views).

Trials on the way
-----------------

The first comparison of the new models, on ``bhs_slice`` 128 at the slow corner in
``func`` mode, passed at 11,828 figures with its largest difference +0.015 ns, at
``sts_data[2]`` late rise at the constraints' 0.020 pF load. Two loads were then added
to the table (0.005 and 0.0117 pF), which moved it by 1 ps only. The cause was the
timer's reading of a port load. With parasitics on the net, OpenSTA takes ``set_load``
on a port as the net's whole capacitance: ``sts_data[2]``'s net held 19.78 fF with loads
of 0.001 to 0.015 pF and 20.0 fF with 0.020 pF, and its late arrival stayed at 3.459 ns
throughout. The models and the netlist side of the comparison now add each output's own
net to the load that the chip puts on the pin, and the largest difference of that case
fell to +0.006 ns.

The same reading applies to sign-off, whose constraints set 0.020 pF on every output.
With each output's own wire added, the late arrival at the outputs of ``bhs_slice`` 128
moved by 0.004 to 0.092 ns (``sts_data``) at the slow corner, and the worst output slack
of ``bhs_slice_133`` at the slow corner in ``func`` mode went from +1.347 to +1.257 ns
(``scan_out[5]``). No verdict changes.

In ``shift`` mode the first models lacked ``rst_sample_n``'s falling setup check against
``clk_sample``: the worst end of the reset bound was an antenna diode, which has no
capture clock, and a search for the worst path alone stopped there. A bound that ends at
such a pin now sends its port to the search of every end.

What was not compared
---------------------

``scan_en`` and ``scan_mode`` are held by the ``func`` constraints' case analysis and are
untimed there, on both sides. A bound that ends at a pin without a timing arc onwards has
no capture clock and no arc in the models, so it is listed in the summary and not
compared: each reset at the bypass multiplexer in ``func`` mode, and ``rst_sample_n`` at
ten antenna diodes (eleven in ``bhs_slice_t5``) in ``shift`` mode. The models' tables were compared at the points
above, and the clock's transition at the constraints' driver alone. The comparison
self-test (``make views-compare-selftest``) and the read-back (``make views-readback`` and
its self-test) are recorded in ``runs/release_1_3.rst``.
