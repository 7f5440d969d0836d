# Garrya-TDE

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC, in IHP SG13G2 at 120 MHz. For each pair of 64 x 64 patches (a test patch streamed from the camera front end and a golden reference preloaded into a staging memory) it returns a 49-word descriptor: the magnitude-weighted orientation histograms of both patches and the co-occurrence moments of both patches at 0, 45, 90 and 135 degrees. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one per offset, with 19 SRAMs in all.

![routed top level](doc/figures/tde_top_routed.png)

*The routed top after its ECO, run R14 (release 1.1 candidate): the four partitions in a row over the band with the line buffers, the staging memory and the control logic. Pictures of both levels are in [doc/figures](doc/figures); the routed ones are from R14, the placed ones from R7.*

**Status: release 1.0 and the release 1.1 candidate give SIGNOFF PASS; both have a DRC error in the merged top found since, and the candidate misses three aims.** Release 1.0 is commit 98621bc (run R11, [runs/r10_release.rst](runs/r10_release.rst)); it is rebuilt by checking out that commit and running `make signoff` on an empty build area. The release 1.1 candidate is commit e11f054, built from a clean checkout on an empty build area by one `make signoff` (run R14, [runs/r14_release.rst](runs/r14_release.rst)). It takes out cells and area that timing did not need, at their cause, and adds spare cells for a later fix in metal only; the RTL is the same. Both levels give **SIGNOFF PASS** in all four modes, in the full runs (the kit's extra DRC rules and density included) and in `signoff run --release` with nothing open in signoff/pending, and every own check of the run passes. Against release 1.0 it places fewer standard cells (94,877 in the chip with the spares apart, against 98,243) and less cell area at both levels, with more setup and hold margin than the aims ask. Both GDS of the top, as handed off, break the kit's TopMetal2 fill spacing (TM2Fil.c) where each piece of the partitions' own TopMetal2 fill touches a strap of the top: the sign-off command checks the top with the partitions as black boxes and the partition without the top's straps, so neither run saw it. The flow after the candidate places that fill 3.1 um from the straps, and `make check-fill-spacing` holds fill to drawn metal on the top metals of the merged GDS. The candidate misses three aims, so it is not released as 1.1: the power of every testbench run is 0.7 to 1.0% above release 1.0's, the chip's cells are above the aim of about 90,000, and the top's TopMetal1 density (25.32% against a minimum of 25%) leaves no more room for a later metal change than before. The flow after the candidate (commit ed337e2) brings that density to 42.2% and places the partitions' fill clear of the straps; on the candidate's layouts with it (run R15) sign-off's DRC passes at both levels, the top with the partitions' insides checked, but neither level has been signed off whole with it, so the next release run is still to come. What was not checked is listed below and in [runs/](runs/README.rst).

**Since the candidate (commit 1b7a99c, run R16, [runs/r16_power.rst](runs/r16_power.rst)):** the power aim was taken at its cause, the clock trees. The partition's tree has no `sg13g2_buf_16` below its root, is skewed to the 0.17 ns that its tree step names and balanced without regard to the data paths, and its placement and repairs weigh power; the top's tree is skewed to the 0.25 ns that its step names; a register alone far out on a clock leaf gets a buffer beside it; the APB outputs route at twice the least width, since their slew at the pins read 0.98 to 1.07 ns from one layout to the next. On these layouts the chip's sign-off power is **76.36 mW against release 1.0's 76.66 mW** (R14: 77.41 mW), and every testbench run is below release 1.0's (workload 76.83 against 77.1 mW, hazards 81.33 against 81.6, capture 74.65 against 74.9, memory BIST 103.97 against 104.2), with setup +0.454 / +0.590 ns and hold +0.063 / +0.052 ns (partition / top). The partition gives SIGNOFF PASS in its full run; the top was run through sign-off's parasitics, power, slack, clocks, electrical and routing checks only. These files have not been through a release run, so release 1.1 is still open.

## Targets and results

Figures are from run R14 (release 1.1 candidate, commit e11f054), with release 1.0's (R11) in brackets where they differ; slow corner (1.08 V, 125 C) unless stated.

| target | limit | partition `tde_glcm` | top `tde_top` | by |
|---|---|---|---|---|
| outline | 1,330,000 / 7,500,000 um2 | 1,275,046 um2, 920 x 1,386 um (1,302,867) | 7,239,770 um2 (7,357,101) | sign-off |
| core clock, setup, all modes | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.516 ns (+0.626) | +0.423 ns (+0.514) | sign-off |
| hold, slow and fast, all modes | 0 ns, 0.05 ns uncertainty | +0.078 ns (+0.047) | +0.056 ns (+0.033) | sign-off |
| flow against sign-off, worst setup and hold, slow and fast | 50 ps | +3 / +4 ps slow, +16 / +5 ps fast | -22 / -12 ps slow, -19 / -2 ps fast | own script |
| slews, data and clock | 1.0 ns, 0.5 ns | met | met | sign-off |
| flat timing across the hierarchy, four modes, slow and fast, on sign-off's parasitics | 0 ns | | setup +0.469 ns, hold +0.056 ns between registers; across the boundary +1.247 / +0.180 ns | own script |
| clock insertion, any flop or memory pin | 5.1 ns | 1.264 ns (1.208) | 3.641 ns clk (3.444), 1.401 ns pclk (1.391) | own script |
| skew per domain | 0.8 ns | 0.127 ns (0.187) | 0.476 ns clk (0.283), 0.048 ns pclk | own script |
| shift slot separation at every sink | 8 ns | | 8.216 ns (8.123) | own script |
| static IR, functional, at 1.25 times the heaviest workload (hazards run) | 0.75% / 1.25% | 0.08% VDD, 0.06% VSS | 0.73% VDD, 0.74% VSS | own script |
| static IR, shift at 50% toggling, at 1.25 times | 0.75% / 1.25% | 0.07% VDD, 0.06% VSS | 0.64% VDD, 0.63% VSS | own script |
| static IR, flat through the partitions' grids, at 1.25 times, functional and shift | 2% per rail | | functional 0.93% VDD, 0.88% VSS; shift 0.80% VDD, 0.77% VSS | own script |
| hold buffers | under 10% of cell area | 0.94% (0.79%) | 2.00% (1.70%) | own script |
| power, workload (sign-off) | below release 1.0 | 12.28 mW (12.18), missed | 77.41 mW (76.66), each partition copy at its own run's 12.28 mW, missed | sign-off |
| power of each testbench run, whole chip | below release 1.0 | | workload 77.9 mW (77.1), hazards 82.3 (81.6), capture 75.7 (74.9), memory BIST 104.9 (104.2), typical corner; missed | own script |
| throughput, patterned workload | 3,700 cycles a pair | | 3,118 cycles | bench |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | passed | passed | sign-off |
| scan shift through every chain, staggered clocks, final netlist | pass | pass, 8 chains | pass, 40 chains in 5 groups, 314 to 327 flops | own script |
| four-state reset, final netlist | no control output unknown | pass | pass | own script |
| memory BIST on the final netlist, and a faulty memory flagged | pass | | pass | sign-off, fault bench |
| timing models against the full level at the ports | 20 ps | within 3 ps | within 14 ps; hand-off constraints time as the source ones in all 24 mode and corner pairs | own script |
| DRC main and extra rules, density, LVS | clean | clean | clean, with the partitions as black boxes; TopMetal1 25.32% against 25% | sign-off |
| fill against drawn metal on TopMetal1 and TopMetal2, top with the partitions merged in | 3 um (TM1Fil.c, TM2Fil.c) | | missed: 19,260 TopMetal2 fill pieces of the partitions touch the top's straps (release 1.0: 19,620); met in the flow after the candidate | own script |
| cells, synthesized | 14,500 / 15,000 (estimates) | 16,262 | 14,169 | synthesis |
| standard cells placed, spares apart (no fill, decap or antenna cells) | about 73,000 for the chip (the specification's estimate); about 90,000 (aim of release 1.1) | 19,169 (19,755) | 18,201 (19,223); chip 94,877 (98,243), missed | own script |
| spare cells | | 80: 56 gates and 8 tie cells in 8 clusters, 8 scan flops and their 8 tie cells | 80, the same mix | own script |

Not checked: the insides of the memories in DRC and LVS (the kit's black boxes), and the chip-level assembly around `tde_top`. The own checks of the supply drop take the cells' power as spread evenly and do not scale exactly with it (a partition with no power still shows 0.08%), so they read pessimistic. Open in release 1.1: the power of every testbench run is above release 1.0's, the chip's placed cells are above the aim of about 90,000, and the top's TopMetal1 density is 25.32% against a minimum of 25%. The top's clock skew rose from 0.283 to 0.476 ns (limit 0.8 ns), with a larger tree (22 `sg13g2_buf_16` against 6); its cause was not traced.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, workload generator and update-path cycle model |
| `tests/` | committed test inputs (`tests/cases/`), the scan shift and reset benches, the BIST fault bench |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and view scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | design descriptions of both levels |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | plan, interface, reference model, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, the sign-off command `signoff`, and the four tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the partition's flow through global placement with its stop checks, an equivalence proof of the placed partition against its RTL, the early sign-off check of both levels, and the floorplan and scan check. `.ci/run` installs what it uses and calls it.

Other targets:

| target | what it does |
|---|---|
| `make synth-glcm synth-top` | synthesis of each level |
| `make place-glcm abstract-glcm place-top` | floorplan and placement of each level, and the partition's views |
| `make gds-glcm abstract-glcm gds-top eco-top` | both levels to GDS, the partition's views, and the top's ECO on sign-off's parasitics |
| `make handoff` | all of the above, with the GDS, LEF, Liberty, netlists, parasitics and constraints of both levels in `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command on each level, the hand-off, then every own check on the final layouts; the release run |
| `make correlate` | the flow's final timing of each level against sign-off's, endpoint by endpoint |
| `make power-runs` | the power of each testbench run on the final netlists |
| `make cell-counts` | placed standard cells of both levels and of the chip by class, against the synthesized netlist, with the stage that adds each class; `make cell-counts-bad` shows it failing |
| `make power-by-class` | sign-off's power of each instance summed by the classes of the cell counts |
| `make setup-repair-paths` | the worst setup path through each of the top's setup-repair cells, by the block where it ends |
| `make buffer-removal-bad` | the recovery's buffer removal stopping on an empty list and on a name that is no buffer |
| `make checks` | the own checks of clocks, hold buffers, channels, IR, flat timing, the via names that both layouts share and the fill spacing of the merged top; `make checks-bad` shows each failing on a bad input |
| `make scan-shift reset-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make bench` | the testbench through the sign-off command |

Build output goes to `build/`, which may be a link to a larger disk.
