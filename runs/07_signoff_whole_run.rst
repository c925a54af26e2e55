Whole sign-off runs on the layout with the routed skew repair
=============================================================

An earlier whole run, ``full3``, on the layout of commit ``4e71e4e`` (before
the skew repair), was stopped after about 68 minutes, when the skew repair changed the layout;
every check that had ended by then (the last, power, at 49 minutes) had passed.
Its results count for nothing here.

``full4``: the whole sign-off (``signoff run signoff/xcq_engine.toml -j 6
--record``) on the layout of the scripts at commit ``4e4929a``, rebuilt from
synthesis on. Its verdict lines:

.. code-block:: text

   full4   N/A   frozen       the configuration freezes nothing
   full4   N/A   rebuilt      no [[rebuilt]] view is listed
   full4   PASS  lock         2 of 2 items passed, 0 s
   full4   PASS  size         2 of 2 items passed, 67 s
   full4   N/A   antenna      the kit has no antenna rules
   full4   PASS  design       14 of 14 items passed, 122 s
   full4   PASS  structure    7 of 7 items passed, 123 s
   full4   PASS  grid         7 of 7 items passed, 300 s
   full4   PASS  bench        14 of 14 items passed, 307 s
   full4   PASS  coverage     3 of 3 items passed, 327 s
   full4   PASS  placement    4 of 4 items passed, 356 s
   full4   PASS  crossings    7 of 7 items passed, 358 s
   full4   ERROR rtl          0 of 1 items passed, 376 s
   full4   PASS  equiv        6 of 6 items passed, 720 s
   full4   PASS  lvs          7 of 7 items passed, 935 s
   full4   PASS  electrical   13 of 13 items passed, 2642 s
   full4   PASS  parasitics   3 of 3 items passed, 2650 s
   full4   PASS  macros       23 of 23 items passed, 2660 s
   full4   PASS  slack        36 of 36 items passed, 2664 s
   full4   PASS  corners      11 of 11 items passed, 2664 s
   full4   PASS  power        4 of 4 items passed, 3178 s
   full4   PASS  ir           2 of 2 items passed, 4582 s
   full4   PASS  gatesim      20 of 20 items passed, 4599 s
   full4   PASS  exceptions   3 of 3 items passed, 5235 s
   full4   PASS  clocks       16 of 16 items passed, 5238 s
   full4   PASS  constrained  19 of 19 items passed, 5238 s
   full4   PASS  sdc          23 of 23 items passed, 5240 s
   full4   PASS  routing      6 of 6 items passed, 5420 s
   full4   PASS  drc          3 of 3 items passed, 5584 s
   full4   PASS  mutants      2 of 2 items passed, 5796 s
   full4   N/A   levels       no macro is a hardened block with a gds and no netlist
   full4   PASS  goals        4 of 4 items passed, 0 s
   full4   N/A   faults       no [[fault]] is listed for this run
   full4   FAIL  record       0 of 1 items passed, 0 s

Two checks failed, neither on the design:

- ``rtl`` ended with an error: its reader was killed by the machine's
  out-of-memory handler (exit -9, kernel log ``Out of memory: Killed process
  ... (yosys.bin)``, three times between 6 and 8 minutes into the run). At
  that time a clean clone of the repository ran ``make ci`` beside the
  sign-off run. The mutants check's equivalence step for its survivors was
  killed the same way, which that check notes without failing. The same
  check passed in the whole run ``full2`` on the same RTL.
- ``record`` failed because the pending row ``xcq_engine:record`` had nothing
  left under it, as the check asks: the row was removed.

``full5`` repeated the whole sign-off (same command, folder of its own) on
the same layout, with nothing else running beside it and the pending list
empty. It wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS``:

