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

This is release 1.1, commit b1eec89. Both revisions are signed off on the kit's cell
library: one `make signoff` in a fresh clone of that commit, with an empty `build/` and
`SIGNOFF_FLAGS=--release`, built the 128 MHz database, ran `signoff run --release` on it
(SIGNOFF PASS), passed the own checks, applied the 133 MHz ECO round, ran
`signoff run --release` on that (SIGNOFF PASS) and passed its own checks, the instance
count among them (`runs/release_1_1.rst`).

Since release 1.0 the library of record has changed and the design has not. Sign-off used
to read the OpenROAD flow scripts' copy of the cell library (revision 0.1.3), while the
flow, the ECO and the hand-off views read the kit's (0.1.4). Both configurations now take
the kit's Liberty, LEF, GDS and CDL and the kit's SRAM views from
`signoff/bhs_slice.kit.toml`. Revision 0.1.4 gives input pins a capacitance range, which
costs about 0.05 ns of setup and of fast-corner hold on the worst paths
(`runs/kitlib_01.rst`). Both databases are the same as in release 1.0, and the 133 MHz
revision still needs only ECO round 1.

## Targets and results

| target | limit | 128 MHz revision | 133 MHz revision |
|---|---|---|---|
| sample clock, slow corner with OCV | 7.8125 ns, then 7.519 ns | setup slack +0.158 ns | setup slack +0.016 ns |
| hold, every corner | no violation | +0.018 ns (fast), +0.257 ns (slow) | +0.026 ns (fast), +0.252 ns (slow) |
| clock insertion, slow corner | 3.0 ns or less | 2.933 ns | 2.929 ns |
| clock skew, slow corner | 0.6 ns or less | 0.576 ns | 0.583 ns |
| instances touched by the ECO | 3% or less | | 0.140% (61 of 43,567) |
| outline | die at most 3,075,050 um2 (2140.80 x 1436.40 um) | 3,075,045 um2 | the same, frozen |
| cells | about 32,000 (TAPS 3 to 5) | 31,926 logic cells at TAPS = 4 | the same netlist |
| SRAMs | 12 | 12 | 12, frozen |
| utilization | 53% at the floorplan | 53.00% at the floorplan, 58.65% final | 58.67% final |
| scan_en settling | one sample period | 2.676 ns | 2.672 ns |
| throughput | 1 sample per cycle per path | 1.0 | 1.0 |
| latency | 11 + D cycles or fewer | 8 + D | 8 + D |
| power on the workload run | | 76.12 mW | 79.09 mW |
| static IR drop | 3% per rail | 0.092% (1.10 mV) | 0.096% (1.15 mV) |
| DRC, LVS | clean, no waiver | clean; density not checked | clean; density not checked |
| sign-off | SIGNOFF PASS with --release | SIGNOFF PASS | SIGNOFF PASS |

