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

The picture shows the final placement of release 2.1's layout (run18, scripts
at `c603b2d`), every standard cell coloured by its unit and the nine memories
outlined (`make picture-units`). Data enters at the west edge and leaves at
the east; the shell table with its primitive store and read multiplexer fills
the west third. [doc/layout.png](doc/layout.png) shows the routed M4 and M5
wiring of the same layout's GDS with the memories outlined (`make picture`).

**Status: release 2.1 is not signed off. Its layout (run18) went through the
whole sign-off with `--record` at `f5609a8` (record23): `SIGNOFF OPEN
xcq_engine_1ghz (not signed off): 29 passed; open: goals`. The only failure
is the chip's power budget, 51.4 mW against the target of 43.0 mW, which
stands in `signoff/pending`. No release run was made. Release 2.0
(`7e7ae71`, release run release5) remains the signed-off part.** The figures
below come from `f5609a8`; later commits change only documents, the run
tables and the pending row's text.

Release 2.1 is meant as release 2.0's engine, function, limits and outline,
closed again at 1.0 GHz for less power, as a drop-in part for release 2.0.
Two things change inside the macro: the shell table keeps its 192 primitives
in addressed entries, each written once through a clock gate of its own and
read through a multiplexer tree, where release 2.0 shifted a ring of 12,288
registers for every primitive taken; and the scan chains are ordered by clock
leaf once the clock trees stand, so that few scan links need hold buffers.
The outline, pins and their order, memories, M7 reservation, M8/M9 grid, the
chains' pins and lengths, bit slices and the stream registers' mean `clk`
latency stay, and the abstract is equal to release 2.0's byte for byte.

This layout also carries five mends at the ports, each where the sources up
to release 2.1's first layout broke a rule of the interface description or
the specification (integration notes, Taking over release 2.1):

* a batch is in flight, and counted in `STATUS`, from the edge at which its
  last beat moves, so settings writes and kernel-table accesses in the 8 to
  12 cycles after it end with ERROR, where they ended OKAY and the batch was
  computed with the new settings;
* batch numbers keep 16 bits, where they wrapped at 4,096;
* an access refused while points are in flight ends with ERROR also when
  `rst_n` comes in its data phase, where it could end OKAY;
* at three and four lanes the basis units run as two basis pipes, so a point
  takes 768 and 576 cycles with every legal shell table, where a table of 32
  s shells of one primitive took 880 (specification, Units). The delivered
  two-lane macro has one pipe, and its netlist is the same with or without
  this change;
* an end-of-block header is held while 65,535 end markers with no batch
  between them wait for their readout, where the sequencer's 16-bit repeat
  count wrapped at the 65,537th and 65,536 potential blocks were lost.

Each mend has a test that failed before it: the port timing bench
(`tb/xcq_ports_tb.sv`, with its tests `timing`, `numbers` and `markers`), the
register bus bench's `rst_n` sweep, and the rate test (`tests/unit/rate`), all
in `make ci` (verification notes, Unit testbenches). The documents also settle
twelve points of the interface that were left open or stated wrongly, among
them when a batch counts as accepted, the `STATUS` bits, the reset entry of
the stream ports and when each clock may stop.

The table gives each target, release 2.0's figure from its release run
release5, and release 2.1's from the whole run **record23** (sign-off) or
**own**, the project's checks on the same final database.

