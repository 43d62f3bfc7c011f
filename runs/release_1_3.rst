release_1_3: all four revisions again, with the new timing models
==================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of commit
8da0060, made beside the checkout, with an empty ``build/`` folder and no hand step. It
builds the four-tap block's two revisions on cores 0 to 7 and the derivative's on cores
7 to 14 side by side, each with ``make revisions``: the 128 MHz database, ``signoff run
--release``, ``make own-checks``, ECO round 1, ``signoff run --release`` on the 133 MHz
database and ``make own-checks-133``. It ended with exit 0 in 7,940 s (132 minutes)
and gave **SIGNOFF PASS** for all four revisions, with ``signoff/pending`` empty. The
same clone then ran ``make views`` and ``make VARIANT=t5 views``, ``make
views-manifest`` for both blocks, ``make views-compare-record``, ``make views-readback``
for both blocks, ``make views-readback-selftest`` for both blocks and ``make
views-compare-selftest``. Commits after 8da0060 change only documents and run records.

The run was on a newly started machine, where its stages took 1.1 to 1.7 times as long
as release 1.2's; ``signoff`` reported version 1.6d.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - not applicable
     - ``record``
   * - ``bhs_slice``
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
     - passed
   * - ``bhs_slice_133``
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults
     - passed
   * - ``bhs_slice_t5``
     - SIGNOFF PASS, 30 passed
     - frozen, rebuilt, levels, faults
     - passed
   * - ``bhs_slice_t5_133``
     - SIGNOFF PASS, 31 passed
     - rebuilt, levels, faults
     - passed

The last lines of the release run's log::

    make signoff: bhs_slice 128 MHz sign-off 0, own checks 0; 133 MHz ECO 0, sign-off 0, own checks 0
    make signoff: bhs_slice_t5 128 MHz sign-off 0, own checks 0; 133 MHz ECO 0, sign-off 0, own checks 0
    make signoff: bhs_slice 0, bhs_slice_t5 0

Sign-off's figures are those of release 1.2 to the last digit that its report gives:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bhs_slice``
     - ``bhs_slice_133``
     - ``bhs_slice_t5``
     - ``bhs_slice_t5_133``
   * - setup slack, slow, typical, fast (ns)
     - +0.158, +1.528, +2.270
     - +0.016, +1.403, +2.109
     - +0.131, +1.503, +2.260
     - +0.088, +1.467, +2.201
   * - hold slack, fast, typical, slow (ns)
     - +0.018, +0.114, +0.257
     - +0.026, +0.119, +0.251
     - +0.055, +0.135, +0.225
     - +0.062, +0.135, +0.226
   * - power on the workload run, IR drop (VDD)
     - 76.12 mW, 0.092%
     - 79.09 mW, 0.096%
     - 81.79 mW, 0.090%
     - 84.96 mW, 0.094%
   * - timed endpoints
     - 37,158
     - 37,158
     - 40,759
     - 40,759

Databases
---------

Every database of both chains has the MD5 sum that release 1.2 records. The
repository keeps the derivative's seven files in full and three of the four-tap
files by their first eight digits (``runs/release_1_2.rst``), and this run gave:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2
     - release 1.3
   * - ``build/synth/bhs_slice.v``
     - 009ca187
     - 009ca18766266c61c07879c01119701c
   * - ``build/pnr/7_final.odb``
     - 9e1db857
     - 9e1db857136afa34cdddf79a6bf1fd9b
   * - ``build/eco133/round_1.odb``
     - 1af3e4df
     - 1af3e4dfb5cac26e8d9459da85d201fb
   * - ``build/t5/synth/bhs_slice_t5.v``
     - 29f83cec140d9e9a0a33a1ecf6ac2ed0
     - the same
   * - ``build/t5/pnr/4_repair.odb``
     - 7123956f585d9b45ea72a3ac67c200b4
     - the same
   * - ``build/t5/pnr/5_cts.odb``
     - e70dad8dc60fd71f0753888bfbabe2b5
     - the same
   * - ``build/t5/pnr/6_route.odb``
     - 5762a0fec5f3a29bf1a9f16f4bd6d799
     - the same
   * - ``build/t5/pnr/6_eco.odb``
     - 687bf4f1d23a14891bacb41ac3c5d0fe
     - the same
   * - ``build/t5/pnr/7_final.odb``
     - f578d3e88368c2cedcc17adf69103c56
     - the same
   * - ``build/t5/eco133/round_1.odb``
     - f08ddbd68ef4bb14d9fe26c12b5eea9a
     - the same

