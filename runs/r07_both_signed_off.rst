R7: both levels signed off
==========================

Both levels were rebuilt on an empty build area. The partition's sources were those of commit f8fb64c (unchanged since e01b9c1 for the RTL and since 47dc610 for its flow) and it went from synthesis to GDS and its views, written one corner a session, in under 8 minutes of wall time with 8 threads. The top was synthesized (14,169 cells), laid out to GDS in under 3 minutes and repaired by the new ECO stage of commit f8fb64c. The top's full sign-off run started at commit 44d1c2c, the partition's before it on the same partition layout.

The top's layout differs from R6's, because its constraints are now read again after the chains are stitched. The two capture-mode APB paths of R6 were met on this layout, and two endpoints of the descriptor's output register missed instead, the worst from the word counter to `desc_data[0]` at -0.130 ns, in the functional, capture and BIST modes. Sign-off's extraction gave two weak gates on long wires in the band output slews of 1.5 ns there, where the flow's final report had +0.413 ns. The ECO put one `sg13g2_buf_4` beside each of the two gates and routed four nets again::

   eco: before, on sign-off's parasitics
   worst slack max -0.131
   eco: buffer on _01518_ after _13053_/Y, 1.53 ns slew
   eco: buffer on _01783_ after _13318_/Y, 1.55 ns slew
   eco: 4 nets routed again
   eco: after routing
   worst slack max 0.231

Excerpt of the sign-off command's output, partition::

   PASS  slack        84 of 84 items passed, 100 s
   PASS  gatesim      16 of 16 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  lvs          10 of 10 items passed, 405 s
   PASS  drc          3 of 3 items passed, 2408 s
           note: density was not checked
   SIGNOFF PASS tde_glcm: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

and top::

   PASS  slack        90 of 90 items passed, 260 s
   PASS  power        4 of 4 items passed, 345 s
   PASS  ir           2 of 2 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  lvs          12 of 12 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 1910 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   figures: bench_pair_cycles=3118 synth_cells=14169 ... power_mw=80.616 period_ns=8.333 setup_slack_ns=0.23289 hold_slack_ns=0.065623
   SIGNOFF PASS tde_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R6, top
     - R7, top
   * - setup slack, all modes
     - -0.252 ns (capture)
     - +0.233 ns
   * - hold slack, all modes
     - met
     - +0.066 ns
   * - mutants caught, all and control logic
     - 25 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - DRC, LVS
     - no result
     - clean (main rules), clean
   * - power, workload
     - not recorded
     - 80.6 mW
   * - checks failed
     - 5
     - 0

The partition's figures equal R5's to the last digit. The runs wrote the top's row of runs/signoff.csv with `--record`.

Own checks on these layouts: clock insertion 3.798 ns and skew 0.360 ns at the top (1.167 and 0.155 ns in the partition), shift slot separation at least 8.030 ns, hold buffers 1.63% and 0.68% of cell area, channels 40 um with no cells, static IR at 1.25 times the power 0.59% (functional) and 0.52% (shift) at the top, and flat through the partitions' grids 0.72% on VDD and 0.75% on VSS (functional, limit 2%), flat timing met at both corners (setup +0.484 ns and hold +0.074 ns on the flow's extraction), scan shift through all 40 chains and the four-state reset check on both final netlists, and the BIST fault bench in each partition. The kit's antenna deck, with a driver counted only where a diode joins it on its own net, found no violation in the top's GDS (run outside sign-off with KLayout, 25 minutes on one core).

Not checked: the kit's density rules at either level and its extra rules at the top, the insides of the memories and of the partition in the top's DRC and LVS (the partition is judged at its own level), and the flat IR run in shift.
