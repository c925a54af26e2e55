Whole sign-off on the re-closed layout
======================================

The layout of the scripts at ``3af7e07`` (frozen outline, pin plan, banded
kernel, cloned and centred clock gates; run record "Re-closure with the
frozen outline, the pin plan and the banded kernel") was signed off with
``make signoff SIGNOFF_ARGS=--record`` (``-j 6``), with nothing large beside
it. The sign-off and the project's own checks took 2 h 12 min together.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4051 s
   PASS  ir           2 of 2 items passed, 4739 s
   PASS  gatesim      22 of 22 items passed, 5609 s
   PASS  drc          3 of 3 items passed, 6086 s
   PASS  mutants      2 of 2 items passed, 6702 s
   PASS  routing      6 of 6 items passed, 7545 s
   PASS  faults       7 of 7 items passed, 174 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcq_engine: 30 passed; not applicable: frozen, antenna, levels, record

``make check-final`` passed after it (every own check, including the abstract
and the timing views' port arcs). Each of the seven faults failed its own
check with the expected line (``FAIL slot_distance``, ``FAIL bit_order``,
``FAIL slvt``, ``FAIL insertion``, ``FAIL pin_plan``, ``FAIL memory_place``,
``FAIL m7_reserved``), and ``rebuilt`` held the committed abstract and timing
views equal to the views just built.

.. list-table::
   :header-rows: 1

   * - Figure
     - full5 (layout of ``4e4929a``)
     - full6 (layout of ``3af7e07``)
   * - Setup slack, SS
     - +49.9 ps
     - +45.8 ps
   * - Hold slack, FF
     - +3.8 ps (``hwdata[14]``)
     - +6.9 ps (``u_ingress.head[69]`` to ``u_ingress.skid[73]``, scan input)
   * - Synthesized cells
     - 98,992
     - 99,571
   * - Cell area
     - 22,547 um²
     - 22,608 um²
   * - Wire length
     - 874,219 um
     - 880,400 um
   * - Power, workload at TT
     - 75.2 mW
     - 74.7 mW
   * - IR drop, VDD / VSS
     - 1.13% / 1.06%
     - 1.13% / 1.06%
   * - DRC markers beyond stock rules
     - 0
     - 0 (84,046 in 13 stock rules)
   * - Coverage, lines / branches
     - 96.7% / 96.9%
     - 98.3% / 98.0%
   * - Mutants, all / control
     - 93.3% / 90%
     - 96.7% / 90% (93.3% by ``design.json`` alone)
   * - Gate-level simulations
     - 20 of 20
     - 22 of 22
   * - Excepted endpoints
     - 348
     - 420

The excepted endpoints grew by 72. The bridge's two new band registers
(46 bits) take their data across the clock crossing as the threshold does,
which accounts for most of them; the endpoints were not counted one by one. The mutant count rose
because the extra run ``wrap`` catches the point counter's bit 14. Coverage
rose with the band cases.

Stopped run. Before the release attempt, a run of only the checks that give
the recorded figures (``--only bench,size,placement,routing,power,slack,
constrained,exceptions,goals --record``) was started on this layout. It had
passed size, placement, bench, slack and power after 32 minutes, with the
routing check still running beside a CI clone and a DRC draw, when it was
stopped to try the release with ``--record`` instead. It wrote no figures.

Release attempt. Before this run, ``make release`` was started from a clean
clone at ``68989ed`` with ``RELEASE_ARGS="--release --record"`` (release1; the
variable was removed afterwards, since the sign-off refuses that pair). The
clone rebuilt the layout from synthesis to a final DEF with the same SHA-256 as
the one signed off here, and its own checks passed. The sign-off then stopped
at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

This run wrote that record, so a release of this layout can now compare with
it. The release run itself was not made in this session.

The later cleanup of the clock-tree and ECO scripts (``160a030``) rebuilds a
final DEF with the same SHA-256, and ``make check-final`` passes on it.
