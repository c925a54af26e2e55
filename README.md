# Whydah-XCQ engine

Whydah-XCQ is an exchange-correlation quadrature engine for a density-functional
accelerator: for each batch of grid points it evaluates a 32-function basis
block and its gradients, contracts it with the density matrix, evaluates a
firmware-loaded GGA functional, and accumulates the potential block and the
batch energy, bit-exact in IEEE binary32. It is one flat ASAP7 hard macro,
`xcq_engine`, with two 256-bit streams on an 850 MHz compute clock and an
AHB-Lite slave on a 400 MHz fabric clock.

![Placement of xcq_engine, cells coloured by unit](doc/floorplan_units.png)

The picture shows the final placement of the layout of the scripts at commit
`3af7e07` (the release layout), with every standard cell coloured by its unit
and the nine memories outlined (`make picture-units`). Data enters at the west
edge and leaves at the east.

**Status: release 1.1 is commit `b60f48b`, signed off by its release run
release4 (`SIGNOFF PASS xcq_engine_clamp: 32 passed; not applicable: antenna,
levels`, run record `runs/18_release_1_1.rst`).** Release 1.1 adds two clamp
flags to each batch energy packet (header word 3, beat bits 97:96) and sets
`CAPABILITY` bit 8 (interface, Output stream). It is an ECO on release 1.0's
final database: release 1.0's RTL and layout scripts stay as they are, and the
RTL, model, testbench and case changes stand as one patch,
`eco/clamp_flags.patch`, which make applies to a copy. `make release` in a
clean clone of `b60f48b` rebuilt release 1.0 (its final DEF has release 1.0's
SHA-256, `make check-start`), made the ECO (`flow/eco_clamp.tcl`, plan by
`flow/eco_cones.py`), ran `signoff run signoff/xcq_engine_clamp.toml
--release` and the project's own checks on the ECO's database (`make
eco-checks`), and ended with status 0 after 1 h 12 min. The ECO added 200
cells, removed 9 and moved none; its abstract equals release 1.0's
(integration notes, Release 1.1).

