R5: the partition signed off
============================

After R4, the partition's configuration named the top's memories for its bench and listed its tied feature bits, and the bench gave both resets a falling edge at 1 ns, so that every asynchronous reset acts from a random start state. The same layout as R4 (RTL of commit e01b9c1, GDS of 05:49) was then run through every check with `--record`, which wrote the figures in runs/signoff.csv.

Excerpt of the sign-off command's output::

   PASS  bench        11 of 11 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  slack        84 of 84 items passed, 110 s
   PASS  gatesim      16 of 16 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 280 s
   PASS  ir           2 of 2 items passed, 296 s
   PASS  lvs          10 of 10 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1851 s
   figures: bench_pair_cycles=3118 synth_cells=16262 power_mw=12.959 setup_slack_ns=0.43733 hold_slack_ns=0.056042
   SIGNOFF PASS tde_glcm: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - checks failed
     - 8
     - 0
   * - gate-level runs passed
     - 0 of 16 (bench not built)
     - 16 of 16
   * - mutants caught, all and control logic
     - not run
     - passed both bars
   * - power, workload
     - not run
     - 12.96 mW
   * - static IR drop
     - not run
     - 0.019% (limit 0.6%)

The mutant draw at this level leaves four survivors, all in logic whose effect the ports do not show (two of them a table entry's bank used only for scheduling). The partition is tested where it stands, through the top's testbench. DRC ran without the kit's density rules, and the memories are black boxes in DRC and LVS.
