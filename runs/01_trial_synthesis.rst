Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL ran at the SS corner with the 1176 ps
clock, LVT flops and LVT or SLVT logic, registers kept by name. Cell counts
include the nine memories, and the areas leave out their 6,834 um² of Liberty
area. It ran at
three and at two lanes to set ``LANES``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Standard-cell area (um²)
     - Slack by the layout estimate
     - SLVT share
   * - 3
     - 106,317
     - 36,744
     - 18,754
     - +15 ps
     -
   * - 2
     - 95,740
     - 35,247
     - 16,938
     - +2 ps
     - 4.0%

Both are far above the requirements' estimate of about 50,000 cells. A lane
costs about 10,600 cells (its FMA, operand registers and multiplexers). Most
of the rest is storage that does not depend on the lane count: the shell
table's rings (15,555 registers for 32 shells and 192 primitives), the three
chain register files, the radial unit's two FMAs and the Cartesian unit's row
buffer. Two lanes come nearest the estimate, so ``LANES`` is 2. A point then
takes 1152 cycles, and 1152 x 2 = 2304 lane-cycles stays inside the 2310
limit.

The planned size in the specification is corrected to about 100,000 cells,
which is also the locked planned size. Nothing was padded or cut.

Not checked here: the slack figures are the synthesis tool's estimate before
placement, and the worst ideal-clock slack at two lanes was -117 ps before
repair.
