Release run of release 2.0
==========================

Release 2.0 is commit ``7e7ae71``. ``make release THREADS=8 SIGNOFF_JOBS=5``
ran in a clean clone of it (release5), next to the locked limits, with nothing
beside it. It removed the build folders, synthesized and laid out the design
from the committed files, wrote the GDS and the views, ran ``signoff run
signoff/xcq_engine_1ghz.toml -j 5 --release`` and then ``make check-final``,
and ended with status 0 after 1 h 26 min (5135 s), at most 31.9 GB resident.

The final DEF has the same SHA-256 (``2cb56a76...``) as the one of the whole
run record_1ghz (run record "Whole sign-off of release 2.0"), and the abstract
and both timing views that the release wrote equal the committed ones in
``views/`` byte for byte. The GDS files of the two builds differ in their
bytes (SHA-256 ``b2b2b544...`` here, ``fecf61da...`` in the working build);
they were not compared shape by shape.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  equiv        6 of 6 items passed, 829 s
   PASS  coverage     3 of 3 items passed, 858 s
   PASS  bench        16 of 16 items passed, 1079 s
   PASS  electrical   13 of 13 items passed, 2060 s
   PASS  slack        36 of 36 items passed, 2071 s
   PASS  corners      11 of 11 items passed, 2071 s
   PASS  power        4 of 4 items passed, 2200 s
   PASS  gatesim      24 of 24 items passed, 3339 s
   PASS  clocks       16 of 16 items passed, 3598 s
   PASS  drc          3 of 3 items passed, 3798 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 82598 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3981 s
   PASS  mutants      2 of 2 items passed, 4534 s
   PASS  routing      6 of 6 items passed, 4551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 73 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcq_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels

Every recorded figure equals record_1ghz's in ``runs/signoff.csv``: setup
slack +48.2 ps at SS, hold slack +8.8 ps at FF, 85.7 mW at TT, 23,339 um² of
cells, 881,439 um of wire, 100,259 synthesized cells by the sign-off's count
(the synthesis report counts 100,268), 148,446 timed endpoints. The static
drop was 1.31% (9.17 mV), the clock skew 27.8 ps by the sign-off's clocks
check, the router left no violation and DRC found no marker beyond the 13
stock rules (82,598 stock markers, the same count as record_1ghz).

At a release only the runs of ``design.json`` count, so coverage was 98.7% of
lines and 98.2% of branches, and the mutant check caught 28 of 30 (93.3%) and
18 of 20 in control logic (90%). The survivors are the bit-14 point counter
mutant (4), which ``wrap`` catches outside a release, the egress readout
mutant (8), and the control survivors 102 and 108 (verification notes,
Survivors). The twelve bench runs took 24.9 s together
(``rtl_simulation_s``).

The own checks that followed failed no item:

.. code-block:: text

   PASS pin_plan: 643 of 643 ports at their planned places
   PASS m7_signals: 0 routed M7 shapes on reserved tracks
   PASS slot_distance: 0 registers over 1.5 um from their slots, the farthest 0.000 um
   PASS bit_order: 206 registers, 0 bits out of order along their slice
   PASS slvt: 16727 SLVT of 133357 cells, 12.54 % (at most 25 %), by Vt: LVT 116630 SLVT 16727
   PASS insertion: clk ss: 36122 sinks, 292.8 to 319.6 ps, mean 303.0 ps (at most 352.8 ps)
   PASS skew: clk ss: 26.8 ps (at most 35.3 ps)
   PASS stream_latency: clk ss input stream: mean 302.6 ps, release 1.1 305.3 ps, moved -2.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ss output stream: mean 305.6 ps, release 1.1 302.8 ps, moved +2.8 ps (at most 10.0 ps)
   PASS insertion: clk ff: 36122 sinks, 174.3 to 193.2 ps, mean 182.9 ps (at most 352.8 ps)
   PASS skew: clk ff: 18.9 ps (at most 35.3 ps)
   PASS stream_latency: clk ff input stream: mean 182.0 ps, release 1.1 181.3 ps, moved +0.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ff output stream: mean 184.4 ps, release 1.1 177.2 ps, moved +7.2 ps (at most 10.0 ps)
   PASS insertion: hclk ss: 106 sinks, 88.1 to 92.9 ps, mean 90.7 ps (at most 750.0 ps)
   PASS insertion: hclk ff: 106 sinks, 51.1 to 54.4 ps, mean 53.0 ps (at most 750.0 ps)
   PASS lef_read: 0 geometry lines not read
   scan_shift_tb: 16 chains of 36226 flops together, longest 2265, 2521 pattern bits, 4794 cycles
   SCAN SHIFT PASS
   12_final: XCHECK PASS

The 850 MHz part
----------------

