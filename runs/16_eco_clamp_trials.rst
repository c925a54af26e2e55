ECO trials of the clamp flags
=============================

Release 1.1 adds the clamp flags as an ECO on release 1.0's final database
(``59e9abfd...``). The patched RTL synthesizes to the same registers as
release 1.0 plus ``u_kernel.batch_flags[1:0]`` and ``u_kernel.energy_flags[1:0]``,
and the planner (``flow/eco_cones.py``) finds nine changed endpoints:
``u_ahb_regs.hrdata_q[8]`` and ``queue_beat[96]`` and ``[97]`` of the four
output queue entries. Three plans were laid out with ``make eco-gds eco-views
THREADS=8``, each in about five minutes from the plan to the views. The
figures below are the ECO stage's report and, where named, the sign-off's.

First trial: reuse by random signatures
---------------------------------------

The planner reused every start net whose random signature (4096 words of
patterns) equalled a patched net's and had at least 64 ones and 64 zeros,
and copied the rest of each cone. The plan had 133 gates, and the stage added
52 buffers that take the new loads off start nets with two or more of them,
after seven new loads on ``u_reset.compute_rst_n`` had cut ``in_ready``'s
slack at SS from 130.3 to 91.0 ps. A run of the frozen, structure, size,
crossings, equivalence, rebuilt and fault checks (``so_clamp_pre``) passed the
frozen table with its exceptions, but equivalence failed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 566 s
   FAIL  equiv        5 of 6 items passed, 905 s
           fail registers: 4 of 36225 registers' next states differ from the synthesised netlist:
           u_kernel.batch_flags[0], u_kernel.batch_flags[1], u_kernel.energy_flags[0], u_kernel.energy_flags[1]
   figures: cells_added=189 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=372

The flags load only when the kernel's last step issues, at step 91 with all
26 pending bits clear. Random states never reach that, so a start net that
differs from the patched one only there looks equal. The planner's own check
uses the same kind of states and passed. Its two bit-slice faults also failed
in that run, because the ECO's slot table is built by ``make signoff`` and the
run was started without it.

Second trial: whole cones
-------------------------

With no gate reused, each cone was copied down to register, memory and port
outputs, which pair by name. The plan had 740 gates, because the flags' enable
copies the kernel's issue logic, with its step decode and pending bits. The
stage added 815 cells and removed 15, and the copy missed setup:

.. code-block:: text

   Startpoint: u_kernel.step[1]$_DFFE_PP_
   Endpoint: u_kernel.energy_flags[1]$_DFFE_PP_
     ... 27 copied gates ...
   1452.21 v u_kernel.energy_flags[1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
           -36.55   slack (VIOLATED)

Third trial: reuse checked in held states
-----------------------------------------

The planner then also simulated both netlists in two held states, with the
kernel at step 91, running, and every pending and row-pending bit clear (with
``energy_valid`` at 0 and at 1), and reused a start net only where it also
agreed there. Two reuses of the first trial were refused, and the plan had 139
gates. Its layout met timing, but the whole sign-off run started on it
(record12) failed equivalence again, after 48 minutes:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2872 s
           fail registers: 3 of 36225 registers' next states differ from the synthesised netlist:
           u_kernel.batch_flags[0], u_kernel.batch_flags[1], u_kernel.energy_flags[0]

The run was stopped there. A proof of each flag register's next state over
the register outputs, with an SMT solver on the cones of the final netlist and
the patched netlist, gave a counterexample for the same three registers, and
one for the plan applied to the start netlist, so the fault was in the plan
and not in the stage. An earlier whole run on this layout (record11) had been
stopped by the kernel's out-of-memory killer, because a CI run had been
started beside it.

Fourth trial: reuse proven
--------------------------

The planner now asks the SMT solver to prove every reuse that the random and
held states accept, over the cones of both nets down to the shared register,
memory and port outputs, and copies the gate where the proof fails or does
not finish. Of the 60 candidates 58 were proven and reused; the plan has 140
gates. The same proof on the ECO's final netlist shows the next states of all
four flag registers equal to the patched netlist's. The stage added 196 cells
(4 flops, 140 gates, 51 buffers that take the new loads off start nets, one
hold buffer), removed 9 and moved none, and the router left 0 markers. The
four flops joined chains 12 to 15, which held 2263 flops, so every chain now
holds 2264.

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan gates
     - Cells added
     - Removed
     - Setup WNS at SS, all paths
     - Hold at FF
     - Equivalence
   * - first (signature reuse)
     - 133
     - 189
     - 9
     - +32.0 ps
     - +7.5 ps
     - 4 registers differ
   * - second (whole cones)
     - 740
     - 815
     - 15
     - -36.6 ps
     - +7.5 ps
     - not run
   * - third (reuse checked in held states)
     - 139
     - 196
     - 9
     - +32.0 ps
     - +7.5 ps
     - 3 registers differ
   * - fourth (reuse proven)
     - 140
     - 196
     - 9
     - +32.0 ps
     - +7.5 ps
     - the flag registers proven equal; sign-off in run record 17

In the fourth trial the paths of the edit have +62.7 ps of setup at SS and
+13.0 ps of hold at FF, and the worst paths of the whole design are release
1.0's. The abstract equals release 1.0's. The ECO's targets
(``cells_added`` at most 210, ``cells_removed`` 9, ``nets_rerouted`` 410,
``cells_moved`` 0) come from the first trial's counts, with a tenth added to
the first and third.
