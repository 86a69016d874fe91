# Gismondine-CR

Gismondine-CR is the carrier-recovery and frame-sync partition of a 32-channel
DTMB gateway demodulator. It takes the channelizer's 32 interleaved channels at
two samples per symbol, finds each channel's PN420 or PN945 frame header,
removes its carrier offset (coarse estimate from the header's cyclic
extension, a sweep of PN-correlating lanes, then a tracking loop on the known
PN chips) and passes derotated samples with frame start, header mode and lock
to timing recovery. It is one flat ASAP7 block, `gismondine_cr`, clocked at
967.68 MHz, with twelve SRAM macros.

![routed layout](runs/routed.png)

The block is **not signed off**. This revision takes the full-size design to
GDS and runs the whole sign-off (run 09): 23 checks pass, among them
equivalence, the rtl check, routing, DRC, LVS, crossings, coverage and
mutants; five fail (hold by 0.7 ps at one macro pin before the ECO, clock-pin
slew, four unbuffered scan ports, static IR drop, and one gate-level run).
The picture shows the routed block: eight history macros south-west, the
state RAM in the centre, the crossing buffer's register file at the north
centre and the two header-store macros on the east edge.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.
Run 09 is the full build of this revision from an empty build folder: RTL of
commit 7e95cba, flow of commit 926a17c with the ECO stage of the commit that
carries this table. The frozen RTL (commit ebf644f) differs from 7e95cba only
in how its three tables are declared and in two loops written as generate
blocks, so that Icarus reads it; sign-off's rtl check compares the layout's
netlist with the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock | clk_smp 967.68 MHz (1.0334 ns), clk_ch 1.0 GHz | both applied in every mode | 09 |
| setup, SS with 5% OCV | slack >= 0 | +53.9 ps (func and capture), +551.9 ps (shift) | 09, sign-off |
| hold, SS and FF | slack >= 0 | -0.7 ps at FF on one macro pin before the ECO; +4.3 ps (func, capture) and +2.0 ps (shift) after it | 09, sign-off |
| skew per domain, controller included | <= 80 ps | clk_smp 60.3 ps (SS) and 48.4 ps (FF), clk_ch 18.4 and 16.9 ps | 09, `scripts/clock_targets.tcl` |
| insertion delay, controller included | <= 350 ps | clk_smp 324.6 ps, clk_ch 183.6 ps at SS (407.2 ps for clk_smp in run 07) | 08, 09 |
| clock-pin slew at TT | <= 60 ps | 92.1 ps on 67 of 8,596 pins: **missed** | 09, sign-off |
| SLVT share of cells | <= 35% | 4.7% | 09, `scripts/targets.tcl` |
| starting utilization | 52% | 52% at floorplan, 54.7% routed | 09 |
| outline | about 2:1, long side north | die 273.46 x 138.73 um (37,937 um2), core 269.41 x 134.46 um | 09 |
| routing layers | signals M1 to M7, M8 and M9 power | router checker and DRC clean | 09, sign-off |
| static IR drop per rail | <= 3% | 9.33% VDD, 7.64% VSS at the macros, bumps as sources: **missed** | 09, sign-off |
| capture pulses | two per controller at its period | 2 and 2, 1.034 ns and 1.000 ns apart, final netlist | 09 |
| scan | eight chains, each in one domain | 7 x clk_smp (1,063 to 1,067), 1 x clk_ch (1,097), shifted on the final netlist | 09 |
| throughput | >= 500 samples per kcycle, none lost | 505.2 (workload run, input 1% over nominal) | 09, sign-off |
| size | about 50,000 cells, 6 to 12 lanes | 67,843 synthesized cells with 6 lanes (specification section 11) | 09 |
| coverage | 90% of lines and branches | 99.87% and 99.39%, in CI | 09, CI |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, 5 failed | 09 |

## ECO

`flow/eco_hold_vt.tcl` runs on the finished database, times mission mode at
FF alone with the final parasitics (it reproduced sign-off's -0.716 ps), and
gives the last LVT buffer of each path that misses hold its RVT twin, which
needs no new wire. In run 09 it swapped one buffer; `signoff run --only
slack,clocks,electrical,equiv,routing,drc,lvs` on the result then passed
slack (63 of 63), equiv, routing, DRC and LVS, and failed clocks and
electrical as before.

## RTL freeze

The RTL is frozen at commit ebf644f (specification section 12). Later changes
of function would be ECOs on the routed database with their own sign-off
configuration.

## Open

Each item stands in `signoff/pending` with its figure.

- Static IR drop: 9.33% and 7.64% against 3%, worst at the register file
  and a history macro (first attempt).
- Clock-pin slew: the macros' clock pins load the register leaves they hang
  on.
- Four scan ports without a buffer in run 09's layout; `flow/scan.tcl` now
  buffers every scan port, not yet built to GDS.
- gatesim: the clock_controllers run checks the register port after a scan
  shift, which on the scanned netlist loads the port's flip-flops.
- The ECO stage's repair restarted detailed routing of the whole block; it
  now runs only with ECO_REPAIR=1, and hold is mended by threshold-voltage
  swaps after the finishing stage.
- Run 09's layout comes from commit 7e95cba's RTL; no layout of the frozen
  RTL has been built yet.
- 68,178 cells against about 50,000 planned, with the fewest lanes allowed.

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
