Whole sign-off of release 2.0
=============================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 THREADS=8`` ran in the
main build at ``25df0d4`` (run7's scripts, rebuilt from synthesis; the final
DEF has the same SHA-256 as run7's, ``2cb56a76...``). It ran
``signoff run signoff/xcq_engine_1ghz.toml -j 5 --record`` and then
``make check-final``, and ended with status 0 after 1 h 16 min (4543 s). A
clean-clone CI run of ``207c300`` ran beside its first 15 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 886 s
   PASS  slack        36 of 36 items passed, 2178 s
   PASS  power        4 of 4 items passed, 2179 s
   PASS  clocks       16 of 16 items passed, 3211 s
   PASS  gatesim      24 of 24 items passed, 3385 s
   PASS  ir           2 of 2 items passed, 3404 s
   PASS  drc          3 of 3 items passed, 3479 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 82598 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3994 s
   PASS  mutants      2 of 2 items passed, 4334 s
   PASS  faults       7 of 7 items passed, 65 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcq_engine_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

Figures: setup slack +48.2 ps at SS, hold slack +8.8 ps at FF (both modes),
static drop 1.31% (9.17 mV) on the worst rail, 85.7 mW at TT, 100,268
synthesized and 133,357 placed cells, 23,339 um² of cells, coverage 98.7% of
lines and 98.2% of branches by the design's bench (more with ``wrap``),
mutants 96.7% (93.3% by the design's bench alone), control 90%, gatesim 24 of
24. The flow's own last figures were +43.9 ps and +10.1 ps.

The project's own checks on the final database (``make check-final``) all
passed:

.. code-block:: text

   PASS utilization: 67.1 % of the core after routing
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
   SCAN SHIFT PASS
   12_final: XCHECK PASS

The scan shift covered 16 chains of 36,226 flops, 2264 to 2265 long. The
abstract built from this layout equals release 1.1's byte for byte. The
committed timing views, compared with release 1.1's point by point
(``make compare-views``), changed their grids in 3,686 of 3,690 tables;
interpolated at release 1.1's points, the clock-to-output delays moved by
-236.9 to +70.7 ps at SS (``out_valid`` and ``in_ready`` earlier, since each
now comes from its own register; ``out_data[4]`` the latest) and by -118.4 to
+45.1 ps at FF, and ``hclk`` latency fell by 21.6 ps at SS against release
1.1's notes.

Power at TT split as the sign-off reports it: registers 16.6 mW, logic
11.8 mW, clock tree 6.5 mW, memories 50.8 mW, of which 11.9 mW are the
specification's figures and 38.9 mW the memories' Liberty views counted again.
The chip's budget is 46.8 mW.

The 850 MHz part. ``make signoff-850`` then timed the same layout under the
850 MHz constraints (``CLK_PERIOD`` 1176) against the 850 MHz limits, with
nothing beside it, in 34 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 2040 s
   PASS  constrained  19 of 19 items passed, 2040 s
   PASS  clocks       16 of 16 items passed, 2041 s
   PASS  sdc          23 of 23 items passed, 2041 s
   figures: period_ns=1.176 setup_slack_ns=0.22421 hold_slack_ns=0.008811 timed_endpoints=1.4845e+05 exceptions=11 excepted_endpoints=406 max_delays_ns=1.176
   SIGNOFF PARTIAL xcq_engine (not signed off): 8 passed; not run: ...

Not run on this layout: the release run from a clean clone, further DRC draws
(403 of 504 windows were not checked).
