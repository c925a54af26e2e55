Integration notes
=================

``xcq_engine`` is one flat ASAP7 hard macro, and the accelerator places 64 of
them under its tile fabric. Each copy takes a 256-bit input stream on its west
edge and returns a 256-bit output stream on its east edge, both on the
850 MHz compute clock ``clk``, and is configured over an AHB-Lite slave on the
400 MHz fabric clock ``hclk``. The fabric crosses every copy on M7, so the
macro leaves one M7 track in three free and takes its supplies on M9. What
happens at the ports is defined in the interface description.

This is release 1.1, an ECO on release 1.0's final database that adds the
clamp flags of the batch energy packet (interface, Output stream). Its
figures and runs are given in the section "Release 1.1" below. Everything
else on this page holds for both releases unless that section says
otherwise.

Release 1.0 is commit ``da37c30``: its release run release3 (run
record "Release 1.0") rebuilt the layout from a clean clone, with the same
final DEF as the layout of the scripts at ``3af7e07``, and ended SIGNOFF PASS
with the release bars, with figures equal to full6's. The release 1.0 figures below come
from these runs of that layout: the whole sign-off run full6 (run record
"Whole sign-off on the re-closed layout") and release3, the project's own checks on its final database
(``make check-final``), the abstract check and top-level routing trial (run
record "Abstract with open reserved M7 tracks, and a top-level crossing") and
the comparison of the timing views with the block's own timing (run record
"Timing views against the block's own timing").

Release 1.1
-----------

Release 1.1 is commit ``b60f48b``. Its release run release4 (run record
"Scan-link buffers and the release run of release 1.1") rebuilt release 1.0
from a clean clone, with release 1.0's final DEF, made the ECO on it and ended
SIGNOFF PASS with the release bars, with every own check passing on the ECO's
database. Setup slack is +45.8 ps at SS and hold slack +6.9 ps at FF, as in
release 1.0, and the power split below is unchanged.

Release 1.1 changes no pin, no pin place, the outline, the memories or any
placed cell of release 1.0. The ECO adds 200 cells (four flag registers, 140
gates copied from the patched netlist, 51 buffers that carry the new loads of
start nets, one hold buffer and four buffers on long scan links), removes the
nine gates of the old next-state logic of the nine changed registers, and
reroutes only the changed nets (run records "ECO trials of the clamp flags"
and "Scan-link buffers and the release run of release 1.1"). Its abstract is
equal to release 1.0's, byte for byte, so the top's floorplan, pin access and M7 crossings stay
as they are. A top that holds release 1.0's views must take over the
following:

.. list-table::
   :header-rows: 1

   * - What
     - Release 1.0
     - Release 1.1
   * - Abstract
     - ``views/xcq_engine.lef``
     - ``views/release_1_1/xcq_engine.lef``, equal to release 1.0's
   * - Timing views
     - ``views/xcq_engine_slow.lib``, ``_fast.lib``
     - ``views/release_1_1/xcq_engine_slow.lib``, ``_fast.lib``
   * - GDS, netlist, parasitics
     - ``make gds``, ``make views``
     - ``make eco-gds``, ``make eco-views`` (``build/eco_clamp/``)
   * - Scan chains
     - 16 chains of 2263 or 2264 flops
     - 16 chains of 2264 flops (chains 12 to 15 gain one flag register each)
   * - ``CAPABILITY`` bit 8
     - 0
     - 1
   * - Energy packet, header word 3, bits 1:0 (beat bits 97:96)
     - 0
     - clamp flags of the batch