The full list of this run's netlists, DEF files and databases, 26 files from synthesis
to the 133 MHz round of both chains, follows with their sums, so that a later release
can be compared file by file. Sign-off's copies of the final databases and DEF files
under ``build/signoff`` have the same sums as the files that they copy.

::

    1af3e4dfb5cac26e8d9459da85d201fb  build/eco133/final.odb
    df6bdce66b810fd58a019b56ed3109f0  build/eco133/round_1.def
    1af3e4dfb5cac26e8d9459da85d201fb  build/eco133/round_1.odb
    303fb66041e29409216f1f033ef39d22  build/pnr/1_floorplan.odb
    d73c21e6ef594bb299e107378e81fa99  build/pnr/2_pdn.odb
    72a8b1ad5ae0a6d8a924739bbfe481f8  build/pnr/3_place.odb
    1fdd2bba397bdc70b70f8a8dde56d84c  build/pnr/4_repair.odb
    618474c492d62593568dbb7acd2c00ff  build/pnr/5_cts.odb
    08b9e1fb88889898783806ec5c5cee18  build/pnr/6_eco.odb
    d78b8a269fa395c06bc0164e88189a38  build/pnr/6_route.odb
    efe522c2d5539a67d4a83fd8e900a2eb  build/pnr/7_final.def
    9e1db857136afa34cdddf79a6bf1fd9b  build/pnr/7_final.odb
    009ca18766266c61c07879c01119701c  build/synth/bhs_slice.v
    f08ddbd68ef4bb14d9fe26c12b5eea9a  build/t5/eco133/final.odb
    b47204092de155d16d857cc6902692ad  build/t5/eco133/round_1.def
    f08ddbd68ef4bb14d9fe26c12b5eea9a  build/t5/eco133/round_1.odb
    c040afe0fe2f3f1a6d63d120ad5a9736  build/t5/pnr/1_floorplan.odb
    2f69884c470fa4fa7ccd929c22d0a721  build/t5/pnr/2_pdn.odb
    bc3653bb43550cb6f3250e01ca39c65c  build/t5/pnr/3_place.odb
    7123956f585d9b45ea72a3ac67c200b4  build/t5/pnr/4_repair.odb
    e70dad8dc60fd71f0753888bfbabe2b5  build/t5/pnr/5_cts.odb
    687bf4f1d23a14891bacb41ac3c5d0fe  build/t5/pnr/6_eco.odb
    5762a0fec5f3a29bf1a9f16f4bd6d799  build/t5/pnr/6_route.odb
    abdf6899f8bcc7da25e39d625e0e7f59  build/t5/pnr/7_final.def
    f578d3e88368c2cedcc17adf69103c56  build/t5/pnr/7_final.odb
    29f83cec140d9e9a0a33a1ecf6ac2ed0  build/t5/synth/bhs_slice_t5.v

Stage times
-----------

Both chains ran at once on 15 cores. The figures are this run's, with release 1.2's in
brackets.

