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

**Status: release 1.0, commit `da37c30`.** The release run **release3**
(`make release` in a clean clone of `da37c30`: a clean rebuild to GDS and the
hand-off views, then `signoff run signoff/xcq_engine.toml --release` and
`make check-final`) ended `SIGNOFF PASS xcq_engine: 31 passed; not
applicable: frozen, antenna, levels`, and every own check passed (run record
`runs/15_release_1_0.rst`). Its final DEF has the same SHA-256 as the layout
that the whole run full6 signed off and recorded (`runs/12_signoff_full6.rst`).
Open items stand in `signoff/pending`; it is empty.

The table gives each target, the figure measured for it and the run that
measured it. Figures come from **release3** (its figures equal full6's in
`runs/signoff.csv`), from **flow**, the layout flow's own reports of that
build, from **own**, the project's own checks on its final database (`make
check-final`, run by `make release`), and from the **model test** of the
kernel table (run record `runs/10_kernel_bands.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns (850 MHz) | setup slack +45.8 ps at SS, func (flow +32.0 ps) | release3, flow |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 items, electrical 13 of 13, corners 11 of 11 | release3 |
| Hold at FF | ≥ 0 | +6.9 ps (flow +7.5 ps) | release3, flow |
| Static IR drop, each rail, fed at the M9 pins | ≤ 2% | 1.13% VDD, 1.06% VSS (worst at u_points) | release3 |
| Throughput | ≤ 2310 lane-cycles a point | 2304 (1152 cycles, 2 lanes) | release3 |
| Lanes | 2 to 4 | 2 | release3 |
| Planned size | 100,000 cells | 99,571 synthesized, 124,692 routed | release3, flow |
| Outline (frozen at the RTL freeze) | 46,880 um² | 271.296 x 172.800 um, 65.5% utilization after routing | release3, own |
| Pins | fixed plan | 643 of 643 ports at their planned places | own |
| Top signal layer | M7, one M7 track in three empty | 0 routed shapes on reserved tracks; the abstract leaves all 1413 reserved tracks open | own |
| Power, workload at TT | (no limit) | 74.7 mW, memories by their Liberty | release3 |
| DRC | no error beyond a stock block's | 0 on the 101 of 504 windows of the release's draw (84,046 markers in 13 stock rules); 0 in each of the draws with seeds 2 to 5 (301 distinct windows in the five draws) | release3, seeds 2 to 5 |
| LVS, equivalence, RTL match | pass | pass (lvs 7 of 7, equiv 6 of 6, rtl 6 of 6) | release3 |
| Crossings, structure | pass | 7 of 7 each | release3 |
| Gate-level simulations | all runs | 22 of 22 | release3 |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches by design.json, which a release counts (98.3% and 98.0% with the extra run `wrap` in full6) | release3, full6 |
| Mutants | 85%, control 70% | 93.3% (28 of 30), control 90% (18 of 20) by design.json, which a release counts (96.7% with `wrap` in full6) | release3, full6 |
| Own checks as faults | each fails its check | 7 of 7 caught | release3 |
| `clk` insertion delay | ≤ 352.8 ps | 320.9 ps at SS, 187.9 ps at FF | own |
| `clk` skew over all registers | ≤ 35.3 ps | 32.0 ps at SS, 20.7 ps at FF | own |
| SLVT share | ≤ 25% of cells | 1.48% | own |
| Scan shift, 16 chains | every bit | pass, chains of 2263 to 2264 flops | own |
| Control outputs after reset, four-state | known | known in every sample | own |
| Kernel fit, PBE exchange, ρ 1e-6 to 640, s 0.1 to 5 | ε 2.5e-5, vρ 3.0e-5, vσ 5.0e-4 | 2.0e-5, 2.4e-5, 4.7e-4 | model test |

Closed: the kernel's band selection (reviewed as K1 to K8 in the design
review), every array read in range with index assertions in the RTL, the
counter-wrap run, the frozen outline and memory positions, the pin plan, the
re-closure with cloned and centred clock gates, the abstract with open
reserved M7 tracks and its top-level crossing trial (0 router markers), the
timing views at SS and FF with their operating conditions, committed in
`views/` and held equal by the sign-off, and the own checks entered as
sign-off faults.

