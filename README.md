# Garrya-TDE

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC, in IHP SG13G2 at 120 MHz. For each pair of 64 x 64 patches (a test patch streamed from the camera front end and a golden reference preloaded into a staging memory) it returns a 49-word descriptor: the magnitude-weighted orientation histograms of both patches and the co-occurrence moments of both patches at 0, 45, 90 and 135 degrees. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one per offset, with 19 SRAMs in all.

![routed top level](doc/figures/tde_top_routed.png)

*The routed top after its ECO, run R17 (release 1.1): the four partitions in a row over the band with the line buffers, the staging memory and the control logic. Pictures of both levels are in [doc/figures](doc/figures); the routed ones are from R17, the placed ones from R7, and those of release 1.2's change (`tde_top_eco_function*.png`) from R19.*

**Status: release 1.2 is commit cfe039a, built from a clean checkout on an empty build area by one `make signoff` (run R19, [runs/r19_release.rst](runs/r19_release.rst)). It gives SIGNOFF PASS at both levels, every own check passes, and it misses two aims: an unchanged TopMetal1 in its function change, and the chip's placed cells of about 90,000.** Commit 03526a3, whose base check waits for the stages that write the base, was built the same way by run R20 ([runs/r20_release.rst](runs/r20_release.rst)): its layouts and hand-off files are release 1.2's, both levels give SIGNOFF PASS, and every own check passes. Release 1.2 adds the test patch saturation flag TEST_SAT (descriptor word 0, bit 35), descriptor format version 0x02 and revision 0x02 in the ID register, as an ECO of release 1.1's top: the released RTL and flow scripts stay as they are, the RTL, model, testbench, cases and interface changes are patches in [eco/](eco/), and `make eco-function-top` makes the change on release 1.1's final top only after `make eco-base-check` has shown the rebuilt base equal to release 1.1's. Its configuration is `signoff/tde_top_eco.toml`, and the partition is release 1.1's. In R19 the rebuilt base equals release 1.1's, the partition gives **SIGNOFF PASS** with `signoff/tde_glcm.toml` and the top with the change **SIGNOFF PASS** with `signoff/tde_top_eco.toml` (equivalence with the resynthesized patched RTL, the frozen table, the five faults of the new logic, DRC with density and LVS included), each in its full run and in `signoff run --release` with nothing open in signoff/pending; the top's DRC with the kit's extra rules is clean, every own check passes (scan shift through all 40 chains with each spare flip-flop's capture, the spares' chain places, four-state reset on the netlists and the patched RTL, flat timing, IR, clocks, hand-off views and constraints, power runs), and `make signoff` exits 0. No spare cell reaches the quantizers' full-scale decode, so the change adds three cells in sites of decap and fill cells and changes the base layers; no existing cell moved or was resized, and 18 spare gates and 6 spare flip-flops take the rest (run R18, [runs/r18_eco_function.rst](runs/r18_eco_function.rst), gives the mapping). Setup is +0.414 ns (+0.590 in release 1.1, on the APB read of ID bit 1 in capture mode), hold +0.052 ns, and the chip's power 76.358 mW, as in release 1.1; TopMetal2 is unchanged, and two neighbouring nets moved on TopMetal1. The interface of release 1.2 is the interface document as `eco/test.patch` changes it (`make eco-source` writes it to `build/eco/src/doc/interface.rst`).

**Release 1.1** gives SIGNOFF PASS at both levels, every own check passes, and it misses one aim, the chip's placed cells of about 90,000. Release 1.1 is commit f1c95b2, built from a clean checkout on an empty build area by one `make signoff` (run R17, [runs/r17_release.rst](runs/r17_release.rst)). Both levels give **SIGNOFF PASS** in all four modes, in the full runs (the kit's extra DRC rules and density included) and in `signoff run --release` with nothing open in signoff/pending, and every own check of the run passes, the fill spacing of the merged top included. The RTL is that of release 1.0. Against release 1.0 (commit 98621bc, run R11, [runs/r10_release.rst](runs/r10_release.rst)), release 1.1 places fewer standard cells (96,944 in the chip with the spares apart, against 98,243) and less cell area at both levels, its chip draws less power in sign-off's workload (76.36 mW against 76.66 mW) and in every testbench run (workload 76.83 against 77.1 mW, hazards 81.33 against 81.6, capture 74.65 against 74.9, memory BIST 103.97 against 104.2), setup is +0.454 / +0.590 ns and hold +0.063 / +0.052 ns (partition / top, against +0.626 / +0.514 and +0.047 / +0.033 ns), and each level carries 80 spare cells for a later fix in metal only. The top's TopMetal1 density is 42.3%, against 25.48% in release 1.0, which leaves room for a metal change on that layer. The chip's cells miss the aim of about 90,000: what remains, and the paths that need it, is in the run record's class table; the partition's power weight takes 1,668 of them for 0.22 mW of the chip's power margin.

