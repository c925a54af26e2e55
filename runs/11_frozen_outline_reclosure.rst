Re-closure with the frozen outline, the pin plan and the banded kernel
======================================================================

The layout was rebuilt from synthesis after three changes: the outline and
the nine memory positions became fixed settings of the floorplan (as frozen
at the RTL freeze, commit ``d58eea3``), every port got a fixed place from the
pin plan (``flow/pins.tcl``), and the kernel grew by its band selection
(run record "Kernel rows by density and reduced-gradient bands"). All runs
below used ``make gds THREADS=8``, about 10 to 12 minutes each.

Pin plan alone. A trial build of the scripts at ``d67a7bb`` with the
kernel of the freeze closed at once, with better setup than before:

.. code-block:: text

   func_slow  setup wns_ps     69.0      func_fast  hold  wns_ps      5.3
   CTS-0901  Latency 303.1 - 324.6 ps, skew 21.5 ps, wire 55810 um

Banded kernel, first build (``7cad4cc``). Setup still closed, but the project's
clock check failed on insertion delay:

.. code-block:: text

   func_slow  setup wns_ps     24.6      func_fast  hold  wns_ps      6.3
   CTS-0017     Max level of the clock tree: 10.
   CTS-0901  Latency 391.5 - 410.2 ps, skew 18.7 ps, largest slew at a register 32.6 ps, wire 60001 um
   FAIL insertion: clk ss: 36116 sinks, 365.2 to 395.4 ps, mean 379.1 ps (at most 352.8 ps)

Diagnosis. The netlist change added only 272 clock sinks, but the tree went
from 7 to 10 levels. Tracing every clock gate's branch on the tree stage's
database showed one outlier: the shell table's primitive store, 12,288
registers behind one gate, spread from x = 1.8 to 262.5 um. Its branch took 6
levels below the gate, against 3 in the trial build, and the tree builder
balances every other branch to it. Before the tree the gate stood at
(104.0, 82.4), 37 um from the centroid of its registers (83.5, 98.6); in the
trial build it stood within 7 um of theirs.

Fix 1 (flow/cts.tcl). Every clock gate with more than 64 registers is moved to
the centroid of its registers and legalized before the trees. The primitive
branch fell to 5 levels:

.. code-block:: text

   CTS-0901  Latency 344.4 - 365.8 ps, skew 21.4 ps
   func_slow  setup wns_ps     44.4      func_fast  hold  wns_ps      6.9
   FAIL insertion: clk ss: 36116 sinks, 323.1 to 358.8 ps, mean 339.0 ps (at most 352.8 ps)
   FAIL skew: clk ss: 35.8 ps (at most 35.3 ps)

Fix 2 (flow/cts.tcl). A gate with more than 4096 registers is cloned into four
with the same clock, enable and test inputs, one for each quarter of its
registers (median x, then median y), and each is centred as above. The
clone's test input joins the scan enable's dont_touch net, which is released
for that connection only.

.. code-block:: text

   clock gates cloned: 3
   CTS-0901  Latency 310.5 - 328.3 ps, skew 17.9 ps
   func_slow  setup wns_ps     44.3      func_fast  hold  wns_ps      7.4
   PASS insertion: clk ss: 36116 sinks, 287.8 to 323.5 ps, mean 302.1 ps (at most 352.8 ps)
   FAIL skew: clk ss: 35.7 ps (at most 35.3 ps), earliest u_shell_table.primitives[12][27]$_DFF_P_,
        latest u_scatter.bank[0].stage2_value[31]$_DFF_P_

The routed ECO's tree repair was taken back (it cost 9.3 ps of hold), and its
late-leaf step resized 26 leaves, but the latest registers of scatter bank 0
sat behind leaves that were already BUFx12, under a BUFx4 that drives seven
leaves.

Fix 3 (flow/eco.tcl). The late-leaf step runs up to three rounds, and a late
leaf of the largest size passes the step to the buffer above it. An early-leaf
step then makes the leaf of each register more than 30 ps ahead of the latest
one a size smaller.

.. code-block:: text

   late clock leaves resized in round 1: 26
   late clock leaves resized in round 2: 6
   early clock leaves resized: 44
   func_slow  setup wns_ps     32.0      func_slow  hold  wns_ps     20.8
   func_fast  setup wns_ps    335.5      func_fast  hold  wns_ps      7.5
   PASS insertion: clk ss: 36116 sinks, 288.8 to 320.9 ps, mean 302.1 ps (at most 352.8 ps)
   PASS skew: clk ss: 32.0 ps (at most 35.3 ps)
   PASS insertion: clk ff: 36116 sinks, 167.2 to 187.9 ps, mean 177.6 ps (at most 352.8 ps)
   PASS skew: clk ff: 20.7 ps (at most 35.3 ps)

The early-leaf step cost the flow's setup slack at SS 12 ps (44.3 to 32.0 ps),
since it delays registers that start paths as well as end them. On this
layout ``make check-final`` passes every item: floorplan, outline, memories
and all 643 ports at their planned places, grid, M7 reservation, bit slices,
1.5% SLVT, the clock trees above, the abstract with all 1413 reserved tracks
open, the timing views' port arcs, the scan shift through 16 chains
(longest 2264 flops) and the four-state simulation of the final netlist.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (flow)
     - Hold FF (flow)
     - clk insertion SS, max
     - clk skew SS
   * - Freeze layout (``4e4929a``)
     - +37.9 ps
     - +5.3 ps
     - not recorded
     - 30.6 ps
   * - Banded kernel, first build
     - +24.6 ps
     - +6.3 ps
     - 395.4 ps
     - 30.2 ps
   * - Gates centred
     - +44.4 ps
     - +6.9 ps
     - 358.8 ps
     - 35.8 ps
   * - Primitive gate cloned
     - +44.3 ps
     - +7.4 ps
     - 323.5 ps
     - 35.7 ps
   * - Late and early leaves
     - +32.0 ps
     - +7.5 ps
     - 320.9 ps
     - 32.0 ps
