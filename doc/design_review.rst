Design review
=============

The plan was reviewed before design work started, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. A second reading of the plan and the requirements added the cases R2-1 to R2-4. The table gives each failing case, its severity, the fix taken into the plan or the reason for none, and the test or run that covers it. Test names refer to the runs of the top testbench (`+test=NAME`, see the testbench's README) and to the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - On a column grating of period 2, the 90 degree partition updates two diagonal bins every beat. With two banks, at least 240 of the 496 level pairs share a bank under any hash, so every beat stalls and a pair takes about 5,088 cycles. A flat area straddling a quantizer step conflicts on a quarter of its beats.
     - An eight-entry pending-increment table per matrix in front of the banks. The bank hash and the replacement rule are chosen in the reference model from the stall count on the patterned workload.
     - reference model study (Garrya-TDE reference model, bank hash); bench `workload` with `FIGURE pair_cycles` against 3,700
   * - DR-2
     - high
     - A partition buffer only as deep as the round trip makes one bank conflict idle the front end for four cycles, so the stall budget covers 157 isolated conflicts per pair.
     - A 16-beat input buffer whose registered ready falls when fewer than six entries are free: one cycle per stall, partitions drift up to ten beats, the budget covers all eight matrices together.
     - bench `workload` (FE_STALLS read over APB against the pair interval); bench `backpressure`
   * - DR-3
     - high
     - At 0 degrees the window of a beat lacks the pair that starts at the odd column before it, so 31 or 63 pairs of each patch are lost, including the last row.
     - Each partition holds the previous beat's last current-row pixel and forms (c-1, c) and (c, c+1).
     - bench `hazards` (defect in row 63 and column 63, count sums 4,032 and 3,969 on every pair of every run)
   * - DR-4
     - medium
     - A bank receiving bins X, Y, X reads X on the edge that writes X, and a compare against the previous update alone misses the hit.
     - Compare with both updates in flight, the newer wins. The sweep writes each clear one cycle after its read.
     - bench `hazards` (X,X, X,Y,X, X,Y,Z,X sequences); assertion in `tde_glcm_bank`
   * - DR-5
     - high
     - A reset in mid-stream leaves counts in the banks that the next sweep adds in. At power-up the banks hold arbitrary words, and March C- leaves its last background in every bin.
     - Each partition clears its four banks after every release of `rst_n` and at the end of a BIST run, with its ready low.
     - bench `resets` and `bist`; gate-level runs from random start states
   * - DR-6
     - high
     - Group gates with the test enable on `scan_en` pass every edge in shift, so all five groups shift together. With registered enables, the partitions miss the capture edge.
     - Group gates' test enable tied low; enable = slot OR NOT (`test_mode` AND `scan_en`), `scan_en` from the pin.
     - scan shift simulation on the final netlist with the staggered clocks
   * - DR-7
     - high
     - Without a full flag, an early reference overwrites the one not yet streamed, and a late one lets the stream read stale words.
     - Full flag on the staging memory: `ref_ready` only when not full, `pix_ready` only when full, cleared when word 511 is read.
     - bench `backpressure` (early, late and gapped reference sources)
   * - DR-8
     - high
     - A 0.4 ns lead on the memory clock pins puts one group's last sink 7.93 ns before the next group's first, under the 8 ns rule, and misses the memories' slow-corner hold.
     - No lead: memory clock pins balanced with their registers and counted in the slot separation; one delay cell per memory input.
     - own clock script (insertion, skew, slot separation at both corners); own hold-buffer area script; sign-off hold
   * - DR-9
     - medium
     - Banks turned by 90 degrees have their Metal4 supply stripes parallel to the Metal5 straps, so their supplies stay open.
     - Banks kept at R0 or MX, in two rows of two facing a logic band.
     - floorplan check script in CI (macro orientation); sign-off macros and grid
   * - R2-1
     - high
     - The host holds `desc_ready` low. The next pair streams and sweeps and overwrites the unread features, and the pair after it reuses the histogram buffer, so a descriptor mixes two pairs.
     - A sweep waits until the partition's previous features have been read, and beat 0 of pair n+2 waits until descriptor n has been accepted.
     - bench `backpressure` (a sink stall longer than two pairs)
   * - R2-2
     - high
     - A BIST run overwrites the loaded reference but leaves it marked full, and a run in mid-patch leaves a partial matrix.
     - Data ports held not ready during the run; the pair in progress discarded and every pipeline and the full flag reset at the start of the run.
     - bench `bist` (BIST during traffic, then a correct pair)
   * - R2-3
     - high
     - A reset of one domain alone leaves the APB registers and the core's shadows different, with no rule for a register update or BIST start crossing at that time.
     - The core's shadows are invalid after either reset until a whole transfer that started after it has arrived, and the data ports wait for it; a BIST request is carried at most once and is cancelled by a core reset.
     - bench `resets`
   * - R2-4
     - high
     - TopMetal2 straps crossing the partitions' north-south TopMetal1 straps run east and west, so current from the north and south taps flows through the partitions' metal, which neither level's IR budget holds.
     - TopMetal2 runs north and south directly above the partitions' same-net TopMetal1 straps; the taps are joined on TopMetal1 in the margins and the band.
     - top power grid script; ``make check-ir-flat``, the flat IR run through the partitions' grids (0.75% worst, run R7)

Release 1.1
-----------

The plan of release 1.1 (recovery of area and power, spare cells for metal-only changes) was reviewed before the work started, by reading it against the requirements and release 1.0. No requirement was eased. The findings AR-1 to AR-5 and their fixes are below, each with the test or run of the release that covers it. Each of those tests and runs is part of ``make signoff``, and each passed in release 1.1's run R17 (the run record of R17 gives their figures).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - AR-1
     - high
     - Spare flops placed after global placement with tied inputs lie on no chain, so the scan chain check and the shift simulation fail, a tied clock fails the group clock test, and a flop held against repair stops the clock tree step. The 40 chains are within 4.0% of each other against 5%, so a few extra flops on one chain break the balance.
     - Spare flops are scan flops of their level's shift group, placed before the chains are stitched, on the group's clock and the level's reset, one on every chain. Only their data inputs are tied, they are not held, and the cell count after every stage shows that none is lost. Spare gates are placed after global placement and held through every repair.
     - ``make scan-shift`` on the final netlists with the staggered clocks; chain lengths of ``make check-floorplan-glcm`` and ``make check-floorplan-top``; the spares column of ``make cell-counts``
   * - AR-2
     - high
     - A recovery of power or area after the last repairs of global route keeps no setup margin and leaves slew misses. The band-crossing resets of the top then fall below +0.25 ns at sign-off, and the fast-corner hold, +0.006 ns before the ECO of release 1.0, goes negative.
     - Every recovery keeps the worst setup slack at 0.3 ns, or where it stood if that was less, and is followed in the same stage by design-rule repair and by setup and hold repair at both corners. No recovery runs after a stage's last repairs.
     - sign-off slack at both corners and the electrical check; ``make correlate``; the ECO class of ``make cell-counts``
   * - AR-3
     - high
     - A list of buffer names from an earlier run matches nothing in a rebuilt database, and a removal with an empty or unmatched list takes out every buffer, the clock tree's included, which breaks insertion, skew and the 8 ns slots.
     - The names come from a query of the database at that step, and the removal stops when the list is empty or a name is no buffer of the design.
     - ``make buffer-removal-bad`` (stops on an empty and on an unmatched list, every buffer kept); ``make check-clocks``
   * - AR-4
     - medium
     - A partition outline kept at 920 x 1,416 um while global placement stops keeping its buffers starts at about 50.3% against the required 52%, and the floorplan check's tolerance of 3 points passes it.
     - The outline follows the netlist, so that the partition starts at 52% after global placement at about 1.5:1 with its width on the 40 um strap pitch, and the top is rebuilt around it.
     - ``make check-floorplan-glcm`` with the utilization after global placement in the run record; sign-off of the top on the new partition views
   * - AR-5
     - medium
     - Spare cells counted apart from the function read as cells that serve no function, or as logic added to reach a size.
     - Spares are no part of the RTL or of the synthesized netlist. The layout adds them as the provision for a later fix in metal only, sized from such a fix and never from an area or utilization figure, named spare_*, and shown on a line of their own in the cell counts, the utilization and the planned size.
     - ``make cell-counts``; sign-off's equivalence check of the final netlists against the RTL

Release 1.2
-----------

The plan of release 1.2 (the test patch saturation flag, format version 0x02 and revision 0x02, as an ECO of the top on release 1.1's spare cells) was reviewed before the work started, by reading it against the requirements and release 1.1's documents, RTL, spare, scan and ECO scripts, sign-off configuration and run records. No requirement was eased. The findings ER-1 to ER-5 and their fixes are below, each with the test or run that covers it. Each of those tests and runs is part of ``make signoff`` or of CI.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ER-1
     - high
     - Release 1.1's top is the database after its own ECO (one hold buffer added, 40 fill and decap cells cleared, two nets rerouted). A change built on the routed database before that ECO differs from release 1.1's masks in 41 cells, and one built after it but compared with the routed database fails the frozen base-layer check. With no digest of either DEF committed, a clean run cannot show the equality.
     - The change starts from the final top after release 1.1's ECO (``eco/6_final``), and so does the frozen table. Digests of R17's final DEFs of both levels are committed in ``eco/base.sha256``, and the change is made only on a rebuilt base that equals them. The check waits for the stages that write the base, so a differing base, as built or as rebuilt, stops ``make eco-function-top`` and ``make signoff``.
     - ``make eco-base-check`` (and ``make eco-base-check-bad``, which shows it failing on a changed DEF byte and a moved GDS point); ``make eco-release-bad`` (a base with a changed DEF byte, and a base whose pending rebuild changes a DEF byte: no ECO, and ``make signoff`` fails); sign-off's frozen check of ``signoff/tde_top_eco.toml``
   * - ER-2
     - high
     - Editing rtl/ in place makes ``make signoff`` synthesize and place a new top, which is not release 1.1's base, so the frozen check fails on nearly every cell's place, and the specification's rule for an ECO is broken.
     - rtl/ and the flow's scripts stay at release 1.1. The RTL, model, testbench, cases and interface changes are patches in eco/, which make applies to a copy in ``build/eco/src``. The change has its own configuration, which includes the same locked limits and holds ``[frozen]`` and its own design description.
     - ``signoff lock``; ``signoff run signoff/tde_top_eco.toml --only lock,design,bench,coverage,mutants`` on the patched copy in CI (``make ci-eco``)
   * - ER-3
     - high
     - Per-slot flags written beside TAG and QOFFSET at the west end and read through the descriptor's slot select at the east make a path from the east to a spare multiplexer at the west and back to `desc_data[35]`, about 6.5 mm in one 8.333 ns cycle, which drive-1 spares cannot carry.
     - The flags of both slots cross the band register to register on spare flip-flops, and the slot is selected at the east, next to the descriptor unit, into a register of its own. No path goes out and back in one cycle. The assertion ``saturated_settled`` holds that the selected flag equals its source whenever word 0 is taken.
     - sign-off timing of ``signoff/tde_top_eco.toml``; the mapping table of run R18; bench ``saturation`` (back-to-back pairs with `desc_ready` held low across the next pair's stream); the fault ``eco_flag_from_other_slot``
   * - ER-4
     - high
     - Spare clusters estimated by hand from the placement rule lie up to 880 um apart, and a drive-1 spare reaches the 1.0 ns slew limit at about 0.15 pF, so some hops between clusters cannot be mended by wiring.
     - The spare sites were read from the final DEF and each hop's load tabulated before the RTL patch was written. The saturation decode found no spare within the drive of the quantizer's gates, so the change became an all-layer ECO on the same database with three new cells in sites of decap and fill cells and no existing cell moved or resized. Run R18 gives the spare mix and placement that the next base release needs.
     - the hop tables of run R18 (``scripts/eco_hops.py``); sign-off's electrical and slack checks of ``signoff/tde_top_eco.toml``
   * - ER-5
     - medium
     - The GDS writer stamps the build time in its library and structure records, so a rebuilt partition GDS never equals R17's byte for byte, and R17's GDS is not committed.
     - The partition's routed DEF is compared by its committed digest, and its GDS by a digest with the date fields of every library and structure record set to zero.
     - ``make eco-base-check`` and ``make eco-base-check-bad`` (a GDS with changed dates alone passes)
