Closing the 1.0 GHz layout
==========================

Six runs followed the trial (run record "Trial of the 1.0 GHz grade"), each
``make final THREADS=8`` from synthesis, about 10 minutes, with the flow's own
timing at SS for setup and FF for hold. Each took the fixes that the run
before it showed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold func / shift
     - Cells
     - SLVT
     - Hold buffers
     - Clock check
   * - trial
     - release 1.1's flow
     - +3.0 ps
     - +5.2 / +0.2 ps
     - 125,775
     - 12.0%
     - 16,226
     - skew 36.9 ps, stream -15.0 / -11.5 ps
   * - run2
     - scan ports on clk alone in ``func``, hold margin 10 ps, flops and clock gates LVT, leaf rounds, root buffer
     - +8.8 ps
     - +10.4 / +8.8 ps
     - 134,087
     - 12.1%
     - 23,323
     - stream +21.3 / +23.9 ps
   * - run3
     - clock gates keep synthesis's Vt
     - +16.3 ps
     - +10.3 / -7.4 ps
     - 132,606
     - 9.7%
     - 22,553
     - not run
   * - run4
     - no setup from scan_in in ``func``
     - +13.5 ps
     - +8.5 / +8.5 ps
     - 132,273
     - 8.0%
     - 22,337
     - stream +2.9 / +16.7 ps
   * - run5
     - root steps by the root buffer's size, then the stream leaves
     - +13.5 ps
     - +9.6 / +9.6 ps
     - 132,283
     - 8.0%
     - 22,348
     - pass
   * - run6
     - registered ``in_ready`` and ``out_valid``, scan_in setup cut to clk flops only
     - +18.6 ps
     - +10.2 / +10.2 ps
     - 133,473
     - 12.8%
     - 23,159
     - stream +27.7 / +39.0 ps (flow)
   * - run7
     - trees built without regard to the data paths
     - +43.9 ps
     - +10.1 / +10.1 ps
     - 133,357
     - 12.5%
     - 22,822
     - pass

Scan inputs. With scan_in timed on clk alone in ``func`` (run2), the trial's
window moved but stayed: run3 missed hold in ``shift`` at FF by 7.4 ps on the
first flops of chains 1, 10 and 14, whose scan_in paths also held the worst
setup slack in ``func``, and chains 3 and 4, which start on hclk flops in the
north, kept under 40 ps of setup on their 170 um runs from the south edge. In
``func`` scan_en is 0, every scan flop takes D, and the equivalence check of
the placed netlist with scan_en at 0 against the RTL, where scan_in drives
nothing, proves that no scan_in value reaches a register or an output. So the
functional constraints take setup from scan_in out, keep its hold check and
its budgets on both clocks, and the shift mode times the chains (run4).
Sign-off's timing group on run4's layout then passed slack (setup +22.8 ps,
hold +9.5 ps) but failed one item:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 1598 s
           fail crossings/func: clk to hclk: no bound on the paths to u_ahb_regs.hrdata_q[2]$_SDFF_PP0_/SI, u_bridge.held_write_data[0]$_DFF_P_/SI; hclk to clk: no bound on the paths to u_scatter.bank[2].entry[0].queue_value[3]$_DFF_P_/SI, u_scatter.bank[3].entry[0].queue_value[25]$_DFF_P_/SI and 12 more

The false path had also removed the crossing bound from scan_in's paths
between the clocks. From run6 the scan ports are timed on clk alone in
``func``, setup from scan_in is cut only into clk flops, and the two hclk flops
at the heads of chains 3 and 4 keep the clk-to-hclk bound.

Clock tree. With flops and clock gates barred from SLVT (run2), the tree
builder had only LVT gates, mostly ICGx2, and the tree came out 35 ps later
(CTS-0901 latency 340.0 to 351.7 ps, against 294.0 to 321.9 ps), 24 ps late at
the stream registers and 7 ps under the insertion bound. Release 1.1 had 215
SLVT clock gates from synthesis, so clock gates keep synthesis's Vt (run3).
Flops stay LVT.

