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

The block is **signed off** at release 1.1. One `make signoff` from a clean
checkout of commit 5d80015 with an empty build folder (run 20) built every
stage at the Makefile's eight threads, from the revised RTL of commit
056d407 (tracking loop, pairing through a closed port, LOOP taken once per
pair) and the flow of commit 982a41a, wrote views equal to those committed,
and ended in SIGNOFF PASS with 29 checks passed and five not applicable
(frozen, antenna, levels, faults, and record, which wrote its 14 figures to
`runs/signoff.csv`). The project's own final checks
(`scripts/signoff_checks.sh`) then passed all 39 steps. The run record is
`runs/20_clean_signoff.rst`.

Run 20's netlists and final DEF equal those of run 18, the build on which
the release's views were first made, byte for byte, and so do its figures.
Run 18 itself had been signed off by a second `signoff run` once its views
were committed (run record `runs/18_clock_leaves.rst`).

Release 1.1 mends the clock-pin slew that failed run 17 (65.2 ps at TT on
one leaf of lane 3's gated clock, against 60 ps). After the tree is built,
each leaf net whose estimated sink slew at SS exceeds 40 ps gets a second
buffer in parallel with its sinks parted by 2-means (`flow/post_cts.tcl`);
run 18 split nine leaves and reads 44.2 ps at TT. The layout also carries
the 81 spare-cell clusters of block specification section 10.1 and the
scan and clock changes of the 1.1 flow. The release notes describe every
release.

The picture shows run 18's routed block with the cells shaded by unit:
eight history macros south-west, the state RAM in the centre, the crossing
buffer's register file at the north centre and the two header-store macros
on the east edge, with the correlator lanes west of them.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.
The figures below were read off run 18 (release 1.1): the stage reports,
sign-off at commit 0c99942 and the project's own checks. Run 20, the clean
build of the release, gave the same figures. Release 1.0.2's
figures (run 13, frozen RTL of commit ebf644f) stand in the release notes.

| target | specification | measured | run |
|---|---|---|---|
| clock | clk_smp 967.68 MHz (1.0334 ns), clk_ch 1.0 GHz | both applied in every mode | 18 |
| setup, SS with 5% OCV | slack >= 0 | +23.1 ps (func and capture), +547.2 ps (shift) | 18, sign-off |
| hold, SS, TT and FF | slack >= 0 | +3.4 ps at FF (shift), +7.8 ps at FF (func and capture), +18.2 ps at TT, +28.6 ps at SS | 18, sign-off |
| skew per domain, controller included | <= 80 ps over every sink | clk_smp 69.7 ps (SS) and 59.4 ps (FF), macro pins included; clk_ch 42.4 and 40.0 ps with its macro pin, 16.1 and 16.4 ps over its registers | 18, `scripts/clock_targets.tcl` |
| insertion delay, controller included | <= 350 ps | clk_smp 327.0 ps, clk_ch 182.1 ps at SS | 18, `scripts/clock_targets.tcl` |
| clock-pin slew at TT | <= 60 ps | 44.2 ps, none of 8,676 pins over (run 17: 65.2 ps on 11 pins) | 18, sign-off |
| port registers' skew | sign-off's port window | clk_smp 25.6 ps, clk_ch 4.0 ps at SS | 18, sign-off |
| SLVT share of cells | <= 35% | 6.0% (4,064 of 67,597 cells) | 18, `scripts/targets.tcl` |
| outline | die at most 38,000 um2, about 2:1 | die 273.46 x 138.73 um (37,938 um2), core 269.41 x 134.46 um, fixed | 18 |
| starting utilization | 52% | 51.7% for the revised RTL with macros in the fixed core (18,713 of 36,224 um2), 54.3% routed | 18, `scripts/targets.tcl` |
| routing layers | signals M1 to M7, M8 and M9 power | router checker and DRC clean | 18, sign-off |
| static IR drop per rail | <= 3% | 1.19% VDD, 1.54% VSS, bumps as sources (run 09: 9.33% and 7.64%) | 18, sign-off |
| power | reported | 98.7 mW on the workload run, 141.0 mA per rail | 18, sign-off |
| hold buffers | fixed at their cause | 716 (471 on scan hops, 132 register data, 79 input ports, 32 crossings, 2 output ports); run 15: 654, run 09: 4,853 | 18, `scripts/hold_buffers.tcl` |
| capture pulses | two per controller at its period | 2 and 2, 1.034 ns and 1.000 ns apart, final netlist | 18 |
| scan | eight chains, each in one domain | 7 x clk_smp (1,069 to 1,074), 1 x clk_ch (1,129), shifted on the final netlist | 18 |
| throughput | >= 500 samples per kcycle, none lost | 505.2 (workload run, input 1% over nominal) | 18, sign-off |
| size | about 50,000 cells, 6 to 12 lanes | 68,324 standard cells synthesized, 67,609 cells routed with 1,053 spares and the 12 macros, with 6 lanes (specification section 11) | 18 |
| coverage | 90% of lines and branches | 99.86% and 99.39% | 18, sign-off |
| mutants | sign-off's bars | 27 of 30 and 19 of 20 caught; 16, 29 and 95 proved to change no port, 6 legal under the interface specification | 18, sign-off; `make proofs` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable, one clean `make signoff` at commit 5d80015 | 20 |
| timing views | within 5 ps of the routed block at SS and FF | late and early views within 0.1 ps at SS and FF, 350 arcs each | 18, `make compare-views` |

## ECO

The `eco` stage times the routed database one corner a session, with the
parasitics extracted in a session of their own so that the database keeps
the router's patches. Threshold-voltage swaps come first, since they need no
new wire. A miss that they leave is repaired with new or resized cells
(`flow/eco_repair.tcl`): the changed nets are routed in a session of their
own with every other net held as special wires, checked with all nets
regular and spliced back, so no other wire moves. After the finishing stage,
`flow/eco_hold_vt.tcl` times mission mode at FF on the final parasitics and
swaps the last LVT buffer of any path that misses hold. In run 18 the routed
database missed hold at FF by 4.4 ps on one endpoint, which no swap mended;
the repair added one buffer and rerouted two nets in 221 s with no routing
or antenna violation, and hold at FF came to +3.4 ps. Setup at SS needed
nothing (+23.1 ps).

The repair runs in up to three passes, each routed and extracted before the
next is timed, since a net that repair_timing reconnects without a change
reads slower on estimated parasitics than on its routed wire and hides its
endpoint from the repair. On run 13's routed database with a planted hold
margin of 8 ps (`make eco final ECO_HOLD_MARGIN=8`), the first pass added 7
buffers and rerouted 14 nets, the second put one buffer ahead of the last
endpoint under the margin and rerouted 2 nets; the stage took 15 min 35 s
with no process over 4.3 GB. No other net moved (`make compare-wires`), hold
at FF came to +8.0 ps, and the whole sign-off of that database ends in
SIGNOFF PASS, drc, lvs, routing and timing among its 30 checks. The run
record is `runs/13_release.rst`; run 11's single-pass repair had left one
endpoint at +4.95 ps.

## RTL revision

The RTL was frozen at commit ebf644f for releases 1.0 to 1.0.2. Release 1.1
is built from the revised RTL of commit 056d407 (specification section 12),
a new build of the whole flow rather than an ECO, so no ECO patch or metal
change belongs to it.

## Open

The item stands in `signoff/pending` with its figure.

- 68,324 standard cells synthesized against about 50,000 planned, with the
  fewest lanes allowed; the layout adds 1,053 spare cells.

Hold at FF keeps only +3.4 ps in shift mode (from scan_in[0]) and +7.8 ps
in func and capture. A trial of the eco stage with a hold margin of 6 ps on
a copy of run 18's routed database added one buffer and read +6.3 ps in
shift at sign-off's timing checks (run record of run 20, section 21); the
margin waits for the next release, which needs its own clean build.

Mutant 6 of sign-off's draw stays uncaught: it moves the ch_ port's
reopening after a second rst_ch_n within the interface specification's
40-cycle rule. Mutants 16, 29 and 95 change no port, which `make proofs`
shows by k-induction.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts with its asap7 platform, Verilator, Icarus
Verilog, KLayout's Python module, GNU make and Python 3 with NumPy and pytest
(`.ci/run` installs pytest from PyPI, or from the distribution's package where
the system Python refuses pip). `make proofs`, outside CI, needs SymbiYosys
with Yices.

## Use

| command | what it does |
|---|---|
| `make test` | CI: model tests, sign-off of lock, design, bench, coverage and mutants, flow through global placement, early sign-off, floorplan, scan and spare-cell checks, own checks with their fault cases |
| `make place` | synthesis, floorplan, grid, scan, placement into `build/gismondine_cr/` |
| `make cts route eco final` | clock trees, routing, timing repair on the routed database, GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, a late and an early Liberty view per corner (each corner in a session of its own) and the SDC of each mode |
| `make refresh-views` | copies the LEF, Liberty and SDC views of the last `make views` into `views/`, which sign-off compares with a fresh build |
| `make compare-views` | each corner's late and early Liberty views beside the routed block's own timing, failing beyond 5 ps |
| `make proofs` | SymbiYosys proofs that mutants 16, 29 and 95 change no port, with controls that must fail |
| `make compare-wires` | after an ECO, fails if any net that the ECO did not touch has moved |
| `make pictures` | layout pictures of the placed and routed block, the spare-cell clusters, cells by unit, the global-route congestion map and sign-off's drop map of each rail, under `runs/` |
| `make signoff` | every stage from a clean checkout at eight threads, the views, then `signoff run --record` (renewing `runs/signoff.csv`) and the project's own checks (`scripts/signoff_checks.sh`) |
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
