Primitive store trial
=====================

Release 2.1 replaces the primitive ring of the shell table by addressed
entries, each written once through a clock gate of its own, and reads the head
through a 192-way multiplexer from the primitive position. Two forms of the
multiplexer were laid out with release 2.0's flow (scripts at ``975a8d0``, no
chain order after the tree, no routed ECO):

* tree: ``head_primitive = primitives[primitive_position]``, which synthesis
  builds as a binary tree on the position's bits, and each entry's clock gate
  enabled by ``primitive_write`` and a compare of the position with the entry's
  index (the RTL of ``c06e8ae``);
* one-hot: a 192-bit register that holds the position as one hot bit, reset
  with the position and rotated with it behind a clock gate of its own, the
  head an AND-OR of every entry with its select bit, and each entry's clock
  gate enabled by ``primitive_write`` and its select bit.

The one-hot form differed from the tree form only in the store:

.. code-block:: systemverilog

   always_ff @(posedge select_clk) begin
     if (!rst_n || shell_load_start) begin
       primitive_select <= PRIMITIVES'(1);
     end else begin
       primitive_select <= {primitive_select[PRIMITIVES-2:0], primitive_select[PRIMITIVES-1]};
     end
   end

   always_comb begin
     head_primitive = '0;
     for (int entry = 0; entry < PRIMITIVES; entry++) begin
       head_primitive = head_primitive | (primitives[entry] & {64{primitive_select[entry]}});
     end
   end

Each form was synthesized and placed (``make place``, under a minute), taken
through the clock tree, global and detailed routing (``make route THREADS=4``,
about 12 minutes), and the sign-off's power check ran on its routed DEF with
the workload at TT (``signoff run ... --only power``, a configuration of the
trial's own build that names 10_route.def; about 20 minutes). The power split
(``make power-split``) divided each report. A first power run on the placed
DEF stopped with "extraction found no routed net", so power was judged after
routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - One-hot
   * - Synthesized cells (registers)
     - 108,505 (36,227)
     - 106,999 (36,418)
   * - Placed cells, utilization
     - 115,680, 64.5%
     - 114,197, 64.1%
   * - Placed worst setup slack at SS
     - -15.9 ps (lane 1 FMA)
     - -110.3 ps (kernel operand, a long wire)
   * - Placed slack of the store's read path at SS
     - +134.7 ps (from ``primitive_position``)
     - +162.4 ps (from ``primitive_select``)
   * - Routed cells, cell area, utilization
     - 150,704, 25,283 um², 71.4%
     - 145,543, 24,925 um², 70.7%
   * - Routed setup slack at SS, hold at FF
     - -2.8 ps, +6.0 ps
     - -7.8 ps, +6.2 ps
   * - Hold buffers, on scan links
     - 27,474, 23,085
     - 26,910, 22,610
   * - Global route, M5 and M6 use
     - 19.9%, 28.7%
     - 19.6%, 28.5%
   * - Power: registers, of which the store
     - 12.02, 0.04 mW
     - 12.05, 0.04 mW
   * - Power: clock tree, of which the store's branches
     - 6.15, 0.12 mW
     - 6.36, 0.17 mW
   * - Power: logic
     - 11.82 mW
     - 11.82 mW
   * - Power: hold buffers
     - 0.49 mW
     - 0.40 mW
   * - Chip budget, workload at TT
     - 42.39 mW
     - 42.53 mW

Release 2.0's routed layout (10_route of release5) had 130,930 cells at
66.7%, 20,395 hold buffers, and used 15.4% of M5 and 23.5% of M6 at global
route.

The store's registers draw 0.04 mW in both forms against 4.64 mW for release
2.0's ring, and the store's clock branches 0.12 to 0.17 mW against 0.97 mW.
The two forms differ in the chip budget by 0.14 mW, in the tree's favour. The
one-hot form has 1,506 fewer cells after synthesis and 27 ps more slack on the
read path, but its own select register and gate add 0.2 mW of clock power.
The one-hot layout's worst placed path, in the kernel, ran through a wire of
24 fF that the tree's placement did not have. Both forms met timing within
8 ps at routing before any ECO, so slack did not decide.

Decision: the tree. Power is the aim of the release, the tree is the smaller
change to the RTL, and its read path has 135 ps to spare at SS, so the head
is not registered one entry ahead.

Both layouts need far more hold buffers on scan links than release 2.0 (about
23,000 against 17,236), because each entry's registers hang on a clock gate of
their own, and neighbouring flops of a chain often sit on different branches.
The scan chain order after the tree (run record "Scan chains ordered by clock
leaf") answers that.

Not run on the trial layouts: the routed ECO, the final stage and every other
sign-off check.
