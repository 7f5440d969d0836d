R9: release candidate
=====================

This run was first named release 1.0. Release 1.0 is now commit 98621bc from run R11 (r10_release.rst), and R9's top run was lost with its build area before its DRC, LVS and DRC with the extra rules ended, so its results below stay as they were when this record was written. Commit 2875240 was cloned into an empty folder, with its build area an empty folder too, and built by one ``make signoff RUN_NAME=R9``. The run rebuilt both levels from the RTL to GDS, the top's ECO included, ran the sign-off command on each level, the hand-off and the own checks. The design is not signed off: the partition's TopMetal2 density stands open, and the top with it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - wall time
   * - both levels to GDS, the partition's views, the top's ECO
     - 17:49
     - 8 min
   * - the partition's release run, beside its full run
     - 17:57
     - 25 min
   * - the top's full run with its figures recorded, beside its DRC with the extra rules
     - 18:22
     - over 100 min, not finished when this record was written
   * - hand-off, correlation, power, own checks, simulations
     - not reached when this record was written
     -

Both levels came out as in R8 where their inputs were the same: the partition's DEF and netlist are identical to R8's. The top differs from R8's last layout, because its partition views are now written from sign-off's extraction with the view timing settings; its ECO moved the drivers of `prdata[4]` and `prdata[6]` to the mouth of the middle channel and added no cell::

   eco: before, on sign-off's parasitics
   worst slack max 0.350
   worst slack min 0.021
   eco: prdata[4]'s driver rebuffer2863 moved from (2006.88, 226.8) to (1907.04, 434.7)
   eco: prdata[6]'s driver rebuffer2867 moved from (1997.28, 200.34) to (1908.0, 434.7)

Sign-off
--------

Partition, full run (the kit's extra DRC rules included)::

   PASS  slack        84 of 84 items passed, 195 s
   PASS  lvs          10 of 10 items passed, 697 s
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 density of the partition alone is 0% ...]
   PASS  record       15 of 15 items passed, 0 s
   figures: ... die_area_um2=1.3029e+06 ... power_mw=12.183 period_ns=8.333 setup_slack_ns=0.62633 hold_slack_ns=0.047233
   SIGNOFF OPEN tde_glcm (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The partition's release run gave the same figures and ``SIGNOFF FAIL``, since a release allows no open item. Its density run::

   Activ      Density % = 39.32%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 41.12%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 37.42%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.30%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 41.48%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 47.15%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 30.00%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Top, the checks that had ended when this record was written (the top's run started at 18:22, and at 20:02 its DRC and LVS and the DRC with the extra rules beside it were still running)::

   PASS  electrical   37 of 37 items passed, 145 s
   PASS  slack        90 of 90 items passed, 148 s
   PASS  clocks       26 of 26 items passed, 220 s
   PASS  power        4 of 4 items passed, 280 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  routing      6 of 6 items passed, 1631 s

Worst slack of the top by mode, from the sign-off command's timing (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func
     - +0.345
     - +2.698
     - +0.075
     - +0.021
   * - shift
     - +2.612
     - +5.956
     - +0.354
     - +0.105
   * - capture
     - +0.345
     - +2.420
     - +0.075
     - +0.021
   * - bist
     - +0.345
     - +2.698
     - +0.075
     - +0.021

The top's hold slack fell from R7's +0.066 ns to +0.021 ns at the fast corner; the flow aims at 0.1 ns and reads +0.027 ns after routing, within 6 ps of sign-off.

Own checks
----------

The own checks that ``make signoff`` runs after the sign-off command had not been reached. The same targets were run by hand on the release build while the top's DRC ran, with their output in a folder of their own; flat timing and the hand-off's IR copies wait for the top's finished run and were not run.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - flow against sign-off, worst slack gap, slow / fast (setup, hold)
     - +3, +14 / +7, +8 ps
     - -14, +22 / -7, +6 ps
   * - clock insertion and skew, slow
     - 1.208 ns, 0.187 ns
     - clk 3.420 ns, 0.227 ns; pclk 1.596 ns, 0.086 ns
   * - shift slot separation, least
     -
     - 8.106 ns (slow)
   * - hold buffers
     - 0.79% of cell area
     - 1.91%
   * - channels
     -
     - 40 um, no cells
   * - power, typical corner, whole chip
     -
     - workload 77.3, hazards 81.8, capture 75.3, memory BIST 104.3 mW
   * - IR at 1.25 times the hazards run, VDD / VSS
     - 0.14% / 0.09%
     - 0.56% / 0.55%; flat 0.69% / 0.66%
   * - IR in shift, VDD / VSS
     - 0.07% / 0.07%
     - 0.50% / 0.47%
   * - timing model against the full level, worst
     - 3.4 ps
     - 14.6 ps
   * - hand-off constraints against the source ones
     - 12 of 12 pass
     - 12 of 12 pass
   * - scan shift, staggered clocks
     - pass, 8 chains
     - pass, 40 chains in 5 groups
   * - four-state reset, final netlists
     - pass
     - pass
   * - memory BIST fault bench
     -
     - pass
   * - placed standard cells
     - 19,755
     - 19,222; chip 98,242, 34.6% over the estimate of 73,000


Open and not checked
--------------------

- The partition's TopMetal2 density (0% against 25%), open in signoff/pending with its cause; the top is open with it. A release run at either level fails while it is open, so the top's release run was not made.
- The insides of the memories in DRC and LVS, which the kit gives as black boxes.
- The top's extra DRC rules ran on the release layout outside the sign-off run, with the result above.
