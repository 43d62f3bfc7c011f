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
from it in 61 cells.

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

This is release 1.3. It holds the four-tap block `bhs_slice` at 128 MHz and its 133 MHz
revision `bhs_slice_133`, and the five-tap derivative `bhs_slice_t5` with its 133 MHz
revision `bhs_slice_t5_133`, with the databases of release 1.2 and new timing models.
Each revision's models, a late and an early one for each corner and mode, give the flat
netlist's timing at every port within 0.006 ns across their tables
(`runs/views_compare.rst`). All figures come from run release_1_3 on commit 8da0060, a
clean `make signoff SIGNOFF_FLAGS=--release` in a fresh clone that gave SIGNOFF PASS for
all four revisions and built every database of release 1.2 again byte for byte, followed
by the views, their comparison and their read-back in the same clone
(`runs/release_1_3.rst`).

## Release 1.4 in progress on main

Release 1.3 (commit 8da0060, run release_1_3) is the signed-off design, and the table
below gives its figures. Main holds the power recovery for release 1.4, which is not yet
released: clock gates on the 480 ingress registers, one per sub-channel, and on the
320 router quarter registers, one per path and quarter, which open only for the routes
in use (specification, section Ingress and router clock gates), a clock tree that takes
those registers' part off the shared stages (section Clocking), and the case run
`gating` with a router assertion that no gate opens without a route. The breakdown of
release 1.3's power that ranked the ingress and router first is `runs/power_01.rst`; the
tree's trials are in `runs/power_02.rst`, and the closing runs of this work, with the
causes of what the earlier ones missed, in `runs/power_03.rst`.

Last closing runs on main (clean `make revisions`, 8 threads, sign-off 1.6d), against
release 1.3 and this work's power bounds (10% below release 1.3):

| revision | commit | sign-off | power on the workload run | skew, insertion (slow) | port registers' mean, slow / typical / fast | setup, hold |
|---|---|---|---|---|---|---|
| `bhs_slice` | 5b05918 | SIGNOFF PASS | 67.60 mW (76.12; bound 68.51) | 0.547 ns, 2.872 ns | 2.511 / 1.618 / 1.130 ns | +0.156 ns, +0.071 ns |
| `bhs_slice_133` | 5b05918 | SIGNOFF PASS, ECO 74 of 44,174 cells | 70.22 mW (79.09; bound 71.18) | 0.546 ns, 2.872 ns | 2.511 ns (slow) | +0.084 ns, +0.081 ns |
| `bhs_slice_133` | e0ad553 | SIGNOFF FAIL on clock slew alone (159.4 ps at one dwell-tree pin), ECO 88 of 44,119 cells | 70.22 mW (79.09; bound 71.18) | 0.484 ns, 2.797 ns (128 MHz tree) | 2.512 / 1.618 / 1.129 ns (128 MHz tree) | +0.074 ns, +0.078 ns |
| `bhs_slice_t5` | 60eeb8c | SIGNOFF PASS | 70.14 mW (81.79; bound 73.61) | 0.569 ns, 2.749 ns | 2.354 / 1.517 / 1.056 ns | +0.127 ns, +0.076 ns |
| `bhs_slice_t5_133` | 60eeb8c | SIGNOFF PASS, ECO 59 of 51,619 cells | 72.85 mW (84.96; bound 76.47) | 0.561 ns, 2.740 ns | 2.352 / 1.516 / 1.055 ns | +0.049 ns, +0.079 ns |