.. list-table::
   :header-rows: 1

   * - stage (s)
     - ``bhs_slice``
     - ``bhs_slice_t5``
   * - placement, repair, tree
     - 96, 81, 125 (72, 60, 114)
     - 137, 94, 205 (102, 86, 173)
   * - route
     - 1,552 (1,064)
     - 2,119 (1,462)
   * - ECO on the routed database, finishing
     - 1,479, 54 (957, 36)
     - 1,322, 69 (844, 42)
   * - 133 MHz round
     - 770 (464)
     - 1,741 (1,076)
   * - chain, synthesis to the last own check
     - 6,120 (4,059)
     - 7,940 (5,219)

Views
-----

``make views`` and ``make VARIANT=t5 views``, each with ``-j4`` on its block's eight
cores, built the views of all four revisions in 854 s side by side, and ``make
views-manifest`` listed them for each block (``runs/views_1_3.txt``, 86 files with their
sizes and MD5 sums). Against the views of release 1.2 (``runs/views_1_2.txt``), the
LEF, both netlists and both written SDC files of every revision have the same MD5 sums.
The GDS files have the sizes of release 1.2's and other MD5 sums, and the SPEF files
are two bytes shorter; both hold the date on which they were written (the SPEF header
``*DATE "03:46:47 Sunday December 27, 2026"``). Release 1.2's GDS and SPEF files are
not kept, so they were not compared record by record. The 48 Liberty models are new in this release: a late and an
early model for each corner and mode of each revision, about 1.34 MB each.

Comparison
~~~~~~~~~~