![New cells of the release 1.1 ECO on release 1.0's placement](doc/eco_clamp_cells.png)

The second picture shows the ECO's 200 new cells, drawn enlarged by kind over
release 1.0's placement (`make picture-eco`, from the working build's final
DEFs, which have the same SHA-256 as release4's). Most of the flag logic and the buffers that take its loads off start
nets lie at the kernel's northern edge (compare the first picture), the flag
registers lie further east, and the cells at the east edge serve the output
queue. The scan-link buffers stand beside the drivers of the long links.

Release 1.0 is commit `da37c30`: its release run release3 ended `SIGNOFF PASS
xcq_engine: 31 passed; not applicable: frozen, antenna, levels` with every own
check (run record `runs/15_release_1_0.rst`), and `make signoff-1.0` still runs
its sign-off.

Later commits change scripts and documents only: the ECO rebuilt from them has
the same final DEF (run record 18, Script changes after the runs).

The table gives each target, the figure measured for it in release 1.1 and the
run that measured it: **release4** (the release run at `b60f48b`), **eco**,
the ECO stage's own report of that layout, **own**, the project's own checks on
the ECO's final database in release4 (`make eco-checks`), **record14**, the
recorded whole run of the same layout at `2d4cc6c`, whose bench adds the run
`wrap`, and the **model test** of the kernel table (run record
`runs/10_kernel_bands.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns (850 MHz) | setup slack +45.8 ps at SS, func (eco +32.0 ps; the ECO's own paths +62.9 ps) | release4, eco |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 items, corners 11 of 11; electrical 13 of 13 (worst slew 0.251 ns at SS, limit 0.32 ns) | release4 |
| Hold at FF | ≥ 0 | +6.9 ps (eco +7.5 ps; the ECO's own paths +13.0 ps) | release4, eco |
| Static IR drop, each rail, fed at the M9 pins | ≤ 2% | 1.13% (7.94 mV, worst rail) | release4 |
| Throughput | ≤ 2310 lane-cycles a point | 2304 (1152 cycles, 2 lanes) | release4 |
| Planned size | 100,000 cells | 99,398 synthesized (99,250 logic), 124,883 routed | release4 |
| ECO size (release 1.1's own targets) | added ≤ 210, removed ≤ 9, moved 0, rerouted nets ≤ 430 | 200 added, 9 removed, 0 moved, 411 nets rerouted | release4 |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | 7 of 7 items, the 9 swept gates and 4 new flops as listed exceptions | release4 |
| Outline (frozen at the RTL freeze) | 46,880 um² | 271.296 x 172.800 um, 65.6% utilization after routing | own |
| Pins | fixed plan | 643 of 643 ports at their planned places | own |
| Top signal layer | M7, one M7 track in three empty | 0 routed shapes on reserved tracks; the abstract equals release 1.0's | own |
| Power, workload at TT | (no limit) | 74.7 mW sign-off total; 41.4 mW to budget (below) | release4 |
| DRC | no error beyond a stock block's | 0 beyond the stock rules (84,156 stock markers on the run's draw of 101 windows) | release4 |
| LVS, equivalence, RTL match | pass | pass (lvs 7 of 7, equiv 6 of 6, rtl 6 of 6) | release4 |
| Crossings, structure | pass | crossings 7 of 7, structure 7 of 7 | release4 |
| Gate-level simulations | all runs | 24 of 24 | release4 |
| Coverage | 90% lines and branches | 98.7% lines, 98.2% branches (98.8% and 98.4% with `wrap`, record14) | release4 |
| Mutants | 85%, control 70% | 93.3% (28 of 30), control 90% (18 of 20); 96.7% with `wrap` (record14) | release4 |
| Own checks as faults | each fails its check | 7 of 7 caught on the ECO's database | release4 |
| `clk` insertion delay | ≤ 352.8 ps | 321.0 ps at SS, 187.9 ps at FF | own |
| `clk` skew over all registers | ≤ 35.3 ps | 32.1 ps at SS, 20.8 ps at FF | own |
| SLVT share | ≤ 25% of cells | 1.48% | own |
| Scan shift, 16 chains | every bit | pass, 16 chains of 2264 flops | own |
| Control outputs after reset, four-state | known | known in every sample | own |
| Kernel fit, PBE exchange, ρ 1e-6 to 640, s 0.1 to 5 | ε 2.5e-5, vρ 3.0e-5, vσ 5.0e-4 | 2.0e-5, 2.4e-5, 4.7e-4 | model test |

Power. The sign-off's power figure counts every memory twice: once by its own
Liberty view (a placeholder model) and once by the specification's figure for
each instance, which it adds on top. A chip should budget the logic, the clock
tree and the memories at the specification's figures:

| Part, workload at TT | Release 1.0 (release3) | Release 1.1 (release4) |
|---|---|---|
| Registers | 14.2 mW | 14.2 mW |
| Combinational logic | 9.5 mW | 9.5 mW |
| Clock tree (buffers and clock gates) | 5.8 mW | 5.8 mW |
| Memories at the specification's figures | 11.9 mW | 11.9 mW |
| **Budget for the chip** | **41.4 mW** | **41.4 mW** |
| Memories' Liberty views, counted again | 33.3 mW | 33.3 mW |
| Sign-off total | 74.7 mW | 74.7 mW |

The static drop was computed at the sign-off total, so the figures above are
conservative (integration notes, Power).

Closed in release 1.1: the clamp flags with their testbench run `clamp` and
the design review's rows E1 to E5; the equivalence reference's two unknowns,
which are traced and cannot reach a register, so the equivalence now runs with
them free (verification notes, Equivalence); the ECO with the frozen table
against release 1.0 and its own targets; the slew misses of record13 on the
new flops' scan links, mended by a buffer beside the driver of each link
longer than 40 um (run record `runs/18_release_1_1.rst`); the release run; the
release 1.1 views in `views/release_1_1/`, beside release 1.0's, with their
changes against release 1.0's measured point by point (integration notes,
Release 1.1); the power split of the hand-off; flag checks in the patched
kernel and egress unit benches; the bench's time, which is under the 40 s that
the sign-off advises (32.5 s for the thirteen runs with `wrap` in record14,
22.7 s for the twelve of `design.json` in release4). Closed before: release 1.0 and everything
listed for it in its run records. `signoff/pending` is empty.

Open: nothing of release 1.1's sign-off. Not checked: the DRC windows that no
draw took (203 of 504 for release 1.0; release 1.1's release run drew 101 of
its own, and the other windows were not checked on release 1.1). The goal on
rerouted nets was raised from 410 to 430 after the scan-link fix, with its
derivation in `signoff/xcq_engine_clamp.toml`.

Known weaknesses: the kernel table fits an exchange functional closely but a
correlation functional's gradient correction only coarsely (about 9% to 28%
in ε, up to 57% in vσ; specification, The kernel table); the counter-wrap run
is an extra bench run, so a release does not count it and the counter's
bit-14 mutant survives there; a stream partner must ignore the first four
`clk` edges after power-up (interface, Resets); hold at FF has +6.9 ps of
slack, and a top that adds flat timing should leave that margin in view; two
engines stacked north to south need a 2.16 um channel, because their M5 pins
meet at the shared edge; the patched kernel and egress
unit benches (`make units-eco`) check each batch's flags against the model on
batches built for every flag condition and the flags' place in bits 97:96 of
their own packet under held `out_ready`, but neither resets the engine in
mid-batch, so only the top-level run `clamp` covers the flags' clearing by
`rst_n`; the ECO copies 140 gates, where a hand-made patch that reused the
kernel's issue logic would need fewer, since the planner reuses only start
nets that it can prove equal; the four scan-link buffers sit beside their
drivers, so each still drives a wire of up to 130 um.

## Running

The test command, which CI runs, is

    make ci

(a clean clone of `718c3e7`, run by `.ci/run` with an empty HOME and nothing beside it, passed `make ci` in 13 min 6 s: `ci: 4 passed, 0 failed`; `dcc6af6` took 13 min 13 s, run record `runs/18_release_1_1.rst`)

It runs the reference model's tests, the unit tests, the patched copy's kernel
and egress unit benches with their twelve bad cases (`make units-eco`, `make
units-eco-cases`), the ECO planner's bad case, sign-off's function checks of
release 1.0 (`signoff run signoff/xcq_engine.toml --only
lock,design,bench,coverage,mutants`), the lock, design and bench checks of
release 1.1 on the patched copy (`signoff run signoff/xcq_engine_clamp.toml
--only lock,design,bench`), the flow through
global placement with scan stitching, the floorplan and scan checks,
equivalence of the placed netlist with the RTL, sign-off's early checks on the
placed design, the scan shift and unknown-value simulations, and the bit-slice
and Vt checks on the placed database. Release 1.1's coverage and mutants take
as long as release 1.0's and do not fit beside them, so they run in `make
signoff`.

`make signoff` rebuilds release 1.0 from this checkout to its final database,
GDS and views, checks its final DEF against release 1.0's SHA-256 (`make
check-start`, and shows a wrong sum refused, `make check-start-cases`), applies the patch to a copy and synthesizes it (`make
eco-synth`), plans and lays out the ECO on release 1.0's final database (`make
eco-layout`, `make eco-gds`, `make eco-views`), runs the ECO's whole sign-off
and then the project's own checks on the ECO's database (`make eco-checks`:
floorplan, outline, memory and pin places, grid, M7 track and scan targets,
bit slices, Vt mix, clock skew and insertion delay, the abstract, the timing
views' port arcs, the scan shift through all 16 chains and the four-state
simulation of the final netlist); it fails if any of them fails. `make
signoff-1.0` does the same for release 1.0 alone. A whole sign-off run with its
own checks took 1 h 15 min with `-j 6` (record14, 2 h 24 min for record13 on
a busier machine); release4, which rebuilt everything first, took 1 h 12 min. A run needs most of a 48 GB
machine: run nothing beside it (a CI run beside one had it killed for want of
memory, run record 16). After a layout change, run it once as `make signoff
SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.

To change release 1.1's sources, run `make eco-sources`, edit the copy in
`build/eco_clamp/src`, and write the patch again with `make eco-patch`.
Other targets: `make bench` (the testbench runs of release 1.0 and the extra
run `wrap`), `make bench-lanes`, `make synth`, `make place`, `make route`,
`make final`, `make gds`, `make views`, `make views-commit`, `make check-lef`,
`make check-views`, `make top-trial`, `make picture`, `make picture-units`,
`make eco-plan`, `make check-start-cases`, `make compare-views` (release 1.1's
timing views against release 1.0's, point by point, in `build/eco_clamp/view_compare`),
`make picture-eco`, `make units-eco`.

Release. `make release` builds a release from a checkout without local
changes. It removes the build folders, rebuilds release 1.0 and the ECO and
their views, runs the ECO's sign-off with the release bars (`signoff run
signoff/xcq_engine_clamp.toml --release`, which fails while any item is still
open) and then `make eco-checks`, and fails if either fails. `THREADS` and
`SIGNOFF_JOBS` work as for `make signoff`. The sign-off compares a release's
figures with `runs/signoff.csv` and refuses `--record` at a release, so a
changed layout needs its recorded whole run first. The sign-off's lock check
looks for the customer's locked limits beside the checkout's folder and is not
applicable where none are found, so a release is cloned where they are.
Release 1.0 is release3 at `da37c30` (run record 15), and release 1.1 is
release4 at `b60f48b` (run record 18).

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
| `flow/` | layout scripts by stage, the ECO planner and the ECO stage |
| `tools/` | tool calls, synthesis script, tool versions |
| `signoff/` | sign-off configurations of release 1.0 and 1.1, locked limits, pending items |
| `eco/` | release 1.1's patch of the sources, its make rules, release 1.0's final DEF checksum |
| `views/` | hand-off abstract and timing views of release 1.0, and of release 1.1 in `views/release_1_1/` |
| `runs/` | run table (`runs.csv`) and run records |
