R10 and R11: release 1.0
========================

Release 1.0 is commit 98621bc. It was cloned into an empty folder, with its build area an empty folder too, and built by one ``make signoff RUN_NAME=R11``. Both levels give SIGNOFF PASS in their full runs and pass ``signoff run --release`` with nothing open, and every own check passes. The run rebuilt both levels from the RTL to GDS (the top's ECO included), ran the sign-off command on each level, recorded the top's figures, built the hand-off of both levels and ran every own check. The only change to the committed tree during the run is runs/signoff.csv, whose top rows the run recorded and which is committed after it.

The earlier release candidate R9 (commit 2875240) left the partition's TopMetal2 density open, and its top run was lost before its DRC and LVS ended. R10 (commit b748f20) was the first clean run with the partition's own TopMetal2 fill; it failed the top's DRC and is kept here for its cause.

Partition TopMetal2
-------------------

The partition routes nothing on TopMetal2, which carries the top's straps over it, and had 0% of the layer against the kit's 25%. The top's straps are now 6.2 um wide instead of 10 um, VDD and VSS once in each 40 um pitch, and each 13.8 um lane between them over a partition holds the partition's own fill: pieces 7.6 x 9.8 um, 3.1 um from the straps and from each other, written into the partition's database before the other layers' fill (``flow/tde_glcm/lane_fill.tcl``). They cover 28.0% of the partition. The abstract writer counts fill as an obstruction, and an obstruction over the whole partition on TopMetal2 stopped the top's grid (PDN-0006), so the copy of the database from which the views are written leaves that fill out (``flow/scripts/views_fill.tcl``).

Via names
---------

R10 first drew the top's straps 6 um wide, the width of the partition's TopMetal1 straps. The top's via stacks from the band memories' Metal5 straps to TopMetal2 then took the name of the partition's Metal5 to TopMetal1 vias, `via5_6_6000_2000_1_6_840_840`, with a TopMetal1 enclosure of 0.42 um where the partition's is 0.69 um. The GDS merge joins cells of the same name, so every such via at the top received the partition's wider TopMetal1 pad as well, 0.09 um beyond the TopVia2 pad above it::

   fail rule/TM1.a: 5220 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (2424.05, 112.90) in tde_top ...
   fail rule/TM1.b: 16 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1323.20, 22.90) in tde_top ...

At 6.2 um the names differ. ``make check-via-names`` compares every via that the two DEFs define under one name: it fails on R10's layouts and on the pair of cases in tests/cases taken from them, and finds 2 shared names, all equal, in R11.

R10's top figures run also showed that the top's power counts each partition copy with the power of the partition's own sign-off run: run beside the partition's runs, whose folders a run empties first, it gave 28.1 mW in place of 76.9 mW. The top's figures are now recorded after the partition's runs.

Stages of R11
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - wall time
   * - synthesis and both levels to GDS, the partition's views, the top's ECO
     - 22:50
     - 5 min
   * - the partition's release run, beside its full run with the extra DRC rules
     - 22:56
     - 21 min
   * - the top's figures, recorded
     - 23:17
     - 9 min
   * - the top's release run, beside its DRC with the extra rules
     - 23:26
     - 45 min
   * - hand-off
     - 00:11
     - 3 min
   * - correlation and power of the testbench runs
     - 00:14
     - 6 min
   * - own checks
     - 00:19
     - 42 min
   * - scan shift and reset simulations, hand-off manifest
     - 01:01
     - 1 min

The top's ECO found hold at +0.006 ns at the fast corner on sign-off's parasitics, added one delay cell and reached +0.033 ns::

   eco: before, on sign-off's parasitics
   worst slack max 0.511
   worst slack min 0.006
   eco: 39 decap and fill cells cleared around 1 new and resized cells
   eco: 2 nets routed again
   eco: after routing
   worst slack max 0.511
   worst slack min 0.033

Sign-off
--------

Partition, release run (the full run beside it, with the extra DRC rules, gave the same verdict and figures)::

   PASS  slack        84 of 84 items passed, 159 s
   PASS  lvs          10 of 10 items passed, 693 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... die_area_um2=1.3029e+06 ... power_mw=12.183 period_ns=8.333 setup_slack_ns=0.62633 hold_slack_ns=0.047233
   SIGNOFF PASS tde_glcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, release run, and its DRC with the extra rules::

   PASS  slack        90 of 90 items passed, 106 s
   PASS  power        4 of 4 items passed, 241 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  lvs          12 of 12 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7.3571e+06 ... power_mw=76.659 period_ns=8.333 setup_slack_ns=0.51432 hold_slack_ns=0.033184
   SIGNOFF PASS tde_top: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules: PASS  drc          3 of 3 items passed, 2399 s

