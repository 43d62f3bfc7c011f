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

Final layout of the 128 MHz revision: the four lanes with their delay-line and
coefficient macros, path 0 to the north, the plan macros in the south band, the clock
trunk up the middle channel and the TopMetal1 supply straps. The 133 MHz revision differs
from it in 74 cells.

This is release 1.5. It holds the four-tap block `bhs_slice` at 128 MHz and its 133 MHz
revision `bhs_slice_133`, and the five-tap derivative `bhs_slice_t5` with its 133 MHz
revision `bhs_slice_t5_133`. All four pass `signoff run --release` and every own check.
The figures below come from run release_1_5 (`runs/release_1_5.rst`): `bhs_slice` and
`bhs_slice_133` built from commit fea2f91, `bhs_slice_t5` and `bhs_slice_t5_133` from
commit 50a8fdb, whose flow differs from fea2f91's only in a clock repair that the
derivative's ECO never entered. Both builds ran in clean clones from the routed
database on; the netlists and the databases up to routing were taken from run
antenna_01's build, whose stage inputs are the same.

## Targets and results

| target | limit | `bhs_slice` | `bhs_slice_133` | `bhs_slice_t5` | `bhs_slice_t5_133` |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 7.8125 ns, then 7.519 ns | setup +0.168 ns | setup +0.015 ns | setup +0.152 ns | setup +0.074 ns |
| hold, every corner | no violation | +0.068 ns (fast) | +0.075 ns (fast) | +0.054 ns (fast) | +0.050 ns (fast) |
| SRAM input slew, slow corner | 0.5952 ns | met | met | met | met |
| clock slew at the registers, typical corner | 150 ps | 112.0 ps | 118.7 ps | 73.0 ps | 73.0 ps |
| clock insertion, slow corner | 3.0 ns or less (aim 2.8 ns) | 2.844 ns | 2.829 ns | 2.749 ns | 2.745 ns |
| clock skew, slow corner | 0.6 ns or less (derivative's aim 0.55 ns) | 0.533 ns | 0.521 ns | 0.577 ns | 0.574 ns |
| worst SRAM output, slow corner | 64 fF | 41.88 fF | 41.88 fF | 51.01 fF | 55.26 fF |
| antenna ratio, strict reading of the GDS | 200 (up to 220 may stand) | none over 200 | none over 200 | 204 at two gates | none over 200 |
| instances touched by the ECO | 3% or less | | 0.163% (74 of 45,296) | | 0.157% (83 of 52,754) |
| outline | die at most 3,075,050 and 3,407,450 um2 | 3,075,045 um2 | frozen | 3,407,443 um2 | frozen |
| cells | about 32,000 at TAPS = 4, about 36,500 at TAPS = 5 | 32,407 logic cells | the same netlist | 38,209 logic cells | the same netlist |
| SRAMs | 12 | 12 | 12, frozen | 12 | 12, frozen |
| utilization | 53% at the floorplan | 53.19%, 59.09% final | 59.11% final | 53.13%, 59.30% final | 59.31% final |
| throughput | 1 sample per cycle per path | 1.0 | 1.0 | 1.0 | 1.0 |
| latency | 11 + D cycles or fewer | 8 + D | 8 + D | 8 + D | 8 + D |
| power on the workload run | 10% below release 1.3 (68.51, 71.18, 73.61, 76.47 mW) | 67.63 mW | 70.28 mW | 70.16 mW | 72.87 mW |
| static IR drop | 3% per rail | 0.099% | 0.102% | 0.075% | 0.078% |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean |
| sign-off | SIGNOFF PASS with --release | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| timing models against the flat netlist, 3 corners, 2 modes | within 20 ps at every port | +0.006 ns | +0.006 ns | +0.007 ns | +0.007 ns |

All columns are run release_1_5's: sign-off's reports for slack, slew, outline, cells,
throughput, latency, power, drop, DRC and LVS, and the project's own checks for clock
insertion and skew, SRAM output capacitance, the strict antenna reading, utilization
and the instance count. This is a single flat level, so flat timing is sign-off's own
timing. DRC does not check density, which is left to the chip.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL at full size, the reference
model and its generated cases, the self-checking testbench (passing on the RTL and on
every revision's netlists), coverage and mutants, constraints for the `func` and `shift`
modes, the flow from synthesis through a timing ECO on the routed database to GDS in a
fixed outline, sign-off with `--release` of all four revisions, and the project's own
scan shift, four-state reset, clock insertion and skew, scan control settling,
utilization, TopMetal2, SRAM output and strict antenna checks, with the instance count on
the 133 MHz revisions, all passed in run release_1_5. Each own check fails on its bad
input. The hand-off views of all four revisions were built from these layouts, their
timing models compared with the flat netlist in 24 cases (largest difference +0.007 ns)
and read back (`runs/views_compare.txt`, `runs/views_1_5.txt`). The pin order is kept in `doc/pin_order.csv` and `doc/pin_order_t5.csv`.
Every SRAM input that logic drives has an antenna diode beside its pin, and every gate
that an SRAM output drives has one beside it (specification, section Antennas). The ECO
stages read every register and SRAM clock pin at the typical corner and mend a leaf over
140 ps (specification, section Clocking).

Open:

- Clock aims missed within their caps: `bhs_slice` inserts 2.844 ns against the aim of
  2.8 ns (cap 3.0 ns), and `bhs_slice_t5` skews 0.577 ns against its aim of 0.55 ns (cap
  0.6 ns). The derivative's skew also misses release 1.4's 0.557 ns by 0.020 ns: its
  routed database reads 0.582 ns before the ECO, on the tree of release 1.4, so the
  change comes from the routing stage, which now places the SRAM diodes before global
  routing; the change that moved the tree's ends was not isolated.
- The strict antenna reading passes `bhs_slice_t5` with two gates at a ratio of 204 from
  Metal4, at the input of hold delay cell `hold16445`, within the 220 that may stand.
- The derivative was built from commit 50a8fdb: the repair that commit fea2f91 changed
  was never entered in its ECO (worst clock pin 73 ps), and it was not built again with
  fea2f91.
- Repeatability is shown up to the tree stage only: the netlists and tree databases of
  both blocks have release 1.4's MD5 sums on another machine; no stage from routing on
  was built twice, and the routing databases of this release are run antenna_01's.
- Two mutants survive in both builds (10, the time flag synchronizer's first stage
  inverted, and 96, a dwell-unit register without reset), argued in
  `runs/mutants_03.rst` to have no effect at the ports; gate-level mutants were not run.
- The timing models hold only the ports' arcs: the block's internal paths, the clock
  reconvergence between the chip's tree and the block's, signal integrity and power
  are left out, and a reset bound's ends at pins without a capture clock (the bypass
  multiplexer in `func` mode, antenna diodes in `shift` mode) have no arc. The models
  were compared at three points of their index ranges and at the constraints' drivers
  and loads, with the clock at its constraint driver alone.
- With parasitics on a net, the timer reads an output's 0.020 pF `set_load` as the
  net's whole capacitance, so sign-off times the outputs without their own wire. The
  timing models add each output's own wire.
- Density is not checked by DRC at block level and is left to the chip.

## Five-tap derivative

`bhs_slice_t5` is the same block built with a five-tap filter and its own outline
(2253.60 x 1512.00 um), under its own cell name in every view, with the same ports, pin
order and clocks. It is built by `make VARIANT=t5` into `build/t5`, from the released
stage and ECO scripts with the derivative's settings and two patches (specification,
section Five-tap derivative). Its tree has `sg13g2_buf_8` leaves and a plan store
write-data tree built by halves, and the coefficient macros' distant read-data pins are
buffered beside the macro (`runs/t5_close_01.rst`, `runs/power_03.rst`).

