Release 1.0
===========

Release 1.0 of ``xcq_engine`` is commit ``da37c30``. ``make release
THREADS=8`` ran in a clean clone of that commit (release3), with only the DRC
draws of seeds 4 and 5 (``-j 2`` each, run record "Further DRC draws on the
re-closed layout") beside it. It removed the build folder, rebuilt
synthesis, layout, GDS and the hand-off views, ran ``signoff run
signoff/xcq_engine.toml -j 6 --release`` and then ``make check-final``, and
ended with status 0 after 2 h 2 min. The final DEF has the SHA-256
``59e9abfd...``, the same as the layout that full6 signed off and recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 2794 s
   PASS  ir           2 of 2 items passed, 3717 s
   PASS  gatesim      22 of 22 items passed, 4294 s
   PASS  drc          3 of 3 items passed, 4855 s
   PASS  mutants      2 of 2 items passed, 5350 s
   PASS  routing      6 of 6 items passed, 6321 s
   PASS  faults       7 of 7 items passed, 152 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcq_engine: 31 passed; not applicable: frozen, antenna, levels

Every figure of the record check is within its band of ``runs/signoff.csv``
(full6's figures); the measured figures are the same as full6's. After the
sign-off, ``make check-final`` passed every own check (excerpts below).

.. code-block:: text

   PASS pin_plan: 643 of 643 ports at their planned places
   PASS slvt: 1851 SLVT of 124692 cells, 1.48 % (at most 25 %), by Vt: LVT 122841 SLVT 1851
   PASS insertion: clk ss: 36116 sinks, 288.8 to 320.9 ps, mean 302.1 ps (at most 352.8 ps)
   PASS skew: clk ss: 32.0 ps (at most 35.3 ps)
   PASS m7_reserved: 0 of 1413 reserved M7 tracks closed
   SCAN SHIFT PASS
   12_final: XCHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - release3
   * - Setup slack, SS, func
     - +45.8 ps (``u_sequencer.lane[0].u_lane.operand_a[23]`` to ``u_fma.stage1_sticky``)
   * - Hold slack, FF
     - +6.9 ps (``u_ingress.head[69]`` to ``u_ingress.skid[73]``, scan input)
   * - IR drop, VDD / VSS
     - 1.13% / 1.06% (at ``u_points``)
   * - Power, workload at TT
     - 74.7 mW
   * - Synthesized / routed cells
     - 99,571 / 124,692
   * - Cell area, utilization
     - 22,608 um², 65.5% of the core
   * - Wire length
     - 880,400 um
   * - DRC markers beyond stock rules
     - 0 (84,046 in 13 stock rules, 101 of 504 windows)
   * - Routing
     - 0 opens of 127,950 signal nets, 0 shorts, 0 rule violations, 0 nets above M7
   * - Coverage, lines / branches (``design.json`` alone)
     - 98.2% / 97.8%
   * - Mutants, all / control (``design.json`` alone)
     - 93.3% (28 of 30) / 90% (18 of 20)
   * - Gate-level simulations
     - 22 of 22
   * - Own checks as faults
     - 7 of 7
   * - Excepted endpoints
     - 420

At a release the mutant check counts only the runs of ``design.json``, so the
counter's bit-14 mutant (number 4 of this draw), which the extra run ``wrap``
catches, survives here, with mutant 8 (``rtl/xcq_egress.sv:66``; see the
verification notes, Survivors).

Failed attempt (release2). The same target, started in a clean clone of
``0d5f18d`` outside the project's folder, ran every check but one and ended
``SIGNOFF FAIL xcq_engine (not signed off): 29 passed; failed: faults`` after
2 h 23 min:

.. code-block:: text

   ERROR faults       5 of 7 items passed, 144 s
           error slice_register_moved: the command fails without the fault: make[2]: *** [tests/layout.mk:30: check-slices] Error 2
           error slice_bits_swapped: the command fails without the fault: make[2]: *** [tests/layout.mk:30: check-slices] Error 2

The two bit-slice faults run ``check-slices`` in the sign-off's copy of the
build with the slot table taken as it is (``-o``). In a clean build the slot
table is made only by ``make check-final``, after the sign-off, so the copy
had no table and no log folder, and the check failed without the fault. In
the whole runs before, the table was left over from earlier builds. Fix
(``da37c30``): ``make signoff`` builds the slot table first, the two faults
list it under ``needs``, and ``check-slices`` makes its log folder. A run of
``signoff run --only faults`` on a copy of release2's build with the fix gave
``PASS faults 7 of 7``, before release3 was started.

In release2 the lock check was not applicable, because the clone's parent
folder held no locked limits; release3 was cloned beside the project's
folder, and its lock check passed. release2's final DEF also had the SHA-256
``59e9abfd...``, and its ``make check-final`` passed.

Check of the fix. Before release3, ``signoff run signoff/xcq_engine.toml
--only faults -j 4`` ran in a clone of ``0d5f18d`` with the fix applied, on a
copy of release2's layout results without the own checks' folder, after
``make build/layout_checks/slots/5_slices.tsv`` had built the slot table
(no layout stage ran again): ``PASS faults 7 of 7 items passed, 134 s``.

CI after the release. ``make ci`` runs the sign-off's function checks beside
the layout flow (``THREADS=4``) and the unit tests, and the mutant check
was the longest part (1368 s at ``-j 8`` in the CI clone at ``3b4c77b``).
A clean clone of ``da37c30`` with the function checks at ``-j 11`` ran
``.ci/run`` with an empty HOME and passed in 19 min 12 s (``ci: 3 passed, 0
failed``; mutants 1145 s). The change is committed as ``FUNCTION_JOBS`` in
the Makefile.
