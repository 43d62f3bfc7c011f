t5_place_01: the five-tap netlist judged at 7.519 ns
====================================================

The ECO can only size, buffer and move cells, so the derivative's netlist had to show
before it was frozen that it can reach 133 MHz. This run is
``make VARIANT=t5 BUILD=build/t5_trial SAMPLE_PERIOD=7.519 repair``: the netlist of
t5_synth_01 with scan flops and its 31 clock gates, in the derivative's outline (see
t5_full_01), placed and repaired by the released flow with the func constraints at
7.519 ns. Timing is at the slow corner with the constraints' 5% derates and the setup
uncertainty of 0.234 ns, on placement estimates with ideal clocks.
``scripts/path_classes.tcl`` then read the worst path of each class from
``4_repair.odb``.

Repair inserted 576 input and 164 output port buffers and 204 buffers for slew,
capacitance and fanout. Setup repair with its margin of 0.3 ns took the worst slack from
-0.354 ns to +0.102 ns and left 2 endpoints inside the margin::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max 0.102
    tns max 0.000
    repair: 46027 instances

.. list-table::
   :header-rows: 1

   * - path class
     - worst endpoint
     - slack at 7.519 ns (ns)
   * - SRAM read into the taps
     - delay-line macro ``B_DOUT[25]`` of path 3 to ``lanes[3].lane.u_fir.tap_bank[3]``
       (access 5.540 ns, o21ai, a21oi, buf_8)
     - +0.102
   * - multipliers
     - ``lanes[3].lane.u_fir.product_i[88]``
     - +0.421
   * - products into the sum
     - ``lanes[0].lane.u_fir.sum_i[18]``
     - +1.798
   * - coefficient switch
     - ``lanes[1].lane.u_fir.coef[10]``
     - +1.993
   * - router
     - ``router.quarter_sample[189]``
     - +1.547
   * - control
     - ``configuration.bad_pending`` (from ``cfg_data``)
     - +0.408
   * - input ports
     - ``cfg_data`` to ``configuration.bad_pending``
     - +0.408
   * - output ports
     - ``scan_out[5]``
     - +1.396

The five-input sum has 1.8 ns to spare, so it gets no stage, the filter keeps its three
register stages and the latency stays 8 + D. Every class is above zero, against the aim
of coming within about 2% of the period (0.15 ns), so no other path of the five-tap
build called for an RTL change and the netlist of t5_synth_01 was frozen as it is. The
worst path is the same SRAM read that the four-tap block's ECO round had to close: the
delay-line macro's late read data through the two-gate bypass select into the tap
registers. It gets no stage (requirements, Known risks) and is left to the tree's
macro clock arrival and to sizing.

Not checked here: hold (the worst hold slack of -0.516 ns before the tree is the SRAMs'
hold need that the tree stage repairs), routing, extracted timing and the fast corner.
