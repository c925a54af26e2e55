Sign-off runs at the first full pass
====================================

``full2``: the whole sign-off (``signoff run signoff/xcq_engine.toml -j 4``) on the
layout of the scripts at commit ``1de15b8``, before the power grid change.
``ir``, ``gatesim`` and ``quick`` (slack, electrical, crossings, structure,
clocks): the same command with ``--only``, each into its own folder, on the
layout of commit ``b8259d1``. Excerpts of their output:

.. code-block:: text

   full2   N/A   frozen       the configuration freezes nothing
   full2   N/A   rebuilt      no [[rebuilt]] view is listed
   full2   PASS  lock         2 of 2 items passed, 0 s
   full2   PASS  size         2 of 2 items passed, 107 s
   full2   PASS  design       14 of 14 items passed, 108 s
   full2   N/A   antenna      the kit has no antenna rules
   full2   PASS  structure    7 of 7 items passed, 166 s
   full2   PASS  placement    4 of 4 items passed, 207 s
   full2   PASS  grid         7 of 7 items passed, 381 s
   full2   PASS  equiv        6 of 6 items passed, 748 s
   full2   PASS  coverage     3 of 3 items passed, 1770 s
   full2   PASS  crossings    7 of 7 items passed, 1775 s
   full2   PASS  lvs          7 of 7 items passed, 1974 s
   full2   PASS  rtl          6 of 6 items passed, 2380 s
   full2   PASS  bench        14 of 14 items passed, 3114 s
   full2   PASS  electrical   13 of 13 items passed, 4436 s
   full2   PASS  parasitics   3 of 3 items passed, 4440 s
   full2   PASS  corners      11 of 11 items passed, 4450 s
   full2   PASS  slack        36 of 36 items passed, 4452 s
   full2   PASS  power        4 of 4 items passed, 4637 s
   full2   FAIL  gatesim      0 of 20 items passed, 5486 s
   full2   PASS  exceptions   3 of 3 items passed, 6805 s
   full2   PASS  constrained  19 of 19 items passed, 6807 s
   full2   PASS  clocks       16 of 16 items passed, 6808 s
   full2   PASS  sdc          23 of 23 items passed, 6809 s
   full2   PASS  macros       23 of 23 items passed, 6839 s
   full2   FAIL  ir           0 of 2 items passed, 6887 s
   full2   PASS  drc          3 of 3 items passed, 7756 s
   full2   PASS  routing      6 of 6 items passed, 8083 s
   full2   PASS  mutants      2 of 2 items passed, 8388 s
   full2   N/A   levels       no macro is a hardened block with a gds and no netlist
   full2   PASS  goals        3 of 3 items passed, 0 s
   full2   N/A   faults       no [[fault]] is listed for this run
   full2     fail drop/VDD: 3.7161 % (at most 2), 26 mV at u_potential_3.u_macro (265.36, 66.624)
   full2     fail drop/VSS: 3.341 % (at most 2), 23.4 mV at u_potential_3.u_macro (265.36, 66.24)
   ir   PASS  ir           2 of 2 items passed, 2011 s
   gatesim   PASS  gatesim      20 of 20 items passed, 1359 s
   quick   PASS  structure    7 of 7 items passed, 108 s
   quick   PASS  crossings    7 of 7 items passed, 246 s
   quick   PASS  electrical   13 of 13 items passed, 1287 s
   quick   PASS  slack        36 of 36 items passed, 1294 s

The gatesim failures of ``full2`` were output beats taken in ``clk`` cycles 0 to
2 after power-up (case S5 of the design review); the ir failure is analysed in
the power grid record. ``record`` failed because no whole run has been recorded
with ``--record``. The ``clocks`` check of ``quick`` had not ended when this record
was written.
