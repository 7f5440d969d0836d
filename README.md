# Garrya-TDE

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC, in IHP SG13G2 at 120 MHz. For each pair of 64 x 64 patches (a test patch streamed from the camera front end and a golden reference preloaded into a staging memory) it returns a 49-word descriptor: the magnitude-weighted orientation histograms of both patches and the co-occurrence moments of both patches at 0, 45, 90 and 135 degrees. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one per offset, with 19 SRAMs in all.

![routed top level](doc/figures/tde_top_routed.png)

*The routed top after its ECO, run R11 (release 1.0): the four partitions in a row over the band with the line buffers, the staging memory and the control logic. Pictures of both levels are in [doc/figures](doc/figures); the routed ones are from R11, the placed ones from R7.*

**Status: release 1.0, signed off.** Release 1.0 is commit 98621bc, built from a clean checkout on an empty build area by one `make signoff` (run R11, [runs/r10_release.rst](runs/r10_release.rst)). Both levels are laid out to GDS from the frozen RTL (commit e01b9c1), the top's ECO included. The sign-off command gives **SIGNOFF PASS** for `tde_glcm` and for `tde_top` in all four modes, both in the full runs (the kit's extra DRC rules and density rules included) and in `signoff run --release`, with nothing open in signoff/pending. Every own check of the run passes, and the hand-off of both levels is in `build/handoff/`. The earlier candidate R9 (commit 2875240) was not signed off: the partition's TopMetal2 density was open. What was not checked is listed below and in [runs/](runs/README.rst).

## Targets and results

Figures are from run R11 (release 1.0, commit 98621bc); slow corner (1.08 V, 125 C) unless stated.

| target | limit | partition `tde_glcm` | top `tde_top` | by |
|---|---|---|---|---|
| outline | 1,330,000 / 7,500,000 um2 | 1,302,867 um2 | 7,357,101 um2 | sign-off |
| core clock, setup, all modes | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.626 ns | +0.514 ns | sign-off |
| hold, slow and fast, all modes | 0 ns, 0.05 ns uncertainty | +0.047 ns | +0.033 ns | sign-off |
| flow against sign-off, worst setup and hold, slow and fast | 50 ps | +3 / +14 ps slow, +7 / +8 ps fast | -8 / +40 ps slow, -23 / +14 ps fast | own script |
| slews, data and clock | 1.0 ns, 0.5 ns | met | met | sign-off |
| flat timing across the hierarchy, four modes, slow and fast, on sign-off's parasitics | 0 ns | | setup +0.514 ns, hold +0.033 ns; across the boundary +1.037 / +0.250 ns | own script |
| clock insertion, any flop or memory pin | 5.1 ns | 1.208 ns | 3.444 ns (clk), 1.391 ns (pclk) | own script |
| skew per domain | 0.8 ns | 0.187 ns | 0.283 ns | own script |
| shift slot separation at every sink | 8 ns | | 8.123 ns | own script |
| static IR, functional, at 1.25 times the heaviest workload (hazards run) | 0.75% / 1.25% | 0.14% VDD, 0.09% VSS | 0.70% VDD, 0.73% VSS | own script |
| static IR, shift at 50% toggling, at 1.25 times | 0.75% / 1.25% | 0.07% VDD, 0.07% VSS | 0.61% VDD, 0.65% VSS | own script |
| static IR, flat through the partitions' grids, at 1.25 times, functional and shift | 2% per rail | | functional 0.88% VDD, 0.87% VSS; shift 0.78% VDD, 0.77% VSS | own script |
| hold buffers | under 10% of cell area | 0.79% | 1.70% | own script |
| power, workload (sign-off) | | 12.18 mW | 76.66 mW, each partition copy at its own run's 12.18 mW | sign-off |
| power of each testbench run, whole chip | | | workload 77.1 mW, hazards 81.6 mW, capture 74.9 mW, memory BIST 104.2 mW (typical corner) | own script |
| throughput, patterned workload | 3,700 cycles a pair | | 3,118 cycles | bench |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | passed | passed | sign-off |
| scan shift through every chain, staggered clocks, final netlist | pass | pass, 8 chains | pass, 40 chains in 5 groups | own script |
| four-state reset, final netlist | no control output unknown | pass | pass | own script |
| memory BIST on the final netlist, and a faulty memory flagged | pass | | pass | sign-off, fault bench |
| timing models against the full level at the ports | 20 ps | within 4 ps | within 16 ps; hand-off constraints time as the source ones in all 24 mode and corner pairs | own script |
| DRC main and extra rules, density, LVS | clean | clean | clean | sign-off |
| cells, synthesized | 14,500 / 15,000 (estimates) | 16,262 | 14,169 | synthesis |
| standard cells placed (no fill, tap, decap or antenna cells) | about 73,000 for the chip | 19,755 | 19,223; chip 98,243 (+34.6%) | own script |

Not checked: the insides of the memories in DRC and LVS (the kit's black boxes), and the chip-level assembly around `tde_top`. The own checks of the supply drop take the cells' power as spread evenly and do not scale exactly with it (a partition with no power still shows 0.08%), so they read pessimistic. The top's TopMetal1 density is 25.48% against a minimum of 25%, and its hold margin at the fast corner is +0.033 ns.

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
| `make cell-counts` | placed standard cells of both levels and of the chip |
| `make checks` | the own checks of clocks, hold buffers, channels, IR, flat timing and the via names that both layouts share; `make checks-bad` shows each failing on a bad input |
| `make scan-shift reset-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make bench` | the testbench through the sign-off command |

Build output goes to `build/`, which may be a link to a larger disk.
