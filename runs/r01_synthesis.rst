R1: first synthesis and the lane count
======================================

The first synthesis of both levels ran at 8.333 ns on the RTL as first written, before it was committed, with the slow-corner libraries and registers kept. The lane count `GLCM_LANES` was then chosen from the partition's cell count, and the partition's RTL was reworked for size.

.. list-table::
   :header-rows: 1

   * - build
     - partition cells
     - top cells (own logic)
     - partition flip-flops
   * - first RTL, 2 lanes
     - 18,386
     - 15,518
     - 2,579
   * - first RTL, 1 lane
     - 15,205
     -
     -
   * - first RTL, 3 lanes
     - 25,095
     -
     -
   * - commit e01b9c1, 2 lanes
     - 16,262
     - 14,321
     - 2,504

One lane comes nearest the estimate of 14,500 cells but cannot meet the throughput target (2,048 + 2,048 cycles a pair), so the lane count is 2, the nearest usable one. The first partition spent about 3,740 cells in each lane and 2,400 in each pending table. The rework that followed stores formed updates rather than raw beats in the input buffer (448 fewer flip-flops), computes contrast at read-out as sum_ii + sum_jj - 2 sum_ij, shares one weight unit between the two lanes of a bin, forms i^2, j^2 and ij products from the first products, and narrows the counts to 12 bits and the result registers to their exact widths. The partition then came to 16,262 cells, 12% over the estimate and well inside the planned size bar of 43,500.

Synthesis slack is taken with ideal clocks and wires by fanout alone, and reads about 1 ns worse than the placed design. The worst paths at commit e01b9c1 are the homogeneity accumulator in `tde_glcm_feat` (-1.04 ns), the second products of the lanes (-0.63 ns), `pix_valid` to `pix_ready` (-1.12 ns) and the histogram bins (-0.66 ns). All of them met timing after placement (run R4 and the first routing).
