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

The block is **signed off**. Release 1.0.2 is run 13: `make signoff` from a
clean checkout of commit cc0769a with an empty build folder, at the
Makefile's eight threads, built every stage from the frozen RTL, wrote the
views and ran the whole `signoff run --record`, which ends in SIGNOFF PASS
with 29 checks passed and five not applicable (frozen, antenna, levels,
faults, and record, which wrote its 14 figures to `runs/signoff.csv`
unchanged). The project's own final checks (`scripts/signoff_checks.sh`)
then passed all 34 steps, the comparison of the late and early timing views
with the routed block included, so `make signoff` exits 0. It took 2 h 57
min on a machine that was also running the ECO demonstration. Every stage's
figures equal run 10's (release 1.0), since the RTL, floorplan, grid and
clock trees are unchanged. The release notes describe the three releases.

The flow at the head of this repository builds the layout of the next
release, 1.1, which is **not a release yet**. It adds 81 spare-cell
clusters for metal-only changes (block specification, section 10.1), ends
each scan chain near its port with both port buffers at their pins, and
orders the chains' clock leaves and taps the macro clocks so that the
layout needs 654 hold buffers in place of 1,133. Its first trial build (run
14) failed sign-off's electrical check alone, on one net at up to 350 ps
against the cells' 320 ps, so the global-route stage now repairs with a 15%
margin. The second (run 15) ends in SIGNOFF PASS with 29 checks passed and
passes the project's own 38 checks; `views/` and `runs/signoff.csv`
hold its results. Both trial builds reused earlier databases (run record
`runs/14_trial.rst`), so release 1.1 still needs a clean `make signoff`.
Until then release 1.0.2, built from commit cc0769a, is the signed-off
layout that the figures below and the integration notes describe.

The picture shows run 10's routed block (runs 11 and 13 rebuilt it with the
same figures and views) with the cells shaded by unit: eight history macros
south-west, the state RAM in the centre, the crossing buffer's register file
at the north centre and the two header-store macros on the east edge, with
the correlator lanes west of them.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.
Run 10 is the full build of the frozen RTL (commit ebf644f) by `make` from an
empty build folder, with the flow of commit 1879f96, followed by the whole
sign-off. Runs 11 (release 1.0.1, commit 9185472) and 13 (release 1.0.2,
commit cc0769a) are `make signoff` from a clean checkout; their layout,
timing and sign-off figures equal run 10's, and their record stands in
`runs/signoff.csv` at commit cc0769a. The figures below were read off run
13; run 15's stand in the run record of runs 14 and 15.

