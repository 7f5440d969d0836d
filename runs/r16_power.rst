R16: power of the clock trees, toward release 1.1's power aim
=============================================================

The release 1.1 candidate (R14, commit e11f054) draws more power than release 1.0 in every testbench run. R16 is the set of development runs that went after the cause, on the files of commits 27e20a0 to the commit that adds this record, in the working build area and in two scratch copies of it (the scratch copies ran their partitions at 7 threads, the working area at 8). None of them is a release run: only the partition's full sign-off was run on the new layouts, and the top was run by sign-off's power, slack, clocks, electrical and parasitics checks alone (below). Every figure here is the sign-off command's, at the typical corner for power and the slow corner for setup, unless it says estimate.

What was read
-------------

- **Clock trees.** The power by class (r14_release.rst) put +0.32 mW of the chip's rise into the clock trees, nearly all at the top. The top's tree in R14 had 22 ``sg13g2_buf_16`` and 35 ``sg13g2_buf_8`` against 6 and 22 in R11, with 0.69 mW in the ``sg13g2_buf_16`` alone against 0.20 mW. The tree step's own report named the cause: balanced to the flow's skew limit of 0.1 ns, it kept 185 ps back for legalizing and routing and said that a limit of about 243 ps leaves room (CTS-0911). The partition's report said 171 ps. In the partition, the root cell ``sg13g2_buf_16`` that the flow asks for was also taken at the root of each of the 19 gated branches.
- **Broadcast bus.** The 318 buffers that carry the 73 broadcast bits to the four partitions take 0.428 mW at the top, of which 0.391 mW is the switching of the bus's own wires and the partitions' pins, and 0.037 mW the buffers' own. A planned tree can save little of that, and none was built.
- **Registers.** The 68 partition registers that the repairs sized up to ``sg13g2_sdfrbpq_2`` draw the same clock-pin power as ``sg13g2_sdfrbpq_1`` in the library; they draw more only because their data toggle more. Nothing to recover there.
- **Memories.** The top's two line buffers take 4.6 mW each and its staging memory 0.9 mW, set by the accesses of the workload.

Clock-tree settings, on the same placement
------------------------------------------

Each row is the tree step alone on the placement of R15 (the layouts of e11f054), followed by the layout tool's power report on placement parasitics at the slow corner with default activity, summed over the clock network. These are estimates, used only to choose what to run whole.

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - clock network, estimate (mW)
   * - top
     - as in R14 (skew 0.1 ns)
     - 3.71
   * - top
     - R11's placement, same settings
     - 3.51
   * - top
     - skew 0.2 / 0.25 / 0.3 ns
     - 3.45 / 3.43 / 3.44
   * - top
     - skew 0.25 ns, no ``sg13g2_buf_16``
     - 3.40
   * - top
     - skew 0.1 ns, no ``sg13g2_buf_16``
     - sign-off: 4.56 mW in the tree's cells against 4.40 mW
   * - partition
     - as in R14
     - 2.35
   * - partition
     - no ``sg13g2_buf_16`` below the root; with skew 0.17 ns
     - 2.28; 2.27
   * - partition
     - without the root cell; largest span of a leaf cluster 100 um; skew 0.05 ns
     - 2.40; 2.63; 2.51
   * - partition
     - leaves aiming at 0.3 ns with ``sg13g2_buf_1``
     - 2.15, but sign-off's clocks check failed: 204.8 ps of clock slew at the typical corner against its 150 ps, at 492 of 2,512 register pins; not taken

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - partition (mW)
     - partition setup / hold (ns)
     - top's own cells (mW)
     - top setup / hold (ns)
     - chip, four copies and the top (mW)
   * - R11, release 1.0
     - 12.183
     - +0.626 / +0.047
     - 27.926
     - +0.514 / +0.033
     - 76.66
   * - R14, release 1.1 candidate
     - 12.282
     - +0.516 / +0.078
     - 28.285
     - +0.423 / +0.056
     - 77.41
   * - top skew 0.25 ns, R14's partition
     - 12.282
     - 
     - 27.964
     - +0.486 / +0.052
     - 77.09
   * - partition: no ``sg13g2_buf_16`` below the root, skew 0.17 ns, hold margin 0.1 ns
     - 12.193
     - +0.472 / +0.069
     - 
     - 
     - 
   * - the same, and power weighed at 2% of area for each 1% (commit 07212a1, the working build)
     - 12.155
     - +0.414 / +0.061
     - 28.053
     - +0.486 / +0.052
     - 76.67
   * - the top also weighs power at 1%
     - 12.155
     - 
     - 27.785
     - +0.241 / +0.054
     - 76.41
   * - the top also weighs power at 2%
     - 12.155
     - 
     - 27.878
     - +0.428 / +0.056
     - 76.50
   * - the same, run again with a buffer at the frame toggle's clock
     - 12.155
     - 
     - 27.908
     - +0.100 / +0.053
     - 76.53
   * - the same, and the ECO repairing setup to 0.3 ns on sign-off's parasitics
     - 12.155
     - 
     - 27.908
     - -0.715 / +0.053
     - 
   * - no weight at the top, with the buffer at the frame toggle's clock
     - 12.155
     - 
     - 28.049
     - +0.561 / +0.050
     - 76.67
   * - partition weighed at 4% instead of 2%
     - 12.167
     - +0.411 / +0.063
     - 
     - 
     - 
   * - partition tree balanced without regard to the data paths, hold margin 0.1 ns
     - 12.097
     - +0.478 / +0.038
     - 
     - 
     - 
   * - the same with the common hold margin of 0.12 ns
     - 12.095
     - +0.454 / +0.063
     - 
     - 
     - 
   * - **the files of this record's commit**: partition as in the row above; top without weight, with the buffer at the frame toggle's clock and the APB outputs' wires at twice the least width
     - **12.095**
     - **+0.454 / +0.063**
     - **27.978**
     - **+0.590 / +0.052**
     - **76.36**
