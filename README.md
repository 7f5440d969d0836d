# Garrya-TDE

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC, in IHP SG13G2 at 120 MHz. For each pair of 64 x 64 patches (a test patch streamed from the camera front end and a golden reference preloaded into a staging memory) it returns a 49-word descriptor: the magnitude-weighted orientation histograms of both patches and the co-occurrence moments of both patches at 0, 45, 90 and 135 degrees. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one per offset, with 19 SRAMs in all.

![routed top level](doc/figures/tde_top_routed.png)

*The routed top after its ECO, run R7: the four partitions in a row over the band with the line buffers, the staging memory and the control logic. Pictures of both levels, placed and routed, are in [doc/figures](doc/figures).*

**Status.** Both levels are laid out to GDS from the frozen RTL (commit e01b9c1) and the flow of commit f8fb64c, and both are signed off: the sign-off command gives **SIGNOFF PASS** for `tde_glcm` and for `tde_top` in run R7 (see [runs/](runs/README.rst)), with nothing on the pending list. Not checked by that run: the kit's density rules at both levels and its extra DRC rules at the top, which the top's configuration leaves out at this size. The own checks below pass on the same layouts, the flat IR run through the partitions' grids included (functional workload only).

## Targets and results

Figures are from the sign-off command and the project's own checks on the routed layouts of run R7 in [runs/](runs/README.rst) (layouts of commit f8fb64c); slow corner (1.08 V, 125 C) unless stated.

| target | limit | partition `tde_glcm` | top `tde_top` | by |
|---|---|---|---|---|
| core clock, setup, all modes | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.437 ns | +0.233 ns | sign-off |
| hold, slow and fast | 0 ns, 0.05 ns uncertainty | +0.056 ns | +0.066 ns | sign-off |
| APB clock, asynchronous | 50 MHz | | met | sign-off |
| test clock, shift | 20 MHz | met | met | sign-off |
| flat timing across the hierarchy, slow and fast | 0 ns | | setup +0.484 ns, hold +0.074 ns (flow's extraction) | own script |
| clock insertion, any flop or memory pin | 5.1 ns | 1.167 ns | 3.798 ns (partition sinks included) | own script |
| skew per domain | 0.8 ns | 0.155 ns | 0.360 ns | own script |
| shift slot separation at every sink | 8 ns | | 8.030 ns | own script |
| partition shape and utilization | about 1.5:1, 52% | 920 x 1,416 um (1:1.54), 52.2% | | own script |
| channels between partitions | 40 um, plain | | 40 um, no cells | own script |
| static IR, functional | 0.6% / 1.0% | 0.019% | pass | sign-off |
| static IR, functional, at 1.25 times the power | 0.75% / 1.25% | 0.10% | 0.59% | own script |
| static IR, shift at 50% toggling, at 1.25 times | 0.75% / 1.25% | 0.06% | 0.52% | own script |
| static IR, flat through the partitions' grids, functional, at 1.25 times | 2% per rail | | 0.72% VDD, 0.75% VSS | own script |
| hold buffers | under 10% of cell area | 0.68% | 1.63% | own script |
| power, workload | | 12.96 mW | 80.6 mW (whole top) | sign-off |
| throughput, patterned workload | 3,700 cycles a pair | | 3,118 cycles | bench |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | passed | 26 of 30, 20 of 20 | sign-off |
| scan chains within a group, balanced | 5% | | 40 chains, 313 to 326 flops (4.0%) | own script |
| shift simulation through every chain, final netlist | pass | pass | pass | own script |
| four-state reset, final netlist | no control output unknown | pass | pass | own script |
| memory BIST, final netlist, and a faulty memory flagged | pass | | pass | sign-off, fault bench |
| DRC, LVS | clean | clean (main and extra rules), clean | clean (main rules), clean | sign-off |
| cells | 14,500 / 15,000 (estimates) | 16,262 | 14,169 | synthesis |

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
| `make handoff` | all of the above, with the GDS, netlists, parasitics, views and constraints copied to `build/handoff/` |
| `make signoff` | the hand-off from a clean checkout, the sign-off command on each level, then every own check on the final layouts |
| `make checks` | the own checks of clocks, hold buffers, channels, IR and flat timing; `make checks-bad` shows each failing on a bad input |
| `make scan-shift reset-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make bench` | the testbench through the sign-off command |

Build output goes to `build/`, which may be a link to a larger disk.
