Power grid for the static drop
==============================

The whole sign-off run on the routed layout of the scripts at commit
``1de15b8`` passed every check but gatesim, ir and record. Its static drop
was 3.72% on VDD and 3.34% on VSS, against 2%, worst at ``u_potential_3`` on
the east edge (26.0 mV), with a second hot spot at the west memories.

Diagnosis, from the current file of the drop analysis near the worst point:
the M8 straps (pitch 21.6 um) and the M6 straps (pitch 10.8 um) lay at
different heights, so the current ran up to 4 um along the M7 straps, which
are one wire wide (0.032 um, 12.5 ohm a micron); one such segment carried
0.39 mA, about 18 mV. The M5 to M6 vias under the potential banks carried up
to 1.36 mA each.

Fix (commit ``d604fbc``): M6 and M8 straps in pairs at 5.4 um, the ground
strap half a pitch above the supply strap, and each M8 strap over the M6
strap of its net, so that the vias from M8 to M6 stack on the M7 straps. The
M6 pitch also halves the current through each M5 to M6 via and the run along
M5 to a memory's supply stripes.

.. code-block:: text

   before (whole run, scripts at 1de15b8)
     drop/VDD: 3.7161 % (at most 2), 26 mV at u_potential_3.u_macro (265.36, 66.624)
     drop/VSS: 3.341 % (at most 2), 23.4 mV at u_potential_3.u_macro (265.36, 66.24)
   after (ir alone, layout of b8259d1)
     drop/VDD: 1.1347 % (at most 2), 7.94 mV at u_points.u_macro (43.88, 16.08)
     drop/VSS: 1.0621 % (at most 2), 7.43 mV at u_points.u_macro (43.88, 16.08)

Timing after the routed ECO moved from +38.1 ps to +32.3 ps of setup at SS
(func) and from +5.9 ps to +5.3 ps of hold at FF, by the flow's reports; the
final database holds 125,582 cells at 65.4% utilization, with 0 router
markers and 0 wiring faults. Global routing ended with 1 track of overflow on
one gcell edge, which detailed routing cleared.
