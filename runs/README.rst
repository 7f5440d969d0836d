Runs
====

Each row is one run of the flow or of the sign-off command, with the commit it was made from. Timing is at the slow corner unless a column says otherwise, setup and hold slack are the worst over all modes that the run timed, and the area is standard-cell area without the memories. A run that decided something has a record in this folder.

The RTL is frozen at commit e01b9c1. Later RTL changes need a reason from a report, a review or a failing test.

Release 1.0 is commit 98621bc, built by run R11 from a clean checkout by one ``make signoff``. Both levels give SIGNOFF PASS, in their full runs and in ``signoff run --release``, with nothing open in signoff/pending, and every own check passes (r10_release.rst). The earlier candidate R9 (commit 2875240) was not signed off, since the partition's TopMetal2 density was open, and run R10 failed the top's DRC on via cells that the GDS merge joined across the levels. Run R8 closed the flow's parasitics against sign-off's, the slew limits and the density fill (r08_closure.rst). Found since, in run R15: release 1.0's top GDS with the partitions merged in breaks the kit's TM2Fil.c at 19,620 pieces of the partitions' TopMetal2 fill, which touch the top's straps; the sign-off runs, which take the partition as a black box at the top, did not see it (r14_release.rst).

The release 1.1 candidate is commit e11f054, built by run R14 from a clean checkout by one ``make signoff`` (r14_release.rst). Both levels give SIGNOFF PASS in their full runs and in ``signoff run --release``, with nothing open in signoff/pending, and every own check passes. It places 94,877 standard cells in the chip with the spares apart, against 98,243, with less cell area at both levels and more hold margin, and it carries 80 spare cells in each level. It misses the aims of power below release 1.0's in every testbench run (0.7 to 1.0% above), of about 90,000 cells, and of more room in the top's TopMetal1 density (25.32%), so it was not released as 1.1. Run R13 (commit 934d905) passed sign-off at both levels but could not write the top's timing models. R11's cells by class are the baseline (r11_cell_classes.rst).

After the candidate, run R16 went after its power at the cause, the clock trees (r16_power.rst): the partition's tree without ``sg13g2_buf_16`` below its root, skewed to the 0.17 ns that its tree step names and balanced without regard to the data paths, with placement and repairs weighing power; the top's tree skewed to the 0.25 ns that its step names; a buffer beside a register alone far out on a clock leaf; and the APB outputs' wires at twice the least width. On the layouts of commit 1b7a99c the chip's sign-off power is 76.36 mW against release 1.0's 76.66 mW, every testbench run is 0.23 to 0.27 mW below release 1.0's, with setup +0.454 / +0.590 ns and hold +0.063 / +0.052 ns (partition / top). The partition gives SIGNOFF PASS in its full run; the top passed sign-off's parasitics, power, slack, clocks, electrical and routing checks only. These layouts are those of release 1.1.

Release 1.1 is commit f1c95b2, built by run R17 from a clean checkout by one ``make signoff`` (r17_release.rst). Its layouts are byte for byte those of R16. Both levels give SIGNOFF PASS in their full runs and in ``signoff run --release``, with nothing open in signoff/pending, and every own check passes. Against release 1.0 it places 96,944 standard cells in the chip with the spares apart, against 98,243, with less cell area at both levels, its chip draws 76.36 mW against 76.66 mW in sign-off's workload and less in every testbench run, its margins are above the aims, its top's TopMetal1 density is 42.3%, and the merged top keeps the kit's fill spacing on the top metals. It carries 80 spare cells in each level. It misses the aim of about 90,000 cells; the run record's class table says which cells remain and which paths need them.

