Clock tree and scan chains of release 2.1
=========================================

The primitive store of release 2.1 (run record "Primitive store trial") left
two problems in the layout of release 2.0's flow: about 23,000 hold buffers on
scan links, and a clock tree some 40 ps later than release 2.0's. This record
covers the scan chain order after the tree and the clock gate split that
answered them.

Scan chains ordered by clock leaf
---------------------------------

The chains were stitched by place before the trees exist, so neighbours in a
chain often hang on different leaves. Each entry of the store has a clock gate
of its own, so neighbouring store registers nearly always did. Before repair,
17,952 of the stitched links had less than 10 ps of hold slack at FF in the
``shift`` mode.

The mean arrival of the two leaves predicted the failing links poorly. Of the
links whose two leaves arrive at the same mean time, 40% failed the 10 ps
margin, and 66% failed even with the capture leaf 5 ps earlier. The 5% derate
on the branches that the two flops do not share decides it: where the shared
cell is three or more levels above the leaves, 52% to 84% of the links failed,
and between leaves of one parent 1%. A typical case was a link between
neighbouring store entries:

.. code-block:: text

   g_primitive[167] to g_primitive[166]: launch 200.7 ps early, capture 232.1 ps late,
   shared-path credit 19.75 ps, hold slack +5.80 ps before repair

The order step (``flow/scan_order.tcl``, at the clock tree stage after the
trees are balanced) therefore weighs a step from one leaf to the next by its
lateness: the capture leaf's late arrival less the launch leaf's early one,
less the credit on the shared clock path. Links of up to 5 ps of lateness
failed in under 1% of cases, links of 8 ps in half, and links over 10 ps in
more than 80%. Each chain keeps its flops, pins and lockup latch, visits each
leaf's flops together, and takes the next leaf from a 60 um window of its
serpentine at a cost of its distance plus 2 um for each ps of lateness over
4 ps. On the same balanced database before repair, links under 10 ps were:

.. list-table::
   :header-rows: 1

   * - Order
     - Links under 10 ps
   * - Stitched by place
     - 17,952
   * - Next leaf not later by mean arrival, else the nearest
     - 3,509
   * - Next leaf not later by lateness, else the nearest
     - 2,483
   * - Window and weighted cost (kept)
     - 2,019

On the trial layout of the tree form, through the clock tree, global and
detailed routing (no routed ECO), with the flow's hold buffers counted by the
stage report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched order
     - Leaf order
   * - Hold buffers (on scan links), 8_cts
     - 24,680 (20,339)
     - 7,000 (2,338)
   * - Hold buffers (on scan links), 10_route
     - 27,474 (22,944)
     - 7,935 (2,866)
   * - Worst hold at FF, 8_cts / 9_grt / 10_route
     - 10.0 / 9.1 / 6.0 ps
     - 10.0 / 9.4 / 5.8 ps
   * - Setup at SS, 8_cts / 9_grt / 10_route
     - -47.4 / -14.3 / -2.8 ps
     - -40.7 / -19.0 / -5.5 ps
   * - Cells and utilization, 10_route
     - 150,704, 71.4%
     - 130,629, 67.8%
   * - Scan-link wire, pin to pin
     - 106.4 mm
     - 96.1 mm
   * - Leaf changes along the chains
     - 28,767
     - 5,936

The order costs no wire, and takes 14 s. The rebuilt 7_scan DEF of the moved
stitch code was byte for byte the one before, and the shift simulation and
the floorplan check's chain items passed on the reordered 8_cts and 10_route
databases. The chain mutations of ``make scan-shift-cases`` had to follow the
port buffer, hold buffers and inverter pairs that stand on the links from the
tree on; with that both bad cases fail on 10_route.

The count of hold buffers on scan links in the stage reports takes every
buffer whose run of buffers reaches a scan input, also where it feeds a
functional pin as well, as the power split does.

Clock gates cut by location
---------------------------

The clock check on the first full build of the release 2.1 scripts (run1,
``fedbfcd``), at its clock tree stage, failed the insertion bound and both
stream register latencies:

.. code-block:: text

   FAIL insertion: clk ss: 36123 sinks, 351.0 to 370.7 ps, mean 360.1 ps (at most 352.8 ps)
   FAIL stream_latency: clk ss input stream: mean 357.6 ps, release 1.1 305.3 ps, moved +52.3 ps (at most 10.0 ps)
   FAIL stream_latency: clk ss output stream: mean 362.6 ps, release 1.1 302.8 ps, moved +59.8 ps (at most 10.0 ps)

The same check on release 2.0's clock tree stage reads 304.9 to 332.2 ps.
The 192 entry gates of the store were reached at 251 to 304 ps, and their
registers at 378 to 395 ps: the placer keeps the multiplexer of each bit
together and spreads each entry's 64 registers over about 90 um (half the
perimeter of their box), so each gate drove a branch of about 13 buffers
(2,523 in all) and 120 ps. The tree, balanced to those branches, came out
late, with twice release 2.0's clock wire (103 mm against 56 mm).

