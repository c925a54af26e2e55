# Whydah-XCQ engine

Whydah-XCQ is an exchange-correlation quadrature engine for a density-functional
accelerator: for each batch of grid points it evaluates a 32-function basis
block and its gradients, contracts it with the density matrix, evaluates a
firmware-loaded GGA functional, and accumulates the potential block and the
batch energy, bit-exact in IEEE binary32, with two clamp flags on each batch
energy packet. It is one flat ASAP7 hard macro, `xcq_engine`, with two 256-bit
streams on a 1.0 GHz compute clock and an AHB-Lite slave on a 400 MHz fabric
clock.

![Placement of xcq_engine, cells coloured by unit](doc/floorplan_units.png)

The picture shows the final placement of release 2.0's layout (the scripts at
`25df0d4`), every standard cell coloured by its unit and the nine memories
outlined (`make picture-units`). Data enters at the west edge and leaves at
the east. [doc/layout.png](doc/layout.png) shows the routed M4 and M5 wiring
of release 2.0's GDS from the release run release5, with the memories
outlined (`make picture`).

**Status: release 2.0, the 1.0 GHz speed grade, is commit `7e7ae71`, signed
off by its release run release5: `make release` in a clean clone ended
`SIGNOFF PASS xcq_engine_1ghz: 31 passed; not applicable: frozen, antenna,
levels`, and every own check passed on its final database (run record
`runs/23_release_2_0.rst`). The whole run record_1ghz at `25df0d4`, which
recorded the figures that a release is held to, built the same final DEF
(run record `runs/22_signoff_release_2_0.rst`).**
Release 2.0 is release 1.1's engine and function, closed with `clk` at
1.000 ns as a drop-in part for release 1.1: the outline, pins and their order,
memories, M7 reservation, M8/M9 grid, scan chains, bit slices and the stream
registers' mean `clk` latency stay, and the abstract is equal to release
1.1's byte for byte.