| Target | Limit | Release 2.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Chip power budget, workload at TT (`make power-split`) | ≤ 43.0 mW (release 2.1) | 46.8 mW | **51.4 mW, missed** (clock tree 15.5 mW) | record23 |
| Hold buffers on scan links | ≤ 4,300 (release 2.1) | 17,236 | 3,021 | record23 |
| Hold at FF, both modes | ≥ 6.0 ps (release 2.1; repair aims at 10 ps) | +8.8 ps | +10.2 ps | record23 |
| Clock `clk` | 1.000 ns, setup uncertainty 30 ps | setup +48.2 ps at SS | setup +43.8 ps at SS | record23 |
| Setup and hold, every mode and corner, extracted, 5% OCV | ≥ 0 | slack 36 of 36 | slack 36 of 36, corners 11 of 11 | record23 |
| The same layout at 850 MHz (`make signoff-850`) | 850 MHz limits | setup +224.2 ps, hold +8.8 ps | timing group 8 of 8, setup +219.8 ps at SS, hold +10.2 ps at FF | own |
| Slew, capacitance, fanout | within limits | electrical 13 of 13 | electrical 13 of 13 | record23 |
| Crossings, constraints, exceptions | pass | pass | crossings 7 of 7, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | record23 |
| Static IR drop, each rail | ≤ 2% | 1.31% | 1.31% (9.18 mV) | record23 |
| Throughput, two lanes | ≤ 2310 lane-cycles a point | 2304 | 2304 | record23 |
| Throughput at three and four lanes, every legal 32-function table (rate test) | ≤ 2310 lane-cycles a point | up to 3,603 (901 cycles a point at four lanes) | 2304 or fewer | own |
| Cells, cell area, utilization | reported (about +1.5 points expected) | 133,357, 23,339 um², 67.1% | 131,808, 24,518 um², 69.8% (108,611 synthesized) | own |
| Memories, pins, outline | release 2.0's places | pass | 9 of 9 memories, 643 of 643 ports, die 271.296 x 172.800 um | own |
| Top signal layer | M7, one track in three empty | pass | abstract equal to release 2.0's byte for byte | own |
| `clk` insertion delay | ≤ 352.8 ps | 292.8 to 319.6 ps at SS | 277.4 to 308.9 ps at SS, 171.9 to 191.5 ps at FF | own |
| `clk` skew over all registers | ≤ 35.3 ps | 26.8 ps at SS | 31.5 ps at SS, 19.5 ps at FF | own |
| Stream registers' mean `clk` latency | within 10 ps of release 1.1's | -2.7 / +2.8 ps at SS | -9.4 / -5.7 ps at SS, +4.2 / +8.4 ps at FF | own |
| SLVT share | ≤ 25% | 12.54% | 16.2% | own |
| Bit slices, scan shift through 16 chains, four-state outputs | pass | pass | pass (final chains, 2266 to 2267 flops) | own |
| DRC | no error beyond a stock block's | 0 | 0 beyond the stock rules (85,142 stock markers, default draw only) | record23 |
| LVS, equivalence, RTL match | pass | pass | lvs 7 of 7, equiv 6 of 6, rtl 6 of 6 | record23 |
| Gate-level simulations | all runs | 24 of 24 | 24 of 24 | record23 |
| Coverage | 90% lines and branches | 98.7%, 98.2% | 99.2%, 98.7% | record23 |
| Mutants | 85%, control 70% | 93.3%, 90% | 96.7%, 85.0% | record23 |
| Own checks as faults | each fails its check | 7 of 7 | 7 of 7 | record23 |

Why the power target is missed. The store saves 4.6 mW in its registers and
the chain order 0.5 mW in hold buffers, but the clock tree draws 9.2 mW more
than release 2.0's. With the entry gates as written, each gate's 64
registers spread over about 90 um and the tree came out about 50 ps late
(insertion and stream latency failed); cutting every gate into local copies
put the tree back at release 2.0's latency but left about 3,900 gates on the
part of the tree that runs every cycle. A trial that put the entry gates
behind one gate of the store met the power (41.7 mW) and the hold-buffer
targets but left the tree 65 ps late and setup at -16.7 ps (run records 24
to 26). Those are the attempts made; the budget stands in `signoff/pending`.

Closed in this layout: the end-marker hold with its test (the port bench's
`markers`), and a search of the RTL for other counts of waiting items, which
found none that legal input can wrap (every unit read in full but the
floating-point units, tables and memory wrappers, which were searched for
counters; run record 28); the README's
power-up rule for stream partners, now the interface's (no beat before the
third `clk` edge); the `clk` tree, which takes `BUFx8` and `BUFx12` alone
and came out within the insertion, skew and stream-latency bounds again;
the 850 MHz timing run. Earlier in release 2.1: the four other port mends
with their tests, the twelve points of the documents, the slew pins on the
scan enable nets of the gate copies, the power split, the primitive store
with its unit bench against release 2.0's ring, the scan chain order by
clock leaf (hold buffers on scan links from 17,236 to 3,021), the hold goals
of 6 ps, and design review rows H1 to H5 and P1 to P8 with their covering
checks.

Open: the chip's power budget (51.4 mW, `signoff/pending`); the release
run, the power split at 850 MHz and DRC draws beyond the default one, none of
which was run on this layout. The timing views changed with the layout
(`make compare-views` against release 2.0's: clock-to-output delays -83.6 to
+59.0 ps at SS and -39.6 to +33.1 ps at FF), so a top must be timed again on
them.

Checks of the project that changed with release 2.1's netlist. The floorplan
check's start utilization aims at 54% plus the 1,610 um² of the read
multiplexer that design review H3 gives (57.6%; the netlist starts at
57.0%), since the outline stays frozen. The equivalence job of the placed
netlist takes the reference's own unknowns as don't-care (`auto`, see
[tools/README.rst](tools/README.rst)), because the store's read at positions
192 to 255 is an x that the position never reaches; with the stricter
setting the job found no answer in 900 s.

Known weaknesses, besides those of release 2.0 below:

* The locked bench never loads entry 182 of the store, so a control mutant
  of its write gate survives there; the shell table's unit bench catches it
  (`store_entry_182_inverted`).
* `hclk` must run while the compute domain is in reset (integration notes,
  Clocks). With `hclk` stopped through a compute reset, the bridge's two tags
  can end out of step and the next compute-register access stalls the bus.
* A request sent at the last `hclk` edge before the bus half sees a compute
  reset reaches the compute half's wait state about 2 ns ahead of the worst
  case. Only a late resolution of both synchronizers would let it be served
  after the reset. The bridge's ERROR on a falling acknowledge is a defence
  that no simulation tells apart: a bad copy without it passes the bus bench.