Attempts on run1's placement, the tree builder's figures (latency at SS after
the build, before the stage's repair):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Latency
     - Skew
     - Clock gates
     - Note
   * - Release 2.0's stage (entry gates as they are)
     - 352.5 to 371.4 ps
     - 19.0 ps
     - 497
     - run1; clock wire 103 mm
   * - Gates cut into parts of at most 30 um
     - 347.3 to 371.7 ps
     - 24.4 ps
     - 2,404
     - parts of many registers still had two levels under the gate
   * - Gates cut into parts of at most 60 um
     - 373.3 to 391.9 ps
     - 18.6 ps
     - 715
     -
   * - Parts of 30 um, insertion delays behind gates ignored
     - 306.1 to 392.9 ps
     - 86.8 ps
     - 2,404
     - the ungated registers early, every gated one late
   * - The tree builder's own gate cloning
     - 352.5 to 371.4 ps
     - 19.0 ps
     - 497
     - no gate was cloned
   * - Each entry's registers placed together, then the rest placed again
     - 344.2 to 362.8 ps
     - 18.6 ps
     - 497
     - placed wire +22%, so dropped
   * - Parts of at most 20 um and 16 registers (kept)
     - 297.8 to 330.8 ps
     - 33.0 ps
     - 4,132
     -
   * - The same, insertion delays behind gates ignored
     - 322.5 to 357.7 ps
     - 35.1 ps
     - 4,132
     -

With parts of at most 20 um and 16 registers, each copy of a gate drives its
registers as a leaf buffer would, and the tree is no longer balanced to deep
gated branches. The clock check on that stage's database:

.. code-block:: text

   PASS insertion: clk ss: 36123 sinks, 294.0 to 329.9 ps, mean 308.9 ps (at most 352.8 ps)
   FAIL skew: clk ss: 35.8 ps (at most 35.3 ps)
   PASS stream_latency: clk ss input stream: mean 307.9 ps, release 1.1 305.3 ps, moved +2.6 ps (at most 10.0 ps)
   PASS stream_latency: clk ss output stream: mean 310.3 ps, release 1.1 302.8 ps, moved +7.5 ps (at most 10.0 ps)

The skew at that stage is evened out by the routed ECO stage, as in every
release (run record "Skew of the routed clock trees"). The stage ended with setup +16.4 ps
at SS, 128,220 cells (69.0%) and 5,737 hold buffers, 1,095 of them on scan
links.

Closing the layout
------------------

The first whole flow with the cut gates (run4, ``499c978``) ended with setup
+58.7 ps at SS and hold +10.4 ps at FF, insertion 285.3 to 322.1 ps at SS and
the stream registers -4.8 and +0.1 ps from release 1.1's. Two items failed:

.. code-block:: text

   FAIL skew: clk ss: 36.8 ps (at most 35.3 ps), earliest u_sequencer.u_walk.phase_record[3].value[30]$_DFF_P_,
     latest u_shell_table.g_primitive[187].entry_data[3]$_DFF_P_
   [WARNING RCX-0952] 230 pin(s) are past their library's limit of slew or load (230 when the repair began),
     the worst by 422 %: u_shell_table_u_shell_gate_u_icg_part227/SE

Each copy of a gate takes its test input from the scan enable's net that fed
the gate, and that net is dont_touch, so repair left it alone. The shell
ring's gate alone became about 200 copies. The copies' test inputs now get
buffers of their own, 24 loads a buffer, grouped by place as the stitch does
(254 buffers). Put in before the trees (run5), the same buffers left the tree
builder with a clk tree of 363.8 to 387.3 ps and the stream registers 52 and
55 ps late, so the step comes after the trees and the scan order.

The late registers hung on copies of the store's gates, and the ECO's leaf
rounds could not move them, because a clock gate is not among the tree's
buffer sizes ("late register ... which has no larger size", 653 lines on
run8). Five settings of those rounds, each a routed ECO on the same tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - clk skew at SS
   * - run7
     - gates sized one step within their Vt, late ones up and early ones down
     - 46.8 ps (5,926 cells resized in four rounds on run5's tree)
   * - run8
     - a late gate passes its step to the buffer above it
     - 42.2 ps
   * - run9
     - an early gate passes its step to the buffer above it as well
     - 53.8 ps, hold +7.3 ps at FF
   * - run10
     - run8, and a gate that the tree builder gave a buffer of its own drives its registers at ICGx5 without it (61 gates)
     - 38.6 ps
   * - run11
     - run10, and an early gate steps down within its Vt
     - 37.9 ps
   * - aim25
     - run11 with the rounds' aim at 25 ps instead of 30 ps
     - 37.9 ps

In run10 and run11 the two ends stayed where they were: the earliest register
(``u_cartesian.delta[0][1]``, 281.4 ps) on a copy of the Cartesian unit's
record gate, and the latest (``u_shell_table.g_primitive[145].entry_data[18]``,
319.3 ps) on a copy of a store gate whose buffer above is already the largest.
The tree's own routed skew repair counts the gates among its sinks and reported
"skew of clk 93.7 ps (93.7 before)", so it made no round.

Run11 is kept. Its clock check on the final database:

.. code-block:: text

   PASS insertion: clk ss: 36123 sinks, 281.4 to 319.3 ps, mean 299.2 ps (at most 352.8 ps)
   FAIL skew: clk ss: 37.9 ps (at most 35.3 ps)
   PASS stream_latency: clk ss input stream: mean 301.3 ps, release 1.1 305.3 ps, moved -4.0 ps (at most 10.0 ps)
   PASS stream_latency: clk ss output stream: mean 303.5 ps, release 1.1 302.8 ps, moved +0.7 ps (at most 10.0 ps)
   PASS skew: clk ff: 30.8 ps (at most 35.3 ps)
   PASS stream_latency: clk ff input stream: mean 180.6 ps, release 1.1 181.3 ps, moved -0.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ff output stream: mean 179.6 ps, release 1.1 177.2 ps, moved +2.4 ps (at most 10.0 ps)

The flow ended with setup +44.7 ps at SS and hold +10.3 ps at FF in both
modes, 132,061 cells at 69.7%, 15.0% SLVT, and 9,767 hold buffers, 3,360 of
them on scan links. The skew at SS stays open in the pending list with its
figure. Not tried for want of time: a tree build whose copies of gates are
strong from the start, and a leaf step that moves a register to another
copy's net.