![placement of bhs_slice by unit](runs/final_units.png)

The four-tap block's 128 MHz layout of run release_1_5 without the supply straps, with
the standard cells shaded by unit (`make unit-picture`). The ingress registers line the
west edge beside the channelizer pins, and the router fills the column east of them. Each
lane runs east from there with its delay-line and coefficient macros at its top, and its
filter and output registers at the east end beside the beamformer pins. The plan macros
stand in two rows in the south band, with the plan store, the dwell interpreter and the
configuration logic between them. The clock trunk (thick line) rises from the
`clk_sample` pin up the channel between the delay-line and coefficient macros; the clock
and scan-enable buffers are grey.

![placement of bhs_slice_t5 by unit](runs/final_units_t5.png)

The derivative's 128 MHz layout of the same run, drawn the same way.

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
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars; after a change that moves the figures beyond the record check, `signoff run signoff/NAME.toml --record` for each revision first |
| `make own-checks-133` | the own checks on the 133 MHz layout, with the count of instances that the ECO touched |
| `make eco133` | the 133 MHz ECO rounds of `eco/` on the signed-off 128 MHz database, into `build/eco133/` |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, abstract LEF, late and early Liberty models for each corner and mode, SPEF at three corners, netlists, SDC by mode) |
| `make views-compare` | times each revision's models beside its flat netlist, SPEF and sign-off's constraints at every corner, in both modes and at four points, port by port (`runs/views_compare.txt` from `make views-compare-record`); `make views-compare-selftest` gives it six bad inputs |
| `make views-readback` | reads the LEF, Liberty, SPEF and SDC back against the final DEF, pin order table, netlist and sign-off's constraints; `make views-readback-selftest` plants a fault in each part |
| `make views-manifest` | lists every view file with its size and MD5 sum (`runs/views_1_5.txt`) |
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