| target | specification | measured | run |
|---|---|---|---|
| clock | clk_smp 967.68 MHz (1.0334 ns), clk_ch 1.0 GHz | both applied in every mode | 13 |
| setup, SS with 5% OCV | slack >= 0 | +37.1 ps (func and capture), +512.6 ps (shift) | 13, sign-off |
| hold, SS, TT and FF | slack >= 0 | +4.9 ps at FF in every mode, +17.8 ps at TT, +28.7 ps at SS | 13, sign-off |
| skew per domain, controller included | <= 80 ps over every sink | registers alone: clk_smp 61.7 ps (SS) and 52.9 ps (FF), clk_ch 16.0 and 15.7 ps | 13, `scripts/clock_targets.tcl` |
| insertion delay, controller included | <= 350 ps | clk_smp 326.3 ps, clk_ch 181.7 ps at SS | 13 |
| clock-pin slew at TT | <= 60 ps | 52.5 ps, none of 8,596 pins over | 13, sign-off |
| port registers' skew | sign-off's port window | clk_smp 21.4 ps, clk_ch 5.5 ps at SS | 13, sign-off |
| SLVT share of cells | <= 35% | 5.5% (3,669 of 66,715 cells) | 13, `scripts/targets.tcl` |
| outline | die at most 38,000 um2, about 2:1 | die 273.46 x 138.73 um (37,938 um2), core 269.41 x 134.46 um, fixed | 13 |
| starting utilization | 52% | 51.6% for the frozen RTL in the fixed core, 54.0% routed (`scripts/targets.tcl`) | 13 |
| routing layers | signals M1 to M7, M8 and M9 power | router checker and DRC clean | 13, sign-off |
| static IR drop per rail | <= 3% | 1.39% VDD, 1.49% VSS, bumps as sources (run 09: 9.33% and 7.64%) | 13, sign-off |
| power | reported | 98.4 mW on the workload run, 140.6 mA per rail | 13, sign-off |
| hold buffers | fixed at their cause | 1,133 (run 09: 4,853) | 13, `scripts/hold_buffers.tcl` |
| capture pulses | two per controller at its period | 2 and 2, 1.034 ns and 1.000 ns apart, final netlist | 13 |
| scan | eight chains, each in one domain | 7 x clk_smp (1,063 to 1,067), 1 x clk_ch (1,097), shifted on the final netlist | 13 |
| throughput | >= 500 samples per kcycle, none lost | 505.2 (workload run, input 1% over nominal) | 13, sign-off |
| size | about 50,000 cells, 6 to 12 lanes | 68,166 synthesized, 66,727 routed, with 6 lanes (specification section 11) | 13 |
| coverage | 90% of lines and branches | 99.86% and 99.39% | 13, sign-off |
| mutants | sign-off's bars | 27 of 30 and 19 of 20 caught; 16, 29 and 95 proved to change no port, 6 legal under the interface specification | 13, sign-off; `make proofs` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable (the record written, equal to runs 10 and 11) | 13 |
| timing views | within 5 ps of the routed block at SS and FF | late views worst 0.4 ps at SS, 0.2 ps at FF, early views 0.4 and 0.1 ps, 350 arcs each (release 1.0: 98.8 ps short) | 13, `make compare-views` |

## ECO

The `eco` stage times the routed database one corner a session, with the
parasitics extracted in a session of their own so that the database keeps
the router's patches. Threshold-voltage swaps come first, since they need no
new wire. A miss that they leave is repaired with new or resized cells
(`flow/eco_repair.tcl`): the changed nets are routed in a session of their
own with every other net held as special wires, checked with all nets
regular and spliced back, so no other wire moves. After the finishing stage,
`flow/eco_hold_vt.tcl` times mission mode at FF on the final parasitics and
swaps the last LVT buffer of any path that misses hold. In runs 10, 11 and 13
neither found anything to mend.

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

## RTL freeze

The RTL is frozen at commit ebf644f (specification section 12). Later changes
of function would be ECOs on the routed database with their own sign-off
configuration.

## Open

The revised RTL (tracking loop, pairing through a closed port, LOOP taken
once per pair) is built by run 17, `make signoff` of commit 00fd7a2, whose
views are in `views/`. Its sign-off ends in SIGNOFF FAIL on the clock-pin
slew alone: 65.2 ps at TT against 60 ps on 11 pins of one leaf (run record
`runs/17_revision.rst`), so it is no release, and release 1.0.2 stays the
signed-off layout. The mend needed no ECO patch or metal change.

The first item stands in `signoff/pending` with its figure.

- 68,166 cells synthesized against about 50,000 planned, with the fewest
  lanes allowed; the 1.1 layout adds 1,053 spare cells.
- Release 1.1 has not been built by a clean `make signoff`; its trial
  build of the final flow (run 15) passed the whole sign-off.
- The delivered layout of release 1.0.2 keeps its scan_out[0] transition of
  404 ps at SS under 10 fF (integration notes, section 10), which the 1.1
  layout brings to 90.7 ps (run 14; every scan_out at most 111.0 ps,
  against 159.7 ps for the worst mission output).

Mutant 6 of sign-off's draw stays uncaught: it moves the ch_ port's
reopening after a second rst_ch_n within the interface specification's
40-cycle rule. Mutants 16, 29 and 95 change no port, which `make proofs`
shows by k-induction.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts with its asap7 platform, Verilator, Icarus
Verilog, KLayout's Python module, GNU make and Python 3 with NumPy and pytest
(pytest is installed from PyPI by `.ci/run`). `make proofs`, outside CI,
needs SymbiYosys with Yices.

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
