R12 to R14: release 1.1 candidate
=================================

The release 1.1 candidate is commit e11f054. It was cloned into an empty folder, with an empty build area, and built by one ``make signoff RUN_NAME=R14``. Both levels give SIGNOFF PASS in all four modes, in their full runs (the kit's extra DRC rules and density included) and in ``signoff run --release`` with nothing open in signoff/pending, and every own check of the run passes, the hand-off's timing models included; the manifests list 23 files for the partition and 25 for the top. The figures of both levels equal the recorded ones (the record checks pass) and every figure of the own checks equals R13's. The candidate is not released as 1.1: it misses the aims of power below release 1.0's in every testbench run, of about 90,000 placed cells, and of room in the top's TopMetal1 density, and its merged GDS, like release 1.0's, breaks the kit's TopMetal2 fill spacing where the partitions' fill meets the top's straps (Open and not checked, below).

R13 was the same run at commit 934d905. Both levels gave SIGNOFF PASS in their full and release runs, and every own check passed but the hand-off's timing models: the script that writes them looks at every pin without parasitics, and stopped on the spare gates' open outputs, which are on no net (a property query of the timer found no net). The top's models, and with them ``make check-model-top`` and ``make check-model-glcm``, were therefore missing. Commit e11f054 changes only that script (flow/scripts/write_models.tcl): it looks each such pin up in the database, passes over a pin on no net, and stops on any line that is neither a pin, a port nor the summary line, which it was seen to do once with an invented pin. The layouts of R13 and R14 come from the same files at the same thread count.

R12 is the set of development runs on the same files in the working build area. The partition's full sign-off run on the layouts of 4874c77 and 99d1a61 recorded its figures with ``--record`` (commit 7ffda29). The build area was then lost with its machine, and the layouts of a0166f5 were built again from committed files: the partition's full and release runs repeated the recorded figures and gave SIGNOFF PASS, and the top's figures run recorded the top's figures (commit 934d905, before R13). The layouts of R12, R13 and R14 are built from the same files at the same thread count (8), and R14 repeated the recorded figures of both levels.

Release 1.0 was built again from its commit 98621bc, on an empty build area of its own, with ``make gds-glcm abstract-glcm gds-top eco-top``: sign-off's power check gave 12.183 mW for the partition and 27.926 mW for the top's own cells, as in R11 (12.18 mW, and 76.66 mW for the block with four copies). Its per-instance power is the baseline of the power table below.

What changed
------------

R11's layouts were read by cell class first (``make cell-counts``, r11_cell_classes.rst). The changes below each go at one cause found there.

- The floorplan's timing repair is left out. It ran on the unplaced netlist, whose reset was still one net, read -12.3 ns in the partition and -58.1 ns at the top, and removed and inserted several hundred cells that no later report needed.
- Timing-driven global placement weights nets by timing but keeps none of its own buffering and sizing (GPL-1013 now reads +0.00% at both levels, against +7.86% and +11.57%).
- The reset and scan enable pins of the registers get planned buffer trees after global placement, at the library's fanout limit of 8: a serpentine over strips as tall as a group is wide, cut into groups of eight, with a buffer at each group's centre, level by level. Their other loads stay on the driver for timing repair. Tie cells are shared by up to eight loads and held, and each tied output port has its own, since the level above sees the port's driver. The flow's tie repair had given every tied memory pin its own cell (352 in the partition, 473 at the top).
- After the clock tree, setup repair is followed by recovery on the paths with slack: buffer chains named from a query of the database, then power recovery. Each is kept only where the worst setup slack stays at 0.3 ns, or where it stood if that was less, and design-rule repair with the route's margins and setup and hold repair at both corners follow. The removal stops on an empty list or a name that is no buffer, which ``make buffer-removal-bad`` shows on the partition's tree database (2,566 buffers before and after). The partition removed 42 chain buffers and the top 86, each set at 1.0 ns over the margin, and power recovery was kept at both levels (worst setup slack 0.453 ns and 0.431 ns on the flow's estimates after it).
- The repairs after the tree and after global route aim at 0.2 ns of setup (0.3 ns at the top) and 0.12 ns of hold, against 0.05 (0.25) and 0.1 ns in release 1.0.
- Spare cells: eight clusters of seven gates and a tie cell, and one scan flip-flop on each chain, 80 a level (the plan gives their mix).
- The partition's outline follows its netlist: 920 x 1,386 um at 52.1% after global placement and 1:1.51, and the die is 3,880 x 1,866 um.

Runs that failed on the way
---------------------------

- A recovery after global route, followed by the same repairs, gained 52 to 56 buffers and nothing in power, and the cells that its repairs moved lost 0.3 to 0.5 ns when their nets were routed again (after recovery: setup -0.296 ns in the partition, -0.433 ns at the top, on the flow's estimates). It was taken out, so the stage's own repairs stay its last change.
- Sign-off's parasitics check found 533 loaded nets without parasitics. The new nets had the names of their instances (`spare_tie_0` was both), and the extraction's name map then pointed their nodes at the instances. The nets now end in `_net`.
- Sign-off's structure check failed on `feat_data[24]`, which had two drivers in the written netlist: the ports had been moved off a net named after one of them. The shared net now takes a name of its own and each port a net of its own name.
- With an inverter pair at the partition's clock root, the partition's clock pin loaded the top's offset buffer with 0.16 pF, and the partition clock pins read 0.52 ns against the 0.5 ns clock slew. The partition's tree now has a buffer at its root.
- Sign-off read 1.014 ns at `prdata[21]`, whose held port buffer stands by the register block 1.6 mm from its pin. A placement density of 0.45 in the band did not mend it, and buffers moved to their pins left 70 pins over (2.34 ns). Output buffers more than 1 mm from their pins are now made `sg13g2_buf_16` before they are held (35 at the top).
- Pricing power in the placement and the repairs (`set_opt_config -area_per_power 1`) took 0.13 mW off the partition but left its hold at +0.019 ns, and a hold margin of 0.16 ns to restore it added 1,150 cells. It is not used.

Cells by class
--------------

``make cell-counts`` on R14's layouts, against R11's (r11_cell_classes.rst). Fill, decap and antenna cells are apart; the kit's library has no tap cell. Planned fanout trees are new in release 1.1; in R11 the same reset and scan enable buffering was made by design-rule repair.

.. list-table:: Placed standard cells, release 1.0 (R11) against release 1.1 (R14)
   :header-rows: 1

   * - class
     - tde_glcm R11
     - tde_glcm R14
     - tde_top R11
     - tde_top R14
     - added at (R14)
   * - logic from synthesis
     - 12,741
     - 13,027
     - 10,427
     - 10,411
     - synthesis
   * - scan flops
     - 2,504
     - 2,504
     - 2,617
     - 2,617
     - synthesis, swapped at the floorplan
   * - clock gates
     - 19
     - 19
     - 8
     - 8
     - synthesis
   * - tie cells
     - 365
     - 57
     - 494
     - 62
     - global placement, shared by up to eight loads
   * - clock-tree cells
     - 449
     - 409
     - 477
     - 444
     - clock tree
   * - port buffers
     - 165
     - 166
     - 250
     - 299
     - global placement
   * - planned fanout trees
     - 
     - 565
     - 
     - 579
     - global placement
   * - design-rule repair
     - 2,884
     - 1,306
     - 3,493
     - 1,634
     - design-rule repair (1,172 and 1,480), timing repair, clock tree, global route
   * - setup repair
     - 393
     - 841
     - 988
     - 1,627
     - timing repair (760 and 799), clock tree (81 and 590), global route (0 and 238)
   * - hold cells
     - 235
     - 275
     - 468
     - 517
     - timing repair, clock tree, global route
   * - ECO cells
     - 0
     - 0
     - 1
     - 3
     - ECO (three load_slew buffers at the top)
   * - spares
     - 
     - 80
     - 
     - 80
     - scan stitch (16 flops), global placement (64 gates and tie cells)
   * - placed standard cells
     - 19,755
     - 19,249
     - 19,223
     - 18,281
     - 
   * - placed, spares apart
     - 19,755
     - 19,169
     - 19,223
     - 18,201
     - 
   * - standard-cell area (um2)
     - 325,171
     - 321,388
     - 320,615
     - 317,518
     - 
   * - standard-cell area, spares apart (um2)
     - 325,171
     - 320,256
     - 320,615
     - 316,386
     - 

The chip places 4 x 19,249 + 18,281 = 95,277 standard cells, 94,877 with the spares apart, against R11's 98,243 (-3.4%), and 1,603,071 um2 of them (1,597,410 um2 with the spares apart) against 1,621,301 um2 (-1.5%).

The aim of about 90,000 cells is missed by about 4,900. What remains above synthesis is in the table: the fanout trees of reset and scan enable (565 and 579), which the library's fanout limit of 8 needs at any size; design-rule repair for fanout and the slew of long wires (1,306 and 1,634); the clock trees (409 and 444); the memory inputs' hold cells (275 and 517); and setup repair (841 and 1,627). Setup repair grew where the rest shrank: the repairs now aim at 0.2 ns (0.3 ns at the top) against 0.05 ns (0.25 ns) in R11, so that the flow keeps the margin that the recovery needs.

``make setup-repair-paths`` gives, for each of the top's 1,627 setup-repair cells, the worst setup path through its output on the flow's parasitics of the final layout, grouped by the block where that path ends:

::

   endpoint block                    cells  worst ns  median ns  under 0.5 ns
   u_desc                              462     1.046      2.745             0
   u_apb_regs                          298     0.464      0.885             5
   partition inputs (u_glcm*)          262     0.864      5.370             0
   u_hist_test                          95     1.299      2.018             0
   u_hist_ref                           84     1.230      3.069             0
   u_ref_stage                          74     0.456      1.399            13
   u_linebuf_ref                        64     0.873      1.691             0
   u_pix_in                             63     1.018      1.399             0
   u_linebuf_test                       38     0.940      1.674             0
   u_sobel_ref1                         37     1.454      2.055             0
   u_bcast                              30     1.421      3.109             0
   u_sobel_test1                        28     1.136      3.751             0
   u_mbist_ctrl                         19     1.319      4.513             0
   u_sobel_ref0                         18     1.413      2.968             0
   u_sobel_test0                        16     1.824      3.083             0
   u_clkctl                              7     0.872      1.018             0
   on no timed path                     32
   all                                1627

Only 18 of them are on paths within 0.5 ns of failing; the worst path through most has 1 to 5 ns in hand. This does not show that they can go. Setup repair puts such buffers on the loads of a critical net that are not critical, so that the critical load sees less; the path through the buffer then has slack, and the critical one is the path that bypasses it. The recovery after the tree removes only chains of buffers whose paths keep 1.3 ns or more of setup (1.0 ns over its 0.3 ns floor), one set at a time, and keeps a set only if the worst slack stays at the floor: 42 buffers in the partition and 86 at the top were removed. Buffers off a critical net, and chains on paths with less slack, stay. Which of the remaining cells could go without a new repair was not found: a removal that retimes after each net is the next step, and is not done.

Power by class
--------------

``make power-by-class`` sums sign-off's power of each instance (the workload, typical corner) by the classes above. R11's column is from release 1.0 built again from its commit.

.. list-table:: Sign-off power by class (mW)
   :header-rows: 1

   * - class
     - tde_glcm R11
     - tde_glcm R14
     - tde_top own R11
     - tde_top own R14
   * - scan flops
     - 7.744
     - 7.743
     - 11.807
     - 11.810
   * - clock-tree cells
     - 2.623
     - 2.634
     - 4.186
     - 4.459
   * - memories
     - 0.753
     - 0.753
     - 10.154
     - 10.152
   * - logic from synthesis
     - 0.563
     - 0.609
     - 0.722
     - 0.711
   * - design-rule repair
     - 0.332
     - 0.259
     - 0.808
     - 0.465
   * - setup repair
     - 0.037
     - 0.093
     - 0.090
     - 0.474
   * - hold cells
     - 0.034
     - 0.046
     - 0.046
     - 0.052
   * - clock gates
     - 0.044
     - 0.046
     - 0.041
     - 0.047
   * - spares
     - 
     - 0.041
     - 
     - 0.041
   * - port buffers, planned trees, tie cells, ECO cells
     - 0.020
     - 0.026
     - 0.017
     - 0.020
   * - fill, decap and antenna cells
     - 0.033
     - 0.032
     - 0.054
     - 0.054
   * - level
     - 12.183
     - 12.282
     - 27.926
     - 28.285

The power aim is missed. The block's workload power is 77.41 mW against 76.66 mW (+1.0%): each partition copy +0.099 mW and the top's own cells +0.359 mW, +0.76 mW in the chip. By class, summed over the chip (four partition copies and the top):

- clock trees +0.32 mW, nearly all the top's (+0.273 mW): its tree has 22 `sg13g2_buf_16` and 35 `sg13g2_buf_8` where R11's had 6 and 22, all from the tree step, which made 431 buffers against 464 with most of them at the fanout limit of 8. The cause was not traced further;
- spare cells +0.21 mW, 0.041 mW a level, nearly all in the clock pins of the eight spare flops;
- logic from synthesis +0.17 mW, the partitions' cells sized up by the repairs at their higher margins;
- hold cells +0.05 mW;
- design-rule repair -0.64 mW and setup repair +0.61 mW, together level. At the top, 200 of the 1,627 setup-repair cells buffer the broadcast bus into the partitions (their worst paths end at `u_glcm*/bc_data`, with 4.46 ns in hand at least and 5.43 ns at the median), mostly `sg13g2_inv_4` and `sg13g2_inv_8`, and they take 0.318 of the class's 0.474 mW.

Recovering the power needs the top's clock tree back to R11's size, a planned buffer tree for the broadcast bus like those of reset and scan enable, or smaller margins in the partitions' repairs. None of these was tried.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is R11 (commit 98621bc), release 1.1 is R14 (commit e11f054). Sign-off figures are the sign-off command's; the rest are the own checks of each release run.

.. list-table::
   :header-rows: 1

   * - figure
     - tde_glcm 1.0
     - tde_glcm 1.1
     - tde_top 1.0
     - tde_top 1.1
   * - placed standard cells (by class in the table above)
     - 19,755
     - 19,249, of them 80 spares
     - 19,223; chip 98,243
     - 18,281, of them 80 spares; chip 95,277, 94,877 spares apart (-3.4%)
   * - standard-cell area, sign-off (um2)
     - 325,732
     - 321,949
     - 324,812
     - 321,639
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
     - 12.282
     - 76.66
     - 77.41
   * - power of each bench run, whole chip, typical corner (mW)
     - 
     - 
     - workload 77.1, hazards 81.6, capture 74.9, memory BIST 104.2
     - workload 77.9, hazards 82.3, capture 75.7, memory BIST 104.9
   * - setup slack, slow, worst mode (ns)
     - +0.626
     - +0.516
     - +0.514
     - +0.423 (capture; func and bist +0.469)
   * - hold slack, slow and fast, worst (ns)
     - +0.047
     - +0.078
     - +0.033 (+0.006 before the ECO)
     - +0.056 (+0.056 before the ECO)
   * - clock insertion, slow (ns)
     - 1.208
     - 1.264
     - clk 3.444, pclk 1.391
     - clk 3.641, pclk 1.401
   * - clock skew, slow (ns)
     - 0.187
     - 0.127
     - clk 0.283, pclk 0.067
     - clk 0.476, pclk 0.048
   * - shift slot separation, least (ns)
     - 
     - 
     - 8.123
     - 8.216
   * - hold cells, share of cell area
     - 0.79%
     - 0.94%
     - 1.70%
     - 2.00%
   * - IR, functional, 1.25 times the hazards run, VDD / VSS
     - 0.14% / 0.09%
     - 0.08% / 0.06%
     - 0.70% / 0.73%; flat 0.88% / 0.87%
     - 0.73% / 0.74%; flat 0.93% / 0.88%
   * - IR, shift at 1.25 times, VDD / VSS
     - 0.07% / 0.07%
     - 0.07% / 0.06%
     - 0.61% / 0.65%; flat 0.78% / 0.77%
     - 0.64% / 0.63%; flat 0.80% / 0.77%
   * - density: Activ, Metal1 to Metal5
     - 39.32%, 37.30 to 47.15%
     - 39.30%, 37.42 to 46.27%
     - 36.61%, 36.35 to 44.19%
     - 36.59%, 36.71 to 43.26%
   * - density: TopMetal1, TopMetal2
     - 30.00%, 28.04%
     - 30.00%, 28.13%
     - 25.48%, 50.74%
     - 25.32%, 50.69%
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

- Placed standard cells, spares apart: 94,877 in the chip against 98,243, below release 1.0 but above the aim of about 90,000. Missed; the class table above says what remains.
- Standard-cell area, spares apart: below R11's at both levels (320,256 and 316,386 um2 against 325,171 and 320,615 um2 in the cell counts). Met.
- Power of every bench run: above R11's in all four, by 0.7 to 1.0%. Missed; the power table above says where.
- Setup at the slow corner at least +0.25 ns at both levels: +0.516 and +0.423 ns. Met.
- Hold no worse than R11's: +0.078 ns against +0.047 ns, and +0.056 ns against +0.033 ns. Met, and the top's fast-corner hold was +0.056 ns on sign-off's parasitics before the ECO (R11: +0.006 ns).
- ECO adding nothing or a few cells: three buffers on slew (8 new and resized cells, 13 nets routed again), timing unchanged.
- The top's TopMetal1 density: 25.32% against R11's 25.48% and the minimum of 25%. The flow change meant to raise it (10 x 10 um pieces first) did not. Missed, see below.

Stages of R14
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - wall time
   * - synthesis and both levels to GDS, the partition's views, the top's ECO
     - 14:41
     - 11 min
   * - the partition's release run, beside its full run with the extra DRC rules
     - 14:52
     - 28 min
   * - the top's figures, recorded
     - 15:20
     - 13 min
   * - the top's release run, beside its DRC with the extra rules
     - 15:33
     - 87 min
   * - hand-off
     - 17:00
     - 7 min
   * - correlation and power of the testbench runs
     - 17:07
     - 19 min
   * - own checks
     - 17:26
     - 103 min
   * - scan shift and reset simulations, hand-off manifest
     - 19:09
     - 1 min

The whole run took 4 h 29 min. Other runs shared the machine during it (the fill changes of R15, their DRC runs and a probe of the partition), so the wall times are longer than the run's own.

Sign-off
--------

Partition, release run (the full run beside it, with the extra DRC rules, gave the same verdict and figures)::

   PASS  slack        84 of 84 items passed, 250 s
   PASS  power        3 of 3 items passed, 792 s
   PASS  lvs          10 of 10 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... die_area_um2=1.275e+06 ... cell_area_um2=3.2195e+05 ... power_mw=12.282 period_ns=8.333 setup_slack_ns=0.5161 hold_slack_ns=0.077728 ...
   SIGNOFF PASS tde_glcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, release run, and its DRC with the extra rules::

   PASS  slack        90 of 90 items passed, 188 s
   PASS  power        4 of 4 items passed, 321 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  lvs          12 of 12 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 5212 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7.2398e+06 ... cell_area_um2=3.2164e+05 ... power_mw=77.412 period_ns=8.333 setup_slack_ns=0.42307 hold_slack_ns=0.0559 ...
   SIGNOFF PASS tde_top: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules: PASS  drc          3 of 3 items passed, 4841 s

The top's DRC notes that it takes `tde_glcm` as a black box, passed in the partition's own run; see the TopMetal2 fill below.

Worst slack by mode from the sign-off command's timing (ns):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - `tde_glcm` func, bist
     - +0.516
     - +2.007
     - +0.267
     - +0.078
   * - `tde_glcm` capture
     - +0.516
     - +1.715
     - +0.267
     - +0.078
   * - `tde_glcm` shift
     - +36.194
     - +37.174
     - +0.284
     - +0.092
   * - `tde_top` func, bist
     - +0.469
     - +2.714
     - +0.180
     - +0.056
   * - `tde_top` capture
     - +0.423
     - +2.480
     - +0.180
     - +0.056
   * - `tde_top` shift
     - +2.519
     - +5.982
     - +0.336
     - +0.095

The top's ECO, on sign-off's parasitics, found setup +0.434 ns and hold +0.056 ns on the flow's reading, added three buffers for slew (8 new and resized cells, 233 decap and fill cells cleared, 13 nets routed again) and left both slacks as they were.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - flow against sign-off, worst slack gap, slow / fast (setup, hold), before the ECO
     - +3, +4 / +16, +5 ps
     - -22, -12 / -19, -2 ps
   * - flat timing on sign-off's parasitics, four modes, worst setup / hold between registers
     -
     - +0.469 / +0.056 ns (func, capture, bist); shift +2.742 / +0.114 ns; across the boundary at least +1.247 / +0.180 ns
   * - clock insertion and skew, slow
     - 1.264 ns, 0.127 ns
     - clk 3.641 ns, 0.476 ns; pclk 1.401 ns, 0.048 ns
   * - shift slot separation, least
     -
     - 8.216 ns (slow)
   * - hold cells
     - 0.94% of cell area (275 cells)
     - 2.00% (517 cells)
   * - channels
     -
     - 40 um, no cells
   * - power, typical corner, whole chip
     -
     - workload 77.9, hazards 82.3 (heaviest functional), capture 75.7, memory BIST 104.9 mW
   * - IR at 1.25 times the hazards run, VDD / VSS
     - 0.08% / 0.06%
     - 0.73% / 0.74%; flat 0.93% / 0.88%
   * - IR in shift at 1.25 times, VDD / VSS
     - 0.07% / 0.06%
     - 0.64% / 0.63%; flat 0.80% / 0.77%
   * - IR in memory BIST at 1.25 times, VDD / VSS (for information)
     - 0.09% / 0.06%
     - 0.84% / 0.85%; flat 1.06% / 1.01%
   * - timing model against the full level, worst
     - worst 2.9 ps (slow), 1.4 ps (fast)
     - worst 13.7 ps (slow), 4.3 ps (fast)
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
     - pass
   * - buffer removal on bad inputs (``make buffer-removal-bad``)
     - stops on an empty and on an unmatched list; 2,566 buffers before and after
     -
   * - placed standard cells by class (``make cell-counts``)
     - 19,249, 80 of them spares
     - 18,281, 80 of them spares; chip 95,277

``make cell-counts`` counts the spare cells after each stage: in each level the 8 flops and their 8 tie cells from scan stitching on, and all 80 from global placement to the final layout, so none was lost.

Open and not checked
--------------------

- The power of every testbench run is 0.7 to 1.0% above release 1.0's (power by class above). Open. One probe after the run, outside the release and at 4 threads rather than the flow's 8, built the partition with its repair margin at release 1.0's 0.05 ns: sign-off's power check gave 12.27 mW against 12.28 mW, with setup +0.452 ns and hold +0.081 ns, so the margin is not where the partition's power goes.
- The chip places 94,877 standard cells with the spares apart, against the aim of about 90,000. Open; the class table says which cells remain and the setup-repair paths where the top's setup-repair cells lie.
- The top's TopMetal1 density is 25.32% against the minimum of 25%, no more room for a later metal change than release 1.0's 25.48%. The metal fill on that layer kept 4.9 um from drawn metal, the kit's spacing of a filler to the TRANS layer, where its spacing to drawn TopMetal1 is 3 um; the band's signal wires on TopMetal1 lie 10 to 15 um apart, so only 460 pieces (46,000 um2) fitted. After the run the fill keeps the kit's 3 um, with 0.1 um to spare, and adds 5 x 5 um pieces (commit ed337e2, not part of R14). On the layouts of e11f054 built with it, whose routed DEFs equal R14's, the top's TopMetal1 density is 42.18% (26.8% outside the partitions) and the partition's 48.62%. In this build (run R15) sign-off's DRC passes at both levels: the partition with the kit's extra rules and density (TopMetal1 48.62%), and the top, main rules and density (TopMetal1 42.18%), with the partitions' insides checked, since no report of the partition's run on that GDS lay in the build area (no black-box note for `tde_glcm`); ``make check-fill-spacing`` passes there. Neither level was signed off whole in R15, so these changes go into the next release run.
- The top's GDS with the partitions merged in breaks the kit's TM2Fil.c (TopMetal2 fill at least 3 um from drawn TopMetal2) at every piece of the partitions' lane fill: 19,260 pieces abut the top's straps, and 19,620 in release 1.0. The lane fill was placed for straps centred 10 um inside each partition's west edge, but the top's grid generator takes the stripe's offset (10 um less half a strap) as the strap's centre, so the straps are centred 6.9 um inside and each lane's fill touches the strap to its east. The sign-off command's DRC of the top takes each partition as a black box, whose abstract leaves its fill out, and the partition's own DRC has no top straps, so neither run saw it. A DRC run of the top from the flow's build area, where no report of the partition's run lay, checked the partition's insides and showed it (20,340 markers, found while checking the TopMetal1 change below). It holds for the GDS of release 1.0 and of this candidate, both as handed off. Fixed in the flow after the candidate (commit ed337e2, not part of R14); ``make check-fill-spacing`` now holds fill to drawn metal on both top metals of the merged GDS in every release run.
- The top's `clk` spread is 0.476 ns against 0.283 ns in release 1.0 (limit 0.8 ns), and its tree has 22 `sg13g2_buf_16` and 35 `sg13g2_buf_8` where release 1.0 had 6 and 22, all placed by the tree step; the cause was not traced.
- Which of the remaining setup-repair cells could go without a new repair was not found.
- The insides of the memories in DRC and LVS, which the kit gives as black boxes.