Release 1.2 (the test patch saturation flag, format version 0x02 and revision 0x02) is made as an ECO of release 1.1's final top, with the RTL and test changes as patches in eco/ (r18_eco_function.rst). Run R18 made it in the working build area at commit cab7630: the rebuilt base equals release 1.1's, no spare reaches the quantizers' full-scale decode, so three cells were added in sites of decap and fill cells and the base layers changed, and 18 spare gates and 6 spare flip-flops took the rest. The top with the change gives SIGNOFF PASS in its full run of ``signoff/tde_top_eco.toml``, its DRC with the kit's extra rules is clean, and every own check of ``make signoff`` run on it in the working build area passes. Release 1.2 is commit cfe039a, built by run R19 from a clean checkout by one ``make signoff``, which ends with a status that fails when any step fails (r19_release.rst). The rebuilt base equals release 1.1's, the partition (release 1.1's) gives SIGNOFF PASS and the top with the change gives SIGNOFF PASS with ``signoff/tde_top_eco.toml``, in their full runs and in ``signoff run --release``, with nothing open in signoff/pending, and every own check passes. Its figures equal R18's. It misses the aim of an unchanged TopMetal1 (two neighbouring nets moved there). Commit 03526a3 makes the base check wait for the stages that write the base, and run R20 built that commit from a clean checkout by one ``make signoff`` (r20_release.rst): the same layouts and hand-off files as R19, SIGNOFF PASS of both levels, and every own check passing, ``eco-release-bad``'s case of a pending rebuild included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - before 4f50212
     - both
     - synthesis
     - -0.88 / -1.04
     - 
     - 
     - 
     - 
     - 278,184 / 247,320
     - `synthesis and lane count <r01_synthesis.rst>`_
   * - R2
     - 2bc57c8
     - tde_glcm
     - placement repair
     - +0.526
     - 0
     - 
     - 
     - 
     - 
     - `first placement <r02_placement.rst>`_
   * - R2
     - 2bc57c8
     - tde_top
     - placement repair
     - +0.279
     - 0
     - 
     - 
     - 
     - 
     - `first placement <r02_placement.rst>`_
   * - R3
     - 94abb84
     - tde_glcm
     - GDS, sign-off timing
     - +0.444
     - 0
     - +0.061
     - 0
     - 0
     - 
     - `first routing <r03_first_route.rst>`_
   * - R3
     - 94abb84
     - tde_top
     - GDS, sign-off timing
     - -2.868
     - -107
     - -0.948
     - 0
     - 0
     - 
     - `first routing <r03_first_route.rst>`_
   * - R4
     - e01b9c1
     - tde_glcm
     - full sign-off run
     - +0.437
     - 0
     - +0.056
     - 0
     - 0
     - 321,710
     - `partition sign-off <r04_partition_signoff.rst>`_
   * - R5
     - e01b9c1
     - tde_glcm
     - full sign-off run, SIGNOFF PASS
     - +0.437
     - 0
     - +0.056
     - 0
     - 0
     - 321,708
     - `partition signed off <r05_partition_pass.rst>`_
   * - R6
     - bda5bca
     - tde_top
     - full sign-off run, stopped in DRC
     - -0.252
     - -0.45
     - met
     - 0
     - 0 (router)
     - 316,905
     - `top sign-off <r06_top_signoff.rst>`_
   * - R7
     - f8fb64c
     - tde_glcm
     - full sign-off run, SIGNOFF PASS
     - +0.437
     - 0
     - +0.056
     - 0
     - 0
     - 321,708
     - `both levels signed off <r07_both_signed_off.rst>`_
   * - R7
     - f8fb64c, run at 44d1c2c
     - tde_top
     - ECO, full sign-off run, SIGNOFF PASS
     - +0.233
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 313,113
     - `both levels signed off <r07_both_signed_off.rst>`_
   * - R8
     - a84bc90 to 81ed0aa
     - both
     - sign-off (partition), ECO (top)
     - +0.626 / +0.378
     - 0
     - +0.047 / +0.037
     - 
     - partition clean but TopMetal2 density
     - 325,732 / 324,144
     - `closure at the cause <r08_closure.rst>`_
   * - R9
     - 2875240
     - both
     - release 1.0, sign-off
     - +0.626 / +0.345
     - 0
     - +0.047 / +0.021
     - 
     - partition open (TopMetal2 density); top not ended
     - 325,732 / 323,248
     - `release candidate, open <r09_release.rst>`_
   * - R10
     - b748f20
     - both
     - sign-off
     - +0.626 / +0.456
     - 0
     - +0.047 / +0.030
     - 
     - partition clean; top TopMetal1 width and spacing (via cells joined by the GDS merge)
     - 325,732 / 324,246
     - `release 1.0 <r10_release.rst>`_
   * - R11
     - 98621bc
     - both
     - release 1.0, sign-off, SIGNOFF PASS at both levels
     - +0.626 / +0.514
     - 0
     - +0.047 / +0.033
     - 
     - clean at both levels, extra rules and density included
     - 325,732 / 324,810
     - `release 1.0 <r10_release.rst>`_
   * - R12
     - 4874c77 to 934d905
     - both
     - release 1.1 layouts; full and release sign-off (partition), figures recorded (both)
     - +0.516 / +0.423
     - 0
     - +0.078 / +0.056
     - 
     - partition clean, extra rules and density included
     - 321,949 / 321,639
     - `release 1.1 candidate <r14_release.rst>`_
   * - R13
     - 934d905
     - both
     - release 1.1, ``make signoff``; SIGNOFF PASS at both levels, the top's timing models not written
     - +0.516 / +0.423
     - 0
     - +0.078 / +0.056
     - 
     - clean at both levels, extra rules and density included
     - 321,949 / 321,639
     - `release 1.1 candidate <r14_release.rst>`_
   * - R14
     - e11f054
     - both
     - release 1.1 candidate, ``make signoff``; SIGNOFF PASS at both levels, every own check passing
     - +0.516 / +0.423
     - 0
     - +0.078 / +0.056
     - 
     - clean at both levels, extra rules and density included, each level with the other as a black box; the merged top breaks TM2Fil.c at 19,260 fill pieces (found in R15)
     - 321,949 / 321,639
     - `release 1.1 candidate <r14_release.rst>`_
   * - R15
     - ed337e2
     - both
     - the fill of ed337e2 on the layouts of e11f054 (routed DEFs equal to R14's); DRC of each level, the top with the partitions' insides, and the merged top's fill spacing
     - 
     - 
     - 
     - 
     - DRC main rules and density clean at both levels (partition with the extra rules, top with the partitions' insides); fill spacing of the merged top clean
     - 
     - `release 1.1 candidate <r14_release.rst>`_
   * - R16
     - 27e20a0 to 1b7a99c
     - both
     - power of the clock trees; partition full sign-off, top's parasitics, power, slack, clocks, electrical and routing checks
     - +0.454 / +0.590
     - 0
     - +0.063 / +0.052
     - 
     - partition clean, extra rules and density included; top not run
     - 324,410 / 
     - `power of the clock trees <r16_power.rst>`_
   * - R17
     - f1c95b2
     - both
     - release 1.1, ``make signoff``; SIGNOFF PASS at both levels, every own check passing
     - +0.454 / +0.590
     - 0
     - +0.063 / +0.052
     - 
     - clean at both levels, extra rules and density included, each level with the other as a black box; fill spacing of the merged top clean
     - 324,415 / 321,620
     - `release 1.1 <r17_release.rst>`_
   * - R18
     - cab7630
     - top
     - release 1.2's function change as an ECO on release 1.1's final top, three cells added; SIGNOFF PASS of tde_top_eco in the working build area, every own check passing
     - +0.414
     - 0
     - +0.052
     - 
     - clean, extra rules and density included, the partitions as black boxes
     - 321,651 (top)
     - `function change <r18_eco_function.rst>`_
   * - R19
     - cfe039a
     - both
     - release 1.2, ``make signoff``; SIGNOFF PASS of tde_glcm and of tde_top_eco, every own check passing, exit status 0
     - +0.454 / +0.414
     - 0
     - +0.063 / +0.052
     - 
     - clean at both levels, extra rules and density included, each level with the other as a black box; fill spacing of the merged top clean
     - 324,415 / 321,651
     - `release 1.2 <r19_release.rst>`_
   * - R20
     - 03526a3
     - both
     - ``make signoff`` with the base check waiting for the base's stages; layouts and hand-off files equal to R19's, SIGNOFF PASS of tde_glcm and of tde_top_eco, every own check passing, exit status 0
     - +0.454 / +0.414
     - 0
     - +0.063 / +0.052
     - 
     - clean at both levels, extra rules and density included, each level with the other as a black box; fill spacing of the merged top clean
     - 324,415 / 321,651
     - `base check mended <r20_release.rst>`_
