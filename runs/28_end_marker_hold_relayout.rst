End-marker hold and the new layout of release 2.1
==================================================

The sequencer keeps the end markers that wait for their readout in a queue of
four entries, and markers with the same point count share one entry with a
16-bit repeat count. Until ``a6ab238`` a marker was never held at the input,
so with ``out_ready`` low and end-of-block headers sent back to back the
count wrapped when the 65,537th marker was taken, and 65,536 potential
blocks never came out. The ingress now holds an end header at the decoder's
head, as it holds the other headers, while the newest entry's count plus the
markers still in the pipe (taken, pulsed and arrived) reaches 65,535 and that
entry carries the current point count. The hold is registered, and it counts
the marker taken in the same cycle, so the count stops at exactly 65,535.

The port timing bench's test ``markers`` sends 65,600 end headers after a
reset with the output closed. On the sources before the mend every header
moved, the sequencer's assertion fired at ``clk`` cycle 65,585, and with
assertions off only 64 blocks came out. After it exactly 65,538 headers move
(one readout stalled at the output, 65,535 markers waiting, the held header
and one beat behind it), ``in_ready`` stays 0, and all 65,600 blocks come out
numbered 0 to 65,535 and 0 to 63. A copy with the threshold one higher
failed the same way, and one with it one lower failed on the count of moved
headers. The ingress and core unit benches got the new ports and a hold step
of their own.

The other counts of waiting items were looked for in the RTL. Every unit was
read in full except the floating-point units, the function tables and the
memory wrappers, which were searched for counters. The counts found sit in the
ingress holds, the marker queue (at most three point counts wait, since the
batch hold keeps the ingress within 32 points of the oldest marker), the item
walk, the basis window, the density stream, the scatter queues, the egress
queue, the kernel's energy word and start, and the register bridge. Each is
bounded by a hold, a room test or the pipeline, and point and batch counters
are compared only by differences well inside their range. A scratch bench
with random traffic, random output stalls and register accesses at 2, 3 and
4 lanes saw no count beyond its bound. One bound has no margin and no check
of its own, and the README lists it: the scatter queues' depth equals the
worst case of 8 entries a lane exactly, and no assertion watches it.

From netlist to layout
----------------------

Synthesis of the mended sources gave 108,611 cells with 36,264 registers.
The layouts below were built from it one after another, each with the fix
that the one before called for. Figures are from the flow's final report and
the project's clock check on the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Setup SS (ps)
     - Hold FF (ps)
     - clk skew SS (ps)
     - Stream registers SS, FF (ps, bound 10)
   * - hold_tree_bufx4
     - ``81ea723``
     - +14.9
     - +10.6
     - 33.9
     - **+42.4, +46.3; +24.1, +31.0**
   * - hold_stream_round
     - tree of ``BUFx8`` and ``BUFx12``
     - +44.7
     - +10.7
     - **39.6**
     - -9.1, -5.7; +4.4, +8.5
   * - run18
     - ``c603b2d``
     - +44.7
     - +10.7
     - 31.5
     - -9.4, -5.7; +4.2, +8.4

In the first layout the tree builder built nine levels where the tree of an
earlier layout of release 2.1 had seven, with ``BUFx4`` repeaters of fanout 1 in the upper levels, and the tree
came out 368 to 393 ps at SS by its own estimate. The ECO's root steps reached
their earliest setting and left the stream registers 42 to 46 ps late at SS.
In trials of the tree alone on the same placement it came out 300 to 326 ps
with ``BUFx16f`` added to its cells, 337 to 359 ps with a ``BUFx16f`` root,
and 319 to 342 ps with ``BUFx8`` and ``BUFx12`` alone. The routed tree had
come out about 25 ps under the estimate, so the last lies nearest to release
1.1's latency, and it adds no larger cell. The tree builder now takes
those two sizes, and the ECO still sizes leaves over all three.