Release 1.0 is rebuilt by checking out its commit (98621bc) and running `make signoff` on an empty build area, release 1.1 likewise from f1c95b2, and release 1.2 from cfe039a. Release 1.0's top GDS with the partitions merged in, like that of the release 1.1 candidate (commit e11f054, run R14, [runs/r14_release.rst](runs/r14_release.rst)), breaks the kit's TopMetal2 fill spacing (TM2Fil.c) where each piece of the partitions' TopMetal2 fill touches a strap of the top; the sign-off command checks the top with the partitions as black boxes and the partition without the top's straps, so neither run saw it. Release 1.1 places that fill 3.1 um from the straps, and `make check-fill-spacing` holds fill to drawn metal on the top metals of the merged GDS. What was not checked is listed below and in [runs/](runs/README.rst).

## Targets and results

Figures are from run R17 (release 1.1, commit f1c95b2), with release 1.0's (R11) in brackets where they differ; slow corner (1.08 V, 125 C) unless stated. Release 1.2 (R19, commit cfe039a) has the partition of release 1.1 and every figure of the table, except at the top: setup +0.414 ns (capture mode, the APB read of ID bit 1), `clk` insertion 3.753 ns, static IR functional 0.70% VSS and flat 0.88% VDD, 18,183 placed cells spares apart (chip 96,947), and 18 spare gates and 6 spare flops used by its function change, 38 gates and 2 flops left.