Every figure comes from the release run of commit b1eec89 (`runs/release_1_1.rst`):
sign-off's report for slack, outline, cells, throughput, latency, power, drop, DRC and
LVS, and the project's own checks for clock insertion and skew, utilization, scan_en
settling and the instance count. The same sign-off figures were first measured in run
kitlib_01, which `runs/signoff.csv` records. The release rebuilt both databases bit for
bit. This is a single flat level, so flat timing is sign-off's own timing.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL at full size (frozen at
full_01), the reference model and its generated cases, the self-checking testbench
(eight runs, passing on the RTL and on both revisions' netlists), coverage and mutants in
CI, constraints for the `func` and `shift` modes, and the flow from synthesis through a
timing ECO on the routed database to GDS, in a fixed outline. The 128 MHz revision and the
133 MHz revision, one ECO round on it (sizing and 11 hold delay cells), are both signed off
with `--release` on the kit's library, with `signoff/pending` empty, and the project's own
scan shift, four-state reset, clock insertion and skew, scan control settling,
utilization and TopMetal2 checks pass on both, with the instance count on the 133 MHz
revision. Sign-off, the flow, the ECO and the hand-off views (`make views`) read one
library, and the flow's extraction reads sign-off's worst slack exactly at every corner
(`make correlate`). The pin order is kept in `doc/pin_order.csv`.

Open: the skew margin is thin (0.576 ns and 0.583 ns against 0.6 ns), set by one
register-tree leaf below the lane 3 delay-line macro that is driven from above it. The
fast-corner hold margin is thin, +0.018 ns at 128 MHz and +0.026 ns at 133 MHz, at the
configuration stream's input registers. Three mutants of the first draw survive and are
argued in `runs/mutants_01.rst` to have no effect at the ports; gate-level mutants were
not run. DRC does not check density, and fill is left to the chip. The hand-off views
were built but not compared with another tool, and their written constraints name an
internal reference register, so they serve with the netlist and SPEF and not with the
timing models.

## Five-tap derivative

`bhs_slice_t5` is the same block built with a five-tap filter and its own outline
(2253.60 x 1512.00 um), under its own cell name in every view, with the same ports, pin
order and clocks. It is built by `make VARIANT=t5` into `build/t5`, and it is not signed
off yet: its first full pass to GDS at 128 MHz and through ECO round 1 to 133 MHz ran on
commit ede7093 (`runs/t5_full_01.rst`), with the remaining misses in `signoff/pending`.
Release 1.1 of `bhs_slice` above is unchanged by it: the four-tap netlist and databases
are byte for byte those of release 1.1.

![placement of bhs_slice_t5 by unit](runs/final_units_t5.png)

| target | limit | 128 MHz revision | 133 MHz revision |
|---|---|---|---|
| sample clock, slow corner with OCV | 7.8125 ns, then 7.519 ns | setup slack +0.106 ns | setup slack +0.024 ns |
| hold, every corner | no violation | +0.080 ns (fast), +0.243 ns (slow) | +0.081 ns (fast), +0.243 ns (slow) |
| clock insertion, slow corner | 3.0 ns or less (aim 2.8 ns) | 2.991 ns | 2.982 ns |
| clock skew, slow corner | 0.6 ns or less (aim 0.55 ns) | 0.551 ns | 0.541 ns |
| capacitance at cell and macro pins | Liberty limits | 2 macro outputs over, worst 70.37 fF against 64 fF | 3 pins over, the same worst |
| instances touched by the ECO | 3% or less | | 0.069% (35 of 50,407) |
| cells | about 36,500 at TAPS = 5, at most 73,000 | 37,774 logic cells | the same netlist |
| utilization | 53% at the floorplan | 52.98% at the floorplan, 58.48% final | 58.48% final |
| latency | 11 + D cycles or fewer | 8 + D | 8 + D |
| power on the workload run | | 82.00 mW | 85.18 mW |
| static IR drop | 3% per rail | 0.090% (1.08 mV) | 0.093% (1.12 mV) |
| DRC, LVS | clean, no waiver | clean; density not checked | clean; density not checked |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, electrical alone | SIGNOFF FAIL, electrical alone |

The figures come from sign-off's reports and the project's own checks in run
t5_full_01, whose databases a fresh clone of commit ede7093 rebuilt bit for bit. The netlist was judged on a placed run at 7.519 ns before it was frozen
(`runs/t5_place_01.rst`): the five-input sum kept +1.8 ns there, so it got no register
stage and the latency stays 8 + D. A routed trial tree (`runs/t5_tree_01.rst`) showed
two plan macros clocked from the tree builder's gate tree, 0.4 ns early, which the
derivative's tree script now prevents. Open for closure: the three pins over their
capacitance limit, the clock tree's aims (2.8 ns and 0.55 ns, missed by the plan store's
gated tree across the south band), and every other item that is open for `bhs_slice`.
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
| `make signoff` | everything from a clean build, then `signoff run` and the project's own checks (`make own-checks`), then the 133 MHz ECO rounds, their sign-off and `make own-checks-133`, for `bhs_slice` and then for `bhs_slice_t5` |
| `make VARIANT=t5 finish` | the five-tap derivative's stages into `build/t5/`, and any other target for the derivative in the same way |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as release 1.1 was run |
| `make own-checks-133` | the own checks on the 133 MHz layout, with the count of instances that the ECO touched |
| `make eco133` | the 133 MHz ECO rounds of `eco/` on the signed-off 128 MHz database, into `build/eco133/` |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC by mode) |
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
