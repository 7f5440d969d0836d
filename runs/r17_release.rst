R17: release 1.1
================

Release 1.1 is commit f1c95b2. It was cloned into an empty folder, with an empty build area, and built by one ``make signoff RUN_NAME=R17``. Both levels give SIGNOFF PASS in all four modes, in their full runs (the kit's extra DRC rules and density included) and in ``signoff run --release`` with nothing open in signoff/pending, and every own check of the run passes, the hand-off's timing models included; the manifests list 23 files for the partition and 25 for the top. The figures of both levels equal the recorded ones (the record checks pass). The layouts are those of run R16 (r16_power.rst): the routed DEFs of both levels and the top's ECO are byte for byte those of the working build area, built from the same files at the same thread count (8).

Against release 1.0 (R11, commit 98621bc), release 1.1 places fewer standard cells and less cell area at both levels, draws less power in every testbench run, keeps more setup and hold margin than the aims ask, and carries 80 spare cells in each level. It misses one aim, the chip's placed cells of about 90,000 (96,944 with the spares apart); the class table below says which cells remain and which paths need them. The RTL is that of release 1.0.

The partition's figures were recorded from its figures run on the layouts of 1b7a99c in the working build area (commit f1c95b2), the top's by the release run's own figures run. Release 1.0 stays buildable from its commit: it was built again from 98621bc on an empty build area for the candidate's run record (r14_release.rst), and its power there repeated R11's.

What changed since release 1.0
------------------------------

The release 1.1 candidate (R14, r14_release.rst) took out cells that timing did not need, at their cause, and added the spare cells:

- The floorplan's timing repair on the unplaced netlist is left out, and timing-driven global placement keeps none of its own buffering (GPL-1013 +0.00% at both levels).
- The reset and scan enable pins of the registers get planned buffer trees after global placement, at the library's fanout limit of 8; tie cells are shared by up to eight loads.
- After the clock tree, setup repair is followed by recovery on the paths with slack (buffer chains named from a query of the database, then power recovery), each kept only where the worst setup slack stays at 0.3 ns, and followed by design-rule, setup and hold repair at both corners. ``make buffer-removal-bad`` shows the removal stopping on an empty list and on a name that is no buffer.
- Spare cells: eight clusters of seven gates and a tie cell, and one scan flip-flop on each chain, 80 a level (the plan gives their mix).
- The partition's outline follows its netlist: 920 x 1,386 um at 52.1% after global placement and 1:1.51.

After the candidate:

- The fill at the top metals (commit ed337e2): the partition's TopMetal2 lane fill is placed from the top's straps' centres, 3.1 um clear of them, so the merged top keeps the kit's TM2Fil.c, which the candidate and release 1.0 broke at every piece; TopMetal1 fill keeps the kit's 3 um from drawn metal and adds 5 x 5 um pieces, which takes the top's TopMetal1 density from 25.32% to 42.32%. ``make check-fill-spacing`` holds fill to drawn metal on both top metals of the merged GDS.
- The clock trees and port wires (commits 27e20a0 to 1b7a99c, r16_power.rst): the partition's tree takes cells up to ``sg13g2_buf_8`` below its root, may skew by 0.17 ns and is balanced without regard to the data paths; the partition's placement and repairs weigh power at 2% of area for each 1%; the top's tree may skew by 0.25 ns; a register alone far out on a clock leaf gets a buffer beside it; the APB outputs route at twice the least width and spacing; the ECO widens the room it clears when new cells find no place.

Cells by class
--------------

``make cell-counts`` on R17's layouts, against R11's (r11_cell_classes.rst) and the candidate's (R14). Fill, decap and antenna cells are apart; the kit's library has no tap cell. The count of the release run put the top's one clock leaf buffer under "other"; commit 51ad262, after the run, counts it with the clock-tree cells, and the table is that script's count of the same layouts.

.. list-table:: Placed standard cells, release 1.0 (R11), the candidate (R14) and release 1.1 (R17)
   :header-rows: 1

   * - class
     - tde_glcm R11
     - tde_glcm R14
     - tde_glcm R17
     - tde_top R11
     - tde_top R14
     - tde_top R17
     - added at (R17)
   * - logic from synthesis
     - 12,741
     - 13,027
     - 12,849
     - 10,427
     - 10,411
     - 10,426
     - synthesis
   * - scan flops
     - 2,504
     - 2,504
     - 2,504
     - 2,617
     - 2,617
     - 2,617
     - synthesis, swapped at the floorplan
   * - clock gates
     - 19
     - 19
     - 19
     - 8
     - 8
     - 8
     - synthesis
   * - tie cells
     - 365
     - 57
     - 57
     - 494
     - 62
     - 62
     - global placement, shared by up to eight loads
   * - clock-tree cells
     - 449
     - 409
     - 411
     - 477
     - 444
     - 434
     - clock tree
   * - port buffers
     - 165
     - 166
     - 166
     - 250
     - 299
     - 299
     - global placement
   * - planned fanout trees
     - 
     - 565
     - 463
     - 
     - 579
     - 594
     - global placement
   * - design-rule repair
     - 2,884
     - 1,306
     - 1,496
     - 3,493
     - 1,634
     - 1,677
     - design-rule repair (1,030 and 1,484), clock tree (28 and 88), global route (438 and 105)
   * - setup repair
     - 393
     - 841
     - 1,428
     - 988
     - 1,627
     - 1,543
     - timing repair (1,100 and 819), clock tree (101 and 584), global route (227 and 140)
   * - hold cells
     - 235
     - 275
     - 298
     - 468
     - 517
     - 519
     - timing repair (61 and 224), clock tree (231 and 276), global route (6 and 19)
   * - ECO cells
     - 0
     - 0
     - 0
     - 1
     - 3
     - 1
     - ECO (one hold cell at the top)
   * - spares
     - 
     - 80
     - 80
     - 
     - 80
     - 80
     - scan stitch (16 flops and tie cells), global placement (64 gates and tie cells)
   * - placed standard cells
     - 19,755
     - 19,249
     - 19,771
     - 19,223
     - 18,281
     - 18,260
     - 
   * - placed, spares apart
     - 19,755
     - 19,169
     - 19,691
     - 19,223
     - 18,201
     - 18,180
     - 
   * - standard-cell area (um2)
     - 325,171
     - 321,388
     - 323,854
     - 320,615
     - 317,518
     - 317,574
     - 
   * - standard-cell area, spares apart (um2)
     - 325,171
     - 320,256
     - 322,722
     - 320,615
     - 316,386
     - 316,442
     - 

The chip places 4 x 19,771 + 18,260 = 97,344 standard cells, 96,944 with the spares apart, against R11's 98,243 (-1.3%), and 1,612,991 um2 of them (1,607,331 um2 with the spares apart) against 1,621,301 um2 (-0.9%). Synthesis gives 79,217.

The partition places 522 cells more than the candidate, nearly all of them setup repair (+587) and design-rule repair (+190), against 102 fewer tree buffers and 178 fewer logic cells. The cause is the power weight of its placement and repairs. The same files without it, built in a working tree of their own at the same thread count while the release run went on, place 19,354 cells in the partition (setup repair 982, design-rule repair 1,253, logic 13,024), and sign-off's power and slack checks on that layout give 12.151 mW, setup +0.476 ns and hold +0.074 ns. With the weight the repairs mend a path with more small cells where they had sized cells up: the setup-repair cells of release 1.1 are 462 ``sg13g2_inv_1``, 212 ``sg13g2_inv_2`` and 189 ``sg13g2_buf_1`` of 1,428, against 325, 122 and 134 of 982 without it. The weight buys 0.056 mW a partition, 0.22 mW in the chip, for 417 cells a partition, 1,668 in the chip. Without it the chip's workload power would be about 76.58 mW against release 1.0's 76.66 mW, a margin of 0.08 mW, below the 0.09 mW that two top layouts from the same settings differed by (r16_power.rst); with it the margin is 0.30 mW. Release 1.1 keeps the weight, and so misses the cell aim by more: 96,944 cells in the chip, about 95,300 without the weight, against about 90,000.

What remains above synthesis is in the table: the fanout trees of reset and scan enable (463 and 594), which the library's fanout limit of 8 needs at any size; design-rule repair for fanout and the slew of long wires at the 1.0 ns limit (1,496 and 1,677); the clock trees (411 and 434); the memory inputs' hold cells (298 and 519); and setup repair (1,428 and 1,543).

``make setup-repair-paths`` on R17's top gives, for each of its 1,543 setup-repair cells, the worst setup path through its output on the flow's parasitics of the final layout, grouped by the block where that path ends:

::

   endpoint block                    cells  worst ns  median ns  under 0.5 ns
   u_desc                              442     0.998      3.194             0
   u_apb_regs                          374     0.698      0.960             0
   partition inputs (u_glcm*)          237     0.701      5.315             0
   u_ref_stage                          75     0.554      1.296             0
   u_hist_ref                           73     1.466      2.229             0
   u_hist_test                          71     1.310      2.623             0
   u_linebuf_ref                        48     1.211      3.976             0
   u_linebuf_test                       39     0.959      1.614             0
   u_pix_in                             32     0.887      1.506             0
   u_bcast                              29     1.525      3.366             0
   u_sobel_test1                        26     1.447      3.743             0
   u_sobel_test0                        22     1.357      3.098             0
   u_sobel_ref1                         19     1.470      2.124             0
   u_mbist_ctrl                         16     1.092      1.941             0
   u_sobel_ref0                         15     1.629      1.915             0
   u_clkctl                              7     0.804      1.143             0
   on no timed path                     18
   all                                1543

None of them is on a path within 0.5 ns of failing on the flow's parasitics (the candidate had 18), and the worst path through most has 1 to 5 ns in hand. As the candidate's record says, this does not show that they can go. Setup repair puts such buffers on the loads of a critical net that are not critical, so that the critical load sees less; the path through the buffer then has slack, and the critical one is the path that bypasses it. The recovery after the tree removes only chains of buffers whose paths keep 1.0 ns over its 0.3 ns floor, one set at a time, and keeps a set only if the worst slack stays at the floor. Buffers off a critical net, and chains on paths with less slack, stay. The top's largest groups end at the descriptor output registers (`u_desc`, 442), the APB read data (`u_apb_regs`, 374, the capture-mode paths from `paddr`) and the partitions' inputs (237, 181 of them ending at the broadcast bus `bc_data`).

Power by class
--------------

``make power-by-class`` on R17's layouts sums sign-off's power of each instance (the workload, typical corner) by the classes above; R11's and R14's columns are those of the candidate's run record.

.. list-table:: Sign-off power by class (mW)
   :header-rows: 1

   * - class
     - tde_glcm R11
     - tde_glcm R14
     - tde_glcm R17
     - tde_top own R11
     - tde_top own R14
     - tde_top own R17
   * - scan flops
     - 7.744
     - 7.743
     - 7.757
     - 11.807
     - 11.810
     - 11.803
   * - clock-tree cells
     - 2.623
     - 2.634
     - 2.452
     - 4.186
     - 4.459
     - 4.190
   * - memories
     - 0.753
     - 0.753
     - 0.753
     - 10.154
     - 10.152
     - 10.152
   * - logic from synthesis
     - 0.563
     - 0.609
     - 0.586
     - 0.722
     - 0.711
     - 0.708
   * - design-rule repair
     - 0.332
     - 0.259
     - 0.226
     - 0.808
     - 0.465
     - 0.525
   * - setup repair
     - 0.037
     - 0.093
     - 0.134
     - 0.090
     - 0.474
     - 0.386
   * - hold cells
     - 0.034
     - 0.046
     - 0.052
     - 0.046
     - 0.052
     - 0.051
   * - clock gates
     - 0.044
     - 0.046
     - 0.046
     - 0.041
     - 0.047
     - 0.041
   * - spares
     - 
     - 0.041
     - 0.041
     - 
     - 0.041
     - 0.041
   * - port buffers, planned trees, tie cells, ECO cells
     - 0.020
     - 0.026
     - 0.017
     - 0.017
     - 0.020
     - 0.028
   * - fill, decap and antenna cells
     - 0.033
     - 0.032
     - 0.032
     - 0.054
     - 0.054
     - 0.055
   * - level
     - 12.183
     - 12.282
     - 12.095
     - 27.926
     - 28.285
     - 27.978

Against release 1.0 the chip's workload power is 76.36 mW against 76.66 mW (-0.30 mW): each partition copy -0.088 mW (its clock tree -0.171 mW, the spares +0.041 mW, logic from synthesis +0.023 mW, the scan flops +0.013 mW, the design-rule, setup and hold repairs together +0.009 mW) and the top's own cells +0.052 mW (clock tree +0.004 mW, setup repair +0.296 mW, design-rule repair -0.283 mW, the spares +0.041 mW, the rest level). The spare cells' 0.041 mW a level is nearly all the clock pins of their eight flops.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is R11 (commit 98621bc), release 1.1 is R17 (commit f1c95b2). Sign-off figures are the sign-off command's; the rest are the own checks of each release run.

.. list-table::
   :header-rows: 1

   * - figure
     - tde_glcm 1.0
     - tde_glcm 1.1
     - tde_top 1.0
     - tde_top 1.1
   * - placed standard cells (by class in the table above)
     - 19,755
     - 19,771, of them 80 spares
     - 19,223; chip 98,243
     - 18,260, of them 80 spares; chip 97,344, 96,944 spares apart (-1.3%)
   * - standard-cell area, sign-off (um2)
     - 325,732
     - 324,415
     - 324,812
     - 321,620
   * - die area (um2)
     - 1,302,867 (920 x 1,416 um)
     - 1,275,046 (920 x 1,386 um)
     - 7,357,101
     - 7,239,770 (3,880 x 1,866 um)
   * - utilization after global placement
     - 
     - 52.1%
     - 
     - 
   * - power, workload, sign-off (mW)
     - 12.183
     - 12.095
     - 76.66
     - 76.36
   * - power of each bench run, whole chip, typical corner (mW)
     - 
     - 
     - workload 77.1, hazards 81.6, capture 74.9, memory BIST 104.2
     - workload 76.83, hazards 81.33, capture 74.65, memory BIST 103.97
   * - setup slack, slow, worst mode (ns)
     - +0.626
     - +0.454 (capture; func and bist +0.460)
     - +0.514
     - +0.590
   * - hold slack, slow and fast, worst (ns)
     - +0.047
     - +0.063
     - +0.033 (+0.006 before the ECO)
     - +0.052 (+0.042 before the ECO)
   * - clock insertion, slow (ns)
     - 1.208
     - 1.281
     - clk 3.444, pclk 1.391
     - clk 3.754, pclk 1.546
   * - clock skew, slow (ns)
     - 0.187
     - 0.122
     - clk 0.283, pclk 0.067
     - clk 0.526, pclk 0.086
   * - shift slot separation, least (ns)
     - 
     - 
     - 8.123
     - 8.154
   * - hold cells, share of cell area
     - 0.79%
     - 1.09%
     - 1.70%
     - 1.99%
   * - IR, functional, 1.25 times the hazards run, VDD / VSS
     - 0.14% / 0.09%
     - 0.08% / 0.10%
     - 0.70% / 0.73%; flat 0.88% / 0.87%
     - 0.69% / 0.71%; flat 0.89% / 0.87%
   * - IR, shift at 1.25 times, VDD / VSS
     - 0.07% / 0.07%
     - 0.07% / 0.07%
     - 0.61% / 0.65%; flat 0.78% / 0.77%
     - 0.62% / 0.63%; flat 0.79% / 0.76%
   * - density: Activ, Metal1 to Metal5
     - 39.32%, 37.30 to 47.15%
     - 39.28%, 37.40 to 46.71%
     - 36.61%, 36.35 to 44.19%
     - 36.59%, 36.85 to 43.49%
   * - density: TopMetal1, TopMetal2
     - 30.00%, 28.04%
     - 48.62%, 28.13%
     - 25.48%, 50.74%
     - 42.32%, 50.69%
   * - fill against drawn metal, top metals of the merged top
     - 
     - 
     - TopMetal2 fill of the partitions touches the top's straps at 19,620 pieces (TM2Fil.c; found in R15)
     - fill keeps 3 um from drawn metal on TopMetal1 and TopMetal2 (``make check-fill-spacing``)
   * - spare cells
     - none
     - 64 gates and tie cells in 8 clusters, 8 scan flops with their tie cells
     - none
     - 64 gates and tie cells in 8 clusters, 8 scan flops with their tie cells
   * - scan chains, flops a chain
     - 8
     - 8
     - 40 in the chip, 313 to 326
     - 40 in the chip, 314 to 327 (4.0%)

The aims against R11, one by one:

- Placed standard cells, spares apart: 96,944 in the chip against 98,243, below release 1.0 but above the aim of about 90,000. Missed; the class table above says what remains and which paths need it.
- Standard-cell area, spares apart: below R11's at both levels (322,722 and 316,442 um2 against 325,171 and 320,615 um2 in the cell counts). Met.
- Power of every bench run: below R11's in all four, by 0.23 to 0.27 mW (0.3%). Met; the chip's sign-off power is 76.36 mW against 76.66 mW.
- Setup at the slow corner at least +0.25 ns at both levels: +0.454 and +0.590 ns. Met.
- Hold no worse than R11's: +0.063 ns against +0.047 ns, and +0.052 ns against +0.033 ns. Met. The top's fast-corner hold was +0.042 ns on sign-off's parasitics before the ECO (R11: +0.006 ns), so the flow leaves it positive on its own.
- ECO adding nothing or a few cells: one hold buffer (40 decap and fill cells cleared, 2 nets routed again); hold +0.042 to +0.052 ns, setup unchanged.
- The top's TopMetal1 density: 42.32% against R11's 25.48% and the minimum of 25%. Met.

Stages of R17
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - wall time
   * - synthesis and both levels to GDS, the partition's views, the top's ECO
     - 01:35
     - 10 min
   * - the partition's release run, beside its full run with the extra DRC rules
     - 01:45
     - 33 min
   * - the top's figures, recorded
     - 02:18
     - 16 min
   * - the top's release run, beside its DRC with the extra rules
     - 02:34
     - 78 min
   * - hand-off
     - 03:53
     - 6 min
   * - correlation and power of the testbench runs
     - 03:59
     - 15 min
   * - own checks
     - 04:13
     - 97 min
   * - scan shift and reset simulations, hand-off manifest
     - 05:50
     - 2 min

The whole run took 4 h 16 min. Other runs shared the machine during it: the partition without its power weight and its sign-off power and slack checks (Cells by class), a CI run on a clean clone, and the top's setup-repair paths and routed picture, so the wall times are longer than the run's own.

The hand-off manifests name commit f1c95b2 "(modified)": the top's figures run writes its figures into runs/signoff.csv of the checkout before the top's release run compares them, and that file is the only one that differs from the commit (the recorded figures are committed after the run).

After the run, commit 5b4214f keys the tree stage on the layout tool's include by a variable that the include sets, which changes that include by one line. The working build at 5b4214f redid the tree stage and all after it at both levels, at 8 threads, and gave routed DEFs of both levels and the top's ECO byte for byte equal to R17's. CI (``.ci/run``) passed on a clean clone of 5b4214f with an empty HOME.

Sign-off
--------

Partition, release run (the full run beside it, with the extra DRC rules, gave the same verdict and figures)::

   PASS  slack        84 of 84 items passed, 266 s
   PASS  power        3 of 3 items passed, 906 s
   PASS  lvs          10 of 10 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... die_area_um2=1.275e+06 ... cell_area_um2=3.2441e+05 ... power_mw=12.095 period_ns=8.333 setup_slack_ns=0.45363 hold_slack_ns=0.063285 ...
   SIGNOFF PASS tde_glcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   full run: PASS  drc          3 of 3 items passed, 1986 s

Top, release run, and its DRC with the extra rules::

   PASS  slack        90 of 90 items passed, 205 s
   PASS  power        4 of 4 items passed, 334 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  lvs          12 of 12 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 4678 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7.2398e+06 ... cell_area_um2=3.2162e+05 ... power_mw=76.358 period_ns=8.333 setup_slack_ns=0.58995 hold_slack_ns=0.05243 ...
   SIGNOFF PASS tde_top: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules: PASS  drc          3 of 3 items passed, 4194 s

The top's DRC and LVS note that they take `tde_glcm` as a black box, passed in the partition's own run; ``make check-fill-spacing`` checks the merged GDS's top metals (Own checks).

Worst slack by mode from the sign-off command's timing (ns):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - `tde_glcm` func, bist
     - +0.460
     - +2.034
     - +0.276
     - +0.063
   * - `tde_glcm` capture
     - +0.454
     - +1.715
     - +0.276
     - +0.063
   * - `tde_glcm` shift
     - +36.190
     - +37.201
     - +0.351
     - +0.101
   * - `tde_top` func, bist
     - +0.590
     - +2.676
     - +0.190
     - +0.052
   * - `tde_top` capture
     - +0.590
     - +2.489
     - +0.190
     - +0.052
   * - `tde_top` shift
     - +2.796
     - +6.015
     - +0.253
     - +0.096

The top's ECO, on sign-off's parasitics, found setup +0.569 ns and hold +0.042 ns on the flow's reading, added one hold buffer (40 decap and fill cells cleared, 2 nets routed again) and left hold at +0.052 ns and setup as it was.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - flow against sign-off, worst slack gap, slow / fast (setup, hold), before the ECO
     - +1, +25 / +3, +7 ps
     - -32, +10 / -17, +10 ps
   * - flat timing on sign-off's parasitics, four modes, worst setup / hold between registers
     -
     - +0.460 / +0.052 ns (func, capture, bist); shift +3.117 / +0.101 ns; across the boundary at least +1.515 / +0.230 ns
   * - clock insertion and skew, slow
     - 1.281 ns, 0.122 ns
     - clk 3.754 ns, 0.526 ns; pclk 1.546 ns, 0.086 ns
   * - shift slot separation, least
     -
     - 8.154 ns (slow)
   * - hold cells
     - 1.09% of cell area (298 cells)
     - 1.99% (519 cells)
   * - channels
     -
     - 40 um, no cells
   * - power, typical corner, whole chip
     -
     - workload 76.83, hazards 81.33 (heaviest functional), capture 74.65, memory BIST 103.97 mW
   * - IR at 1.25 times the hazards run, VDD / VSS
     - 0.08% / 0.10%
     - 0.69% / 0.71%; flat 0.89% / 0.87%
   * - IR in shift at 1.25 times, VDD / VSS
     - 0.07% / 0.07%
     - 0.62% / 0.63%; flat 0.79% / 0.76%
   * - IR in memory BIST at 1.25 times, VDD / VSS (for information)
     - 0.08% / 0.10%
     - 0.80% / 0.82%; flat 1.02% / 1.01%
   * - fill against drawn metal, TopMetal1 and TopMetal2 of the merged top (``make check-fill-spacing``)
     -
     - passed
   * - timing model against the full level, worst
     - worst 2.9 ps (slow), 1.9 ps (fast)
     - worst 14.1 ps (slow), 4.2 ps (fast)
   * - hand-off constraints against the source ones
     - 12 of 12 pass
     - 12 of 12 pass
   * - via definitions shared by the two layouts
     - 2 shared names, none defined differently
     -
   * - floorplan and scan chains
     - passed; 52.1% after global placement at 1:1.51, 8 chains of 314 flops
     - passed; 40 chains in the chip, 314 to 327 flops (4.0%)
   * - scan shift, staggered clocks
     - pass, 8 chains
     - pass, 40 chains in 5 groups
   * - four-state reset, RTL and final netlist
     - pass
     - pass
   * - memory BIST fault bench
     -
     - pass: a stuck bit in each partition's bank flags that partition alone
   * - buffer removal on bad inputs (``make buffer-removal-bad``)
     - stops on an empty and on an unmatched list; 2,357 buffers before and after
     -
   * - placed standard cells by class (``make cell-counts``)
     - 19,771, 80 of them spares
     - 18,260, 80 of them spares; chip 97,344

``make cell-counts`` counts the spare cells after each stage: in each level the 8 flops and their 8 tie cells from scan stitching on, and all 80 from global placement to the final layout, so none was lost.

Open and not checked
--------------------

- The chip places 96,944 standard cells with the spares apart, against the aim of about 90,000 (class table above). Open. The partition's power weight accounts for 1,668 of them and 0.22 mW of the chip's power; without it the power margin to release 1.0 would be below the run-to-run spread.
- Which of the remaining setup-repair cells could go without a new repair was not found: a removal that retimes after each net is not done.
- Run-to-run spread: two top layouts from the same settings differed by 0.09 mW in the working build area; the chip's margin to release 1.0 is 0.30 mW.
- The weakest hold is into the partition's memories' inputs at the fast corner (+0.063 ns).
- The top's `clk` skew is 0.526 ns against 0.283 ns in release 1.0 and 0.476 ns in the candidate (limit 0.8 ns; least shift slot separation 8.154 ns against 8 ns). Its tree is balanced to 0.25 ns, the figure that its tree step gives for this layout; the partitions' clock pins are the latest sinks.
- The insides of the memories in DRC and LVS, which the kit gives as black boxes.
