# Whydah-XCQ engine

Whydah-XCQ is an exchange-correlation quadrature engine for a density-functional
accelerator: for each batch of grid points it evaluates a 32-function basis
block and its gradients, contracts it with the density matrix, evaluates a
firmware-loaded GGA functional, and accumulates the potential block and the
batch energy, bit-exact in IEEE binary32. It is one flat ASAP7 hard macro,
`xcq_engine`, with two 256-bit streams on an 850 MHz compute clock and an
AHB-Lite slave on a 400 MHz fabric clock.

![Routed layout of xcq_engine](doc/layout.png)

**Status: not signed off.** The table gives each target, the figure measured
for it and the run that measured it. Open items stand in `signoff/pending`.

Figures come from sign-off runs named in the last column: **full2**, the
whole sign-off on the layout of the scripts at commit `1de15b8` (the power
grid before `d604fbc`); **quick**, **ir** and **gatesim**, runs of some checks
alone on the layout of commit `b8259d1` (this grid and the testbench's
power-up rule); **flow**, the layout flow's own reports at `b8259d1`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns (850 MHz) | setup slack +54 ps at SS, func | full2 |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 items, electrical 13 of 13 pass; flow +32.3 ps setup at SS | quick, flow |
| Hold at FF | ≥ 0 | +5.0 ps (full2), flow +5.3 ps | full2, flow |
| Static IR drop, each rail | ≤ 2% | 1.13% VDD, 1.06% VSS | ir |
| Throughput | ≤ 2310 lane-cycles a point | 2304 (1152 cycles, 2 lanes) | full2 |
| Lanes | 2 to 4 | 2 | full2 |
| Planned size | 100,000 cells | 98,992 synthesized, 121,127 placed | full2 |
| Outline (RTL freeze) | 46,880 um² | 271.296 x 172.800 um, 65.1% utilization | full2 |
| Top signal layer | M7, one M7 track in three empty | 0 nets above M7 | full2 |
| Power, workload at TT | (no limit) | 74.9 mW, of which memories 45.2 mW by their Liberty | full2 |
| DRC | no error beyond a stock block's | 0 (63,400 markers in 12 stock rules) | full2 |
| LVS, equivalence, RTL match | pass | pass | full2 |
| Crossings, structure | pass | 7 of 7 each | full2, quick |
| Gate-level simulations | all runs | 20 of 20 | gatesim |
| Coverage | sign-off's bars | 96.7% lines, 96.9% branches | full2 |
| Mutants | sign-off's bars | 93.3% (28 of 30), control 90% (18 of 20) | full2 |
| Own clock check, `clk` skew at SS | ≤ 35.3 ps | 30.6 ps (FF 27.0 ps) | `make check-clocks` at `4e4929a` |

Closed: the testbench, coverage and mutants, synthesis at two lanes, the
floorplan, scan, clock trees, routing with 0 overflow and 0 router markers,
the routed ECO, GDS, and every sign-off check of the whole run full2 except
gatesim and ir, both since fixed.

Open (listed in `signoff/pending`): no whole sign-off run has yet ended on
the layout of the current scripts, so `runs/signoff.csv` (`--record`) is not
written. The project's own bound on `clk` skew over all registers at SS is
met since the routed ECO's skew repair (commit `4e4929a`, run record
`runs/06_routed_clock_skew.rst`). Known weaknesses:
the interval tables of the kernel are coarse, as the specification notes; the
RTL reads past the end of some arrays whose size is not a power of two (x in
the equivalence reference); a stream partner must ignore the first four `clk`
edges after power-up (interface, Resets).


## Running

The test command, which CI runs, is

    make ci

(a clean clone at commit `4e4929a` passed it in 15 min 33 s, beside a sign-off run: `ci: 3 passed, 0 failed`)

It runs the reference model's tests, the unit tests, sign-off's function checks
(`signoff run signoff/xcq_engine.toml --only lock,design,bench,coverage,mutants`),
the flow through global placement with scan stitching, the floorplan and scan
checks, equivalence of the placed netlist with the RTL, sign-off's early checks
on the placed design, the scan shift and unknown-value simulations, and the
bit-slice and Vt checks on the placed database.

`make signoff` rebuilds the design from this checkout to GDS and runs the whole
sign-off; `make check-layout` runs the project's own layout checks on it. Other targets: `make bench` (the ten
testbench runs), `make bench-lanes` (the same at 2, 3 and 4 lanes),
`make synth`, `make place`, `make route`, `make final`, `make gds`,
`make views`, `make picture`.

Required tools: the `signoff` command (the project's sign-off, version 1.6d here), and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, Yosys and
KLayout. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Python 3 with `mpmath` runs the model.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification notes, layout picture |
| `rtl/` | SystemVerilog of the engine, one module per file (`rtl/files.f`) |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tb/` | the top-level testbench |
| `tests/` | unit tests, own checks, cases (`tests/cases/`) |
| `sim/models/` | simulation models of the memories and the clock-gate cell |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout scripts by stage |
| `tools/` | tool calls, synthesis script, tool versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table (`runs.csv`) and run records |