Stream register latency. The trial's tree was 13 ps early at the stream
registers and run4's 13.6 ps early on average, with the input side 14 ps ahead
of the output side. A buffer at the clk pin (run4) moved every sink by
23.4 ps, from -13.6 to +9.8 ps on average, and left the output registers at
+16.7 ps. Run5 takes smaller steps first: the tree's root buffer one size
smaller at a time, and a buffer at the pin only once that is the smallest; then
the leaves of the side that lies more than 4 ps off:

.. code-block:: text

   stream registers against release 1.1 at SS: input -20.5 ps, output -6.7 ps
   root buffer BUFx12_ASAP7_75t_L to BUFx8_ASAP7_75t_L: -13.6 ps to -11.2 ps
   root buffer BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L: -11.2 ps to -0.2 ps
   input stream registers against release 1.1 at SS: -7.1 ps
   output stream registers against release 1.1 at SS: +6.7 ps
   stream register leaves resized in round 1: 13
   stream register leaves resized in round 2: 3

The project's clock check on run5's final database:

.. code-block:: text

   PASS insertion: clk ss: 36120 sinks, 290.5 to 318.8 ps, mean 302.1 ps (at most 352.8 ps)
   PASS skew: clk ss: 28.4 ps (at most 35.3 ps)
   PASS stream_latency: clk ss input stream: mean 298.2 ps, release 1.1 305.3 ps, moved -7.1 ps (at most 10.0 ps)
   PASS stream_latency: clk ss output stream: mean 308.9 ps, release 1.1 302.8 ps, moved +6.1 ps (at most 10.0 ps)
   PASS stream_latency: clk ff input stream: mean 178.6 ps, release 1.1 181.3 ps, moved -2.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ff output stream: mean 180.6 ps, release 1.1 177.2 ps, moved +3.4 ps (at most 10.0 ps)

Run6 took the registered stream outputs, and its tree came out much later:
the tree builder reported a deep tree and joined far cells in twos to fours
(CTS-0995), with 10 levels and 3,030 buffers against 8 and 2,488 in run5, and
a CTS latency of 351.8 to 369.2 ps. The stream registers were 27.7 and
39.0 ps late after routing, and the root steps went only one way. Rebuilt at
the same placement with the tree built without regard to the data paths, the
CTS latency was 313.1 to 329.9 ps, 39 ps earlier; run6's build repeated to
the picosecond, so the build is repeatable and the difference is the option.
Run7 builds the tree so, and the root steps now go both ways. The clock check
on run7's final database:

.. code-block:: text

   PASS insertion: clk ss: 36122 sinks, 292.8 to 319.6 ps, mean 303.0 ps (at most 352.8 ps)
   PASS skew: clk ss: 26.8 ps (at most 35.3 ps)
   PASS stream_latency: clk ss input stream: mean 302.6 ps, release 1.1 305.3 ps, moved -2.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ss output stream: mean 305.6 ps, release 1.1 302.8 ps, moved +2.8 ps (at most 10.0 ps)
   PASS stream_latency: clk ff input stream: mean 182.0 ps, release 1.1 181.3 ps, moved +0.7 ps (at most 10.0 ps)
   PASS stream_latency: clk ff output stream: mean 184.4 ps, release 1.1 177.2 ps, moved +7.2 ps (at most 10.0 ps)

Setup rose from +18.6 to +43.9 ps in the flow, so the timing-driven build
had cost setup rather than won it, as the design review expected of the tree.

In run5 the leaf steps barely moved the input side, whose registers sit behind the
ingress clock gates with leaves that are already at the end of the size list,
so the input side keeps 2.9 ps to its bound at SS.

Hold. The 10 ps margin took 6,100 more hold buffers than the trial's 5 ps
(22,348 against 16,226), 1 point of utilization, and the flow ends with hold
at +9.6 ps at FF in both modes. All but one hold buffer are LVT.

Not run on any layout: the root steps towards an earlier tree and the removal
of a buffer at the clk pin. Run4 put in such a buffer with the earlier form of
the step, run5 took two steps of the root buffer's size, and on run7's layout,
which the release takes, the stream registers started within the aim and no
root step or leaf step ran.

Sign-off's timing group ran on run4's and run6's layouts; run7's layout is
the one that the whole sign-off takes (run record "Whole sign-off of release
2.0").