Density, from the release runs (the kit's deck, whole layout):

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - partition
     - top
   * - Activ
     - 35 to 55%
     - 39.32%
     - 36.61%
   * - GatPoly
     - at least 15%
     - 25.76%
     - 24.64%
   * - Metal1 to Metal5
     - 35 to 60%
     - 37.30 to 47.15%
     - 36.35 to 44.19%
   * - TopMetal1
     - 25 to 70%
     - 30.00%
     - 25.48%
   * - TopMetal2
     - 25 to 70%
     - 28.04%
     - 50.74%

Worst slack by mode from the sign-off command's timing (ns):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - `tde_glcm` func, capture, bist
     - +0.626
     - +1.812 to +2.190
     - +0.195
     - +0.047
   * - `tde_glcm` shift
     - +36.808
     - +37.357
     - +0.319
     - +0.091
   * - `tde_top` func, capture, bist
     - +0.514
     - +2.565 to +2.720
     - +0.165
     - +0.033
   * - `tde_top` shift
     - +2.427
     - +5.955
     - +0.319
     - +0.095

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - flow against sign-off, worst slack gap, slow / fast (setup, hold), before the ECO
     - +3, +14 / +7, +8 ps
     - -8, +40 / -23, +14 ps
   * - flat timing on sign-off's parasitics, four modes, worst setup / hold between registers
     -
     - +0.514 / +0.033 ns (func, capture, bist); shift +2.864 / +0.091 ns; across the boundary at least +1.037 / +0.250 ns
   * - clock insertion and skew, slow
     - 1.208 ns, 0.187 ns
     - clk 3.444 ns, 0.283 ns; pclk 1.391 ns, 0.067 ns
   * - shift slot separation, least
     -
     - 8.123 ns (slow)
   * - hold buffers
     - 0.79% of cell area
     - 1.70%
   * - channels
     -
     - 40 um, no cells
   * - power, typical corner, whole chip
     -
     - workload 77.1, hazards 81.6 (heaviest functional), capture 74.9, memory BIST 104.2 mW
   * - IR at 1.25 times the hazards run, VDD / VSS
     - 0.14% / 0.09%
     - 0.70% / 0.73%; flat 0.88% / 0.87%
   * - IR in shift at 1.25 times, VDD / VSS
     - 0.07% / 0.07%
     - 0.61% / 0.65%; flat 0.78% / 0.77%
   * - IR in memory BIST at 1.25 times, VDD / VSS (for information)
     - 0.15% / 0.10%
     - 0.81% / 0.84%; flat 1.01% / 1.01%
   * - timing model against the full level, worst
     - 3.4 ps
     - 15.4 ps
   * - hand-off constraints against the source ones
     - 12 of 12 pass
     - 12 of 12 pass
   * - via definitions shared by the two layouts
     - 2 shared names, all equal
     -
   * - scan shift, staggered clocks
     - pass, 8 chains
     - pass, 40 chains in 5 groups
   * - four-state reset, RTL and final netlist
     - pass
     - pass
   * - memory BIST fault bench
     -
     - pass
   * - placed standard cells
     - 19,755
     - 19,223; chip 98,243, 34.6% over the estimate of 73,000

The narrower TopMetal2 straps raise the top's own drop from 0.56% to 0.70% on VDD at 1.25 times the hazards run, and the flat drop from 0.69% to 0.88%, against the shares of 1.25% and 2%. The hand-off's manifest step inside ``make handoff-files`` fails once more before the IR reports exist, and the manifest written at the end of the run lists 23 files for the partition and 25 for the top.

After the run, ``make -k checks-bad`` ran on R11's build area, outside the release run. Each check failed on its bad input as intended, and the target passed::

   MISS insertion: clk reaches u_bank_test0.u_sram.u_macro/A_CLK 5.250 ns after its pin, limit 5.1 ns
   MISS slots: shift_glcm2 pulses 7.158 ns after shift_glcm1, at least 8.0 ns wanted (u_glcm1/clk to u_glcm2/clk)
   MISS hold: 4236 cells take 17.38% of the cell area, limit 10%
   MISS channels: u_glcm2-u_glcm3 is 60.00 um wide, limit 40 um
   MISS ir: VDD drops 7.5224% flat in func at 1.25 times the power, limit 2.000%
   MISS ir: VDD drops 6.8634% flat in shift at 1.25 times the power, limit 2.000%
   MISS parasitics: 19731 loaded nets lack them
   MISS via: via5_6_6000_2000_1_6_840_840 differs: ...

Open and not checked
--------------------

- The insides of the memories in DRC and LVS, which the kit gives as black boxes.
- The top's TopMetal1 density is 25.48% against 25%, with little room for later edits on that layer.
- The top's hold margin at the fast corner is +0.033 ns, against +0.066 ns in R7.
