Placement at two lanes
======================

With ``LANES`` at 2 the outline came out at 267.840 x 168.480 um of core
(1.59:1) for 54.0% starting utilization, from 17,396 um² of synthesized
cells and 6,960 um² of memories. After scan flops replaced the plain ones,
the bit slices were placed and the 16 chains stitched, the design held
104,816 cells at 61.1% utilization.

.. code-block:: text

   cells 104816
   cell_area_um2 20628
   utilization_pct 61.1
   slvt_pct 5.2
   worst_slack_ps 33.2
   tns_ps 0.0

The worst path is lane 1's FMA stage-1 multiplier. The figures are at SS with
estimated wires and ideal clocks, in the ``func`` mode.

A later run gated each scan output with ``scan_en`` (16 AND gates), because in
functional mode the stitched netlist showed the last flop of each chain on
``scan_out``, unknown after reset. That run ended at +37.7 ps with 104,832
cells; the scan shift and unknown-value simulations both pass on it.