After the release, ``make signoff-850 SIGNOFF_JOBS=5`` timed release5's
final database in the same clone under the 850 MHz constraints and limits
(release5_850), beside the DRC draws below, in 33 min:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 736 s
   PASS  electrical   13 of 13 items passed, 737 s
   PASS  slack        36 of 36 items passed, 741 s
   PASS  corners      11 of 11 items passed, 741 s
   PASS  exceptions   3 of 3 items passed, 1998 s
   PASS  constrained  19 of 19 items passed, 2000 s
   PASS  clocks       16 of 16 items passed, 2000 s
   PASS  sdc          23 of 23 items passed, 2000 s
   figures: period_ns=1.176 setup_slack_ns=0.22421 hold_slack_ns=0.008811 timed_endpoints=1.4845e+05 exceptions=11 excepted_endpoints=406 max_delays_ns=1.176
   SIGNOFF PARTIAL xcq_engine (not signed off): 8 passed; not run: ...

The figures equal those of signoff_850 on the working build.

DRC draws
---------

Each draw of the sign-off's DRC check runs the kit's deck on 101 of the die's
504 windows, and ``--seed`` draws another sample. On release5's GDS, seeds 2
to 16 ran after the release, each with its own output folder and three jobs,
three or four at a time:

.. code-block:: text

   signoff run signoff/xcq_engine_1ghz.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in stock rules (not judged)
     - Time at ``-j 3``
   * - default seed (release5)
     - pass, 0 markers beyond the stock rules
     - 82,598 in 13 rules
     - part of the release run
   * - seed 2
     - pass, 0 markers beyond the stock rules
     - 79,571 in 13 rules
     - 25 min
   * - seed 3
     - pass, 0 markers beyond the stock rules
     - 80,201 in 14 rules
     - 24 min
   * - seed 4
     - pass, 0 markers beyond the stock rules
     - 80,061 in 14 rules
     - 24 min
   * - seed 5
     - pass, 0 markers beyond the stock rules
     - 80,927 in 13 rules
     - 28 min
   * - seed 6
     - pass, 0 markers beyond the stock rules
     - 81,316 in 13 rules
     - 28 min
   * - seed 7
     - pass, 0 markers beyond the stock rules
     - 81,106 in 13 rules
     - 28 min
   * - seed 8
     - pass, 0 markers beyond the stock rules
     - 82,762 in 13 rules
     - 28 min
   * - seed 9
     - pass, 0 markers beyond the stock rules
     - 80,741 in 14 rules
     - 28 min
   * - seed 10
     - pass, 0 markers beyond the stock rules
     - 80,900 in 12 rules
     - 29 min
   * - seed 11
     - pass, 0 markers beyond the stock rules
     - 77,827 in 13 rules
     - 27 min
   * - seed 12
     - pass, 0 markers beyond the stock rules
     - 81,618 in 14 rules
     - 28 min
   * - seed 13
     - pass, 0 markers beyond the stock rules
     - 81,744 in 13 rules
     - 26 min
   * - seed 14
     - pass, 0 markers beyond the stock rules
     - 81,318 in 13 rules
     - 26 min
   * - seed 15
     - pass, 0 markers beyond the stock rules
     - 79,959 in 14 rules
     - 25 min
   * - seed 16
     - pass, 0 markers beyond the stock rules
     - 80,642 in 13 rules
     - 26 min

Which windows a draw took is not in its report; each window is cut from the
GDS into a file of its own. ``flow/drc_windows.py rows`` places each file on
the die's grid of 28 x 18 windows (the sign-off's windows are at most 10 um a
side, 9.689 x 9.600 um on this die) by the middle of its shapes' centres,
and refuses a window whose middle lies within 1 um of a grid line, or two
files of one draw on the same window. Its two bad cases (``make
drc-windows-cases``: a window file whose shapes sit on a grid line, and two
files whose shapes lie in one window) are refused with "window not decided"
and "windows not told apart". The first version of the script
took a grid of 27 x 17 windows (rounded, not rounded up) and refused four
draws' windows for that reason; with 28 x 18 every window of the eight draws
was placed, 101 distinct windows in each of the sixteen draws. The earlier extents in
``runs/drc_windows.csv`` (release 1.0's layout, run record "Further DRC draws
on the re-closed layout") were the median of each file's layer boxes, which
cells reaching into a window move; the file now lists release 2.0's draws
alone.

``make drc-cover`` counts the windows: the eight draws of seeds default to 8
took 362 distinct windows of 504, the twelve up to seed 12 took 409, and all
sixteen 427. The draws are not uniform: the windows over the memories, which
the deck sees as black boxes with their pins, were rarely drawn, and windows
in the logic up to ten times in sixteen draws. Of the 77 windows that no draw
took, 52 lie at least half over a memory, 7 partly, and 18 over logic alone,
11 of them on the die's edge (``make drc-cover`` sorts them by the memories'
places in the final DEF and their LEF sizes, and lists each; the die has 378
windows over logic alone). No marker beyond the stock
rules was found in any window, so there was nothing to fix.

Continuous integration
----------------------

A clean clone of ``8ac523e``, which adds the DRC window script's bad case to
the short tests, run by ``.ci/run`` with an empty HOME and nothing beside it,
passed ``make ci`` in 13 min 46 s (826 s): ``ci: 3 passed, 0 failed``.

After ``fc2add3`` (the window script's second bad case and the memory sort
of ``make drc-cover``), a clean clone of ``e7d08db`` passed ``make ci`` the
same way in 12 min 59 s (779 s), with both bad cases refused.