Release 1.3's figures by the same clock check: skew 0.576 and 0.433 ns, insertion 2.933
and 2.675 ns, port registers' mean 2.509 / 1.632 / 1.155 ns (`bhs_slice`) and 2.354 /
1.524 / 1.075 ns (`bhs_slice_t5`). All four revisions passed sign-off on their last runs,
without `--release`, and met this work's power bounds, by 0.91, 0.96, 3.47 and
3.62 mW; their own checks passed. The four-tap
block's runs were made in a second checkout of the repository, from whose folder
sign-off's lock comparison did not apply and was not run. These runs cannot be repeated byte for byte: the tree script
removed emptied buffers in an order taken from memory addresses, so that two runs of the
same tree stage wrote different databases and the derivative's runs on aaefd25 and
60eeb8c routed differently. The script now takes them in the order of their names, and
two runs of the derivative's tree stage then wrote the same database (`runs/power_03.rst`,
section Repeatability of the tree stage); both blocks need closing runs on that commit
before the release run. `bhs_slice_t5` misses the derivative's skew aim of 0.55 ns
(0.569 ns, within the 0.6 ns cap), and `bhs_slice` its insertion aim of 2.8 ns
(2.872 ns, within 3.0 ns). Release 1.4 itself, one clean
`make signoff SIGNOFF_FLAGS="--record --release"` in a fresh clone with the views, their
comparison and read-back and the MD5 list, has not been run.

## Targets and results

