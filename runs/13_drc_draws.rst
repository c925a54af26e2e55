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
files). That list stands in the file up to ``7e7ae71``; the file now holds
release 2.0's draws, placed on the window grid (run record "Release run of
release 2.0").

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
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 80,795 in 12 rules
     - 64 min at ``-j 2``, beside the release attempt release2
   * - seed 4
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 80,747 in 12 rules
     - 50 min at ``-j 2``, beside the release run release3
   * - seed 5
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 80,951 in 13 rules
     - 62 min at ``-j 2``, beside the release run release3
   * - release3 (default seed)
     - 101 of 504
     - pass, 0 markers beyond the stock rules
     - 84,046 in 13 rules
     - part of the release run

An earlier draw with seed 3 was stopped after 19 windows (30 min at ``-j 1``)
so that full6 had the machine; the draw above is a new run of it from the
start.

No draw found a marker beyond the rules that stock blocks break too, so there
was nothing to fix.

Seeds 3, 4 and 5 ran on the GDS of the working build, whose final DEF has
the same SHA-256 (``59e9abfd...``) as the one that the release run release3
built at ``da37c30``; the two GDS files were not compared.

full6 and release3 report the same count of stock markers (84,046), which
points to the same windows for the default seed; full6's own window list was
not extracted, so only release3's is listed. The five listed draws (default,
2, 3, 4 and 5) give 505 window draws with 301 distinct extents, counted by
``(x_min, y_min, x_max, y_max)``, out of the die's 504 windows.
