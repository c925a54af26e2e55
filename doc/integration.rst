Integration notes
=================

``xcq_engine`` is delivered as a hard macro for the accelerator's tile fabric,
64 copies to a chip. This page collects what the chip team needs beyond the
interface description: the views, the outline and pins, the clocks, the power
connection and the test setup.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/xcq_engine/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``xcq_engine.gds``
     - layout, standard cells merged, memories as the kit's abstract cells
   * - ``xcq_engine.lef``
     - abstract for placement and routing at the top, with the reserved M7 tracks open
   * - ``xcq_engine_SS.lib``, ``xcq_engine_FF.lib``
     - timing views at SS (0.63 V, 100 C) and FF, each written with one corner loaded
   * - ``xcq_engine.v``
     - netlist
   * - ``xcq_engine.spef``
     - parasitics
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints, by mode

The memories have typical-only timing views, so every timing figure of the
macro rests partly on estimates. The block was timed with a 10% derate on the
memories, on top of the 5% on-chip variation of the cells and nets.

Outline and pins
----------------

The die is 271.296 x 172.800 um, with its origin on the M7 track grid, so
that the fabric's reserved tracks (the third of every group of three, at
x = 0.144 + 0.192 k um) line up across every copy. Signals use M2 to M7 and
never occupy a reserved M7 track, and M8 and M9 carry only the supply straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M6
     - input stream (``in_valid``, ``in_data``, ``in_ready``)
   * - east
     - M6
     - output stream (``out_ready``, ``out_valid``, ``out_data``)
   * - north
     - M5
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn`` and the AHB-Lite slave
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``

The abstract blocks M1 to M6 and M8 over the whole macro. On M7 it blocks
each free track with one wire-wide (0.032 um) strip over the full height, so a
fabric wire on a reserved track has the kit's 0.032 um spacing on both sides
and can cross the macro anywhere. M9 holds only the supply pins. ``make
check-lef`` holds the abstract against the final layout, and the run record
"Abstract with open reserved M7 tracks, and a top-level crossing" gives a
routed trial of 1413 crossing nets over two copies with no router markers.
Note that two copies cannot abut north to south, because their M5 pins touch
across the shared edge. The trial keeps a channel of 2.16 um between them.
With every reserved track in use the crossing fills all of M7 over the macro,
and a global router that keeps a share of each gcell in reserve will not
converge there, so the trial's global route has no capacity limit.

Clocks and budgets
------------------

``clk`` (1.176 ns) and ``hclk`` (2.5 ns) are asynchronous and may come from
unrelated sources. The port budgets are 530 ps of input delay and 590 ps of
output delay on the stream ports, and 1.0 ns each way on the AHB-Lite ports,
counted from the mean clock arrival at the macro's port registers. The timing
views include the clock insertion delay, so the top's tree must balance the
macro's clock pins against its own registers with the views' latency, not
with zero.

Every stream port is one register from its pin. The only port-to-port path is
``hresetn`` to ``hreadyout`` and ``hresp``, which holds the slave's outputs at
their reset values while the bus reset is low.

Power
-----

VDD and VSS have their block pins on M9, as straps of 1.6 um every 21.6 um
across the whole macro. The top must connect every M9 strap. The static drop
inside the macro, measured from those pins at the workload's power, is given
in the run records. The requirement's 2% per rail covers the whole path from
the bump to the cells, so the chip's own grid must stay within 2% less the
macro's drop at the M9 pins.

Test
----

The macro has 16 scan chains of 2246 or 2247 flops, stitched by location,
with a lockup latch where a chain passes from ``hclk`` to ``clk`` flops. In
the ``shift`` mode both clock ports run at 10 ns with ``scan_en`` at 1, and
the scan ports have 3.0 ns each way. ``scan_en`` also opens every clock gate.
Each ``scan_out`` is 0 while ``scan_en`` is 0. ``rst_n`` must be applied once
after power-up before the AHB-Lite slave serves any register of the compute
domain.
