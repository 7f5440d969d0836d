R19: release 1.2
================

Release 1.2 is commit cfe039a. It was cloned into an empty folder, with an empty build area, and built by one ``make signoff RUN_NAME=R19`` at the flow's thread count of 8. The run ended with ``make signoff: every step passed`` and exit status 0, and wrote no list of failed steps. The rebuilt base equals release 1.1's, the function change was made on it, the partition gives SIGNOFF PASS with ``signoff/tde_glcm.toml`` and the top with the change gives SIGNOFF PASS with ``signoff/tde_top_eco.toml``, each in its full run and in ``signoff run --release`` with nothing open in signoff/pending, the top's DRC with the kit's extra rules is clean, and every own check of the run passes. The hand-off manifests list 23 files for the partition and 25 for the top, from commit cfe039a with a clean tree. The figures of both levels equal the recorded ones (the record checks pass: 15 of 15 for the partition, 17 of 17 for the top), so the ECO layout's figures are those of run R18 (r18_eco_function.rst), where the change and its mapping are described.

The whole run took 2 h 10 min (19:53 to 22:03 UTC). CI runs on clean clones of cfe039a and of the next commit, with an empty HOME, shared the machine during its first 25 minutes.

What changed since R18
----------------------

R18 made the change in the working build area with the flow of commit 67de4c2. Between that commit and cfe039a:

- The release run ends with a status (commit 2b965b2). The function ECO's stage depends on ``make eco-base-check``, so a rebuilt base that differs from release 1.1's committed digests stops ``make eco-function-top`` before the ECO, and a failed layout, base check or ECO ends ``make signoff``. Every later step runs even where one before it failed, each failed step is written to ``build/signoff/failed_steps.txt``, and the run exits non-zero if any is listed. Before this commit, ``make signoff`` ignored a failed base check, made the ECO on the differing base, and exited 0 whatever any step gave; the frozen check could not see a differing base, since its start is the rebuilt DEF. ``make eco-release-bad`` plants one changed byte in the top DEF: run in this release, on the layouts of this build, the base check reports ``flow/tde_top/eco/6_final.def: differs``, ``make eco-function-top`` fails and makes no ECO folder, and ``make signoff`` with its layouts taken as built fails at the base check before the ECO's steps. Run on stand-in files with the ECO's make file of 67de4c2, the same case fails, because the ECO started on the differing base. Found since, in run R20 (r20_release.rst): the base check had no prerequisites, so where release 1.1's layouts were out of date it read them before make rebuilt them, and the ECO could be made on a rebuilt base that no check had read. This run built its layouts in a make of its own before the check, so its base check read the base that the change was made on. ``make check-spare-chains-bad`` no longer ignores a failed trace of its swapped netlist.
- The interface document, the integration notes and the flow description state rules that were open or wrong (commit cfe039a). No source of a layout changed; the interface patch of release 1.2 applies unchanged.

After the run, commit 0e242c5 adds ``make signoff-status-bad`` to ``make ci``: the release run's recipe on stand-ins for make and the sign-off command lists all eight later steps and fails where each fails, and lists none and passes where each passes. It changes no step of the release run.

Base and change
---------------

::

    eco_base: build/flow against eco/base.sha256
    flow/tde_glcm/6_final.def: equal
    flow/tde_top/eco/6_final.def: equal
    flow/tde_glcm/6_final.gds: equal

The partition's final DEF is byte for byte R17's, and its GDS equal to R17's with the date fields set to zero, so the partition's hand-off is release 1.1's; the top's final DEF of release 1.1 is byte for byte R17's. The ECO then ran on it, and ``make eco-source`` applied ``eco/rtl.patch`` and ``eco/test.patch`` to the copy in ``build/eco/src``.

Sign-off
--------

Release runs of the sign-off command (``signoff run --release``), from the run's log::

    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS tde_glcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tde_top_eco: 32 passed; not applicable: lock, rebuilt

The partition's full run beside its release run gives ``SIGNOFF PASS tde_glcm: 29 passed``. The top's full run of the kit's extra DRC rules on the ECO's GDS, with the partitions as black boxes, passed (1 of 1 check). The frozen check reads 0 changes of placement, pins, pin order, outline, clock tree, TopMetal2 and TopVia2, with cells_added 3, cells_removed 6, cells_resized 0, cells_moved 0 and nets_rerouted 190.

Own checks
----------