.. code-block:: text

   full5   N/A   frozen       the configuration freezes nothing
   full5   PASS  lock         2 of 2 items passed, 0 s
   full5   N/A   rebuilt      no [[rebuilt]] view is listed
   full5   PASS  size         2 of 2 items passed, 78 s
   full5   N/A   antenna      the kit has no antenna rules
   full5   PASS  design       14 of 14 items passed, 127 s
   full5   PASS  structure    7 of 7 items passed, 142 s
   full5   PASS  placement    4 of 4 items passed, 174 s
   full5   PASS  grid         7 of 7 items passed, 348 s
   full5   PASS  coverage     3 of 3 items passed, 390 s
   full5   PASS  crossings    7 of 7 items passed, 394 s
   full5   PASS  equiv        6 of 6 items passed, 708 s
   full5   PASS  bench        14 of 14 items passed, 1009 s
   full5   PASS  lvs          7 of 7 items passed, 1460 s
   full5   PASS  rtl          6 of 6 items passed, 2415 s
   full5   PASS  power        4 of 4 items passed, 3225 s
   full5   PASS  electrical   13 of 13 items passed, 3263 s
   full5   PASS  parasitics   3 of 3 items passed, 3267 s
   full5   PASS  slack        36 of 36 items passed, 3282 s
   full5   PASS  corners      11 of 11 items passed, 3282 s
   full5   PASS  gatesim      20 of 20 items passed, 3820 s
   full5   PASS  ir           2 of 2 items passed, 4077 s
   full5   PASS  macros       23 of 23 items passed, 4202 s
   full5   PASS  drc          3 of 3 items passed, 4302 s
   full5   PASS  mutants      2 of 2 items passed, 4672 s
   full5   PASS  exceptions   3 of 3 items passed, 5818 s
   full5   PASS  clocks       16 of 16 items passed, 5822 s
   full5   PASS  constrained  19 of 19 items passed, 5823 s
   full5   PASS  sdc          23 of 23 items passed, 5824 s
   full5   PASS  routing      6 of 6 items passed, 6779 s
   full5   N/A   levels       no macro is a hardened block with a gds and no netlist
   full5   PASS  goals        4 of 4 items passed, 0 s
   full5   N/A   faults       no [[fault]] is listed for this run
   full5   N/A   record       16 figures were written to runs/signoff.csv, not compared
   full5   SIGNOFF PASS xcq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures below equal those of ``full4`` item by item. The DRC deck ran on
101 of the die's 504 windows, which the run draws; ``--seed`` draws others.

Figures of ``full4`` and ``full5`` (from their reports):

.. code-block:: text

   setup/func/SS  0.049884 ns, u_radial.u_fma_a.stage1_subtract to u_radial.u_fma_a.stage2_magnitude[73]
   hold/func/FF   0.003846 ns, hwdata[14] to u_bridge.held_write_data[14]
   drop/VDD       1.1347 % (at most 2), 7.94 mV at u_points.u_macro
   drop/VSS       1.0621 % (at most 2), 7.43 mV at u_points.u_macro
   total power    75.16 mW on the run test=workload, mode func, corner TT
   cells          98836 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   lines          96.722 % (at least 90), 2921 of 3020 covered
   branches       96.903 % (at least 90), 1064 of 1098 covered
   mutants, all   93.333 % (at least 85), 28 of 30 caught
   mutants, ctrl  90 % (at least 70), 18 of 20 caught
   drc            ran 258 rules; 82102 markers in 12 rules that stock blocks break too
   routing        0 of 128821 signal nets open, 0 violations, 0 shorts, 0 nets above M7

The project's own checks on the same final database (``make check-final``):
every item of the routed floorplan, grid, M7 track and scan checks, the bit
slices, the Vt mix (1.98 % SLVT) and the clock trees passes, the scan shift
passes through all 16 chains (2246 to 2247 flops), and the unknown-value
simulation of the final netlist finds every control output known.

Each of the project's own layout checks was also seen to fail on a damaged
copy of this final database (``make check-layout-cases``): a slice register
moved 1.62 um (slot_distance), two bits swapped (bit_order), 69.5 % SLVT
(slvt), a stream register clocked 30 ps after the root (stream_skew) and a
weakened tree (insertion, 559.5 ps against 352.8 ps). The SLVT case first
stopped on a dont_touch cell of the scan enable's tree, which exists only
from the clock-tree stage on; it now leaves dont_touch cells as they are.
