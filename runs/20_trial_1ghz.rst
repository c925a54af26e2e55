Trial of the 1.0 GHz grade
==========================

The folded sources were synthesized and laid out at 1.0 GHz with the flow of
release 1.1 unchanged (``make final THREADS=8`` at ``0bb549c``, about 10
minutes from synthesis to the final database). Synthesis gave 100,229 cells,
36,224 of them registers, and estimated the clock missed by 59 ps, on the path
from ``u_reset.compute_rst_n`` to ``in_ready``.

Placement. At SS with estimated wires and ideal clocks, the worst paths lie in
the FMAs, and only seven endpoints miss (``make slack-profile`` on
``7_scan.odb``; the register-to-port figure counts from the clock port before
the tree):

.. code-block:: text

   stage 7_scan, 74215 endpoints
   worst setup slack by unit (ps)
     lane 1              -20.3  u_sequencer.lane[1].u_lane.u_fma.stage2_magnitude[73]$_DFF_P_/D
     lane 0                5.4  u_sequencer.lane[0].u_lane.u_fma.stage1_product[27]$_DFF_P_/D
     u_cartesian           6.6  u_cartesian.u_fma.stage1_product[28]$_DFF_P_/D
     u_scatter            21.4  u_scatter.bank[1].u_adder.stage1_sum[25]$_DFF_P_/D
     u_kernel             25.1  u_kernel.u_fma.stage1_product[40]$_DFF_P_/D
     u_radial             26.3  u_radial.u_fma_b.stage1_product[40]$_DFF_P_/D
     u_sequencer          43.4  u_sequencer.marker[2].value[15]$_DFF_P_/D
     ports and top        56.0  out_valid
   endpoints by setup slack (ps)
     -25 to    0         7
       0 to   25        36
      25 to   50       127
      50 to   75       122
      75 to  100       269
     100 to  125       512
     125 to  150       547
     150 to  175       570
     175 to  200       391
     >= 200           71634

The placed worst slack is 2% of the period, and 9.8% of the cells are SLVT, so
no stage of the RTL is beyond reach of sizing and Vt.

Through the flow (flow's own timing, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup
     - Hold func
     - Hold shift
   * - 7_scan
     - 106,600
     - 61.7%
     - 9.8%
     - -20.3 ps
     -
     -
   * - 8_cts
     - 120,930
     - 64.9%
     - 11.7%
     - +8.9 ps
     - +5.0 ps
     - -11.0 ps
   * - 9_grt
     - 123,034
     - 65.2%
     - 12.3%
     - +16.1 ps
     - +5.5 ps
     - -20.4 ps
   * - 12_final
     - 125,775
     - 65.7%
     - 12.0%
     - +3.0 ps
     - +5.2 ps
     - +0.2 ps

Detailed routing left 0 router markers. The sign-off's timing group on the
final DEF (``--only timing``) failed on one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 604 s
           fail hold/shift/FF: -0.002601 ns (at least 0), scan_in[12] to u_sequencer.u_window.row[2].value[146]$_DFF_P_/SI; 4 of 73925 endpoints miss, by 0.006234 ns in all

and the project's clock check failed three items:

.. code-block:: text

   FAIL skew: clk ss: 36.9 ps (at most 35.3 ps), earliest u_shell_table.primitives[168][34]$_DFF_P_, latest u_scatter.bank[0].entry[14].queue_value[11]$_DFF_P_
   FAIL stream_latency: clk ss input stream: mean 290.3 ps, release 1.1 305.3 ps, moved -15.0 ps (at most 10.0 ps)
   FAIL stream_latency: clk ss output stream: mean 291.3 ps, release 1.1 302.8 ps, moved -11.5 ps (at most 10.0 ps)

Causes. The worst setup path and the failing hold path are the same: scan_in
into the first flop of a chain. In ``func`` scan_in had input delays on both
clocks, so its paths to a clk flop fell under the hclk-to-clk bound of one
period, counted from hclk's mean arrival (about 100 ps at SS), which left 357 ps
for the port buffer and the hold buffers. In ``shift`` at FF the same path
needs about 155 ps of buffers, because its hclk-referenced input arrives with
hclk's 52 ps latency at a flop whose clock arrives after about 200 ps. At
1176 ps the window was 176 ps wider. Skew: the late-leaf rounds ran first and
the early-leaf step once at the end, so registers behind BUFx8 leaves of the
shell table's primitive store stayed 30 to 37 ps ahead of the scatter bank 0
queue. The stream registers came out about 13 ps earlier than release 1.1's,
with the same tree settings.

The fixes, and the runs that tried them, are in the run record "Closing the
1.0 GHz layout". Counted on the trial's final DEF, all 16,226 hold buffers were
LVT, against 16,134 in release 1.1.
