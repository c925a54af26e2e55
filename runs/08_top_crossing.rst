Abstract with open reserved M7 tracks, and a top-level crossing
===============================================================

The abstract of the views step was the router's own with every layer in use
blocked over the whole die, M7 and M9 included. The fabric's wires could not
cross the engine on the reserved M7 tracks, and a supply strap of the top laid
over an M9 pin shorted the M9 blockage. The routing trial below showed this on the abstract of the layout at ``4e4929a``, which is the ``before``
column.

Fix (commits ``446e3f5`` and ``da63ece``): the views step still writes the
fully blocked abstract, and then redraws two layers from the database. M7 gets
one blockage per free track, as wide as a wire (0.032 um) and as tall as the
die, so a wire on a reserved track sees 0.032 um of space on each side, which
is the kit's spacing for minimum-width metal. The blockages of one group stay
separate, because a merged 0.096 um blockage would ask for 0.072 um. Every M7
shape of the layout (62,784 wire, via and strap shapes) lies on a free track,
and the step stops if a shape ever sits off the free tracks near a reserved
one. M9 keeps only the VDD and VSS pins, since every M9 shape lies inside a
pin of its own net. M1 to M6 and M8 stay fully blocked. The top has no use for
M8 over the engine, whose own straps fill it in pairs every 5.4 um, and its
grid lands on the M9 pins.

``make check-lef`` reads the abstract and holds it against the final
database. On the new abstract:

.. code-block:: text

   PASS pins: 645 pins in the layout, 645 in the abstract, 0 differ
   PASS supply_pins: VDD: use POWER, 13 M9 pin shapes
   PASS supply_pins: VSS: use GROUND, 13 M9 pin shapes
   PASS m7_reserved: 0 of 1413 reserved M7 tracks closed
   PASS m7_cover: 0 of 62784 M7 shapes outside the abstract
   PASS m8_cover: 0 of 9671 M8 shapes outside the abstract
   PASS m9_cover: 0 of 845 M9 shapes outside the abstract

``make check-lef-cases`` runs it on five damaged abstracts, and each fails:

.. code-block:: text

   lef_blocked: FAIL m7_reserved: 1413 of 1413 reserved M7 tracks closed (track at 0.144 um: obstruction 0.0 0.0 271.296 172.8 um, spacing 0.072 um)
   lef_group_strips: FAIL m7_reserved: 1413 of 1413 reserved M7 tracks closed (track at 0.144 um: obstruction 0.0 0.0 0.096 172.8 um, spacing 0.072 um)
   lef_moved_pin: FAIL pins: 645 pins in the layout, 645 in the abstract, 1 differ in_valid
   lef_no_ground_pin: FAIL supply_pins: VSS: use GROUND, 0 M9 pin shapes
   lef_open_m7: FAIL m7_cover: 62784 of 62784 M7 shapes outside the abstract ...

Routing trial
-------------

``make top-trial`` builds a top of 271.296 x 352.08 um with two copies of the
abstract one above the other, so that each reserved track runs straight over
both. Each of the 1413 reserved tracks gets a net from an M7 pin on the south
edge to one on the north edge. The router is given every M7 track of the kit
and M2 to M7, so only the abstract keeps the nets on the reserved tracks. M9
straps of the top run over the 26 supply pins of each copy.

.. list-table::
   :header-rows: 1

   * - Trial
     - Blocked abstract (before)
     - New abstract (after)
   * - Nets on their reserved track over both copies
     - 1413 of 1413 (through the blockages)
     - 1413 of 1413, straight from pin to pin
   * - M9 pin shapes under a top strap of their own net
     - 52 of 52
     - 52 of 52
   * - Router markers
     - 2878 shorts (2826 nets against M7 blockages, 52 straps against M9)
     - 0
   * - Wiring faults
     - 0
     - 0
   * - Wall time of the trial
     - 3 min 12 s
     - 4 s

The after run's router lines:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 497195 um.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.

Two things showed up on the way, in runs of the same script with one line
changed each. First, the copies cannot abut north to south. With no channel,
the router marked two shorts where M5 pins of the two copies touch, at
(60.58, 174.96) um and (63.17, 174.96) um (``hwdata[27]`` of the south copy
against ``scan_in[3]`` of the north copy), so the trial keeps a channel of
2.16 um between them. Second, the global router did not converge with every
reserved track in use. It keeps a share of each gcell's tracks in reserve,
and its report read ``99% of the die asks for more than detailed routing can
fill, up to 220%``. Its guides then sent nets sideways, and only 426 of the
1413 nets went straight, with 33 router markers. With every second reserved
track (707 nets) it converged. The trial therefore routes globally without a
capacity limit and leaves the tracks to the detailed router, which is what
checks the geometry.

The real M7 line ends inside the engine lie under the full-height blockages,
so the trial does not check their end-of-line rules against a fabric wire.
The engine's own routing kept them clear of a wire-wide blockage on every
reserved track, which stands for such a wire. An east to west abutment of two
copies was not tried. The check reads only M7 to M9 shapes, as M1 to M6 are
blocked whole.

The trial was run again on the abstract of the re-closed layout (scripts at
``3af7e07``, with the frozen outline and the pin plan), with the same result:

.. code-block:: text

   crossing nets: 1413, on their reserved M7 track over both copies: 1413
   crossing nets straight from pin to pin on M7: 1413
   supply: 52 of 52 M9 pin shapes of the copies under a top strap of their own net
   router markers: 0
   wiring faults: 0