Also closed: release 1.0 (release3 above) and the further DRC draws with
seeds 2 to 5 on the release layout, each with 0 markers beyond the stock rules
(run record `runs/13_drc_draws.rst`).

Open: nothing is listed in `signoff/pending`, and no item of the release
bars is open. Not checked: the 203 DRC windows that no draw took, and the
known weaknesses below. The first release attempt at this layout (release2,
at `0d5f18d`) failed the faults check, because its bit-slice faults needed a
slot table that a clean build made only after the sign-off; `da37c30` builds
it first (run record `runs/15_release_1_0.rst`).

Known weaknesses: the kernel table fits an exchange functional closely but a
correlation functional's gradient correction only coarsely (about 9% to 28%
in ε, up to 57% in vσ; specification, The kernel table); the equivalence
reference still reports one unknown index and one unknown constant that were
not traced, so the equivalence check runs with the reference's unknowns as
don't-care; the counter-wrap run is an extra bench run (gate-level simulation
would repeat it for hours), so a release does not count it and the counter's
bit-14 mutant survives there; a stream partner must ignore the first four
`clk` edges after power-up (interface, Resets); hold at FF has +6.9 ps of
slack (a scan path into the ingress skid register, u_ingress.head[69] to u_ingress.skid[73]), and a top that adds flat timing should leave that margin
in view; two engines stacked north to south need a 2.16 um channel, because
their M5 pins meet at the shared edge.

## Running

The test command, which CI runs, is

    make ci

(a clean clone of `da37c30` with the function checks at eleven jobs, as now
committed, passed it in 19 min 12 s with an empty HOME: `ci: 3 passed, 0
failed`; at eight jobs, a clean clone at `3b4c77b` took 22 min 55 s, most of
it the mutant check's extra run `wrap`)

It runs the reference model's tests, the unit tests, sign-off's function checks
(`signoff run signoff/xcq_engine.toml --only lock,design,bench,coverage,mutants`),
the flow through global placement with scan stitching, the floorplan and scan
checks, equivalence of the placed netlist with the RTL, sign-off's early checks
on the placed design, the scan shift and unknown-value simulations, and the
bit-slice and Vt checks on the placed database.

`make signoff` rebuilds the design from this checkout to GDS, runs the whole
sign-off and then the project's own checks on the final database (`make
check-final`: floorplan, outline, memory and pin places, grid, M7 track and
scan targets, bit slices, Vt mix, clock skew and insertion delay, the abstract,
the timing views' port arcs, the scan shift through all 16 chains and the
four-state simulation of the final netlist); it fails if any of them fails.
A whole sign-off run with its own checks took 2 h 12 min with `-j 6` (full6) and needs most
of a 48 GB machine: run nothing large beside it. After a layout change, run it
once as `make signoff SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.
Other targets: `make bench` (the eleven testbench runs and the extra run
`wrap`), `make bench-lanes` (the same at 2, 3 and 4 lanes),
`make synth`, `make place`, `make route`, `make final`, `make gds`,
`make views`, `make views-commit`, `make check-lef`, `make check-views`,
`make top-trial`, `make picture`, `make picture-units`.

Release. `make release` builds a release from a checkout without local
changes. It removes the build folder, rebuilds every result from synthesis to
GDS and the hand-off views, runs the sign-off with the release bars (`signoff
run signoff/xcq_engine.toml --release`, which fails while any item is still
open) and then `make check-final`, and fails if either fails. `THREADS` and
`SIGNOFF_JOBS` work as for `make signoff`. The sign-off compares a release's
figures with `runs/signoff.csv` and refuses `--record` at a release, so a
changed layout needs its recorded whole run first. The sign-off part takes
about two hours on top of the layout build, so the machine should be left to
it; release3 took 2 h 2 min in all with `THREADS=8`. `make -n release`
prints the steps in order without running them. The sign-off's lock check
looks for the customer's locked limits beside the checkout's folder and is
not applicable where none are found (release2), so a release is cloned where
they are. Release 1.0 is release3 at `da37c30`; the attempts before it are in
run records 12 (release1, refused `--record`) and 15 (release2, faults).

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
