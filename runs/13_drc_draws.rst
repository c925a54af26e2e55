Further DRC draws on the re-closed layout
=========================================

The sign-off's DRC check runs the kit's deck on a sample of the die's 504
windows, 101 in each run, and ``--seed`` draws another sample. The whole run
full5 drew one sample of the layout at ``4e4929a``. On the re-closed layout
(scripts at ``3af7e07``; the final DEF of a clean rebuild at ``68989ed`` has
the same SHA-256), further draws were run, each with its own output folder:

.. code-block:: text

   signoff run signoff/xcq_engine.toml --only drc --seed N -j J --out build/signoff/drc_seedN

``runs/drc_windows.csv`` lists the extent of every window that each draw cut
from the GDS (written by ``flow/drc_windows.py`` from the draw's window
files).

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in stock rules (not judged)
     - Time
   * - full6 (default seed)
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 84,046 in 13 rules
     - part of the whole run
   * - seed 2
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 80,424 in 13 rules
     - 59 min at ``-j 2``, beside other runs
   * - seed 3
     - 19 of 101 done
     - stopped
     - not counted
     - stopped after 30 min at ``-j 1`` so that full6 had the machine

No draw found a marker beyond the rules that stock blocks break too, so there
was nothing to fix.

Not run yet: seeds 3 (again), 4 and 5. The window list of full6's own draw
was not extracted, and that of seed 3 is left out because the draw stopped.
