Whole sign-off of the ECO (record13)
====================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in the working build at
``25e0299`` (the fourth ECO trial, run record "ECO trials of the clamp
flags"), with nothing beside it. It checked release 1.0's final DEF against
its SHA-256, ran ``signoff run signoff/xcq_engine_clamp.toml -j 6 --record``
and then ``make eco-checks``, and took 2 h 24 min. The sign-off failed on
electrical alone, and wrote its 16 recorded figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1192 s
   PASS  equiv        6 of 6 items passed, 1222 s
   FAIL  electrical   11 of 13 items passed, 2605 s
           fail slew/func/SS: 6 pins over; worst u_scatter.bank[3].entry[8].queue_value[28]$_DFF_P_/SI 0.3619 ns (at most 0.32), eco_clamp_57/A 0.3494 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst u_scatter.bank[3].entry[8].queue_value[28]$_DFF_P_/SI 0.3619 ns (at most 0.32), eco_clamp_57/A 0.3494 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2624 s
   PASS  gatesim      24 of 24 items passed, 4767 s
   PASS  mutants      2 of 2 items passed, 6057 s
   PASS  faults       7 of 7 items passed, 228 s
   SIGNOFF FAIL xcq_engine_clamp (not signed off): 30 passed; failed: electrical; not applicable: antenna, levels, record

Every own check passed on the ECO's database. Figures: setup +45.8 ps at SS,
hold +6.9 ps at FF, IR drop 1.13%, 74.7 mW (41.4 mW to budget), 196 cells
added, 9 removed, 0 moved, 388 nets rerouted, coverage 98.8% and 98.4%,
mutants 96.7% and 90%.

Cause. The six pins lie on the scan links of the new flops. The chains at the
shorter length lie in the eastern strips, so the links run up to 280 um from
the kernel, and the start flop before each new flop, and the new flop itself,
drive those wires beside their own loads. The ECO stage's own electrical
report showed the same pins, but the stage did not stop on them. The fix, a
buffer beside the driver of each link longer than 40 um, was written after the
run and has not been laid out or checked. The miss stands in
``signoff/pending``.