All passed in the run: ``make checks`` (clocks, hold buffers, channels, IR per level in each mode and flat, fill spacing of the merged top, flat timing), ``check-ir-bist``, the floorplan checks of both levels, the memory BIST fault bench, the hand-off constraints and timing models of both levels, ``cell-counts``, ``buffer-removal-bad``, ``check-spare-chains-bad``, ``eco-base-check-bad``, ``eco-release-bad``, ``eco-cases-check-bad``, ``correlate``, ``power-runs``; the scan shift simulation with staggered clocks through all 40 chains of the chip (13,536 bits compared, no mismatch, each of the top's eight spare flip-flops captured its data input once) and the partition's 8 chains, ``scan-shift-spare-bad``, and the four-state reset check on the final netlists and on the patched RTL (23 control outputs and 40 scan outputs known after each release).

Release 1.1 against release 1.2
-------------------------------

.. list-table:: The top of release 1.1 (R17) and of release 1.2 (R19); the partition is release 1.1's in both
   :header-rows: 1

   * - figure
     - release 1.1 (R17)
     - release 1.2 (R19)
   * - cells added by the change
     - 
     - 3 (``sg13g2_a21o_2`` and two ``sg13g2_buf_2``, in sites of 5 decap and fill cells; no existing cell moved or resized)
   * - spares used / left, top
     - 0 / 80
     - 18 gates and the flip-flops of chains 0, 1, 2, 3, 4 and 6 used; 38 gates (all of clusters 1, 2 and 5) and the flip-flops of chains 5 and 7 left
   * - spares of each partition
     - 80
     - 80, unused
   * - layers changed
     - 
     - base layers at the 3 new cells and the 5 cleared sites; Metal1 to Metal5 and their vias; two neighbouring nets on TopMetal1 and TopVia1; TopMetal2 and TopVia2 unchanged
   * - nets rerouted (sign-off's figure)
     - 
     - 190, no clock net
   * - setup, worst over modes, slow corner
     - +0.590 ns
     - +0.414 ns, capture mode, `paddr` to `prdata[1]` through the AND-OR of ID bit 1
   * - hold, worst over modes, fast corner
     - +0.052 ns
     - +0.052 ns
   * - flat timing between registers, setup / hold
     - +0.460 / +0.052 ns
     - +0.460 / +0.052 ns
   * - `clk` insertion and skew, slow corner
     - 3.754 / 0.526 ns
     - 3.753 / 0.526 ns
   * - sign-off power, whole chip, workload
     - 76.358 mW
     - 76.358 mW
   * - power of the testbench runs, whole chip (workload, hazards, capture, memory BIST)
     - 76.83 / 81.33 / 74.65 / 103.97 mW
     - 76.83 / 81.33 / 74.65 / 103.97 mW
   * - IR of the top alone, functional, VDD / VSS
     - 0.69 / 0.71%
     - 0.69 / 0.70%
   * - IR flat through the partitions, functional, VDD / VSS
     - 0.89 / 0.87%
     - 0.88 / 0.87%
   * - density Metal1 to Metal5
     - 40.39, 37.12, 36.85, 40.07, 43.49%
     - 40.39, 37.12, 36.85, 40.06, 43.49%
   * - density TopMetal1 / TopMetal2
     - 42.32 / 50.69%
     - 42.32 / 50.69%
   * - placed cells of the top, with spares / chip without spares
     - 18,260 / 96,944
     - 18,263 / 96,947
   * - cell area of the top (sign-off)
     - 321,619 um2
     - 321,651 um2

Pictures
--------

``doc/figures/tde_top_eco_function.png`` (the routed top with the change) and ``doc/figures/tde_top_eco_function_wires.png`` (the band with the wires that the change routed, and no other) were made from R19's ECO layout by ``make eco-function-picture-top eco-function-wires-picture-top``, and reduced to 256 colours, the first also to 800 pixels wide.

What the change did not reach, and what was not done
------------------------------------------------------

- Metal alone could not make the change; three cells were added in the base layers (r18_eco_function.rst gives the hops and the spare mix that the next base needs).
- TopMetal1 was an aim, not met: two neighbouring nets changed there.
- The top's setup margin fell from +0.590 to +0.414 ns on one APB path.
- ``make scan-shift-spare-bad``, which forces the scan enable of the eight spare flip-flops high, reports four of them (chains 0, 1, 4 and 5); in the cycle it samples, the scan input of the other four carries the same value as their data input, so the check cannot tell them apart there. The bad case passes because it asks for at least one report; the weakness stays listed.
- Releases 1.0 (98621bc) and 1.1 (f1c95b2) were not rebuilt for this release; their last rebuilds are R14's of release 1.0 and R17. The base check of this run shows the layouts of release 1.1 rebuilt byte for byte from this commit.
