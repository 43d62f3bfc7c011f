# bhs_slice

bhs_slice is one slice of the beam-hopping time synchronizer and router of a satellite
payload processor, built in IHP SG13G2. It takes the 24 sub-channels of the channelizer on
its west edge, routes one sub-channel to each of its four element paths per dwell, delays
each path by 0 to 255 samples in a two-port SRAM and by a fractional phase in a four-tap
FIR, and hands the paths and their bank-flip strobes to the beamformer on its east edge.
A hop plan, loaded through an in-band configuration stream, is started on the onboard-time
epoch. The block holds about 32,000 cells and 12 SRAM macros, and is signed off at
128 MHz, with a timing ECO to 133 MHz on the routed database.

![layout of bhs_slice](runs/final_layout.png)

Final layout of the 128 MHz revision in run antenna_01: the four lanes with their delay-line and
coefficient macros, path 0 to the north, the plan macros in the south band, the clock
trunk up the middle channel and the TopMetal1 supply straps. The 133 MHz revision differs
from it in 71 cells.

![placement of bhs_slice by unit](runs/final_units.png)

The same layout without the supply straps, with the standard cells shaded by unit
(`make unit-picture`, `scripts/unit_picture.tcl` and `scripts/unit_picture.py`). The
ingress registers line the west edge beside the channelizer pins, and the router fills
the column east of them. Each lane runs east from there with its delay-line and
coefficient macros at its top, and its filter and output registers at the east end beside
the beamformer pins. The plan macros stand in two rows in the south band, with the plan
store, the dwell interpreter and the configuration logic between them, and the time and
reset synchronizers sit in the pin gap on the south edge. The clock trunk (thick line)
rises from the `clk_sample` pin up the channel between the delay-line and coefficient
macros. Cells without a hierarchical name take the unit of the cells they drive, and the
clock and scan-enable buffers are grey.

This is release 1.4 with antenna diodes at the SRAMs. It holds the four-tap block
`bhs_slice` at 128 MHz and its 133 MHz revision `bhs_slice_133`, and the five-tap derivative
`bhs_slice_t5` with its 133 MHz revision `bhs_slice_t5_133`. Every SRAM input that logic
drives has an antenna diode beside its pin, and every gate that an SRAM output drives has
one beside it, since `check_antennas` passed nets across the macro edges that break the
rule in the layout. An own check reads each final GDS with a strict copy of the kit's
antenna deck (specification, section Antennas).

The figures below come from run antenna_01 (`runs/antenna_01.rst`), built in the checkout
with the flow of commit 7be3ee7 and signed off at commit 507dd4e, and for `bhs_slice` from
run antenna_02, in which commit 5b9e030's 128 MHz ECO ran again on antenna_01's routed
database. `bhs_slice_133` of antenna_01, built on that run's earlier 128 MHz ECO, gave
SIGNOFF PASS with `--release`. `bhs_slice` is not signed off: in antenna_01 one SRAM input
missed its slew limit on a net that the 128 MHz ECO had loaded with diodes in each round,
and in antenna_02, where commit 5b9e030 stopped those repeated additions and every SRAM
input met its limit, three clock pins miss the clock slew limit at the typical corner.
`bhs_slice_t5` misses the SRAM input slew limit on one net in antenna_01 and was not built
with commit 5b9e030. `bhs_slice_t5_133`, built on it, passed every sign-off check but the
record, which found 12,622 excepted endpoints against release 1.4's 12,628.

Release 1.4 cut the workload power by 11 to 14% against release 1.3: clock gates on the
480 ingress registers, one per sub-channel, and on the 320 router quarter registers, one
per path and quarter, open only for the routes in use (specification, section Ingress and
router clock gates); the clock tree takes those registers' part off the shared stages, and
the four-tap block's rebuilt leaves span at most 300 um (section Clocking). Its figures
come from run release_1_4 on commit 4d97539 (`runs/release_1_4.rst`).

| revision | power on the workload run, release 1.3 | release 1.4 | change |
|---|---|---|---|
| `bhs_slice` | 76.12 mW | 67.59 mW | -11.2% |
| `bhs_slice_133` | 79.09 mW | 70.22 mW | -11.2% |
| `bhs_slice_t5` | 81.79 mW | 70.13 mW | -14.3% |
| `bhs_slice_t5_133` | 84.96 mW | 72.84 mW | -14.3% |

