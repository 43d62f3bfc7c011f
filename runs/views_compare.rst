views_compare: timing models against the flat netlist
======================================================

``make views-compare-record`` timed each revision's slow Liberty model in a wrapper
and, beside it, the flat netlist with its slow SPEF, the kit's slow cell and SRAM
Liberty and sign-off's func constraints at the revision's period, with propagated
clocks. Both sides read the same constraints, driving cells and loads included. The
figures are the setup and hold requirement at each input (data delay from the port less
the capturing clock's latency plus the check's margin, the quantity that the model's
``setup_rising`` and ``hold_rising`` arcs hold) and the late and early clock-to-output
time at each output. The generated summary of the four revisions is
``runs/views_compare.txt``. The views compared are those of release 1.2 (run
release_1_2), whose models are written from constraints without the output load.

In each of the four revisions 1,478 of the 1,479 compared figures are more than 20 ps
off, so the comparison fails on each. The largest differences are these.

.. list-table::
   :header-rows: 1

   * - revision
     - largest difference (ns)
     - port
     - largest at an output, late / early (ns)
   * - ``bhs_slice`` 128
     - -0.270
     - ``cfg_data[24]`` setup
     - -0.032 / +0.053 (``scan_out``)
   * - ``bhs_slice`` 133
     - -0.255
     - ``cfg_data[24]`` setup
     - -0.032 / +0.053 (``scan_out``)
   * - ``bhs_slice_t5`` 128
     - -0.264
     - ``sts_ready`` setup
     - -0.030 / +0.055 (``scan_out``)
   * - ``bhs_slice_t5`` 133
     - -0.259
     - ``sts_ready`` setup
     - -0.030 / +0.055 (``scan_out``)

The first comparison, of the views of release 1.1 and of the derivative's first pass
(t5_full_01), whose models still counted the output load twice, gave -0.270, -0.255,
-0.281 and -0.281 ns at the inputs and up to +0.079 ns late and +0.138 ns early at the
outputs.

Causes
------

The three causes below were separated on the 128 MHz revision of ``bhs_slice``, in
sessions that timed the flat netlist with and without the derates and driving cells,
and with a model rewritten from the same database.

Setup and hold at the inputs lack the 5% on-chip variation. OpenSTA's
``write_timing_model`` sets the constraints' timing derates aside while it measures,
so every check arc is nominal, and the chip's ``-cell_delay`` derates do not reach check
arcs. At ``ch_data[0]`` the flat netlist's setup requirement is -1.237 ns without derates
and driving cells, which is the model's own margin to the picosecond, and -1.093 ns with
both. The derates account for 0.162 ns of that and the driving cells for -0.018 ns.
The model is optimistic for setup and hold at every input by 5% of the data delay plus
the capturing clock's latency, 0.04 to 0.28 ns.

The clock-to-output arcs count the 0.020 pF output load twice. The model constraints
keep ``set_load``, so the arrival that the writer measures already drives the load, and
the table adds the load's delay again when the chip indexes it. At ``bf_data[0]`` the
model's fall delay at 0.001 pF is 3.494 ns, where the flat netlist gives 3.497 ns with
the load. A model written from the same database with constraints without
``set_load`` (and otherwise unchanged, which rewrote the shipped model bit for bit)
moved every late difference from about +0.063 ns to about -0.024 ns.

.. list-table::
   :header-rows: 1

   * - ``bhs_slice`` 128, group maximum
     - model as shipped (ns)
     - model without ``set_load`` (ns)
   * - ``bf_data`` late / early
     - +0.063 / +0.123
     - -0.023 / +0.036
   * - ``sts_data`` late / early
     - +0.075 / +0.115
     - -0.025 / +0.040
   * - ``scan_out`` late / early
     - +0.069 / +0.125
     - -0.032 / +0.053
   * - inputs, setup and hold
     - unchanged
     - unchanged

The early clock-to-output is the late arc derated by 0.95, because the model holds one
arc per output, written from the late arrival. The remaining early difference is the
gap between the fastest and slowest path to the port.

The resets reach ends that the model cannot hold. ``set_max_delay -ignore_clock_latency``
on ``rst_sample_n`` and ``rst_ref_n`` also ends at gate inputs with no clock
(``_26483_/A1``), which have no arc in the model. The clocked ends become
``setup_rising`` arcs less the clock latency (-1.970 ns at ``rst_sample_n``), where
sign-off's bound ignores the latency, and the recovery checks are folded into the same
arcs. The worst path delay slack is 7.656 ns in the wrapper and 6.309 ns on the netlist
at 128 MHz.

What was not checked
--------------------

Only the slow models in func mode were compared. The typical and fast models and the
shift mode were not. ``scan_en`` and ``scan_mode`` are held by the func constraints'
case analysis and are listed as untimed. The 133 MHz views of ``bhs_slice`` were built
before its final database was written again, and were compared as they are. The
self-test (``make views-compare-selftest``, with and without ``VARIANT=t5``) moved one
output's arcs by 50 ps, left ``tref_epoch`` out of the model, added a line that the
report does not know and took the SPEF away. The comparison rejected each of them, and
the moved port's late and early figures moved by 0.053 ns and 0.048 ns, the shift under
the constraints' derates.
