Scan stitching without a second placement
=========================================

The first flow placed the design again after stitching the scan chains, so
that the new lockup latches, output buffers and the ``scan_en`` tree would
find room. That second placement moved the bit-slice registers' neighbours
and lengthened the FMA stage-1 paths: the stitched design ended at
-215 ps of setup slack at SS, against positive slack before stitching.

The new cells are few (two lockup latches, 16 output buffers and the
``scan_en`` tree), and each stands next to its loads. The stitch step now places each one
where its loads are and only legalize (``detailed_placement``), so nothing
else moves. The stitched design then ended at +31 ps.

.. list-table::
   :header-rows: 1

   * - Stitching
     - WNS at SS (placed, estimated wires)
   * - placed again
     - -215 ps
   * - new cells legalized in place
     - +31 ps

Both runs were at three lanes, before the lane count was set.