* Only the basis unit bench holds a finished point in the second basis pipe;
  in the engine runs at four lanes the first pipe always finished first. The
  second pipe costs about 46,500 cells, and a four-lane engine does not fit
  the frozen outline. The proof that the two-lane netlist is unchanged by
  the pipes was a scratch equivalence run outside the Makefile; the committed
  evidence is the byte-equal synthesized netlist.
* The port bench's end-marker test starts while the egress still clears the
  potential store after the reset, so about 100 markers share the first
  entry before the first readout starts. A run in which the first readout
  starts at the first marker is not made.
* The scatter queues hold 8 entries a lane, exactly the worst case that the
  issue stage's room test allows, and no assertion watches their count. The
  bound rests on the lanes' latency of 6 cycles, which the engine passes to
  the scatter unit as a number of its own.
* The clock tree builder's latency moves by 10 ps and more from one netlist
  to the next (on this netlist by about 40 ps until the tree took `BUFx8`
  and `BUFx12` alone). On this layout the input stream registers at SS stand
  9.4 ps from release 1.1's (bound 10).

Release 2.0's known weaknesses stand: the kernel table fits an exchange
functional closely but a correlation functional's gradient correction only
coarsely (specification, The kernel table); the counter-wrap run is an extra
bench run, so a release does not count it; a stream partner must move no beat
before the third `clk` edge after power-up (interface, Resets); setup from
`scan_in` is not timed in the functional mode; two engines stacked north to
south need a 2.16 um channel; the equivalence of the placed netlist covers
the functional mode only (`scan_en` at 0).

## Running

The test command, which CI runs, is

    make ci

(a clean clone of `f5609a8`, run by `.ci/run` with an empty HOME beside the
locked files, passed `make ci` in 12 min 11 s: `ci: 4 passed, 0 failed`; the
later commits touch only documents, the run tables and the pending row's
text)

It runs the reference model's tests, the unit tests with the twelve flag
faults (`make unit-flag-cases`), the port timing bench with its end-marker
test, the rate test at 2, 3 and 4 lanes, the shell table's unit bench against release 2.0's ring with its
five bad stores and bounds case, the ECO planner's bad
case, the view comparison's bad case, the DRC window script's two bad cases,
the power split's good case and ten bad inputs (`make power-split-cases`),
sign-off's function checks at 1.0 GHz (`signoff run
signoff/xcq_engine_1ghz.toml --only lock,design,bench,coverage,mutants`), the
flow through global placement with scan stitching at 1.0 GHz, the floorplan
and scan checks, equivalence of the placed netlist with the RTL, sign-off's
early checks on the placed design, the scan shift and unknown-value
simulations, and the bit-slice and Vt checks on the placed database. CI's
flow ends at placement, so its chain checks and shift simulation cover the
chains as stitched; the chains that ship are ordered again at the clock tree
stage and are checked by `make check-final`.

`make signoff` rebuilds the layout from this checkout to its final database,
GDS and views, runs the whole sign-off of `signoff/xcq_engine_1ghz.toml` and
then the project's own checks on the final database (`make check-final`:
floorplan, outline, memory and pin places, grid, M7 track and scan targets,
bit slices, Vt mix, clock skew, insertion and stream-register latency, the
abstract, the timing views' port arcs, the scan shift through all 16 chains
and the four-state simulation of the final netlist); it fails if any of them
fails. `make power-split` then splits the run's per-instance power report
into the parts of the chip's budget, with the hold buffers by kind. A run needs most of a 48 GB machine: run nothing large beside
it. After a layout change, run it once as `make signoff
SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make signoff-850`
times the same layout under the 850 MHz constraints and limits, in its own
output folder.

Other targets: `make bench`, `make bench-lanes`, `make synth`, `make place`,
`make route`, `make final`, `make slack-profile PROFILE_STAGE=7_scan`, `make
gds`, `make views`, `make views-commit`, `make check-lef`, `make check-views`,
`make compare-views` (the timing views against release 2.0's), `make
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

Earlier releases. Release 1.0 is release3 at `da37c30` (run record 15),
release 1.1 is release4 at `b60f48b` (run record 18) and release 2.0 is
release5 at `7e7ae71` (run record 23). Each is rebuilt and signed off from its
own commit with that commit's `make release`, in a clone that has the locked
files as they stood at that release beside it, in the place where the lock
check looks for them. The lock check of releases 1.0 and 1.1 passed so (run
record 19); release 2.0's was not run again here.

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
| `signoff/` | sign-off configurations of release 2.1 at 1.0 GHz and at 850 MHz, their shared entries, locked limits, pending items |
| `eco/` | make rules of the ECO planner's own check |
| `views/` | hand-off abstract and timing views of release 2.1, and of releases 1.1 and 2.0 in `views/release_1_1/` and `views/release_2_0/` |
| `runs/` | run table (`runs.csv`) and run records |