``make views-compare-record`` timed every revision's models beside its flat netlist,
SPEF and sign-off's constraints at the three corners and in both modes, 24 cases and
11,828 figures a case, and ended with exit 0 in 1,397 s. Every case passed, with no
figure over 20 ps and nothing that it could not compare; ``runs/views_compare.txt`` is
its record and ``runs/views_compare.rst`` its table. The largest differences (ns), with
the port, are these; ``func`` and ``shift`` gave the same figure in every row.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - inputs
     - late at the outputs
     - early at the outputs
   * - ``bhs_slice``, slow
     - +0.006 (``tref_time[16]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice``, typical
     - +0.005 (``tref_time[16]``)
     - +0.005 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice``, fast
     - +0.004 (``tref_time[18]``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_133``, slow
     - +0.006 (``tref_time[16]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_133``, typical
     - +0.005 (``tref_time[16]``)
     - +0.005 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_133``, fast
     - +0.004 (``tref_time[18]``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5``, slow
     - +0.006 (``scan_in[8]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_t5``, typical
     - +0.005 (``tref_time[23]``)
     - +0.005 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5``, fast
     - +0.004 (``tref_time[45]``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5_133``, slow
     - +0.006 (``scan_in[8]``)
     - +0.006 (``scan_out[8]``)
     - +0.004 (``scan_out[8]``)
   * - ``bhs_slice_t5_133``, typical
     - +0.005 (``tref_time[23]``)
     - +0.005 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)
   * - ``bhs_slice_t5_133``, fast
     - +0.004 (``tref_time[45]``)
     - +0.004 (``scan_out[8]``)
     - +0.003 (``scan_out[8]``)

Over all 283,872 figures the differences run from -0.004 ns to +0.006 ns. The
comparison lists the reset ends that it did not compare, pins without a capture clock
(specification, section Hand-off views): in ``func`` mode both resets' bounds also end
at the bypass multiplexer, and in ``shift`` mode ``rst_sample_n``'s bound also ends at
ten antenna diodes in ``bhs_slice`` and eleven in ``bhs_slice_t5``.

``make views-compare-selftest`` rejected all six bad inputs on ``bhs_slice`` 128 at the
slow corner in 585 s::

    views-compare selftest shifted: failed as expected: views-compare: FAIL cfg_ready late rise at point low differs by +0.053 ns, over 0.020 ns
    views-compare selftest shifted: cfg_ready late moved by 0.050 ns against the good model
    views-compare selftest shifted: cfg_ready early moved by 0.000 ns against the good model
    views-compare selftest missing: failed as expected: views-compare: FAIL build/views/128/compare_selftest/missing.txt: missing tref_epoch pin
    views-compare selftest unparsed: failed as expected: views-compare: FAIL build/views/128/compare_selftest/unparsed.txt line 12629 is not understood: figure low tref_epoch setup rise unknown
    views-compare selftest nospef: failed as expected: views: FAIL input build/views/128/compare_selftest/nospef/bhs_slice_slow.spef is missing or empty
    views-compare selftest late_early: failed as expected: views-compare: FAIL cfg_ready early rise at point low differs by +0.410 ns, over 0.020 ns
    views-compare selftest underated: failed as expected: views-compare: FAIL cfg_last setup rise at point low differs by -0.245 ns, over 0.020 ns
    views-compare selftest: 6 bad inputs rejected in 585 s

Read-back
~~~~~~~~~

``make views-readback`` and ``make VARIANT=t5 views-readback`` read every view back
against its database, the pin order table and sign-off's constraints, and passed on
all four revisions::

    build/views/128: views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44412, SDC 4472, 0 failures
    build/views/133: views-readback: PASS bhs_slice, items read back: LEF 746, Liberty 288, SPEF 44423, SDC 4472, 0 failures
    build/t5/views/128: views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 51259, SDC 4472, 0 failures
    build/t5/views/133: views-readback: PASS bhs_slice_t5, items read back: LEF 746, Liberty 288, SPEF 51261, SDC 4472, 0 failures

``make views-readback-selftest`` and ``make VARIANT=t5 views-readback-selftest`` planted
a fault in each of the four parts on the 128 MHz views, and each was found::

    views-readback selftest LEF: failed as expected: LEF: ch_data[0]: shapes [('Metal4', 0.0, 1322.85, 0.8, 1323.15)] in the LEF, [('Metal3', 0.0, 1322.85, 0.8, 1323.15)] in the DEF
    views-readback selftest Liberty: failed as expected: Liberty bhs_slice_slow_func_late.lib: bus bf_bank holds 32 pins for the range [999:0]
    views-readback selftest SPEF: failed as expected: SPEF: 1 nets of the netlist with two or more pins have no parasitics in bhs_slice_slow.spef, ['_00000_']
    views-readback selftest SDC: failed as expected: SDC func: in the constraints, not in the view: ('set_input_delay', 'port:cfg_data[0]', 'min', 'clk_sample', False, True, 0.0)
    views-readback selftest: PASS, 4 bad inputs
    views-readback selftest LEF: failed as expected: LEF: ch_data[0]: shapes [('Metal4', 0.0, 1461.45, 0.8, 1461.75)] in the LEF, [('Metal3', 0.0, 1461.45, 0.8, 1461.75)] in the DEF
    views-readback selftest Liberty: failed as expected: Liberty bhs_slice_t5_slow_func_late.lib: bus bf_bank holds 32 pins for the range [999:0]
    views-readback selftest SPEF: failed as expected: SPEF: 1 nets of the netlist with two or more pins have no parasitics in bhs_slice_t5_slow.spef, ['_00000_']
    views-readback selftest SDC: failed as expected: SDC func: in the constraints, not in the view: ('set_input_delay', 'port:cfg_data[0]', 'min', 'clk_sample', False, True, 0.0)
    views-readback selftest: PASS, 4 bad inputs

Not run in this release
-----------------------

The kit's extra DRC rules, which a release leaves out on a design of over 10,000 cells
(run on the four-tap databases in kitlib_01 and on the derivative's in release 1.2, both
byte for byte the databases of this run). The comparison's self-test on the derivative's
views. The views of release 1.2 against those of release 1.3 beyond their MD5 sums.


Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit ddfe112, which holds this record but for this
paragraph, with ``CI=true`` and an empty ``HOME``, passed in 500 s: sign-off of the
sources and both testbench periods for both blocks, and both blocks' flows through
placement with their constraint, floorplan, pin-order and early sign-off checks.