In `bhs_slice` the ingress fell from 5.84 to 3.49 mW, the router from 5.64 to 2.60 mW
and the ungated clock tree from 22.40 to 19.35 mW; the SRAM macros' 20.57 mW is the
function's own (`runs/release_1_4.rst`, by class and by unit; `runs/power_01.rst` to
`runs/power_03.rst`, the breakdown, the trials and the closing runs).

## Targets and results

| target | limit | `bhs_slice` (antenna_02) | `bhs_slice_133` | `bhs_slice_t5` | `bhs_slice_t5_133` |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 7.8125 ns, then 7.519 ns | setup +0.168 ns | setup +0.052 ns | setup +0.123 ns | setup +0.032 ns |
| hold, every corner | no violation | +0.077 ns (fast) | +0.068 ns (fast) | +0.055 ns (fast) | +0.054 ns (fast) |
| SRAM input slew, slow corner | 0.5952 ns | met (0.6045 ns in antenna_01) | met | 0.6074 ns, missed | met |
| clock slew at the registers, typical corner | 150 ps | 175.55 ps, missed (met in antenna_01) | met | met | met |
| clock insertion, slow corner | 3.0 ns or less (aim 2.8 ns) | 2.843 ns | 2.828 ns | 2.749 ns | not measured |
| clock skew, slow corner | 0.6 ns or less (derivative's aim 0.55 ns) | 0.532 ns | 0.520 ns | 0.576 ns | not measured |
| worst SRAM output, slow corner | 64 fF | 40.06 fF | 40.04 fF | 20.96 fF | not measured |
| antenna ratio, strict reading of the GDS | 200 (up to 220 may stand) | none over 200 | none over 200 | 204 at two gates | 204 at two gates |
| instances touched by the ECO | 3% or less | | 0.156% (71 of 45,382) | | not measured |
| outline | die at most 3,075,050 and 3,407,450 um2 | 3,075,045 um2 | frozen | 3,407,443 um2 | frozen |
| cells | about 32,000 at TAPS = 4, about 36,500 at TAPS = 5 | 32,407 logic cells | the same netlist | 38,209 logic cells | the same netlist |
| SRAMs | 12 | 12 | 12, frozen | 12 | 12, frozen |
| utilization | 53% at the floorplan | 53.19%, 59.09% final | 59.12% final | 53.13%, 59.31% final | 59.33% final (sign-off) |
| throughput | 1 sample per cycle per path | 1.0 | 1.0 | 1.0 | 1.0 |
| latency | 11 + D cycles or fewer | 8 + D | 8 + D | 8 + D | 8 + D |
| power on the workload run | 10% below release 1.3 (68.51, 71.18, 73.61, 76.47 mW) | 67.63 mW | 70.28 mW | 70.17 mW | 72.88 mW |
| static IR drop | 3% per rail | 0.099% | 0.102% | 0.075% | 0.078% |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean |
| sign-off | SIGNOFF PASS with --release | FAIL (clock slew) | SIGNOFF PASS | OPEN (SRAM input slew) | FAIL (record only) |
| timing models against the flat netlist, 3 corners, 2 modes | within 20 ps at every port | not rebuilt (release 1.4: 0.006 ns) | not rebuilt (0.006 ns) | not rebuilt (0.007 ns) | not rebuilt (0.007 ns) |

The columns come from runs antenna_01 and antenna_02 (`bhs_slice`): sign-off's reports for slack,
slew, outline, cells, throughput, latency, power, drop, DRC and LVS, and the project's own
checks for clock insertion and skew, SRAM output capacitance, the strict antenna reading,
utilization and the instance count. The timing models' row is release 1.4's (run
release_1_4). `bhs_slice_t5_133`'s own checks other than the strict antenna reading were
not run. This is a single
flat level, so flat timing is sign-off's own timing. DRC does not check density, which is
left to the chip.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL at full size, the reference
model and its generated cases, the self-checking testbench (passing on the RTL and on
every revision's netlists), coverage and mutants, constraints for the `func` and `shift`
modes, the flow from synthesis through a timing ECO on the routed database to GDS in a
fixed outline, and the project's own scan shift, four-state reset, clock insertion and
skew, scan control settling, utilization, TopMetal2, SRAM output and strict antenna
checks, with the instance count on the 133 MHz revisions, all passed in run antenna_01 on
`bhs_slice`, `bhs_slice_133` and `bhs_slice_t5`. `bhs_slice_133` passed sign-off with
`--release`. Each own check fails on its bad input. The pin order is kept in
`doc/pin_order.csv` and `doc/pin_order_t5.csv`. Release 1.4's timing models, their
comparison and read-back stand for its own layouts and were not rebuilt for run
antenna_01.

Open:

- `bhs_slice` (`signoff/pending`): in run antenna_02, three register clock pins on the
  leaf `clock_half_0_0_1_1_0` at up to 175.55 ps against the clock slew limit of 150 ps at
  the typical corner (`dwell.plan_bank[5]`); the leaf carries no diode and met the limit
  in antenna_01, and the cause was not looked into. `bhs_slice_133` built on antenna_02's
  database failed the same three pins (175.42 ps), with 30 checks passed and setup
  +0.015 ns; the `bhs_slice_133` column above is antenna_01's.
- `bhs_slice_t5` (`signoff/pending`): both plan macros' `A_DIN[24]` at 0.6074 ns against
  the SRAM input slew limit of 0.5952 ns in run antenna_01. The net carries five diodes,
  since every round of the 128 MHz ECO added diodes again for pins whose earlier diodes
  stood more than 40 um away. Commit 5b9e030 counts a diode within 100 um as serving its
  pin, as the 133 MHz rounds already did, and has not been built for the derivative. Its
  figures in `runs/signoff.csv` are antenna_01's.
- `bhs_slice_t5_133` (run antenna_01): sign-off failed only its record check (12,622
  excepted endpoints against 12,628). `signoff run --record --only exceptions` then wrote 12,622
  to `runs/signoff.csv`, and no full run followed it. Its own checks other than the strict
  antenna reading were not run, since `make own-checks-133` would have rebuilt the
  derivative's ECO under commit 5b9e030.
- The strict antenna reading passes `bhs_slice_t5` and `bhs_slice_t5_133` with two gates
  at a ratio of 204 from Metal4, at the input of hold delay cell `hold16445`, within the
  220 that may stand.
- Clock aims missed within their caps: `bhs_slice` inserts 2.843 ns against the aim of
  2.8 ns (cap 3.0 ns), and `bhs_slice_t5` skews 0.576 ns against its aim of 0.55 ns
  (cap 0.6 ns); the own clock check of run antenna_01.
- Repeatability is shown only up to the tree stage: run antenna_01 rebuilt both blocks'
  netlists and their floorplan, grid, placement, repair and tree databases on a new
  machine with the MD5 sums of release 1.4 (`runs/release_1_4.rst`, section Databases).
  No stage after the tree was built twice.
- Thin electrical margins at the slow corner in release 1.4's `bhs_slice_t5_133`: the
  worst cell output carries 295.6 fF against 300 fF, and the worst slew at an SRAM input
  is 0.594 ns against 0.595 ns.
- Two mutants survive in both builds (10, the time flag synchronizer's first stage
  inverted, and 96, a dwell-unit register without reset; numbered 9 and 95 before the
  clock gates were added), argued in `runs/mutants_03.rst` to have no effect at the
  ports; gate-level mutants were not run.
- The timing models hold only the ports' arcs: the block's internal paths, the clock
  reconvergence between the chip's tree and the block's, signal integrity and power
  are left out, and a reset bound's ends at pins without a capture clock (the bypass
  multiplexer in `func` mode, antenna diodes in `shift` mode) have no arc. The models
  were compared at three points of their index ranges and at the constraints' drivers
  and loads, with the clock at its constraint driver alone.
- With parasitics on a net, the timer reads an output's 0.020 pF `set_load` as the
  net's whole capacitance, so sign-off times the outputs without their own wire. Added,
  it moves the outputs' late arrival by up to 0.092 ns (`sts_data`, `bhs_slice` 128, slow
  corner), and the worst output slack of `bhs_slice_133` from +1.347 to +1.257 ns. The
  timing models add each output's own wire.
