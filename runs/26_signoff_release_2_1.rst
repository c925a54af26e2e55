Whole sign-off of release 2.1's layout
======================================

The layout of run11 (run record "Clock tree and scan chains of release 2.1")
was signed off whole with ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=5`` (record21, scripts at ``51f5cd7``). A first whole run at
``a896916`` was stopped after four minutes: the parasitics reader refused a
name of a clock gate's copy (``u_cartesian_intermediate\_0\__u_gate_u_icg_part1_gclk``,
``STA-1670 ... syntax error``), since the copies kept the escapes of the
gate's brackets. The copies now take plain names; the rebuilt layout has the
same figures.

Result
------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2364 s
           fail slew/func/SS: 5 pins over; worst scan_enable_gates_246/A 0.3303 ns (at most 0.32), scan_enable_gates_247/A 0.3296 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst scan_enable_gates_246/A 0.3303 ns (at most 0.32), scan_enable_gates_247/A 0.3296 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2375 s
   PASS  power        4 of 4 items passed, 2412 s
   PASS  clocks       16 of 16 items passed, 3903 s
   PASS  gatesim      24 of 24 items passed, 4492 s
   PASS  drc          3 of 3 items passed, 4703 s
   PASS  mutants      2 of 2 items passed, 5242 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail chip_budget_mw: 51.683 (at most 43)
   ERROR faults       6 of 7 items passed, 41 s
           error weak_clock_tree: the command fails without the fault: make[1]: *** [tests/layout.mk:45: check-clocks] Error 1
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xcq_engine_1ghz (not signed off): 27 passed; failed: electrical, goals, faults; not applicable: frozen, antenna, levels, record

The own checks that ``make signoff`` runs after it passed but for the clock
check's skew at SS (37.9 ps against 35.3 ps), which also makes the fault
``weak_clock_tree`` fail on the clean copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release5)
     - record21
   * - Setup slack at SS
     - +48.2 ps
     - +44.1 ps
   * - Hold slack at FF, func and shift
     - +8.8 ps
     - +9.9 ps (goals at 6 ps: pass)
   * - Synthesized and placed cells
     - 100,259 and 133,357
     - 108,496 and 132,061
   * - Cell area, utilization (sign-off's count)
     - 23,339 um², 67.5%
     - 24,497 um², 70.1%
   * - Static IR drop, worst rail
     - 1.31%
     - 1.31% (9.18 mV)
   * - Coverage, lines and branches
     - 98.7%, 98.2%
     - 98.8%, 98.4%
   * - Mutants, all and control
     - 93.3%, 90%
     - 96.7%, 85.0%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Sign-off total power, workload at TT
     - 85.7 mW
     - 90.6 mW
   * - Chip budget (power split)
     - 46.8 mW
     - 51.7 mW

The slew misses sit on the inputs of the buffers that the clock tree stage
put in for the test inputs of the gates' copies: the scan enable's net that
feeds them is dont_touch, so no repair reached it.

Where the power goes
--------------------

``make power-split`` on record21's report:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 2.0
     - record21
   * - Registers (primitive store)
     - 16.6 (4.6)
     - 12.0 (0.04)
   * - Clock tree (store branches)
     - 6.3 (1.0)
     - 16.1 (2.0)
   * - Logic
     - 11.3
     - 11.3
   * - Hold buffers (on scan links, cells)
     - 0.7 (17,236)
     - 0.3 (3,341)
   * - Memories at the specification's figures
     - 11.9
     - 11.9
   * - Chip budget
     - 46.8
     - 51.7

The store saves 4.6 mW in its registers and the chain order 0.4 mW in hold
buffers, but the clock tree draws 9.8 mW more. The 4,132 clock gates, most
of them copies of gates cut by location, stand on the part of the tree that
runs every cycle, and repair sized most of them to ICGx5 in SLVT: the gates
draw 3.3 mW at 0.8 uW each, and the 1,505 clock buffers that drive their
clock pins 12.8 mW, 8.5 uW each against 2.0 uW in release 2.0.

Trial: the entry gates behind one gate of the store
---------------------------------------------------

To keep the copies off the part of the tree that always runs, a trial put the
192 entry gates behind one gate of the whole store, enabled by
``primitive_write``, and cut only gates that stand behind another gate; the
store's gate itself was cut into four by place, as release 2.0 cut the ring's
gate, and every other gate was left whole as in release 2.0. The shell
table's unit bench passed on the RTL of the trial. The change to the store
was:

.. code-block:: systemverilog

   xcq_clock_gate u_store_gate (
     .clk       (clk),
     .enable    (primitive_write),
     .scan_en   (scan_en),
     .gated_clk (store_clk)
   );
   // each entry's gate then takes .clk (store_clk)

Its final database (flow figures and the sign-off's power check alone):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - Chip budget (power split)
     - 41.7 mW (clock tree 5.8 mW, registers 11.9 mW, logic 11.7 mW, hold buffers 0.4 mW)
   * - Hold buffers on scan links
     - 3,252
   * - Setup at SS, hold at FF (flow)
     - -16.7 ps, +6.3 ps
   * - clk insertion at SS (clock check)
     - 354.0 to 383.4 ps, skew 29.4 ps
   * - Stream registers against release 1.1 at SS
     - +69.3 ps input, +59.0 ps output

So the nesting meets the power and hold-buffer targets, but the tree comes
out about 65 ps later, as it did with the entry gates whole: each gated
branch of the store now takes two gates and a tree to about 2,500 copies,
and the whole tree is balanced to it. The trial was not signed off and is not
in the main line. Not tried for want of time: a clock tree that reaches the
store's gates early by a branch of its own, so that the rest of the tree is
not balanced to the store.

CI
--

A clean clone of ``b95c7d6`` beside the locked files, run by ``.ci/run``
with an empty HOME and nothing else running, passed ``make ci`` in 12 min
48 s (``ci: 3 passed, 0 failed``), with the shell table's bench and cases,
the power split's cases, the floorplan check's new start target and the
equivalence job under ``auto``.

After the review of the change, the clock tree stage took its driver lookup
from the scan code that it already sources instead of a copy of its own
(``fc0d20e``). The rebuilt clock tree stage was byte for byte the same, so no
later stage ran again, and the final DEF has run11's SHA-256
(``451fd088...``); the floorplan, bit-slice and Vt checks passed on it. The
figures above therefore hold for ``fc0d20e``.
