R11 by cell class: the baseline of release 1.1
==============================================

Release 1.0 (commit 98621bc, run R11) places 98,243 standard cells in the chip against 79,217 in the synthesized netlists and the specification's estimate of about 73,000. ``make cell-counts`` now follows every cell through the stage DEFs of both levels and gives each placed cell one class, from its name, its master and the stage that first holds it. The table below is its output on R11's layouts, rebuilt from commit 98621bc on an empty build area. Fill, decap and antenna cells are left out, and the kit's library has no tap cell.

.. list-table:: Placed standard cells of run R11 by class
   :header-rows: 1

   * - class
     - tde_glcm cells
     - tde_glcm um2
     - tde_top cells
     - tde_top um2
     - added at
   * - logic from synthesis
     - 12,741
     - 124,960
     - 10,427
     - 98,190
     - synthesis
   * - scan flops
     - 2,504
     - 159,203
     - 2,617
     - 166,747
     - synthesis, swapped at the floorplan
   * - clock gates
     - 19
     - 586
     - 8
     - 247
     - synthesis
   * - tie cells
     - 365
     - 2,649
     - 494
     - 3,585
     - floorplan, one for each tied pin
   * - clock-tree cells
     - 449
     - 5,572
     - 477
     - 5,334
     - clock tree
   * - port buffers
     - 165
     - 1,277
     - 250
     - 2,001
     - global placement
   * - design-rule repair
     - 2,884
     - 24,825
     - 3,493
     - 30,700
     - global placement (2,576 and 2,797), design-rule repair, global route
   * - setup repair
     - 393
     - 3,551
     - 988
     - 8,475
     - floorplan, timing repair, clock tree, global route
   * - hold cells
     - 235
     - 2,549
     - 468
     - 5,329
     - timing repair, clock tree, global route
   * - ECO cells
     - 0
     - 0
     - 1
     - 7
     - ECO
   * - placed standard cells
     - 19,755
     - 325,171
     - 19,223
     - 320,615
     - 
   * - synthesized netlist
     - 16,262
     - 
     - 14,169
     - 
     - 

The chip holds 4 x 19,755 + 19,223 = 98,243 cells and 1,621,301 um2 of standard cells. Three causes stand out.

- Timing-driven global placement kept its own buffering and sizing (GPL-1013: +7.86% of cell area in the partition, +11.57% at the top). It also drops the synthesized netlist's buffers, 273 in the partition and 432 at the top, so its 2,576 and 2,797 design-rule buffers rebuild what synthesis had built and more.
- The floorplan's timing repair ran on the unplaced netlist, whose reset was still one net (worst slack -12.279 ns in the partition and -58.133 ns at the top). It removed 212 and 339 cells and inserted 242 and 390.
- The floorplan's tie repair gave every tied memory pin a tie cell of its own: 352 in the partition and 473 at the top, about 1,900 in the chip.

Synthesis's own buffers and inverters cost little: 428 buffers (3,763 um2) and 1,860 inverters (10,246 um2) in the partition, 748 buffers (6,837 um2) and 2,374 inverters (12,931 um2) at the top. The placed levels hold 2,550 and 3,405 buffers and 2,686 and 4,061 inverters.

The cell library limits every output to a fanout of 8 (its default_max_fanout), which sign-off checks. The reset and scan enable of the 2,504 partition registers alone need at least 2 x 359 buffers in trees of fanout 8, so a large part of the repair cells is needed at any size.
