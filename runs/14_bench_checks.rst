Bench checks that moved the index assertions and the wrap run
=============================================================

Three runs of the bench decided where the new checks stand.

Index assertions. The first form bound the index assertions into four units
from a bench file. Sign-off's function checks at ``511ca4e``
(``signoff run signoff/xcq_engine.toml --only design,bench``) failed the
design check on it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 66 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/xcq_bounds.sv:104 bind xcq_radial,
           tb/xcq_bounds.sv:105 bind xcq_cartesian, tb/xcq_bounds.sv:106 bind xcq_sequencer, tb/xcq_bounds.sv:107 bind xcq_kernel
   PASS  bench        15 of 15 items passed, 247 s
           note: the runs took 152 s in all; over 40 s makes gatesim and mutants slow

The assertions now stand in each unit's RTL as immediate assertions, and the
bind file is gone (``df36b3b``, ``7cad4cc``). The synthesized netlist did not
change, and all 14 assertions still fail on a forced bad index.

Counter wrap. The same run showed the bench's time. The run ``wrap`` alone
takes 64 s in the open simulator for 1.77 million ``clk`` cycles. The
gate-level simulations of the whole run full5 ran at 350 to 500 ns of
simulated time a second (``workload``: 138 us in 398 s), so ``wrap``
(2.08 ms) would take over an hour on each of its eight gate-level runs. It
therefore moved from ``design.json`` to an extra bench run of the sign-off
(``7cad4cc``). In the function checks of ``make ci`` at ``3b4c77b`` and in
full6 it catches the bit-14 mutant of the point counter.

Band cases. The five band cases first ran as five runs, which with ``wrap``
made 16, over the bench's limit of twelve. They became one run, ``bands``,
which failed at first because each case's table differed from the one loaded
before it:

.. code-block:: text

   BENCH FAIL: case bands_1: table row 0 differs from the row already loaded (at 34715.370 ns, clk cycle 29520)

The run now loads each case's table over the last one's (``706cb0d``), and all
eleven runs of ``design.json`` pass.
