R20: release run with the base check mended
===========================================

Commit 03526a3 was cloned into an empty folder, with an empty build area, and built by one ``make signoff RUN_NAME=R20`` at the flow's thread count of 8, from 23:33 to 01:39 UTC (2 h 6 min). The run ended with ``make signoff: every step passed`` and exit status 0, and wrote no list of failed steps. Its layouts and hand-off files are those of release 1.2 (commit cfe039a, run R19): the final DEFs and netlists of both levels are byte for byte R19's, the GDS of both levels equal R19's with their date fields set to zero, and the hand-off manifests list the same files with the same digests, apart from the GDS, the SPEF, whose date line differs, and the IR reports, which name the build folder. CI (``.ci/run``, empty HOME) passed on a clean clone of 03526a3 while the run's first stages ran.

Cause and fix
-------------

``make eco-base-check`` compared whatever layouts were in the build area when it ran, and the function ECO's key listed it as its first prerequisite, ahead of release 1.1's ECO stage. The check had no prerequisites of its own, so where release 1.1's ECO was out of date, after a change to ``flow/scripts/eco.tcl``, ``flow/common.mk`` or ``flow/tde_top/config.mk``, the check read the previous layouts and passed, make then rebuilt the base, and the function ECO was made on a base that no check had read. The frozen check of ``signoff/tde_top_eco.toml`` starts from the rebuilt DEF, so it could not show the difference either. Run R19 was not affected, because ``make signoff`` builds the layouts in a make of its own before its base check.

The check now waits for the stages that write the files it reads, the partition's final stage and the top's ECO (``ECO_BASE_STAMPS`` in ``eco/base.mk``), and so do ``eco-base-check-bad`` and ``eco-release-bad``, which build their cases from the same files. ``make eco-release-bad`` gained a case whose base is release 1.1's but whose rebuild is pending: each case is a build area of its own with the current build's stamps and links to its layouts, and make runs there with a stand-in for the layout flow (``eco/flow_standin``), whose rebuild of release 1.1's ECO writes the top DEF with one byte changed. Before the fix (commit cd6c850, on R19's layouts) that case failed: the check reported all three files equal, make rebuilt the base, and ``make eco-function-top`` made the change and exited 0.

In this run, the pending case for the ECO target::

    eco_base: .../checks/eco_release_bad/pending/flow against .../eco/base.sha256
    flow/tde_glcm/6_final.def: equal
    flow/tde_top/eco/6_final.def: differs
    flow/tde_glcm/6_final.gds: equal
    make[2]: *** [eco/base.mk:54: eco-base-check] Error 1

The stand-in's calls in that case were ``run eco.tcl``, ``do-6_report do-gds`` and ``run report_place.tcl``, release 1.1's ECO and its reports, and no ECO folder was made. The same case for ``make signoff SIGNOFF_LAYOUTS=`` stopped at its base check with the same report, before ``eco-source``. The case with one changed top DEF byte and no rebuild stopped both targets and ran no layout step.

Sign-off
--------

Release runs of the sign-off command, from the run's log::

    PASS  equiv        6 of 6 items passed, 60 s
    PASS  lvs          10 of 10 items passed, 490 s
    PASS  drc          3 of 3 items passed, 611 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tde_glcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  frozen       7 of 7 items passed, 140 s
    PASS  lvs          12 of 12 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2165 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 86 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tde_top_eco: 32 passed; not applicable: lock, rebuilt

The partition's full run gives ``SIGNOFF PASS tde_glcm: 29 passed``, and the top's run of the kit's extra DRC rules passed. The frozen check reads cells_added 3, cells_removed 6 and nets_rerouted 190, as in R19. The record checks hold every figure to the recorded ones, so the figures of r19_release.rst stand.

Own checks
----------

Every own check of the run passed, the same list as in R19, with ``eco-release-bad`` in its three cases. The scan shift simulation compared 13,536 bits through the chip's 40 chains and 2,520 through the partition's 8, with no mismatch.

What was not done
-----------------

- No layout changed, and no figure was taken again beyond the record checks of the sign-off command.
- The listed weaknesses and missed aims of release 1.2 stand as in r19_release.rst: TopMetal1 changed on two neighbouring nets, setup margin down to +0.414 ns on one APB path, and ``make scan-shift-spare-bad`` reporting four of the eight spare flip-flops.
- Releases 1.0 and 1.1 were not rebuilt from their commits; the base check of this run shows release 1.1's layouts rebuilt byte for byte.
- ``make eco-base-digests``, which wrote the committed digests from R17's layouts, still reads the build area as it is; it was not run.