The timing views of release 1.1 differ from release 1.0's only through the
changed nets and their neighbours. ``make compare-views`` compares the
committed views table point by table point. The port delays moved by -1.6 to
+7.9 ps at SS and by -0.8 to +4.1 ps at FF, the largest changes on
``out_valid``, ``in_ready`` and ``out_data[36]`` (later) and
``out_data[246]`` (earlier). Setup and hold constraints at the ports moved by
less than 0.6 ps. So a top that met hold on release 1.0's views with less
than 1 ps to spare on ``out_data`` must be timed again, and one that met setup
on ``out_valid`` or ``in_ready`` with less than 8 ps to spare too. Two tables
(``out_data[99]`` at SS and ``hrdata[12]`` at FF) use another index grid in
release 1.1, and interpolated onto release 1.0's grid they moved by at most
1.8 ps. The ``hclk`` minimum period of the macro rose by 13.6 ps at SS,
far below the 2.5 ns period. The test program must take the new chain
lengths, and firmware can tell the releases apart by ``CAPABILITY`` bit 8.

Views
-----

Every view is made from the final database by a make target. ``make gds``
writes the GDS, and ``make views`` writes the rest into
``build/xcq_engine/views/``. The abstract and both timing views are also
committed in ``views/`` with a first line that marks them as generated.
``make views-commit`` copies them there after a layout that is to be handed
off, and the sign-off holds the committed copies equal to the views that it
has just rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``build/xcq_engine/results/12_final.gds``
     - final DEF merged with the kit's standard-cell layouts (``make gds``)
   * - Abstract
     - ``xcq_engine.lef``
     - the router's abstract of the final database, with M7 and M9 redrawn
       from the layout's own shapes (see below)
   * - Netlist
     - ``xcq_engine.v``
     - final netlist without tap and filler cells
   * - Parasitics
     - ``xcq_engine.spef``
     - extracted from the final database with the kit's extraction rules
   * - Constraints
     - ``xcq_engine_func.sdc``, ``xcq_engine_shift.sdc``
     - the block's constraints of each mode, written from the final database
   * - Timing at SS
     - ``xcq_engine_slow.lib``
     - functional mode, 0.63 V and 100 C (``PVT_0P63V_100C``)
   * - Timing at FF
     - ``xcq_engine_fast.lib``
     - functional mode, 0.77 V and 0 C (``PVT_0P77V_0C``)

Each timing view is written in a session that has only its own corner loaded,
with extracted parasitics, from the functional constraints without their
``set_driving_cell``. They cover the functional mode only, and the shift mode
is timed with the netlist, the parasitics and the shift constraints. The
setup and hold arcs carry the block's derates (5% on cells and nets, 10% on
the memories), while the delay arcs leave them out, so the top's timer
derates them once. Compared with the final database's timing at the same slew and
load, the arcs of ``in_data[0]``, ``out_data[0]``, ``hwdata[0]`` and
``hrdata[0]`` agree within 0.3 ps at both corners.

The memories are the kit's example macros. They have no layout, so the GDS
holds them as empty cells of the macro's name, and they have typical-only
timing, so every timing figure of this page that passes through a memory is
an estimate.

Outline and pins
----------------

The die is 271.296 x 172.800 um (46,880 um²). The core sits 1.728 um inside
the die in x and 2.16 um in y, so the die's origin lies on the M7 track grid
and on the placement rows. The outline is frozen with the RTL. The cells are
placed so that data moves from west to east, as the picture in the README
shows.

Every pin has a fixed place from the pin plan, which the floorplan check holds
to the nanometre, so that the fabric can wire all 64 copies alike. A bus runs
in bit order with bit 0 at its south or west end. Pins stand on every second
track of their layer and keep at least 0.072 um from the supply straps of
that layer, so a run of pins has a wider gap where it steps over a strap.

.. list-table:: Pin plan (die coordinates of the pin centres along the edge, um)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - First
     - Last
     - Pitch
   * - ``in_valid``, ``in_ready``, ``in_data[0]`` to ``[255]``
     - west
     - M6
     - 66.576
     - 106.128
     - 0.128, with 15 gaps at straps
   * - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``[255]``
     - east
     - M6
     - 66.576
     - 106.128
     - 0.128, with 15 gaps at straps
   * - ``hwdata[0]`` to ``[31]``
     - north
     - M5
     - 61.164
     - 64.620
     - 0.096, with one gap at a strap pair
   * - ``haddr[0]`` to ``[15]``
     - north
     - M5
     - 64.716
     - 66.156
     - 0.096
   * - ``htrans``, ``hsize``, ``hwrite``, ``hsel``, ``hready``, ``hclk``,
       ``hresetn``, ``hreadyout``, ``hresp``
     - north
     - M5
     - 66.252
     - 67.788
     - 0.096, with one gap at a strap pair
   * - ``hrdata[0]`` to ``[31]``
     - north
     - M5
     - 67.884
     - 70.860
     - 0.096
   * - ``rst_n``, ``clk``
     - north
     - M5
     - 135.564
     - 135.660
     - 0.096
   * - ``scan_in[c]``, ``scan_out[c]``, c = 0 to 15
     - south
     - M5
     - 10.092
     - 261.612
     - pairs about 16.74 apart
   * - ``scan_en``
     - south
     - M5
     - 135.660
     - 135.660
     -

The specification (Floorplan, Pins) gives each group's exact places and why
it stands where it does. Note that two copies stacked north to south must not
abut, because the north pins of one then touch the south pins of the other.
The routing trial kept a channel of 2.16 um between them and routed cleanly.
East to west abutment was not tried.

Reserved M7 tracks and the abstract
-----------------------------------

M7 tracks are 0.064 um apart from x = 0.016 um, in die coordinates. Of every
group of three, the third track (x = 0.144 + 0.192 k um, 1413 tracks over the
die) is reserved for the fabric and holds no shape of the macro. The router
was given only the other two, and the grid's minimum-width M7 straps stand on
them too. In the final layout no routed shape lies on a reserved track and no
net uses a layer above M7 (full6 and ``make check-final``).

The abstract shows the top the following:

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
   * - M1 to M6
     - blocked over the whole macro, except the signal pins on M5 and M6
   * - M7
     - one blockage 0.032 um wide and as tall as the die on every free track,
       so a fabric wire on a reserved track has the kit's 0.032 um spacing on
       both sides
   * - M8
     - blocked over the whole macro (the macro's own straps fill it)
   * - M9
     - only the ``VDD`` and ``VSS`` pins

``make check-lef`` holds the abstract against the final layout, and it found
0 of 1413 reserved tracks closed and no M7 to M9 shape of the layout left
uncovered. In the routing trial, two copies one above the other were crossed
by a net on each of the 1413 reserved tracks, with the top's M9 straps on the
copies' supply pins, and the router reported 0 violations. The global router
did not converge with every reserved track in use, because it holds back a
share of each tile's tracks. The trial therefore routed globally without a
capacity limit and left the crossing to the detailed router, and the top
should do the same wherever the fabric fills every reserved track.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Latency at SS, registers
     - Latency at FF, registers
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 35.3 ps, 8 ps
     - 288.8 to 320.9 ps, mean 302.1 ps
     - 167.2 to 187.9 ps, mean 177.6 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
     - 102.9 to 114.7 ps, mean 112.3 ps
     - 60.3 to 66.9 ps, mean 65.8 ps

The two clocks are asynchronous and may come from unrelated sources. The
latencies are the insertion delays from each clock pin to the registers,
taken from the project's clock check (``make check-clocks``) on the final
database. The registers of the two stream ports lie within 11.0 ps of each
other at SS (297.3 to 308.3 ps), so both streams see about the mean latency. The
memories' clock pins are not counted in these figures.

The timing views carry this latency in two forms. Each clock pin has
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (for ``clk`` at a
20 ps slew, 281.7 and 341.8 ps at SS and 165.7 and 204.7 ps at FF), and the
setup, hold and clock-to-output arcs are measured from the clock pin, so they
already contain the tree. The top's clock tree must therefore balance the
macro's clock pin as a sink that lies one macro latency earlier than its own
registers. The top's edge should reach the ``clk`` pin about 302 ps (SS)
ahead of the top's registers that talk to the streams. A top that balances
the pin like one of its own registers lets the macro's registers run about
302 ps late, and the output paths then lose that much setup slack.

Port budgets
------------

The functional constraints give each port a budget outside the macro,
counted from the mean clock arrival at the macro's own port registers. The
top must meet these budgets, because the macro was closed against them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - 530 ps, 0
     -
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     -
     - 590 ps, 0
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1000 ps, 0
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     -
     - 1000 ps, 0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - both
     - 530 ps, 0
     - 590 ps, 0
   * - every other port (shift mode)
     - both
     - 3000 ps, 0
     - 3000 ps, 0

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output sees
10 fF. ``rst_n`` is asynchronous and has no budget. Its path to the
synchronizer is bounded to 1.176 ns. Every stream port is one register from
its pin. The only path from an input to an output is ``hresetn`` to
``hreadyout`` and ``hresp``.

Hold at FF has its least margin inside the block, +6.9 ps on a scan path
into the ingress skid register (full6). A top that adds flat timing must keep
that margin in view, since its own clock skew at the macro's clock pins adds
to it or takes from it.

Power
-----

``VDD`` and ``VSS`` have their block pins on M9, as straps of 1.6 um every
21.6 um over the whole macro (13 pin shapes a net). The top must connect
every one of them. The macro's own grid has M1 and M2 rails and straps on
M5 to M8 down to the memories' M4 supply pins.

The sign-off's power check of release3 (commit ``da37c30``) runs the
``workload`` test on the final netlist at TT, with extracted parasitics,
``clk`` at 1.176 ns and ``hclk`` at 2.5 ns, and reports 74.7 mW. That total
counts every memory twice. The memories' own Liberty views give 33.3 mW
between them (2.4 to 4.7 mW each), and the sign-off adds the specification's
figure for each instance on top of that (11.9 mW for all nine). A chip should
budget the logic, the clock tree and the memories at the specification's
figures, which is 41.4 mW (about 59 mA at 0.7 V). The split below comes from
the figures and the instance table of that power check:

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (mW)
   * - Registers
     - 14.2
   * - Combinational logic
     - 9.5
   * - Clock tree (buffers and clock gates)
     - 5.8
   * - Memories at the specification's figures
     - 11.9
   * - Budget for the chip
     - 41.4
   * - Memories' Liberty views, counted again
     - 33.3
   * - Sign-off total
     - 74.7

The power check of release 1.1's release run release4 reported the same
register, combinational, clock-tree, memory and total figures to the first
decimal (14.2, 9.5, 5.8, 45.2 and 74.7 mW), and the same drop.

The memory figures, and with them the drop below, are estimates, since the
Liberty views are typical-only and the specification's figures are fixed values
rather than a model. Glitch power
is not counted because the activity comes from a simulation without cell
delays.

The static drop may be at most 2% (14 mV at 0.7 V) on each rail, from the
bump to the cells. The macro takes part of that itself, so the chip's grid
gets the rest. In release3 the drop was computed at the full 74.7 mW (about
107 mA), with each memory drawing both its Liberty figure and the
specification's. Every current in that run is at least the one in the budget,
so the drop at the budget's power can only be lower and the figures below are
conservative. The drop inside the macro from its M9 pins was as follows:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the macro
     - Left for the chip's grid, to the M9 pins
   * - ``VDD``
     - 1.13% (7.94 mV, worst at ``u_points``)
     - 0.87% (6.06 mV)
   * - ``VSS``
     - 1.06% (7.43 mV, worst at ``u_points``)
     - 0.94% (6.57 mV)

Resets
------

Each clock domain has its own reset, and the interface description (Resets)
defines both in full. In short:

* ``rst_n`` is asynchronous. It passes a two-flop synchronizer and is
  stretched to at least 8 ``clk`` cycles, and the compute domain enters reset
  at the fourth rising ``clk`` edge that sees it low. ``clk`` must therefore
  run while ``rst_n`` is low.
* ``hresetn`` is the synchronous reset of the ``hclk`` domain and is released
  after an ``hclk`` edge, as AMBA prescribes.

At power-up both resets should be held low with both clocks running, and
``rst_n`` for at least four rising ``clk`` edges, since the compute domain
enters reset only at the fourth. Until then no register of the
compute domain has a defined value, ``in_ready`` and ``out_valid`` included,
so the stream partners must move no beat in those cycles.

The first cycle after each reset is usable, as follows:

.. list-table::
   :header-rows: 1

   * - Reset ends
     - First cycle after it
   * - ``hresetn``
     - A transfer that the master starts at once is taken. ``CAPABILITY``
       answers without wait states at any time.
   * - ``rst_n``
     - ``in_ready`` may be 1, and an input beat is taken. The engine clears
       its potential store in the next 128 cycles, and the first block's
       updates wait for that.
   * - ``rst_n``, seen from the bus
     - Every access that needs the compute domain gets an ERROR response
       until two ``hclk`` cycles after the stretched reset has ended, so
       firmware should retry or wait that long.

Either reset may also come alone in mid-traffic. ``rst_n`` alone drops any
beat that was offered and not taken, and ``hresetn`` alone leaves the streams
and the stores running. ``rst_n`` must be applied once after power-up before
the AHB-Lite slave serves any register of the compute domain.

Kernel table and registers
--------------------------

The register map, with the addresses, reset values and the kernel table's
window, is in the interface description (Register map), and only that copy
is maintained. Firmware loads the functional's piecewise-cubic table over
AHB-Lite after ``rst_n`` and before the first point batch. Every write is one
32-bit word and becomes a read-modify-write of its 128-bit row, with about
8 ``hclk`` cycles of wait states, so the 1024 words of a full table take
roughly 10,000 ``hclk`` cycles. The table can only be read or written while
no point is in flight (``STATUS`` bit 0 is 0). At any other time the access
ends with ERROR and changes nothing.

Scan
----

The macro has 16 scan chains of 2264 flops (2263 or 2264 in release 1.0), stitched by placement
from west to east, each starting and ending at its pair of pins on the south
edge. A chain that passes from ``hclk`` to ``clk`` flops has a lockup latch
there. In the shift mode the tester drives ``clk`` and ``hclk`` from one
100 MHz source with ``scan_en`` at 1, and the shift constraints give every
port 3.0 ns each way. ``scan_en`` also enables every clock gate, and each
``scan_out`` is held at 0 while ``scan_en`` is 0. The scan shift simulation
of the final netlist passes through all 16 chains (``make check-final``).

Known limits
------------

* The kernel table fits an exchange functional closely (PBE exchange within
  2.0e-5 in ε, 2.4e-5 in vρ and 4.7e-4 in vσ), but the gradient correction of
  a correlation functional only to about 9% to 28% in ε and up to 57% in vσ,
  as the specification (The kernel table) explains.
* The counter-wrap run (16,640 points after a reset) is an extra bench run of
  the sign-off, so gate-level simulation and a release run do not take it, and
  the mutant of bit 14 of the density stream's point counter is caught only
  outside a release.
* A stream partner must ignore the first four ``clk`` edges after power-up.
* Hold at FF has 6.9 ps of slack inside the block (full6).
* The memories are the kit's example macros, with typical-only timing and no
  layout, so the figures that rest on them are estimates.
* The DRC deck of the sign-off ran on 101 of the die's 504 windows in each
  of five draws (the release's and seeds 2 to 5, run record "Further DRC
  draws on the re-closed layout"), 301 distinct windows in all, with no
  marker beyond the stock rules; the other windows were not checked.