The layouts of this record's commit, in the working build area at 8 threads: the partition gives **SIGNOFF PASS** in its full sign-off run (30 checks passed, the kit's extra DRC rules and density included; 12.095 mW, cell area 324,410 um2 against release 1.0's 325,732 um2). The top passes the parasitics, power, slack, clocks, electrical and routing checks (27.978 mW, setup +0.590 ns, hold +0.052 ns, worst slew under 1 ns); its DRC, LVS, IR and the rest were not run. The chip's sign-off power, four partition copies and the top's own cells, is **76.36 mW against release 1.0's 76.66 mW (-0.4%)** and R14's 77.41 mW.

What changed, each at a cause above:

- The partition's tree takes cells up to ``sg13g2_buf_8`` below its root and may skew by 0.17 ns, the limit that the tree step names; it is balanced without regard to the data paths, and setup and hold are repaired after it as before (its cells 2.634 mW in R14, 2.452 mW now).
- The partition's placement and repairs weigh power at 2% of area for each 1%, which also prices the registers' clock pins by their clocks. At 4% the partition drew 12.167 mW, no less.
- The top's tree may skew by 0.25 ns, the limit that its tree step names (CTS-0911: about 243 ps); it no longer needs 22 ``sg13g2_buf_16``.
- The top does not weigh power. At 1% setup fell to +0.241 ns, below the aim; at 2% one run kept +0.428 ns and the next fell to +0.100 ns on the capture-mode APB paths (``paddr`` to ``u_apb_regs.prdata``), which the flow reads faster than sign-off. An ECO that repaired setup to 0.3 ns on sign-off's parasitics added 31 cells and left -0.715 ns after routing, so the ECO's setup margin stays at 0.1 ns.
- A register that sits alone on a clock leaf more than 500 um from the leaf's buffer gets a buffer beside it (the shift frame toggle, whose ``tclk`` leaf is 1.2 mm long: 159.6 ps of clock slew at the typical corner in one run against the 150 ps limit).
- The top's APB outputs (and ``pready``, ``pslverr``, ``irq``) route at twice the least width and spacing. They cross 1.6 mm of channel without rows on Metal4 from their held ``sg13g2_buf_16`` drivers, and sign-off read their slew at 0.98, 1.026 and 1.067 ns in three layouts, against the limit of 1 ns; with the wide wires every slew passes.
- The ECO doubles the room it clears around new cells, up to four times, when they find no place (DPL-0036, seen once in these runs).

Testbench runs
--------------

``make power-runs`` on the layouts of 1b7a99c, with sign-off's extraction of both levels at the typical corner (the partition's from its full run), whole chip in mW. Release 1.0's figures are those of R11's run record, R14's of its own run.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (R11)
     - candidate (R14)
     - 1b7a99c
   * - workload
     - 77.1
     - 77.881
     - **76.829**
   * - hazards
     - 81.6
     - 82.297
     - **81.325**
   * - capture
     - 74.9
     - 75.716
     - **74.651**
   * - memory BIST
     - 104.2
     - 104.925
     - **103.971**

Every run is below release 1.0's, by 0.23 to 0.27 mW (0.3%), on these development layouts. The release run has to show it again.

Open
----

- Neither level has been through a release run with these files, and the top was not signed off whole on these layouts (DRC, LVS, IR, the levels check and the own checks were not run on it here). Release 1.1 needs that run.
- Run-to-run spread: two top layouts from the same settings and partition differed by 0.09 mW, and with the power weight by 0.33 ns of setup slack. The chip's margin of 0.30 mW is three times that spread, not more.
- The partition's setup slack is +0.454 ns (R14: +0.516 ns) and its fast hold +0.063 ns (R14: +0.078 ns), both above the aims. The weakest hold is into the memories' inputs at the fast corner.
- Cells: not counted by class on these layouts.