| target | limit | `bhs_slice` | `bhs_slice_133` | `bhs_slice_t5` | `bhs_slice_t5_133` |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 7.8125 ns, then 7.519 ns | setup +0.158 ns | setup +0.016 ns | setup +0.131 ns | setup +0.088 ns |
| hold, every corner | no violation | +0.018 ns (fast) | +0.026 ns (fast) | +0.055 ns (fast) | +0.062 ns (fast) |
| clock insertion, slow corner | 3.0 ns or less (derivative's aim 2.8 ns) | 2.933 ns | 2.929 ns | 2.675 ns | 2.668 ns |
| clock skew, slow corner | 0.6 ns or less (derivative's aim 0.55 ns) | 0.576 ns | 0.583 ns | 0.433 ns | 0.426 ns |
| worst SRAM output, slow corner | 64 fF | 45.37 fF | 45.37 fF | 19.57 fF | 19.76 fF |
| instances touched by the ECO | 3% or less | | 0.140% (61 of 43,567) | | 0.071% (36 of 50,439) |
| outline | die at most 3,075,050 and 3,407,450 um2 | 3,075,045 um2 | frozen | 3,407,443 um2 | frozen |
| cells | about 32,000 at TAPS = 4, about 36,500 at TAPS = 5 | 31,926 logic cells | the same netlist | 37,774 logic cells | the same netlist |
| SRAMs | 12 | 12 | 12, frozen | 12 | 12, frozen |
| utilization | 53% at the floorplan | 53.00%, 58.65% final | 58.67% final | 52.98%, 58.47% final | 58.47% final |
| throughput | 1 sample per cycle per path | 1.0 | 1.0 | 1.0 | 1.0 |
| latency | 11 + D cycles or fewer | 8 + D | 8 + D | 8 + D | 8 + D |
| power on the workload run | | 76.12 mW | 79.09 mW | 81.79 mW | 84.96 mW |
| static IR drop | 3% per rail | 0.092% | 0.096% | 0.090% | 0.094% |
| DRC, LVS | clean, no waiver | clean | clean | clean, extra rules clean | clean, extra rules clean |
| sign-off | SIGNOFF PASS with --release | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| timing models against the flat netlist, 3 corners, 2 modes | within 20 ps at every port | 0.006 ns | 0.006 ns | 0.006 ns | 0.006 ns |

The figures come from run release_1_3 on commit 8da0060: sign-off's reports for slack,
outline, cells, throughput, latency, power, drop, DRC and LVS, and the project's own
checks for clock insertion and skew, SRAM output capacitance, utilization and the
instance count, all equal to those of release 1.2. The timing models' row is the
largest difference of that run's comparison, over three corners, two modes and four
points. `runs/signoff.csv` holds the four-tap figures from run kitlib_01 and the
derivative's from the first release 1.2 run's databases, and the release run's
`record` check found every figure equal to them. The derivative's extra DRC rules were
run on the release 1.2 databases (`runs/release_1_2.rst`), whose MD5 sums this release
repeats. This is a single flat level, so flat timing is sign-off's own timing. DRC does
not check density, which is left to the chip.

## What is closed and what is open

Closed for all four revisions: the timing models at every corner and in both modes, each
compared with the flat netlist within 20 ps at every port, and every view read back
against its database and constraints; the specification and interface (`doc/`), the RTL at full
size, the reference model and its generated cases, the self-checking testbench (passing
on the RTL and on every revision's netlists), coverage and mutants, constraints for the
`func` and `shift` modes, the flow from synthesis through a timing ECO on the routed
database to GDS in a fixed outline, sign-off with `--release` and `signoff/pending`
empty, and the project's own scan shift, four-state reset, clock insertion and skew,
scan control settling, utilization, TopMetal2 and SRAM output checks, with the instance
count on the 133 MHz revisions. Each own check fails on its bad input. The pin order is
kept in `doc/pin_order.csv` and `doc/pin_order_t5.csv`.

Open:

- `bhs_slice` and `bhs_slice_133`: the skew margin is thin (0.576 ns and 0.583 ns
  against 0.6 ns), and so is the fast-corner hold margin at the configuration stream's
  input registers (+0.018 ns and +0.026 ns).
- Two mutants survive in both builds (9, the time flag synchronizer's first stage
  inverted, and 95, a dwell-unit register without reset), argued in
  `runs/mutants_03.rst` to have no effect at the ports; gate-level mutants were not run.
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
- `bhs_slice_t5` and `bhs_slice_t5_133`: the worst capacitance at a cell output is
  295.6 fF and 298.0 fF against 300 fF, a thin margin on the extracted wires.
- Density is not checked by DRC at block level and is left to the chip.

## Five-tap derivative

`bhs_slice_t5` is the same block built with a five-tap filter and its own outline
(2253.60 x 1512.00 um), under its own cell name in every view, with the same ports, pin
order and clocks. It is built by `make VARIANT=t5` into `build/t5`, from the released
stage and ECO scripts with the derivative's settings and five patches (specification,
section Five-tap derivative). Its closure (`runs/t5_close_01.rst`) buffered the
coefficient macros' distant read-data pins beside the macro, which took the worst
SRAM output from 70.37 fF to under 20 fF, rebuilt the plan store's write-data clock
tree, moved late clock gates up the tree and shortened the trunk, which brought the
tree from 2.991 ns and 0.551 ns to 2.675 ns and 0.433 ns, and made the ECO read slack,
slew and capacitance on its own extraction with sign-off's port references after every
reroute.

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
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) and the 133 MHz testbench, the flow through placement with its constraint, floorplan and pin-order checks, and the early sign-off on the placed database, then the same for the five-tap derivative without coverage and mutants |
| `make finish` | synthesis through the GDS, one database per stage in `build/pnr/`: floorplan, grid, placement, repair, clock tree, route, ECO on the routed database, finishing |
| `make signoff` | everything from a clean build, for `bhs_slice` and `bhs_slice_t5` side by side: `signoff run` and the project's own checks (`make own-checks`), then the 133 MHz ECO rounds, their sign-off and `make own-checks-133` |
| `make VARIANT=t5 finish` | the five-tap derivative's stages into `build/t5/`, and any other target for the derivative in the same way |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as release 1.3 was run |
| `make own-checks-133` | the own checks on the 133 MHz layout, with the count of instances that the ECO touched |
| `make eco133` | the 133 MHz ECO rounds of `eco/` on the signed-off 128 MHz database, into `build/eco133/` |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, abstract LEF, late and early Liberty models for each corner and mode, SPEF at three corners, netlists, SDC by mode) |
| `make views-compare` | times each revision's models beside its flat netlist, SPEF and sign-off's constraints at every corner, in both modes and at four points, port by port (`runs/views_compare.txt` from `make views-compare-record`); `make views-compare-selftest` gives it six bad inputs |
| `make views-readback` | reads the LEF, Liberty, SPEF and SDC back against the final DEF, pin order table, netlist and sign-off's constraints; `make views-readback-selftest` plants a fault in each part |
| `make views-manifest` | lists every view file with its size and MD5 sum (`runs/views_1_3.txt`) |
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