The table gives each target of the 1.0 GHz limits and the own targets, the
figure of the release run **release5** (sign-off) or of **own**, the
project's checks on its final database in the same run, and the model test of
the kernel table (run record `runs/10_kernel_bands.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.000 ns (1.0 GHz), setup uncertainty 30 ps | setup slack +48.2 ps at SS, func | release5 |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 items, corners 11 of 11, electrical 13 of 13 | release5 |
| Hold at FF, every mode | ≥ 0 (repair aims at 10 ps) | +8.8 ps | release5 |
| Crossings and `rst_n` bounds | ≤ 1.0 ns | 1.0 ns; sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | release5 |
| Port budgets | 530 ps in, 590 ps out, 1.0 ns on AHB-Lite | met within slack above; `in_ready` and `out_valid` from registers of their own | release5 |
| Static IR drop, each rail, fed at the M9 pins | ≤ 2% | 1.31% (9.17 mV, worst rail) | release5 |
| Throughput | ≤ 2310 lane-cycles a point | 2304 (1152 cycles, 2 lanes) | release5 |
| Planned size | 100,000 cells | 100,259 synthesized (the sign-off's count), 133,357 placed | release5 |
| Outline | 46,880 um² | 271.296 x 172.800 um, 67.1% utilization after routing | own |
| Memories and pins | release 1.1's places | 9 of 9 memories, 643 of 643 ports at their places | own |
| Top signal layer | M7, one M7 track in three empty | 0 routed shapes on the 1413 reserved tracks; abstract equal to release 1.1's byte for byte | own |
| `clk` insertion delay | ≤ 352.8 ps | 292.8 to 319.6 ps at SS, 174.3 to 193.2 ps at FF | own |
| `clk` skew over all registers | ≤ 35.3 ps | 26.8 ps at SS, 18.9 ps at FF | own |
| Stream registers' mean `clk` latency | within 10 ps of release 1.1's | input -2.7 ps, output +2.8 ps at SS; +0.7 and +7.2 ps at FF | own |
| SLVT share | ≤ 25% (plan: about 20%) | 12.54% | own |
| Bit slices | within 1.5 um, in bit order | 0 registers off their slots, 0 bits out of order | own |
| Scan shift, 16 chains | every bit | pass, chains of 2264 to 2265 flops | own |
| Control outputs after reset, four-state | known | known in every sample | own |
| Power, workload at TT | (no limit) | 85.7 mW sign-off total; 46.8 mW to budget (integration notes, Power) | release5 |
| DRC | no error beyond a stock block's | 0 beyond the stock rules (82,598 stock markers on 101 windows); 0 in fifteen more draws, 427 of 504 windows in all (run record 23) | release5 |
| LVS, equivalence, RTL match | pass | lvs 7 of 7, equiv 6 of 6, rtl 6 of 6 | release5 |
| Gate-level simulations | all runs | 24 of 24 | release5 |
| Coverage | 90% lines and branches | 98.7% lines, 98.2% branches | release5 |
| Mutants | 85%, control 70% | 93.3%, control 90% (96.7% with the extra run `wrap`, record_1ghz) | release5 |
| Own checks as faults | each fails its check | 7 of 7 | release5 |
| Kernel fit, PBE exchange | ε 2.5e-5, vρ 3.0e-5, vσ 5.0e-4 | 2.0e-5, 2.4e-5, 4.7e-4 | model test |

850 MHz part. The same layout timed under the 850 MHz constraints and limits
(`make signoff-850`, the sign-off's timing group of `signoff/xcq_engine.toml`)
in the release clone after release5: `SIGNOFF PARTIAL xcq_engine: 8 passed`
(the timing group only: slack 36 of 36, corners, electrical, clocks, sdc,
constrained, exceptions, parasitics), setup slack +224.2 ps at SS and hold
+8.8 ps at FF with `clk` at 1.176 ns (run release5_850, run record
`runs/23_release_2_0.rst`; the same figures as run signoff_850 on the working
build, run record `runs/22_signoff_release_2_0.rst`).

What changed from release 1.1: the clamp flags are part of the sources (the
patch is folded in); the constraints take the period from `CLK_PERIOD` (1000
ps, or 1176 ps for the 850 MHz part) with the crossing and `rst_n` bounds
following it; `in_ready` and `out_valid` come from registers of their own;
the scan ports are timed on `clk` alone in the functional mode, without a
setup check from `scan_in` into `clk` flops (the reason stands in
`constraints/func.sdc`); the clock trees are built without regard to the data
paths; the routed ECO stage brings the stream registers' `clk` latency to
release 1.1's; hold repair aims at 10 ps; flops stay LVT. The runs that
decided these are run records 19 to 22.

Closed: the fold of release 1.1 (run record 19, with the lock check of each
release commit beside its own locked files); the 1.0 GHz constraints and
targets; closure at 1.0 GHz (trial, six further runs, run records 20 and 21);
the whole sign-off with `--record` and every own check (run record 22); the
release run release5 of `7e7ae71` from a clean clone, SIGNOFF PASS with every
own check, and the 850 MHz timing run of its database (run record 23); the
views, with the abstract equal to release 1.1's and the timing views compared
point by point (integration notes); the power split; sixteen DRC draws on
release 2.0's GDS, none with a marker beyond the stock rules.
`signoff/pending` is empty.

Open: the DRC windows that no draw took: 77 of 504 after sixteen draws
(`make drc-cover`), 52 of them at least half over a memory, which the deck
sees as a black box, 7 partly, and 18 over logic alone (run record 23).

Known weaknesses: the kernel table fits an exchange functional closely but a
correlation functional's gradient correction only coarsely (specification,
The kernel table); the counter-wrap run is an extra bench run, so a release
does not count it and the counter's bit-14 mutant survives there; a stream
partner must ignore the first four `clk` edges after power-up (interface,
Resets); the output stream registers stand north and south of the potential
bank columns, up to about 70 um from their pins, and some `out_data`
clock-to-output delays are up to 70.7 ps longer than release 1.1's (within the
budget); the `hclk` latency fell by 21.6 ps at SS, which no target holds;
setup from `scan_in` is not timed in the functional mode; two engines stacked
north to south need a 2.16 um channel (the top-level trial ran on release 1.0's
abstract, which release 2.0's equals in its pins and M7 tracks); the
equivalence of the placed netlist covers the functional mode only
(`scan_en` at 0).

## Running

The test command, which CI runs, is

    make ci

(a clean clone of `e7d08db`, run by `.ci/run` with an empty HOME and
nothing beside it, passed `make ci` in 12 min 59 s: `ci: 3 passed, 0 failed`,
run record `runs/23_release_2_0.rst`)

It runs the reference model's tests, the unit tests with the twelve flag
faults (`make unit-flag-cases`), the ECO planner's bad case, the view
comparison's bad case, the DRC window script's two bad cases, sign-off's function checks at 1.0 GHz (`signoff run
signoff/xcq_engine_1ghz.toml --only lock,design,bench,coverage,mutants`), the
flow through global placement with scan stitching at 1.0 GHz, the floorplan
and scan checks, equivalence of the placed netlist with the RTL, sign-off's
early checks on the placed design, the scan shift and unknown-value
simulations, and the bit-slice and Vt checks on the placed database.

`make signoff` rebuilds the layout from this checkout to its final database,
GDS and views, runs the whole sign-off of `signoff/xcq_engine_1ghz.toml` and
then the project's own checks on the final database (`make check-final`:
floorplan, outline, memory and pin places, grid, M7 track and scan targets,
bit slices, Vt mix, clock skew, insertion and stream-register latency, the
abstract, the timing views' port arcs, the scan shift through all 16 chains
and the four-state simulation of the final netlist); it fails if any of them
fails. A whole run with its own checks took 1 h 16 min with `-j 5`
(record_1ghz). A run needs most of a 48 GB machine: run nothing large beside
it. After a layout change, run it once as `make signoff
SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make signoff-850`
times the same layout under the 850 MHz constraints and limits, in its own
output folder.

Other targets: `make bench`, `make bench-lanes`, `make synth`, `make place`,
`make route`, `make final`, `make slack-profile PROFILE_STAGE=7_scan`, `make
gds`, `make views`, `make views-commit`, `make check-lef`, `make check-views`,
`make compare-views` (the timing views against release 1.1's), `make
top-trial`, `make picture`, `make picture-units`, `make drc-cover` (the
windows that the DRC draws of `runs/drc_windows.csv` took) and `make
drc-windows-cases`.

Release. `make release` builds a release from a checkout without local
changes: it removes the build folders, rebuilds everything with the views,
runs `signoff run signoff/xcq_engine_1ghz.toml --release` (which fails while
any item is still open) and then `make check-final`. The sign-off compares a
release's figures with `runs/signoff.csv` and refuses `--record` at a
release, so a changed layout needs its recorded whole run first. The lock
check looks for the customer's locked limits beside the checkout's folder, so
a release is cloned where they are.

Release 2.0 is release5 at `7e7ae71` (run record 23): in a clean clone
beside the locked files, `make release THREADS=8 SIGNOFF_JOBS=5` took 1 h 26
min with nothing beside it.

Earlier releases. Release 1.0 is release3 at `da37c30` (run record 15) and
release 1.1 is release4 at `b60f48b` (run record 18). Each is rebuilt and
signed off from its own commit with that commit's `make release`, in a clone
that has the locked files as they stood at that release beside it, in the
place where the lock check looks for them. The lock check of both commits
passed so (run record 19).

Required tools: the `signoff` command (the project's sign-off, version 1.6d here), and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, Yosys,
KLayout and the SMT solver Z3 (`z3`, which the ECO planner calls). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`. Python 3 with `mpmath`
runs the model, and with NumPy the ECO planner.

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
| `flow/` | layout scripts by stage and the ECO planner |
| `tools/` | tool calls, synthesis script, tool versions |
| `signoff/` | sign-off configurations of release 2.0 at 1.0 GHz and at 850 MHz, their shared entries, locked limits, pending items |
| `eco/` | make rules of the ECO planner's own check |
| `views/` | hand-off abstract and timing views of release 2.0, and of release 1.1 in `views/release_1_1/` |
| `runs/` | run table (`runs.csv`) and run records |
