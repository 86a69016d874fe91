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
through synthesis, floorplan, power grid, scan insertion, placement and clock
trees; routing and the whole sign-off run are the next step.

## Targets and measured results

Each figure names the run that made it; the runs are recorded under `runs/`.

FIGURES_TABLE

## Status

CLOSED_OPEN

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
