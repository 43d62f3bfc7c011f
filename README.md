# bhs_slice

bhs_slice is one slice of the beam-hopping time synchronizer and router of a satellite
payload processor, built in IHP SG13G2. It takes the 24 sub-channels of the channelizer on
its west edge, routes one sub-channel to each of its four element paths per dwell, delays
each path by 0 to 255 samples in a two-port SRAM and by a fractional phase in a four-tap
FIR, and hands the paths and their bank-flip strobes to the beamformer on its east edge.
A hop plan, loaded through an in-band configuration stream, is started on the onboard-time
epoch. The block holds about 32,000 cells and 12 SRAM macros, and is signed off at
128 MHz, with a timing ECO to 133 MHz on the routed database.

![layout of bhs_slice, run full_06](runs/final_layout.png)

Final layout (run full_06): the four lanes with their delay-line and coefficient macros,
path 0 to the north, the plan macros in the south band, the clock trunk up the middle
channel and the TopMetal1 supply straps.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sample clock at netlist freeze | 128 MHz (7.8125 ns), slow corner with OCV | setup slack +0.212 ns | full_06, sign-off |
| hold, every corner | no violation | +0.064 ns (fast), +0.308 ns (slow) | full_06, sign-off |
| sample clock after ECO | 133 MHz (7.519 ns), slow corner with OCV | setup slack +0.062 ns, hold +0.070 ns (fast) | eco133_01, sign-off |
| instances touched by the ECO | 3% or less | 0.140% (61 of 43,567) | eco133_01, ECO touch check |
| clock insertion, slow corner | 3.0 ns or less | 2.933 ns | full_06, clock check |
| clock skew, slow corner | 0.6 ns or less | 0.576 ns | full_06, clock check |
| outline | die at most 3,075,050 um2 (2140.80 x 1436.40 um) | 3,075,045 um2 | full_06, sign-off |
| cells | about 32,000 (TAPS 3 to 5) | 31,942 logic cells at TAPS = 4 | full_06, sign-off |
| SRAMs | 12 | 12 | full_06 |
| utilization | 53% at the floorplan | 53.00% at the floorplan, 58.65% final | full_06, utilization check |
| scan_en settling | one sample period | 2.676 ns | full_06, scan control check |
| throughput | 1 sample per cycle per path | 1.0 | full_06, sign-off bench |
| latency | 11 + D cycles or fewer | 8 + D | full_06, sign-off bench |
| power | | 75.36 mW on the workload run | full_06, sign-off |
| static IR drop | 3% per rail | 0.091% (1.09 mV) | full_06, sign-off |
| DRC, LVS | clean, no waiver | both clean with the kit's decks; density not checked | full_06, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | full_06 |

Figures come from run full_06 (`runs/full_06.rst`): one `make signoff` in a fresh clone of
commit bba17ba with an empty `build/`, which built the flow, ran `signoff run --record`,
then `make own-checks`, and ended with status 0. `runs/signoff.csv` holds its recorded
figures. The 133 MHz figures come from run eco133_01 (`runs/eco133_01.rst`), the sign-off
of ECO round 1 on that base with `signoff/bhs_slice_133.toml`, which passed, and
`make own-checks-133`, which passed. This is a single flat level, so flat timing is
sign-off's own timing.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the RTL at full size (frozen at
full_01), the reference model and its generated cases, the self-checking testbench
(eight runs, passing on the RTL and on both netlists), coverage and mutants in CI,
constraints for the `func` and `shift` modes, and the flow from synthesis through a timing
ECO on the routed database to GDS, in a fixed outline. The base is signed off at 128 MHz:
`signoff run` gives SIGNOFF PASS on full_06 with every check run in both modes at the slow,
typical and fast corners, the lock and the outline goal included, `signoff/pending` is
empty, and the project's own scan shift, four-state reset, clock insertion and skew, scan
control settling, utilization and TopMetal2 checks pass.

The 133 MHz revision is signed off after one ECO round (eco133_01): sizing and 11 hold
delay cells, 0.140% of the instances, SIGNOFF PASS with the frozen check, and every own
check passing, the instance count among them.

Open: the skew margin is thin (0.576 ns against 0.6 ns),
set by one register-tree leaf below the lane 3 delay-line macro that is driven from above
it. Three mutants of the first draw survive and are argued in `runs/mutants_01.rst` to have
no effect at the ports; the second draw's one survivor is caught by a new case
(`runs/mutants_02.rst`). DRC does not check density, and fill is left to the chip.

## Tools

The project needs `signoff` (the sign-off command installed on the machine, which judges
the design; `signoff help` describes it), Yosys with its built-in `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2`; no kit file is copied into the repository.

## Running

| command | does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) and the 133 MHz testbench, the flow through placement with its constraint, floorplan and pin-order checks, and the early sign-off on the placed database |
| `make finish` | synthesis through the GDS, one database per stage in `build/pnr/`: floorplan, grid, placement, repair, clock tree, route, ECO on the routed database, finishing |
| `make signoff` | everything from a clean build, then `signoff run` and the project's own checks (`make own-checks`), then the 133 MHz ECO rounds, their sign-off and `make own-checks-133` |
| `make eco133` | the 133 MHz ECO rounds of `eco/` on the signed-off 128 MHz database, into `build/eco133/` |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC by mode) |
| `make cases` | regenerates `tests/cases/` from the reference model |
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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and the records of decisive runs |
