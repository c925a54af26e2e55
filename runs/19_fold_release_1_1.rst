Release 1.1 folded into the mainline
====================================

Release 1.1's function stood as a patch on release 1.0's sources, applied by
make to a copy. The patch now stands in the sources themselves: ``git apply``
of the patch at ``50fbbfa`` changed 20 files and added 41 case files, and the
sources then equal the locked bench, model and the 22 case folders that the
bench reads. The ECO's stage, rules, patch and sign-off configuration left
main, since ``b60f48b`` keeps them.

The lock check on the folded sources, beside the locked files of release 2.0:

.. code-block:: text

   pass files: 0 of 137 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Each release is rebuilt from its own commit beside the locked files as they
stood at that release. The lock check of a clone of each release commit,
with that release's locked files beside it:

.. code-block:: text

   release 1.0 at da37c30:
   pass files: 0 of 1 locked files are missing or changed
   LOCK PASS
   release 1.1 at b60f48b:
   pass files: 0 of 33 locked files are missing or changed
   LOCK PASS

Function checks of the folded sources under the 1.0 GHz configuration
(``--only lock,design,bench``), with the bench at ``+period_ns=1.0``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_lanes=2 bench_cycles_per_point=1152

The unit benches ran on the folded sources. The bus benches expected
``CAPABILITY`` without bit 8, because release 1.1's patch had left them out,
and failed 6 of 947 checks until they expected ``LANES | 0x100``. After that
``make units``, the twelve flag faults (``make unit-flag-cases``, each caught
with its expected line), the planner's bad case and the view comparison's
bad case passed.

Not run here: coverage and mutants of the folded sources, which CI and the
whole sign-off run.
