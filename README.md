# Gismondine-CR

Gismondine-CR is the carrier-recovery and frame-sync partition of a 32-channel
DTMB gateway demodulator. It takes the channelizer's 32 interleaved channels at
two samples per symbol, finds each channel's PN420 or PN945 frame header,
removes its carrier offset (coarse estimate from the header's cyclic
extension, a sweep of PN-correlating lanes, then a tracking loop on the known
PN chips) and passes derotated samples with frame start, header mode and lock
to timing recovery. It is one flat ASAP7 block, `gismondine_cr`, clocked at
967.68 MHz, with twelve SRAM macros.

![routed layout by unit](runs/units.png)

The block is **signed off**: the whole `signoff run` on run 10's layout, the
frozen RTL built to GDS by `make` from an empty build folder, ends in SIGNOFF
PASS with 29 checks passed and none pending, and `signoff run --release`
passes too (30 checks). Four items stay open in `signoff/pending` under the
project's own keys (see Open). Release 1.0 is described in the release notes.

The picture shows run 10's routed block with the cells shaded by unit: eight
history macros south-west, the state RAM in the centre, the crossing buffer's
register file at the north centre and the two header-store macros on the east
edge, with the correlator lanes west of them.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.
Run 10 is the full build of the frozen RTL (commit ebf644f) by `make` from an
empty build folder, with the flow of commit 1879f96, followed by the whole
sign-off (`runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| clock | clk_smp 967.68 MHz (1.0334 ns), clk_ch 1.0 GHz | both applied in every mode | 10 |
| setup, SS with 5% OCV | slack >= 0 | +37.1 ps (func and capture), +512.6 ps (shift) | 10, sign-off |
| hold, SS, TT and FF | slack >= 0 | +4.9 ps at FF in every mode, +17.8 ps at TT, +28.7 ps at SS | 10, sign-off |
| skew per domain, controller included | <= 80 ps | clk_smp 61.7 ps (SS) and 52.9 ps (FF), clk_ch 16.0 and 15.7 ps | 10, `scripts/clock_targets.tcl` |
| insertion delay, controller included | <= 350 ps | clk_smp 326.3 ps, clk_ch 181.7 ps at SS | 10 |
| clock-pin slew at TT | <= 60 ps | 52.5 ps, none of 8,596 pins over | 10, sign-off |
| port registers' skew | sign-off's port window | clk_smp 21.4 ps, clk_ch 5.5 ps at SS | 10, sign-off |
| SLVT share of cells | <= 35% | 5.5% (3,669 of 66,715 cells) | 10, `scripts/targets.tcl` |
| outline | die at most 38,000 um2, about 2:1 | die 273.46 x 138.73 um (37,938 um2), core 269.41 x 134.46 um, fixed | 10 |
| starting utilization | 52% | 51.6% for the frozen RTL in the fixed core, 54.4% routed | 10 |
| routing layers | signals M1 to M7, M8 and M9 power | router checker and DRC clean | 10, sign-off |
| static IR drop per rail | <= 3% | 1.39% VDD, 1.49% VSS, bumps as sources (run 09: 9.33% and 7.64%) | 10, sign-off |
| power | reported | 98.4 mW on the workload run, 140.6 mA per rail | 10, sign-off |
| hold buffers | fixed at their cause | 1,133 (run 09: 4,853) | 10, `scripts/hold_buffers.tcl` |
| capture pulses | two per controller at its period | 2 and 2, 1.034 ns and 1.000 ns apart, final netlist | 10 |
| scan | eight chains, each in one domain | 7 x clk_smp (1,063 to 1,067), 1 x clk_ch (1,097), shifted on the final netlist | 10 |
| throughput | >= 500 samples per kcycle, none lost | 505.2 (workload run, input 1% over nominal) | 10, sign-off |
| size | about 50,000 cells, 6 to 12 lanes | 68,166 synthesized, 66,727 routed, with 6 lanes (specification section 11) | 10 |
| coverage | 90% of lines and branches | 99.86% and 99.39%, in CI | 10, CI |
| mutants | sign-off's bars | 27 of 30 and 18 of 20 caught | 10, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable | 10 |

## ECO

The `eco` stage times the routed database one corner a session, with the
parasitics extracted in a session of their own so that the database keeps
the router's patches. Threshold-voltage swaps come first, since they need no
new wire; only a miss that they leave is repaired with new or resized cells,
incremental global routing and detailed routing of the changed nets alone.
After the finishing stage, `flow/eco_hold_vt.tcl` times mission mode at FF on
the final parasitics and swaps the last LVT buffer of any path that misses
hold. In run 10 neither found anything to mend. The repair by new cells has
not completed on this block (see Open).

## RTL freeze

The RTL is frozen at commit ebf644f (specification section 12). Later changes
of function would be ECOs on the routed database with their own sign-off
configuration.

## Open

Each item stands in `signoff/pending` with its figure.

- The Liberty timing views are beyond 5 ps of the routed block's own
  timing: clock-to-output arcs short by up to 94.1 ps at SS (scan_out[0]),
  32.8 ps on tr_q and 18.5 ps on the register port, and the input arcs carry
  no OCV derate (up to 20.5 ps optimistic against sign-off's timing).
  `scripts/compare_views.tcl` fails on them, so `make signoff` ends in that
  listed miss after sign-off itself has passed; the cause is not yet
  analysed. The integration notes give the margins to keep.
- The ECO stage's repair by new cells routes only the changed nets, but has
  not completed on this block: detailed routing of 14 changed nets grew to
  20.4 GB in its first pass and was stopped. Threshold-voltage swaps are the
  only ECO that has run to a signed-off layout.
- 68,166 cells synthesized against about 50,000 planned, with the fewest
  lanes allowed.
- Mutants 6, 16, 29, 95 and 96 survive sign-off's draw; both bars are met,
  but no better test has been written for them yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts with its asap7 platform, Verilator, Icarus
Verilog, KLayout's Python module, GNU make and Python 3 with NumPy and pytest
(pytest is installed from PyPI by `.ci/run`).

## Use

| command | what it does |
|---|---|
| `make test` | CI: model tests, sign-off of lock, design, bench, coverage and mutants, flow through global placement, early sign-off, floorplan and scan checks, own checks with their fault cases |
| `make place` | synthesis, floorplan, grid, scan, placement into `build/gismondine_cr/` |
| `make cts route eco final` | clock trees, routing, timing repair on the routed database, GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF and a Liberty view per corner (each corner in a session of its own) and the SDC of each mode |
| `make refresh-views` | copies the LEF, Liberty and SDC views of the last `make views` into `views/`, which sign-off compares with a fresh build |
| `make compare-views` | each corner's Liberty view beside the routed block's own timing, failing beyond 5 ps |
| `make pictures` | layout pictures of the placed and routed block, cells by unit, the global-route congestion map and sign-off's drop map of each rail, under `runs/` |
| `make signoff` | every stage from a clean checkout, the views, then `signoff run` and the project's own checks (`scripts/signoff_checks.sh`) |
| `python3 model/make_cases.py` | regenerates the testbench cases under `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; every stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two macros that ship none |
| `model/` | bit-exact Python reference model, case generator and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, fault cases, own checks' testbenches |
| `constraints/` | SDC per mode, by clock and interface |
| `flow/` | flow settings and scripts: floorplan, pins, grid, scan, clocks, ECO, views |
| `scripts/` | own checks, table generators, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `views/` | generated hand-off views that the chip's top level reads: abstract, timing per corner, constraints per mode |
| `runs/` | run table, run records, layout pictures |
