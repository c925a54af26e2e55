Skew of the routed clock trees
==============================

The project's clock check (``make check-clocks``, ``tests/check_clocks.tcl``)
bounds the spread of the ``clk`` registers' latencies at each corner by the
setup uncertainty, 3% of the period (35.3 ps). Each register's latency is
taken midway between its early and late arrival. On the layout of commit
``b8259d1`` it failed at SS:

.. code-block:: text

   FAIL skew: clk ss: 47.3 ps (at most 35.3 ps), earliest u_shell_table.primitives[174][7]$_DFF_P_,
        latest u_scatter.bank[1].entry[15].queue_element[6]$_DFF_P_
   PASS skew: clk ff: 31.2 ps (at most 35.3 ps)

Diagnosis. The same check on the clock-tree stage's database (estimated
wires) read 29.7 ps at SS. Routed and extracted, the mean latency fell from
301.6 ps to 289.9 ps while the latest registers stayed at 320 ps, so the
spread grew at both ends. The latest registers all belong to one gated
branch, ``u_scatter.bank[1].entry[15]``: after its clock gate the branch has a
BUFx12 and then BUFx4 leaf buffers whose cells run at about 49 ps each. With
the tree's own routed repair applied (below), only 26 of the 35,844
registers lay outside a 35.3 ps window, all in that branch.

Fix (commits ``c982dd9`` and ``4e4929a``), in the routed ECO stage
(``flow/eco.tcl``), ahead of the last timing repair:

1. The tree's skew repair on the routed database, with rerouting and
   extraction after each round and a bound of 20 ps. Rounds are kept only
   where skew falls and the worst slack holds; two of three rounds were kept.
   The repair counts clock gates among the sinks, so its own skew figure
   (95.3 ps before, 86.9 ps after) is not the registers' spread.
2. Each register that then lies more than 30 ps behind the earliest one has
   its leaf buffer made one size larger, and the resized cells are legalized
   and their nets routed again. On this layout that resized four leaf
   buffers of the branch above from BUFx4 to BUFx8 (largest move 1.6 um).

The two steps were judged on copies of the routed database of this build,
each ECO stage run alone with the project's clock check after it:

.. code-block:: text

   tree repair, bound 25 ps, default rounds (1 kept)      clk ss 40.7 ps, func SS setup +38.1 ps
   tree repair, bound 20 ps, up to 4 rounds (2 kept)      clk ss 35.9 ps, func SS setup +37.9 ps
   the same, then the late-leaf step (4 buffers)          clk ss 30.6 ps, func SS setup +37.9 ps

Results on the rebuilt layout (scripts at ``4e4929a``, the flow's reports and
the project's layout checks):

.. code-block:: text

   flow, func_slow setup  +32.3 ps before the ECO, +37.9 ps after the tree's repair, +37.9 ps final
   flow, func_fast hold   +4.8 ps before the ECO, +3.1 ps after the tree's repair, +5.3 ps final
   PASS skew: clk ss: 30.6 ps (at most 35.3 ps), earliest u_shell_table.shells[9][36]$_DFF_P_,
        latest u_scatter.bank[1].entry[15].queue_element[6]$_DFF_P_
   PASS skew: clk ff: 27.0 ps (at most 35.3 ps)
   PASS stream_skew: clk ss input stream: 519 registers, 290.2 to 303.1 ps, spread 12.9 ps
   PASS stream_skew: clk ss output stream: 259 registers, 291.0 to 303.1 ps, spread 12.2 ps
   PASS skew: hclk ss: 3.5 ps (at most 75.0 ps)
   PASS slvt: 2491 SLVT of 125594 cells, 1.98 % (at most 25 %)
   PASS bit_order: 206 registers, 0 bits out of order along their slice

The final database holds 125,594 cells at 65.4% utilization, with 0 router
markers and 0 wiring faults. Global routing ended with no overflow (its last
extra round cleared the one track left by the round before).
