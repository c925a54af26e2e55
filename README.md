# Whydah-XCQ engine

Whydah-XCQ is an exchange-correlation quadrature engine for a density-functional
accelerator: for each batch of grid points it evaluates a 32-function basis
block and its gradients, contracts it with the density matrix, evaluates a
firmware-loaded GGA functional, and accumulates the potential block and the
batch energy, bit-exact in IEEE binary32. It is one flat ASAP7 hard macro,
`xcq_engine`, with two 256-bit streams on an 850 MHz compute clock and an
AHB-Lite slave on a 400 MHz fabric clock.

![Placement of xcq_engine, cells coloured by unit](doc/floorplan_units.png)

The picture shows the final placement of the layout at commit `4e4929a`,
with every standard cell coloured by its unit and the nine memories outlined
(`make picture-units`). Data enters at the west edge and leaves at the east.

**Status: signed off.** The whole sign-off run **full5** ended `SIGNOFF PASS
xcq_engine: 28 passed` (not applicable: frozen, antenna, rebuilt, levels,
faults, record). The table gives each target, the figure measured for it and
the run that measured it. Open items stand in `signoff/pending`.

Figures come from **full5**, the whole sign-off (`signoff run
signoff/xcq_engine.toml -j 6 --record`) on the layout of the scripts at commit
`4e4929a` (run records `runs/07_signoff_whole_run.rst` and `runs/signoff.csv`;
the later script change `6aba0e8` rebuilds a byte-identical layout),
from **flow**, the layout flow's own reports of that build, and from
**own**, the project's own checks on its final database (`make check-final`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns (850 MHz) | setup slack +49.9 ps at SS, func (flow +37.9 ps) | full5, flow |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 items, electrical 13 of 13, corners 11 of 11 | full5 |
| Hold at FF | ≥ 0 | +3.8 ps (hwdata[14] to the bus bridge), flow +5.3 ps | full5, flow |
| Static IR drop, each rail, fed at the M9 pins | ≤ 2% | 1.13% VDD, 1.06% VSS | full5 |
| Throughput | ≤ 2310 lane-cycles a point | 2304 (1152 cycles, 2 lanes) | full5 |
| Lanes | 2 to 4 | 2 | full5 |
| Planned size | 100,000 cells | 98,992 synthesized (98,836 without buffers and ties), 125,594 routed | full5, flow |
| Outline (RTL freeze) | 46,880 um² | 271.296 x 172.800 um, 65.4% utilization after routing | full5, own |
| Top signal layer | M7, one M7 track in three empty | 0 nets above M7, 0 routed shapes on reserved tracks | full5, own |
| Power, workload at TT | (no limit) | 75.2 mW, memories by their Liberty | full5 |
| DRC | no error beyond a stock block's | 0 on the 101 of 504 windows that the run drew (82,102 markers in 12 stock rules) | full5 |
| LVS, equivalence, RTL match | pass | pass | full5 |
| Crossings, structure | pass | 7 of 7 each | full5 |
| Gate-level simulations | all runs | 20 of 20 | full5 |
| Coverage | 90% lines and branches | 96.7% lines, 96.9% branches | full5 |
| Mutants | 85%, control 70% | 93.3% (28 of 30), control 90% (18 of 20) | full5 |
| `clk` skew over all registers | ≤ 35.3 ps | 30.6 ps at SS, 27.0 ps at FF | own |
| SLVT share | ≤ 25% of cells | 1.98% | own |
| Scan shift, 16 chains | every bit | pass, chains of 2246 to 2247 flops | own |
| Control outputs after reset, four-state | known | known in every sample | own |

Closed: the testbench, coverage and mutants, synthesis at two lanes, the
floorplan, scan, clock trees with the routed skew repair, routing with no
overflow and 0 router markers, the routed ECO, GDS and hand-off views, the
project's own checks, and the RTL freeze (commit `d58eea3`, declared with its
outline in the specification, Floorplan).

Open: nothing is listed in `signoff/pending`. Known weaknesses: the interval tables of the kernel are coarse, as the
specification notes; the RTL reads past the end of some arrays whose size is
not a power of two (x in the equivalence reference); a stream partner must
ignore the first four `clk` edges after power-up (interface, Resets); hold at
FF has 3.8 ps of slack on the AHB write-data inputs, and a top that adds flat
timing should leave that margin in view.

## Running

The test command, which CI runs, is

    make ci

(a clean clone at commit `84fb174` passed it in 14 min 23 s: `ci: 3 passed, 0 failed`)

It runs the reference model's tests, the unit tests, sign-off's function checks
(`signoff run signoff/xcq_engine.toml --only lock,design,bench,coverage,mutants`),
the flow through global placement with scan stitching, the floorplan and scan
checks, equivalence of the placed netlist with the RTL, sign-off's early checks
on the placed design, the scan shift and unknown-value simulations, and the
bit-slice and Vt checks on the placed database.

`make signoff` rebuilds the design from this checkout to GDS, runs the whole
sign-off and then the project's own checks on the final database (`make
check-final`: floorplan, grid, M7 track and scan targets, bit slices, Vt mix,
clock skew and insertion delay, the scan shift through all 16 chains and the
four-state simulation of the final netlist); it fails if any of them fails.
A whole sign-off run takes about 1 h 40 min with `-j 6` and needs most of a
48 GB machine: run nothing large beside it. Other targets: `make bench` (the ten
testbench runs), `make bench-lanes` (the same at 2, 3 and 4 lanes),
`make synth`, `make place`, `make route`, `make final`, `make gds`,
`make views`, `make picture`, `make picture-units`.

Release. `make release` builds a release from a checkout without local
changes. It removes the build folder, rebuilds every result from synthesis to
GDS and the hand-off views, runs the sign-off with the release bars (`signoff
run signoff/xcq_engine.toml --release`, which fails while any item is still
open) and then `make check-final`, and fails if either fails. `THREADS` and
`SIGNOFF_JOBS` work as for `make signoff`. The sign-off part alone ran for
113 minutes in the whole run full5, on top of the layout build, so the machine
should be left to it. `make -n release` prints the steps in order without
running them. No release run has been made yet.

Required tools: the `signoff` command (the project's sign-off, version 1.6d here), and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, Yosys and
KLayout. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Python 3 with `mpmath` runs the model.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification notes, layout pictures |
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
