Scan-link buffers and the release run of release 1.1
====================================================

The whole run record13 (run record "Whole sign-off of the ECO") failed only
electrical, on six SI pins of the scan links into and out of the new flag
registers. The ECO stage now gives every such link whose driver stands more
than 40 um from its SI pin a BUFx4 beside the driver, which then drives the
long wire (``flow/eco_clamp.tcl``, "Long scan links"). The stage's
electrical report had listed the same pins before the fix without stopping
the stage. The ECO's figures now give the count of electrical violators,
which read 0 after the fix.

Four of the eight links got a buffer. The other four stay within 40 um.

.. code-block:: text

   eco_clamp_scan23785 buffers the scan link from u_scatter.bank[0].count[0]$_DFF_P_ to u_kernel.batch_flags[1]$_DFFE_PP_, 115.3 um
   eco_clamp_scan23786 buffers the scan link from u_kernel.batch_flags[1]$_DFFE_PP_ to u_scatter.bank[3].stage4_valid$_DFF_P_, 116.0 um
   eco_clamp_scan23787 buffers the scan link from u_scatter.bank[3].entry[8].queue_value[26]$_DFF_P_ to u_kernel.batch_flags[0]$_DFFE_PP_, 129.7 um
   eco_clamp_scan23788 buffers the scan link from u_kernel.batch_flags[0]$_DFFE_PP_ to u_scatter.bank[3].entry[8].queue_value[28]$_DFF_P_, 124.7 um