- Density is not checked by DRC at block level and is left to the chip.

## Five-tap derivative

`bhs_slice_t5` is the same block built with a five-tap filter and its own outline
(2253.60 x 1512.00 um), under its own cell name in every view, with the same ports, pin
order and clocks. It is built by `make VARIANT=t5` into `build/t5`, from the released
stage and ECO scripts with the derivative's settings and two patches (specification,
section Five-tap derivative). Its closure (`runs/t5_close_01.rst`) buffered the
coefficient macros' distant read-data pins beside the macro, which took the worst
SRAM output from 70.37 fF to under 20 fF, rebuilt the plan store's write-data clock
tree, moved late clock gates up the tree and shortened the trunk, which brought the
tree from 2.991 ns and 0.551 ns to 2.675 ns and 0.433 ns, and made the ECO read slack,
slew and capacitance on its own extraction with sign-off's port references after every
reroute; those ECO changes are now in the shared scripts. In release 1.4 its leaves are
`sg13g2_buf_8`, which took its leaf buffers' power from 12.68 to 6.14 mW and put the
tree at 2.738 ns and 0.557 ns (`runs/release_1_4.rst`).

![placement of bhs_slice_t5 by unit](runs/final_units_t5.png)

The derivative's pins are in `doc/pin_order_t5.csv` and its integration notes in
`doc/integration_t5.rst`.

