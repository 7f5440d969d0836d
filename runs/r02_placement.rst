R2: first placement of both levels
==================================

Both levels were floorplanned, scan-swapped, stitched and placed at commit 2bc57c8, on the netlists of the RTL of that time (partition 18,386 cells, top 15,469), with 4 threads. Timing is at the slow corner with ideal clocks, 5% derates and 0.25 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 960 x 1,412 um
     - 4,040 x 1,892 um
   * - utilization after global placement
     - 51.7% (target 52%)
     - band rows 23.8% filled
   * - WNS after global placement
     - +0.347 ns
     - +0.059 ns
   * - WNS after detailed placement
     - +0.218 ns
     - -0.143 ns
   * - WNS after placement repair
     - +0.526 ns
     - +0.279 ns
   * - scan chains
     - 8 of 322 to 323
     - 8 of 325 (40 in all, 0.9% apart)

The only miss after detailed placement was the synchronized core reset to `u_glcm3/rst_n`: one reset tree from the middle of the band feeds 2,600 top registers and all four partitions, so the far partition sat at the end of a chain of 24 buffers, and the partition's timing view needs `rst_n` 4.37 ns before the edge. The placement repair split that branch off. The partition die was larger than planned because its netlist was; the partition is sized from its netlist at 52%, with its width on the 40 um strap pitch.
