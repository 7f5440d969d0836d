# Garrya-TDE

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC, in IHP SG13G2 at 120 MHz. For each pair of 64 x 64 patches (a test patch streamed from the camera front end and a golden reference preloaded into a staging memory) it returns a 49-word descriptor: the magnitude-weighted orientation histograms of both patches and the co-occurrence moments of both patches at 0, 45, 90 and 135 degrees. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one per offset, with 19 SRAMs in all.

![placed top level](doc/figures/tde_top_placed.png)

**Status at commit of this README.** Both levels are laid out to GDS from the current RTL, which is frozen (see [runs/](runs/README.rst)). The partition passes every sign-off check but the run record; the top passes timing in every mode but capture, where two APB paths miss by 0.25 ns, and its layout checks wait for the partition's clean run. The design is **not signed off**: the open items stand in [signoff/pending](signoff/pending) and in the table below.

## Targets and results

Figures are from the sign-off command and the project's own checks on the routed layouts (runs R4 and R5 in [runs/](runs/README.rst)); slow corner (1.08 V, 125 C) unless stated.

| target | limit | partition `tde_glcm` | top `tde_top` | by |
|---|---|---|---|---|
| core clock, setup, all modes | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.437 ns | -0.252 ns (capture, 2 endpoints); func, bist, shift met | sign-off |
| hold, slow and fast | 0 ns, 0.05 ns uncertainty | +0.056 ns | met | sign-off |
| APB clock, asynchronous | 50 MHz | | met | sign-off |
| test clock, shift | 20 MHz | met | met | sign-off |
| clock insertion, any flop or memory pin | 5.1 ns | 1.167 ns | 3.841 ns (partition sinks included) | own script |
| skew per domain | 0.8 ns | 0.155 ns | 0.360 ns | own script |
| shift slot separation at every sink | 8 ns | | 8.022 ns | own script |
| partition shape and utilization | about 1.5:1, 52% | 920 x 1,416 um (1:1.54), 52.2% | | own script |
| channels between partitions | 40 um, plain | | 40 um, no cells | own script |
| static IR, functional, at 1.0 times | 0.6% / 1.0% | 0.10% | pass (sign-off) | sign-off, own script |
| static IR, shift at 50% toggling, at 1.0 times | 0.6% / 1.0% | 0.06% | 0.52% | own script |
| hold buffers | under 10% of cell area | 0.68% | 1.49% | own script |
| throughput, patterned workload | 3,700 cycles a pair | | 3,118 cycles | bench |
| scan chains within a group, balanced | 5% | | 40 chains, 313 to 326 flops (4.0%) | own script |
| shift simulation through every chain, final netlist | pass | pass | pass | own script |
| memory BIST, final netlist | pass | | pass (gate-level bench runs) | sign-off |
| cells | 14,500 / 15,000 (estimates) | 16,262 | 14,321 | synthesis |

Not yet measured: flat IR through the partitions' own grids, the top's DRC and LVS with the partition signed off, and the top's functional IR from its own power figure.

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
| `make scan-shift reset-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make bench` | the testbench through the sign-off command |

Build output goes to `build/`, which may be a link to a larger disk.
