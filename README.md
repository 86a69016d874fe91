# Gismondine-CR

Gismondine-CR is the carrier-recovery and frame-sync partition of a 32-channel
DTMB gateway demodulator. It takes the channelizer's 32 interleaved channels at
two samples per symbol, finds each channel's PN420 or PN945 frame header,
removes its carrier offset (coarse estimate from the header's cyclic
extension, a sweep of PN-correlating lanes, then a tracking loop on the known
PN chips) and passes derotated samples with frame start, header mode and lock
to timing recovery. It is one flat ASAP7 block, `gismondine_cr`, clocked at
967.68 MHz, with twelve SRAM macros.

![placed layout](runs/placed.png)

The block is **not signed off**. This revision takes the full-size design
through synthesis, floorplan, power grid, scan insertion, placement, clock trees
and global routing; detailed routing and the whole sign-off run are the next
step. The picture shows the placed design (run 04): the eight history macros
south-west, the state RAM in the centre, the crossing buffer's register file at
the north centre and the two header-store macros on the east edge.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.
Run 04 used the RTL of commit ceb6b34 and the flow of commit bf5b53e; runs 06
and 07 reran its clock-tree step with the clock-root balance, root buffer and
cluster settings now in `flow/`.
Since then the scan_clk feed buffers were renamed (run 05), so the next build
reruns from global placement.

| target | specification | measured | run |
|---|---|---|---|
| clock | clk_smp 967.68 MHz (1.0334 ns), clk_ch 1.0 GHz | both applied in every run | 04 |
| setup, SS with OCV | slack >= 0 | +74.4 ps after clock trees (func and capture), +18.1 ps after global route (flow constraints) | 04 |
| hold, SS and FF | slack >= 0 | +15.0 ps (FF) and +32.3 ps (SS) after global route (flow constraints) | 04 |
| skew per domain, controller included | <= 80 ps | clk_smp 60.2 ps (SS) and 47.8 ps (FF), clk_ch 16.9 and 23.3 ps, at the clock-tree stage (122.1 ps in run 04) | 07 |
| insertion delay, controller included | <= 350 ps | clk_ch 245.2 ps; clk_smp 407.2 ps at SS (572.2 in run 04): **missed** | 07 |
| SLVT share of cells | <= 35% | 5.8% placed (11.2% synthesized) | 04, `scripts/targets.tcl` |
| starting utilization | 52% | 52% at floorplan, 53.4% placed | 04 |
| outline | about 2:1, long side north | core 268.65 x 134.19 um (2.00:1) | 04 |
| routing layers | signals M1 to M7, M8 and M9 power | global route uses M2 to M7, no overflow | 04 |
| static IR drop per rail | <= 3% | not measured yet | |
| capture pulses | two per controller at its period | 2 and 2, 1.034 ns and 1.000 ns apart | 03 |
| scan | eight chains, each in one domain | 7 x clk_smp (1,068 to 1,072), 1 x clk_ch (1,097) | 02 |
| throughput | >= 500 samples per kcycle, none lost | 505.2 (workload run, input 1% over nominal) | bench, 3c98eb7 |
| size | about 50,000 cells, 6 to 12 lanes | 66,519 cells with 6 lanes (specification section 11) | 00, 04 |
| sign-off | SIGNOFF PASS at every level | not run on a routed database; size, structure, crossings and equiv pass before routing | 05 |

The bench figure comes from `signoff run signoff/gismondine_cr.toml --only
lock,design,bench,coverage,mutants` on commit 3c98eb7: 11 runs pass in 32 s,
coverage 99.9% of lines and 99.6% of branches, mutants 27 of 30 and 18 of 20 in
control logic.

## Status

Closed in this revision:

- Specification, interface specification and design review (`doc/`), with
  every review finding covered by a run.
- Bit-exact reference model with its own tests, and seven generated cases.
- Full RTL with six lanes; the testbench passes all eleven runs, coverage
  and mutants on the RTL; Icarus four-state run, crossing-skew run.
- Constraints for func, shift and capture; `signoff run --early` passes on the
  placed database (placement, constrained, exceptions, sdc).
- Floorplan, pins, power grid, scan insertion and stitching, placement and
  clock trees, with setup and hold met at both corners up to global route.
- Scan shift and capture-pulse simulations of the placed netlist, each seen to
  fail on a damaged copy.
- Sign-off's size, structure, crossings and equivalence checks pass on the
  globally routed netlist (run 05).
- Detailed routing was reducing its violations (17,219, 1,909 and 1,181 after
  its first three iterations, run 04) when it was stopped for time.

Open, each listed in `signoff/pending`:

- clk_smp insertion delay: 407.2 ps at SS against 350 ps after two attempts
  (runs 06 and 07); skew meets 80 ps at the clock-tree stage, to be confirmed
  after routing.
- Detailed routing, GDS and the whole sign-off run (`make signoff`), including
  gate-level simulation, equivalence, DRC, LVS, power and IR drop.
- Cell count 66,519 against the planned 50,000 with the fewest lanes allowed.
- Sign-off's rtl check fails on the globally routed netlist (742 of 8,768
  registers differ, many unmatched); not yet diagnosed (run 05).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts with its asap7 platform, Verilator, Icarus
Verilog, KLayout's Python module, GNU make and Python 3 with NumPy and pytest
(pytest is installed from PyPI by `.ci/run`).

## Use

| command | what it does |
|---|---|
| `make test` | CI: model tests, sign-off of lock, design, bench and mutants, flow through global placement, early sign-off, floorplan and scan checks, own checks |
| `make place` | synthesis, floorplan, grid, scan, placement into `build/gismondine_cr/` |
| `make cts route final` | clock trees, routing, GDS |
| `make signoff` | every stage from a clean checkout, then `signoff run` and the project's own checks |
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
| `flow/` | flow settings and scripts: floorplan, pins, grid, scan, clocks |
| `scripts/` | own checks, table generators, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |
