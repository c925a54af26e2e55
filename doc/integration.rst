Integration notes
=================

``xcq_engine`` is one flat ASAP7 hard macro, and the accelerator places 64 of
them under its tile fabric. Each copy takes a 256-bit input stream on its west
edge and returns a 256-bit output stream on its east edge, both on the compute
clock ``clk``, and is configured over an AHB-Lite slave on the 400 MHz fabric
clock ``hclk``. The fabric crosses every copy on M7, so the macro leaves one M7
track in three free and takes its supplies on M9. What happens at the ports is
defined in the interface description.

This is release 2.1, the part that the main line builds. It is not signed off
(README, Status), and release 2.0 remains the signed-off part. It is release
2.0's engine, with the same function, limits and outline, closed again with
``clk`` at 1.000 ns (1.0 GHz) for less power. Two things changed inside the macro:
the shell table keeps its 192 primitives in addressed entries read through a
multiplexer instead of a ring that shifted every entry for each primitive
taken, and the scan chains are ordered by clock leaf once the clock trees
stand, so that few scan links need hold buffers. It is a drop-in part for
release 2.0. The outline, the pin places and their order, the nine memories
and their places, the M7 reservation, the M8 and M9 grid, the chains' pins and
lengths, the bit slices and the mean ``clk`` latency at the stream registers
all stay as they were, and the abstract equals release 2.0's byte for byte. A
top that holds release 2.0's views keeps its floorplan and its clock tree, and
takes new timing views and the new chain order only.

Earlier releases
----------------

Release 1.0 is commit ``da37c30`` and ran ``clk`` at 850 MHz. Release 1.1 is
commit ``b60f48b``, an ECO on release 1.0's final database that added the two
clamp flags of the batch energy packet (interface description, Output
packets) and set ``CAPABILITY`` bit 8, with an abstract equal to release
1.0's. Release 2.0 carries release 1.1's function in its sources and is laid
out again from synthesis. Release 2.0 is commit ``7e7ae71`` and first ran
``clk`` at 1.0 GHz. Each earlier release is rebuilt and signed off from its
own commit, beside the locked files as they stood at that release, and the
README says how. The abstract and timing views of releases 1.1 and 2.0 are
kept in ``views/release_1_1/`` and ``views/release_2_0/`` for comparison.

Taking over release 2.1
-----------------------

A top that holds release 2.0's views must take over the following:

.. list-table::
   :header-rows: 1

   * - What
     - Release 2.0
     - Release 2.1
   * - Timing views
     - ``views/release_2_0/xcq_engine_slow.lib``, ``_fast.lib``
     - ``views/xcq_engine_slow.lib``, ``_fast.lib``, new
   * - Abstract
     - ``views/release_2_0/xcq_engine.lef``
     - ``views/xcq_engine.lef``, equal to release 2.0's byte for byte
   * - GDS, netlist, parasitics
     - ``make gds``, ``make views`` at ``7e7ae71``
     - ``make gds``, ``make views`` (``build/xcq_engine/``), from the new layout
   * - Scan chains
     - 16 chains of 2264 or 2265 flops, stitched by place
     - the same pins, 16 chains of 2266 or 2267 flops, in a new order (section Scan)
   * - Power at the workload, chip budget
     - 46.8 mW
     - section Power

The throughput (2304 lane-cycles a point) and every latency at the ports
stay. Firmware sees five differences, each the rule of the interface
description where release 2.0 broke it:

* a batch is in flight, and counted in ``STATUS`` bits 31:16, from the edge at
  which its last beat moves, so a ``THRESHOLD`` or band write or a
  kernel-table access in the 8 to 12 cycles after that edge now ends with
  ERROR;
* the batch number in an energy word counts on past 4,095 up to 65,535;
* an access refused while points are in flight ends with ERROR also when
  ``rst_n`` comes in its data phase, and a transfer that the compute half had
  not answered when it entered reset always ends with ERROR;
* at three and four lanes a point takes 768 and 576 cycles with every legal
  shell table (two lanes, as delivered, keep 1152);
* an end-of-block header is held while 65,535 end markers with no batch
  between them wait for their readout, where release 2.0 took a 65,537th
  and lost 65,536 potential blocks.

``make compare-views`` compares the committed timing views with release
2.0's, table point by table point. On the views of release 2.1's layout
(run18) the clock-to-output delays moved by -83.6 to +59.0 ps at SS and by
-39.6 to +33.1 ps at FF, the largest on ``out_data`` bits (``out_data[212]``
later, ``out_data[129]`` and ``out_data[11]`` earlier), and the setup and
hold constraints by -177.6 to +189.9 ps at SS, the largest on ``scan_in``,
whose setup the functional mode does not time. Release 2.1 is laid out again from synthesis, so a top
must be timed again on the new views, even where it had slack to spare on
release 2.0's.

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
       from the layout's shapes (see below)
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

Each timing view is written in a session that has only that corner loaded,
with extracted parasitics, from the functional constraints of the 1.0 GHz
grade without their ``set_driving_cell``. The views cover the functional mode
only, and the shift mode is timed with the netlist, the parasitics and the
shift constraints. The setup and hold arcs carry the block's derates (5% on
cells and nets, 10% on the memories), while the delay arcs leave them out, so
the top's timer derates them once. ``make check-views`` holds the arcs of
``in_data[0]``, ``out_data[0]``, ``hwdata[0]`` and ``hrdata[0]`` against the
final database's timing at the same slew and load, at both corners.

The memories are the kit's example macros. They have no layout, so the GDS
holds them as empty cells of the macro's name, and they have typical-only
timing, so every timing figure that passes through a memory is an estimate.

Outline and pins
----------------

The die is 271.296 x 172.800 um (46,880 um²), as in releases 1.0 and 1.1. The
core sits 1.728 um inside the die in x and 2.16 um in y, so the die's origin
lies on the M7 track grid and on the placement rows. The cells are placed so
that data moves from west to east, as the picture in the README shows.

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
The routing trial (next section) kept a channel of 2.16 um between them and
routed cleanly.
East to west abutment was not tried.

``VDD`` and ``VSS`` have their block pins on M9, as straps of 1.6 um every
21.6 um over the whole macro (13 pin shapes a net). The top must connect
every one of them. The macro's grid has M1 and M2 rails and straps on
M5 to M8 down to the memories' M4 supply pins.

Reserved M7 tracks and the abstract
-----------------------------------

M7 tracks are 0.064 um apart from x = 0.016 um, in die coordinates. Of every
group of three, the third track (x = 0.144 + 0.192 k um, 1413 tracks over the
die) is reserved for the fabric and holds no shape of the macro. The router
is given only the other two, and the grid's minimum-width M7 straps stand on
them too. No net of the macro uses a layer above M7. ``make check-final``
holds the routed layout to both rules.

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
     - blocked over the whole macro (the macro's straps fill it)
   * - M9
     - only the ``VDD`` and ``VSS`` pins

``make check-lef`` holds the abstract against the final layout: every
reserved track open, every M7 to M9 shape of the layout covered, and the pins
as laid out. The routing trial ran on release 1.0's abstract, which release
1.1's equals (run record "Abstract with open reserved M7 tracks, and a
top-level crossing"). Two copies one above the other were crossed by a net on
each of the 1413 reserved tracks, with the top's M9 straps on the copies'
supply pins, and the router reported 0 violations. The global router did not
converge with every reserved track in use, because it holds back a share of
each tile's tracks. The trial therefore routed globally without a capacity
limit and left the crossing to the detailed router, and the top should do the
same wherever the fabric fills every reserved track.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``, 1.0 GHz part (releases 2.0 and 2.1)
     - 1.000 ns
     - 30.0 ps
     - 8 ps
   * - ``clk``, 850 MHz part (releases 1.0 and 1.1, and releases 2.0 and 2.1
       in an 850 MHz chip)
     - 1.176 ns
     - 35.3 ps
     - 8 ps
   * - ``hclk``, unchanged
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps

The two clocks are asynchronous and may come from unrelated sources. ``hclk``
may stop while no transfer is under way, and ``clk`` while the engine is idle
and no access waits on it. ``clk`` must run while ``rst_n`` is low. ``hclk``
must run while the compute domain is in reset, because the bus half of the
register bridge has to see that reset to stay in step with the compute half.

The insertion delay of ``clk`` from its pin to the registers in run18, release
2.1's layout, from the project's clock check (``make check-clocks``) on the
final database, is as follows. The memories' clock pins are not counted.
Release 2.0's figures stand beside them.

.. list-table:: ``clk`` insertion delay (ps)
   :header-rows: 1

   * - Corner
     - Registers, release 2.0
     - Registers, release 2.1
     - Mean, release 2.1
     - Skew, release 2.1
   * - SS
     - 292.8 to 319.6
     - 277.4 to 308.9
     - 293.9
     - 31.5 (bound 35.3)
   * - FF
     - 174.3 to 193.2
     - 171.9 to 191.5
     - 182.9
     - 19.5

The root buffer of ``clk`` sits in the top row under the ``clk`` pin, and it
and the buffer below it are ``BUFx16f`` (run record "Port mends and the new
layout of release 2.1").

A top balanced for release 1.1 clocks the stream registers at release 1.1's
latency, so the mean ``clk`` latency of the input stream registers, and that
of the output stream registers, must stay within 10 ps of release 1.1's
(specification, Budgets). The input stream registers are those that
``in_valid``, ``in_data`` and ``out_ready`` reach, and the output stream
registers those that drive ``in_ready``, ``out_valid`` and ``out_data``.

.. list-table:: Mean ``clk`` latency of the stream registers (ps)
   :header-rows: 1

   * - Corner
     - Stream registers
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - SS
     - input
     - 305.3
     - 302.6
     - 295.9
   * - SS
     - output
     - 302.8
     - 305.6
     - 297.1
   * - FF
     - input
     - 181.3
     - 182.0
     - 185.5
   * - FF
     - output
     - 177.2
     - 184.4
     - 185.6

The flow holds this latency in the routed ECO stage (``flow/eco.tcl``,
section "Stream register latency"). It first steps the root of ``clk``, which
moves every sink alike, so skew and register paths keep their timing. While
the two sides at SS and FF lie more than 4 ps off release 1.1's, the root
steps one setting earlier where they are on average late and one later where
they are early, and a step that leaves the worst of the four further off is
taken back. From the earliest setting on, the settings are: the root and the
``BUFx12`` of the two levels below it as ``BUFx16f``, then of one level, the
root alone, the root buffer from ``BUFx12`` down to ``BUFx4``, and the same
sizes behind a buffer at the ``clk`` pin. Then each side that still lies more
than 4 ps off at SS has the leaf buffers of its registers resized, for at
most two rounds, and a round that widens the spread of ``clk`` at SS beyond
30 ps is taken back. The clock check then measures both sides at SS and FF.
The tree builder's result moves by 10 ps and more from one netlist to the
next, and on run18 the input stream registers at SS stand 9.4 ps from release
1.1's, against the bound of 10.

The timing views carry the latency in two forms. Each clock pin has
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the setup, hold
and clock-to-output arcs are measured from the clock pin, so they already
contain the tree. The top's clock tree must therefore balance the macro's
clock pin as a sink that lies one macro latency earlier than its own
registers, so that the top's edge reaches the ``clk`` pin ahead of the top's
registers that talk to the streams by the stream registers' mean latency
above. A top that did this for release 1.1 keeps its tree. A top that
balances the pin like one of its own registers lets the macro's registers run
about 300 ps late at SS, and the output paths then lose that much setup slack.

Port budgets
------------

The functional constraints give each port a budget outside the macro,
counted from the mean clock arrival at the macro's port registers. The
budgets are given in time, so they are the same in both parts. The top must
meet them, because the macro was closed against them.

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
     - ``clk``
     - 530 ps, 0
     - 590 ps, 0
   * - every port (shift mode)
     - the port's clock (both clocks for the scan ports)
     - 3000 ps, 0
     - 3000 ps, 0

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output sees
10 fF. At 1.0 GHz a stream output has 380 ps inside the macro from the mean
clock arrival (1000 - 30 - 590 ps), which is why every stream output now comes
straight from a register of its own (specification, Budgets). Every stream
port is one register from its pin. The only path from an input to an output
is ``hresetn`` to ``hreadyout`` and ``hresp``.

In the functional mode ``scan_en`` is 0, and the scan ports are timed on
``clk`` alone. Setup from ``scan_in`` into ``clk`` flops is not checked in
this mode, because every scan flop then takes its D input and no ``scan_in``
value reaches a register or an output. The equivalence check proves this
against the RTL, where ``scan_in`` drives nothing. The hold check of
``scan_in`` stays, the ``hclk`` flops at the heads of two chains keep the
crossing bound, and the shift mode times the chains (run record "Closing the
1.0 GHz layout").

``rst_n`` is asynchronous and has no budget. Its path to the synchronizer is
bounded to one ``clk`` period, 1.0 ns, or 1.176 ns in the 850 MHz part. The
paths between ``clk`` and ``hclk`` all end at a synchronizer or at the register
bridge's held request or response. The bridge writes each of these only
together with a change of its handshake tag, and no reset clears them, so they
are still for at least two cycles of the receiving clock before they are read.
Their wire and logic delay is bounded to the same period in each direction.
These bounds ignore clock latency, and neither the crossings nor ``rst_n`` have
a hold check.

Hold
----

Hold is signed off at FF with 8 ps of uncertainty, and the layout repairs it
to a margin of 10 ps, part of which is kept for the hold slack that flat
timing at a top can take from a path inside the block (specification, Scan
chains). The sign-off holds at least 6 ps at FF in both modes as a goal.
Release 2.1's layout ended the flow with +10.7 ps and the sign-off with
+10.2 ps (record23); release 2.0's with +10.1 and +8.8 ps.
A top that adds flat timing must keep that margin in view, since its
clock skew at the macro's clock pins adds to it or takes from it.

Using release 2.1 in an 850 MHz part
------------------------------------

The layout is also meant for a chip that runs ``clk`` at 850 MHz. The port
budgets are the same in both parts and the period is longer, so the same
layout is timed again under the 850 MHz constraints and held to the 850 MHz
limits (``make signoff-850``, the sign-off's timing group with the ``clk``
period set to 1176 ps in both modes). On release 2.1's layout (run18) all
eight checks of that group passed, with setup slack +219.8 ps at SS and hold
slack +10.2 ps at FF (run record "End-marker hold and the new layout of
release 2.1"); release 2.0's gave +224.2 ps and +8.8 ps. No separate views are made
for that part, and the views above are written under the 1.0 GHz
constraints.

Power
-----

The sign-off's power check runs the ``workload`` test on the final netlist at
TT with extracted parasitics, ``clk`` at 1.0 ns and ``hclk`` at 2.5 ns. Its
total counts every memory twice, once by its own Liberty view and once by the
specification's figure for each instance. A chip should budget the standard
cells and the memories at the specification's figures. ``make power-split``
splits the report instance by instance into that budget (run records
"Primitive store trial" and "End-marker hold and the new layout of release
2.1"):

.. list-table::
   :header-rows: 1

   * - Part, workload at TT (mW)
     - Release 2.0 (release5)
     - Release 2.1 (record23)
   * - Registers
     - 16.6
     - 12.0
   * - of which the shell table's primitive store
     - 4.6 (12,288 registers)
     - 0.0 (12,288 registers)
   * - of which the shell ring
     - 0.2
     - 0.2
   * - Clock tree (buffers and clock gates)
     - 6.3 (3,404 cells)
     - 15.5 (4,823 cells)
   * - of which the primitive store's branches
     - 1.0 (483 cells)
     - 2.1 (2,611 cells)
   * - Logic
     - 11.3
     - 11.7
   * - Hold buffers
     - 0.7 (22,822)
     - 0.3 (9,230)
   * - of which on scan links
     - 0.5 (17,236)
     - 0.0 (3,021)
   * - Leakage of the standard cells (inside the rows above)
     - 0.36 (SLVT 0.17)
     - 0.53 (SLVT 0.34)
   * - Memories at the specification's figures
     - 11.9
     - 11.9
   * - **Budget for the chip**
     - **46.8**
     - **51.4**
   * - Sign-off total
     - 85.7
     - 90.4

The nine memory clock buffers count under logic in both columns, as in the
plan's table. Release 2.1's budget misses its target of 43.0 mW: the clock
gates of its tree, most of them copies cut by location, stand on the part of
the tree that runs every cycle, and the buffers that drive their clock pins
draw most of the tree's 15.5 mW. The plan's table gave the ring 4.9 mW, which
is the register power of the whole shell table; the ring's own registers draw
4.6 mW. The split at 850 MHz was not made for release 2.1.

The static drop, computed at the sign-off total with each rail fed at its 13
M9 pin shapes, is 1.31% on the worst rail (9.18 mV in record23, 9.17 mV in
release 2.0), against the specification's 2%. The top's own drop adds to it.

Resets
------

Each clock domain has a separate reset, and the interface description (Resets)
defines both in full. In short:

* ``rst_n`` is asynchronous. It passes a two-flop synchronizer and is
  stretched to at least 8 ``clk`` cycles, and the compute domain enters reset
  at the fourth rising ``clk`` edge that sees it low.
* ``hresetn`` is the synchronous reset of the ``hclk`` domain and is released
  after an ``hclk`` edge, as AMBA prescribes.

At power-up both resets should be held low with both clocks running, and
``rst_n`` for at least four rising ``clk`` edges, since the compute domain
enters reset only at the fourth. ``in_ready`` and ``out_valid`` have no
defined value before the third edge, so the stream partners must move no beat
until then.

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

The macro has 16 scan chains, balanced to within one flop, each starting and
ending at its pair of pins on the south edge. They are stitched by placement
from west to east, one strip of flops a chain, and once the clock trees stand
each chain is ordered again inside its strip by clock leaf, so that few links
need hold buffers (specification, Scan chains). Release 2.1's chains therefore
hold the same flops as the stitch gives, in another order than release 2.0's.
The order that ships stands in the chain report of the clock tree stage
(``build/xcq_engine/reports/8_cts_scan_chains.txt``, one line a chain with its
length and its first and last flop), and in full in the final netlist
(``make views``), where each flop's SI input names the flop before it. The test
program must take its patterns from that netlist. The pins, the chain
lengths, the lockup latches where a chain passes from ``hclk`` to ``clk``
flops, ``scan_en`` and the shift clock stay as in release 2.0.

In the shift mode the tester drives ``clk`` and ``hclk`` from one 100 MHz
source with ``scan_en`` at 1, and the shift constraints give every port 3.0 ns
each way. ``scan_en`` also enables every clock gate, and each ``scan_out`` is
held at 0 while ``scan_en`` is 0. ``make check-final`` traces the final chains
and runs the scan shift simulation of the final netlist through all 16 of
them. CI's flow ends at placement, so CI checks and simulates the stitched
chains of ``7_scan_chains.txt`` only.

Known limits
------------

* The kernel table fits an exchange functional closely (PBE exchange within
  2.0e-5 in ε, 2.4e-5 in vρ and 4.7e-4 in vσ), but the gradient correction of
  a correlation functional only to about 9% to 28% in ε and up to 57% in vσ,
  as the specification (The kernel table) explains.
* The counter-wrap run (16,640 points after a reset) is an extra bench run of
  the sign-off, so gate-level simulation and a release run do not take it,
  and what only that run reaches, such as the upper bits of the point
  counters, is checked only outside a release.
* A stream partner must move no beat before the third ``clk`` edge after
  power-up (interface, Resets).
* Setup from ``scan_in`` is not timed in the functional mode, where
  ``scan_en`` must be held at 0.
* The memories are the kit's example macros, with typical-only timing and no
  layout, so the figures that rest on them are estimates.
* The sign-off's DRC check runs the kit's deck on a draw of 101 of the die's
  504 windows (run record "Further DRC draws on the re-closed layout"), and
  the windows that no draw takes are not checked.