The ECO was laid out again in the working build, which rebuilt release 1.0
first (its final DEF has release 1.0's SHA-256). ``signoff run
signoff/xcq_engine_clamp.toml --only electrical,frozen,equiv,goals,rebuilt
--out build/so_fix`` then passed electrical on every scene but failed the
pending row, which had nothing left under it, and the goal on rerouted nets:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 178 s
   PASS  frozen       7 of 7 items passed, 187 s
   FAIL  electrical   13 of 14 items passed, 591 s
           fail pending/*: nothing fails under the pending row xcq_engine_clamp:electrical: remove the row
   FAIL  goals        3 of 7 items passed, 0 s
           fail nets_rerouted: 411 (at most 410)

The three goals that reported errors there (lane cycles, lanes and die area)
have no figure in a run that leaves out bench and size. The bound on rerouted
nets came from the first trial, with a tenth over it for hold buffers and
refused reuses, and had no room for the scan-link buffers. The fixed layout
rerouted 411 nets: 350 that the edit changed, and 61 that the router moved
around the new cells. The bound is now 430, and the row in
``signoff/pending`` is removed (``b60f48b``). ``make eco-checks`` passed every
own check on the fixed layout, with the scan shift through all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - record13 (``25e0299``)
     - release4 (``b60f48b``)
   * - Slew, worst pin at SS
     - 0.362 ns, 6 pins over 0.32 ns
     - 0.251 ns (``hold19077/Y``, a start cell), 0 over
   * - Cells added, removed, moved
     - 196, 9, 0
     - 200, 9, 0
   * - Nets rerouted
     - 388
     - 411
   * - Routed cells
     - 124,879
     - 124,883
   * - Setup slack, SS, func
     - +45.8 ps
     - +45.8 ps
   * - Hold slack, FF
     - +6.9 ps
     - +6.9 ps
   * - Power, workload at TT
     - 74.7 mW
     - 74.7 mW

Release run
-----------

Release 1.1 is commit ``b60f48b``. ``make release THREADS=8`` ran in a clean
clone of it (release4), next to the locked limits, with only unit testbench
runs (at most four cores, in its first 15 minutes) and short picture and view
comparison scripts beside it. It removed
the build folder, rebuilt release 1.0 to its final database, GDS and views,
checked the final DEF against release 1.0's SHA-256, made the patched copy,
synthesized it, planned and laid out the ECO, wrote its GDS and views, ran
``signoff run signoff/xcq_engine_clamp.toml -j 6 --release`` and then ``make
eco-checks``, and ended with status 0 after 1 h 12 min (4302 s).

.. code-block:: text

   check-start: build/xcq_engine/results/12_final.def is release 1.0's
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 1417 s
   PASS  slack        36 of 36 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 2722 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  mutants      2 of 2 items passed, 3648 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 57 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcq_engine_clamp: 32 passed; not applicable: antenna, levels

The ECO's final DEF of the release has the same SHA-256 (``90961602...``) as
the working build's. Every recorded figure lies within its band of
``runs/signoff.csv``, which still held record13's figures. The own checks
that followed passed 135 items and failed none:

.. code-block:: text

   PASS pin_plan: 643 of 643 ports at their planned places
   PASS slvt: 1854 SLVT of 124883 cells, 1.48 % (at most 25 %), by Vt: LVT 123029 SLVT 1854
   PASS insertion: clk ss: 36120 sinks, 288.8 to 321.0 ps, mean 302.2 ps (at most 352.8 ps)
   PASS skew: clk ss: 32.1 ps (at most 35.3 ps)
   PASS m7_reserved: 0 of 1413 reserved M7 tracks closed
   scan_shift_tb: 16 chains of 36224 flops together, longest 2264, 2520 pattern bits, 4792 cycles
   SCAN SHIFT PASS
   12_final: XCHECK PASS

At a release only the runs of ``design.json`` count, so coverage was 98.7% of
lines and 98.2% of branches, and the mutant check caught 28 of 30 (93.3%) and
18 of 20 in control logic. The survivors are the bit-14 counter mutant, which
``wrap`` catches outside a release, and the readout mutant of the egress, with
the control survivors 102 and 108 (verification notes, Survivors). The twelve
bench runs took 22.7 s together (``rtl_simulation_s``). DRC ran the deck on
101 of the die's 504 windows, with no marker beyond the 13 stock rules (84,156
stock markers). The windows that this draw left out were not checked on
release 1.1.

Recorded whole run
------------------

After the release, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in
the working build at ``2d4cc6c`` (record14), with nothing beside it. The
commits after ``b60f48b`` changed the unit testbenches in the patch, the make
rules and the documents, and not the RTL or the layout scripts: the ECO was
planned and laid out again, and its final DEF has the same SHA-256 as
release4's. The run took 1 h 15 min (4479 s) and wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 3453 s
   PASS  drc          3 of 3 items passed, 3470 s
   PASS  mutants      2 of 2 items passed, 4146 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 71 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcq_engine_clamp: 31 passed; not applicable: antenna, levels, record

Its bench adds the run ``wrap``, so coverage was 98.8% of lines and 98.4% of
branches and the mutant check caught 29 of 30 (96.7%) and 18 of 20 in control
logic, with survivors 8, 102 and 108 (verification notes, Survivors). The
thirteen bench runs took 32.5 s together (``rtl_simulation_s``). The recorded
figures moved from record13's by less than 0.01%: cell area 22,627.1 to
22,627.5 um², power 74.688 to 74.689 mW, setup slack +45.795 to +45.803 ps,
wire length 883,830 to 883,822 um. The own checks that followed passed every
item.

Continuous integration
----------------------

A clean clone of ``dcc6af6``, run by ``.ci/run`` with an empty HOME and
nothing beside it, passed ``make ci`` in 13 min 13 s (793 s), with the patched
unit testbenches, their bad cases and the view comparison's bad case in the
short-test group: ``ci: 4 passed, 0 failed``.

Script changes after the runs
-----------------------------

After ``c6fe8e0`` the ECO stage's two buffer insertions became one procedure,
the two placement pictures share one module, and the view comparison uses the
view check's Liberty reader. ``make eco-checks`` in the working build
planned and laid out the ECO again with the changed script: the final DEF has
the same SHA-256 (``90961602...``), the views equal the committed ones, and
every own check passed. Both pictures came out byte for byte as committed, the
view check's items at both corners read as before, its bad case still fails,
and ``make compare-views`` gives the same figures. No sign-off run was made
after these changes.

A clean clone of ``718c3e7``, after these changes, passed ``make ci`` the
same way in 13 min 6 s (786 s).