## Tools

The project needs `signoff` (the sign-off command installed on the machine, which judges
the design; `signoff help` describes it), Yosys with its built-in `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2`; no kit file is copied into the repository.

## Running

| command | does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) and the 133 MHz testbench, the flow through placement with its constraint, floorplan and pin-order checks, and the early sign-off on the placed database, then the same for the five-tap derivative without coverage and mutants, and the strict antenna check's self-test |
| `make finish` | synthesis through the GDS, one database per stage in `build/pnr/`: floorplan, grid, placement, repair, clock tree, route, ECO on the routed database, finishing |
| `make signoff` | everything from a clean build, for `bhs_slice` and `bhs_slice_t5` side by side: `signoff run` and the project's own checks (`make own-checks`), then the 133 MHz ECO rounds, their sign-off and `make own-checks-133` |
| `make VARIANT=t5 finish` | the five-tap derivative's stages into `build/t5/`, and any other target for the derivative in the same way |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars; after a change that moves the figures, `signoff run signoff/NAME.toml --record` for each revision first, as release 1.4 was run |
| `make own-checks-133` | the own checks on the 133 MHz layout, with the count of instances that the ECO touched |
| `make eco133` | the 133 MHz ECO rounds of `eco/` on the signed-off 128 MHz database, into `build/eco133/` |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, abstract LEF, late and early Liberty models for each corner and mode, SPEF at three corners, netlists, SDC by mode) |
| `make views-compare` | times each revision's models beside its flat netlist, SPEF and sign-off's constraints at every corner, in both modes and at four points, port by port (`runs/views_compare.txt` from `make views-compare-record`); `make views-compare-selftest` gives it six bad inputs |
| `make views-readback` | reads the LEF, Liberty, SPEF and SDC back against the final DEF, pin order table, netlist and sign-off's constraints; `make views-readback-selftest` plants a fault in each part |
| `make views-manifest` | lists every view file with its size and MD5 sum (`runs/views_1_4.txt`) |
| `make antenna-strict` | the own check of the final GDS with a strict copy of the kit's antenna deck, listing every gate over 200 and failing above 220 (part of `make own-checks`); `make antenna-strict-selftest` gives it four small layouts and two missing inputs (part of `make ci`) |
| `make macro-outputs` | the own check of every SRAM output pin's capacitance on the placed and final databases (part of `make own-checks`) |
| `make unit-picture` | the layout picture by unit, `runs/final_units.png`, from the 128 MHz database |
| `make correlate` | times both revisions on the flow's own extraction, one corner a session, for comparison with sign-off (after the own checks) |
| `$PYTHON_EXE scripts/library_views.py` | compares the kit's cell and SRAM views with the OpenROAD flow scripts' copy (`runs/library_views.txt`) |
| `make cases` | regenerates `tests/cases/` from the reference model, the derivative's in `tests/cases/t5/` |
| `signoff run signoff/bhs_slice.toml --only lock,design,bench` | the testbench on the RTL |

`.ci/run` installs what it needs and calls `make ci`. Stages rerun when the content of
their inputs changes; `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated cases, one set per sample period |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the 133 MHz ECO rounds, their settings and the revision's design description |
| `scripts/` | the project's own checks, the hand-off views, pictures and comparisons |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and the records of decisive runs |