| target | limit | partition `tde_glcm` | top `tde_top` | by |
|---|---|---|---|---|
| outline | 1,330,000 / 7,500,000 um2 | 1,275,046 um2, 920 x 1,386 um (1,302,867) | 7,239,770 um2 (7,357,101) | sign-off |
| core clock, setup, all modes | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.454 ns (+0.626) | +0.590 ns (+0.514) | sign-off |
| hold, slow and fast, all modes | 0 ns, 0.05 ns uncertainty | +0.063 ns (+0.047) | +0.052 ns (+0.033); +0.042 ns before the ECO (+0.006) | sign-off |
| flow against sign-off, worst setup and hold, slow and fast | 50 ps | +1 / +25 ps slow, +3 / +7 ps fast | -32 / +10 ps slow, -17 / +10 ps fast | own script |
| slews, data and clock | 1.0 ns, 0.5 ns | met | met | sign-off |
| flat timing across the hierarchy, four modes, slow and fast, on sign-off's parasitics | 0 ns | | setup +0.460 ns, hold +0.052 ns between registers; across the boundary +1.515 / +0.230 ns | own script |
| clock insertion, any flop or memory pin | 5.1 ns | 1.281 ns (1.208) | 3.754 ns clk (3.444), 1.546 ns pclk (1.391) | own script |
| skew per domain | 0.8 ns | 0.122 ns (0.187) | 0.526 ns clk (0.283), 0.086 ns pclk (0.067) | own script |
| shift slot separation at every sink | 8 ns | | 8.154 ns (8.123) | own script |
| static IR, functional, at 1.25 times the heaviest workload (hazards run) | 0.75% / 1.25% | 0.08% VDD, 0.10% VSS | 0.69% VDD, 0.71% VSS | own script |
| static IR, shift at 50% toggling, at 1.25 times | 0.75% / 1.25% | 0.07% VDD, 0.07% VSS | 0.62% VDD, 0.63% VSS | own script |
| static IR, flat through the partitions' grids, at 1.25 times, functional and shift | 2% per rail | | functional 0.89% VDD, 0.87% VSS; shift 0.79% VDD, 0.76% VSS | own script |
| hold buffers | under 10% of cell area | 1.09% (0.79%) | 1.99% (1.70%) | own script |
| power, workload (sign-off) | below release 1.0 | 12.10 mW (12.18) | 76.36 mW (76.66), each partition copy at its own run's 12.10 mW | sign-off |
| power of each testbench run, whole chip | below release 1.0 | | workload 76.83 mW (77.1), hazards 81.33 (81.6), capture 74.65 (74.9), memory BIST 103.97 (104.2), typical corner | own script |
| throughput, patterned workload | 3,700 cycles a pair | | 3,118 cycles | bench |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | passed | passed | sign-off |
| scan shift through every chain, staggered clocks, final netlist | pass | pass, 8 chains | pass, 40 chains in 5 groups, 314 to 327 flops | own script |
| four-state reset, final netlist | no control output unknown | pass | pass | own script |
| memory BIST on the final netlist, and a faulty memory flagged | pass | | pass | sign-off, fault bench |
| timing models against the full level at the ports | 20 ps | within 3 ps | within 15 ps; hand-off constraints time as the source ones in all 24 mode and corner pairs | own script |
| DRC main and extra rules, density, LVS | clean | clean; TopMetal1 48.6% | clean, with the partitions as black boxes; TopMetal1 42.3% (25.5%) against 25% | sign-off |
| fill against drawn metal on TopMetal1 and TopMetal2, top with the partitions merged in | 3 um (TM1Fil.c, TM2Fil.c) | | met (release 1.0: 19,620 TopMetal2 fill pieces of the partitions touch the top's straps) | own script |
| cells, synthesized | 14,500 / 15,000 (estimates) | 16,262 | 14,169 | synthesis |
| standard cells placed, spares apart (no fill, decap or antenna cells) | about 73,000 for the chip (the specification's estimate); about 90,000 (aim of release 1.1) | 19,691 (19,755) | 18,180 (19,223); chip 96,944 (98,243), aim missed | own script |
| spare cells | | 80: 56 gates and 8 tie cells in 8 clusters, 8 scan flops and their 8 tie cells | 80, the same mix | own script |

Not checked: the insides of the memories in DRC and LVS (the kit's black boxes), and the chip-level assembly around `tde_top`. The own checks of the supply drop take the cells' power as spread evenly and do not scale exactly with it (a partition with no power still shows 0.08%), so they read pessimistic. Open in release 1.1: the chip's placed cells are above the aim of about 90,000; the partition's power weight takes 1,668 of them, and without it the chip's power margin to release 1.0 (0.30 mW) would be 0.08 mW, below the 0.09 mW seen between two top layouts from the same settings. The top's `clk` skew is 0.526 ns against 0.283 ns in release 1.0 (limit 0.8 ns): its tree is balanced to 0.25 ns, the figure that its tree step gives, where 0.1 ns cost 22 `sg13g2_buf_16`. Which of the remaining setup-repair cells could go without a new repair was not found.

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
| `eco/` | release 1.2's changes of the sources as patches, their design description and make rules, the digests of release 1.1's layouts, and a stand-in for the layout flow that the base check's cases run on |
| `designs/` | design descriptions of both levels |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `doc/` | plan, interface, reference model, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, the sign-off command `signoff`, and the four tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the same checks of the release 1.2 function change on its patched copy of the sources, the partition's flow through global placement with its stop checks, an equivalence proof of the placed partition against its RTL, the early sign-off check of both levels, the floorplan and scan check, and the release run's final status on stand-ins (`make signoff-status-bad`). `.ci/run` installs what it uses and calls it.

Other targets:

| target | what it does |
|---|---|
| `make synth-glcm synth-top` | synthesis of each level |
| `make place-glcm abstract-glcm place-top` | floorplan and placement of each level, and the partition's views |
| `make gds-glcm abstract-glcm gds-top eco-top` | both levels to GDS, the partition's views, and the top's ECO on sign-off's parasitics |
| `make handoff` | all of the above and the top's function ECO, with the GDS, LEF, Liberty, netlists, parasitics and constraints of both levels in `build/handoff/` |
| `make signoff` | both levels to GDS, the base check and the top's function ECO, the sign-off command on each level, the hand-off, then every own check on the final layouts; the release run. A failed layout, base check or ECO ends it; after those it runs every step, lists each failed one in `build/signoff/failed_steps.txt`, and exits non-zero if any failed |
| `make eco-base-check` | the partition's final stage and the top's ECO brought up to date, then their final DEFs and the partition's GDS (dates aside) against release 1.1's committed digests; `make eco-base-check-bad` shows it failing |
| `make eco-release-bad` | a base that differs from release 1.1's in one top DEF byte, and one whose pending rebuild changes a top DEF byte, each in a build area of its own with the stand-in for the layout flow: `make eco-function-top` must refuse the change and `make signoff` must fail at the base check |
| `make signoff-status-bad` | the release run's final status on stand-ins for make and the sign-off command: every step failing lists all eight and fails, every step passing lists none and passes |
| `make eco-source synth-top-eco` | the sources with release 1.2's patches applied, in `build/eco/src`, and their synthesis |
| `make eco-function-top` | release 1.2's function change on release 1.1's final top; `make eco-function-wires-picture-top` draws its wires |
| `make check-spare-chains` | the top's spare flip-flops on their chains at release 1.1's places |
| `make correlate` | the flow's final timing of each level against sign-off's, endpoint by endpoint |
| `make power-runs` | the power of each testbench run on the final netlists |
| `make cell-counts` | placed standard cells of both levels and of the chip by class, against the synthesized netlist, with the stage that adds each class; `make cell-counts-bad` shows it failing |
| `make power-by-class` | sign-off's power of each instance summed by the classes of the cell counts |
| `make setup-repair-paths` | the worst setup path through each of the top's setup-repair cells, by the block where it ends |
| `make buffer-removal-bad` | the recovery's buffer removal stopping on an empty list and on a name that is no buffer |
| `make checks` | the own checks of clocks, hold buffers, channels, IR, flat timing, the via names that both layouts share and the fill spacing of the merged top; `make checks-bad` shows each failing on a bad input |
| `make scan-shift reset-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make bench` | the testbench through the sign-off command |

The top's own checks, its hand-off and the release run read the top's final layout from the folder under `build/flow/tde_top` that `TOP_FINAL` names. It is `eco_function` by default, the function change of release 1.2 with its configuration `signoff/tde_top_eco.toml`, and `TOP_FINAL=eco` reads release 1.1's top with `signoff/tde_top.toml`.

Build output goes to `build/`, which may be a link to a larger disk.