In the second layout the root steps ended 9.5 ps early at SS and 8.4 ps late
at FF. The stream leaf round then stepped eight input leaves a size down.
Most input stream registers hang on clock gates, so the mean moved by 0.4 ps,
but a register of the ingress's port-side tracker ended 39.6 ps behind the
earliest register, over the 35.3 ps bound. A leaf round that widens the
spread of ``clk`` at SS beyond the leaf aim of 30 ps is now taken back, and
run18's ECO log reads:

.. code-block:: text

   clk root from 0 BUFx16f_ASAP7_75t_L 0 to 0 BUFx16f_ASAP7_75t_L 1: worst 9.6 ps to 9.5 ps
   clk root back to 0 BUFx16f_ASAP7_75t_L 1
   stream register leaves resized in round 1: 8
   stream round 1 taken back: clk spread at SS 31.6 ps to 37.0 ps

run18 is the layout that is signed off: 131,808 cells, 24,518 um² of cells,
69.8% utilization, 16.2% SLVT, 9,230 hold buffers of which 3,031 sit on scan
links, and no router marker. Its own checks (``make check-final``) all
passed. The input stream registers at SS stand 9.4 ps from release 1.1's,
against the bound of 10, since the root moves SS about three times as far as
FF and the two corners pull apart. ``make compare-views`` against release
2.0's views gives delays of -83.6 to +59.0 ps at SS and -39.6 to +33.1 ps at
FF, and the abstract is release 2.0's byte for byte.

Whole sign-off
--------------

run18 was signed off whole with ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` at ``f5609a8`` (record23, 56 minutes with the project's own
checks after it).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1207 s
   PASS  slack        36 of 36 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 2632 s
   PASS  gatesim      24 of 24 items passed, 2718 s
   PASS  mutants      2 of 2 items passed, 3194 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail chip_budget_mw: 51.412 (at most 43) [open: ...]
   PASS  faults       7 of 7 items passed, 58 s
   SIGNOFF OPEN xcq_engine_1ghz (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The project's own checks that ``make signoff`` runs after it
(``make check-final``) all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - record22 (run17)
     - record23 (run18)
   * - Setup slack at SS
     - +39.1 ps
     - +43.8 ps
   * - Hold slack at FF, func and shift
     - +10.2 ps
     - +10.2 ps
   * - Synthesized cells (sign-off's count), placed cells
     - 108,707 and 131,147
     - 108,602 and 131,808
   * - Cell area
     - 24,419 um²
     - 24,518 um²
   * - Static IR drop, worst rail
     - 1.31% (9.17 mV)
     - 1.31% (9.18 mV)
   * - Coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - Mutants, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - DRC beyond the stock rules (stock markers)
     - 0 (83,841)
     - 0 (85,142)
   * - Sign-off total power, workload at TT
     - 89.8 mW
     - 90.4 mW
   * - Chip budget (``make power-split``)
     - 50.8 mW (clock tree 14.8 mW)
     - 51.4 mW (clock tree 15.5 mW)
   * - Hold buffers, of them at a scan input
     - 9,063 and 3,302
     - 9,230 and 3,021

The chip budget rose by 0.6 mW, and the clock tree by 0.7 mW. The ``clk``
and ``hclk`` trees draw 13.4 mW against 12.9 mW with 9 cells fewer (2,212),
since the tree builder took no ``BUFx4``, and the primitive store's branches
2.1 mW against 1.9 mW with 197 cells more (2,611), because the gate copies
are cut by the spread of their registers on the new placement.

The 850 MHz timing run of the same layout (``make signoff-850``, after the
whole run) passed all eight checks of the timing group, with setup slack
+219.8 ps at SS and hold slack +10.2 ps at FF.

Not run on this layout: the release run, the power split at 850 MHz, and DRC
draws beyond the default one. The chip's power budget stays open in the
pending list.

CI on a clean clone of ``f5609a8`` passed ``make ci`` in 12 min 11 s (``ci: 4
passed, 0 failed``), the port bench's end-marker test included.
