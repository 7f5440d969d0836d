Garrya-TDE integration notes
============================

Garrya-TDE is handed to the wafer-inspection ASIC as one hard block, `tde_top`, of 3,880 x 1,866 um in IHP SG13G2 for a 120 MHz core clock. It holds four copies (`u_glcm0` to `u_glcm3`) of the hardened partition `tde_glcm` in a row along its north part, and below them the top's band with the front end, the control units, the staging memory and the two line buffers. Both levels are laid out and signed off on their own, and the views of the top contain the partitions. Release 1.1 is built and signed off by run R17 from commit f1c95b2. It has the RTL of release 1.0 (run R11, commit 98621bc), fewer cells and less power, and spare cells for a later fix in metal only. The top's GDS of release 1.0 and of the release 1.1 candidate (run R14, commit e11f054), with the partitions merged in, breaks the kit's TopMetal2 fill spacing (TM2Fil.c) where the partitions' TopMetal2 fill touches the top's straps, which the sign-off runs do not see; release 1.1 mends it (see the density notes below and the run record of R17). Release 1.2 adds the test patch saturation flag TEST_SAT in descriptor word 0, the format version 0x02 and revision 0x02 in ID, as an ECO of release 1.1's top on the same database (see the Garrya-TDE plan on function changes after release). Release 1.2 is built and signed off by run R19 from commit cfe039a, with the partition of release 1.1. The figures below are release 1.1's, with release 1.0's beside them; release 1.2's top repeats them except for its setup margin of +0.414 ns (+0.590 ns in release 1.1), its 18,263 placed cells (18,260) and its cell area of 321,651 um2 (321,619 um2), and the run record of R19 gives both releases side by side. The interface document of the repository is release 1.1's; release 1.2's is that document as ``eco/test.patch`` changes it, which ``make eco-source`` writes to ``build/eco/src/doc/interface.rst``. What is seen at the ports and registers is given in the Garrya-TDE interface document, and the floorplan, clock plan and budgets in the Garrya-TDE plan.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - layers
     - contents
   * - `tde_glcm`
     - 920 x 1,386 um
     - signals on Metal2 to Metal5, supply grid on Metal1, Metal5 and TopMetal1
     - co-occurrence matrices and moments of one offset, four 512 x 16 two-port banks
   * - `tde_top`
     - 3,880 x 1,866 um
     - signals on Metal2 to TopMetal1, TopMetal2 for power only
     - front end, control units, 512 x 64 staging memory, two 256 x 32 line buffers, and `u_glcm0` to `u_glcm3` at R0 with the lower left corner of copy p at (40 + 960p, 460) um

The block contains 19 memories. Its supply is one VDD and one VSS net at 1.2 V nominal, and it has no power domains.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, runs the sign-off command on each and the project's own checks on the final layouts, and writes the hand-off to ``build/handoff/tde_glcm/`` and ``build/handoff/tde_top/``. Each folder holds the files below and a ``MANIFEST.tsv``, which lists every file with its view, corner, mode and SHA-256 checksum, together with the commit, whether the working tree was clean and the name of the run.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written from
   * - layout
     - `LEVEL.gds`
     - the final layout with its fill, the top's after its ECO. The top's GDS contains the partitions' GDS and the kit's memory layouts.
   * - abstract
     - `LEVEL.lef`
     - written by the layout tool from the final database, with the pins, the supply pins and one obstruction per layer over the whole outline
   * - timing models
     - `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib`
     - the final layout with sign-off's parasitics of that corner, one corner a session
   * - netlist
     - `LEVEL.v`
     - the final layout
   * - parasitics
     - `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef`
     - sign-off's extraction
   * - constraints
     - `LEVEL_MODE_CORNER.sdc` for the modes func, shift, capture and bist at each corner
     - each mode's constraints as the timer reads them on the final netlist, written out whole
   * - IR reports
     - `ir/ir_tde_glcm_func.rpt`, `ir/ir_tde_glcm_shift.rpt` in the partition's folder, and `ir/ir_tde_top_func.rpt`, `ir/ir_tde_top_shift.rpt`, `ir/ir_flat_func.rpt`, `ir/ir_flat_shift.rpt` in the top's
     - the project's IR checks (section Power), each with the drop of both rails, the power, the feed points and the worst instance

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells and partition
     - memories
     - used for
   * - slow
     - 1.08 V, 125 C (`slow_1p08V_125C`)
     - 1.08 V, 125 C
     - setup and hold, 5% on-chip variation
   * - typ
     - 1.20 V, 25 C (`typ_1p20V_25C`)
     - 1.20 V, 25 C
     - power and static IR drop
   * - fast
     - 1.32 V, -40 C (`fast_1p32V_m40C`)
     - 1.32 V, -55 C
     - hold

The kit has no memory view at -40 C, so the fast models and the fast sign-off take the memories at -55 C.

Sign-off's extraction leaves the metal fill out and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The scale is written into the header of each SPEF file (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), so the files must be read as they are and not scaled again. Counted by the flow's extractor, the fill adds about 14% to the wire load of the worst paths, which the timing margins given here do not include.

The timing models are written under the flow's constraints without the board's driving cell, which the writer would otherwise count into every input arc. Output arcs carry nominal delays, and input setup and hold arcs carry the margins that the level's own 5% derates give, so a chip that applies its own derates to the model does not count the block's twice. Each clock pin carries its insertion as the minimum and maximum clock tree path. The wire behind each input pin is held as one capacitance, about 0.5 pF on the APB pins, whose wires run from the north edge down to the band, so a driver in the chip appears slower on these pins than it is in the layout. The hand-off constraints source nothing. Each port budget keeps as its reference the register near the mean clock arrival that the constraints picked at that corner, which is why they are written per corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The sign-off command times the top through the partition's model, and it neither compares a model with its layout nor times the levels together, so the project's checks do both.

.. list-table::
   :header-rows: 1

   * - check
     - what it compares
     - bar
     - release 1.0
     - release 1.1
   * - sign-off command, release run of each level
     - timing in all four modes at slow and fast on its own extraction, port budgets, slews, power, static IR at the workload's power, DRC (main rules and density), LVS, antennas, the testbench on the final netlists, equivalence
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels, in the release run and in the full run
     - SIGNOFF PASS at both levels, in the release run and in the full run
   * - DRC with the kit's extra rules (the partition's full run, ``make drc-extra-top``)
     - the GDS of each level
     - no marker
     - clean at both levels
     - clean at both levels
   * - ``make check-model-top``, ``make check-model-glcm``
     - each level's slow and fast model against the full level at every port in the func mode: latest and earliest input arrival that meet setup and hold, latest and earliest output arrival, with input edges of 75 ps (slow) and 32 ps (fast)
     - 20 ps
     - worst 15.4 ps at the top, 3.4 ps at the partition
     - worst 14.1 ps at the top, 2.9 ps at the partition
   * - ``make check-handoff-sdc``
     - each written SDC, read alone in a bare timer, against its source constraints: worst slack overall, from the inputs and to the outputs, 12 mode and corner pairs a level
     - 1 ps
     - all 24 pairs within the bar
     - all 24 pairs within the bar
   * - ``make flat-timing``
     - both levels flat on sign-off's extraction of each, modes func, capture, bist and shift at slow and fast
     - 0 ns
     - setup +0.514 ns, hold +0.033 ns between registers; +1.037 ns and +0.250 ns across the boundary
     - setup +0.460 ns, hold +0.052 ns between registers; +1.515 ns and +0.230 ns across the boundary

The project's checks have variants on a bad input (``checks-bad``, ``flat-timing-bad``, ``check-model-top-bad``, ``check-handoff-sdc-bad``), and each was seen to fail.

.. list-table:: Sign-off figures, release 1.1 (release 1.0 in brackets)
   :header-rows: 1

   * - figure
     - `tde_glcm`
     - `tde_top`
   * - setup slack, all modes, slow corner
     - +0.454 ns (+0.626)
     - +0.590 ns (+0.514)
   * - hold slack, all modes, slow and fast
     - +0.063 ns (+0.047)
     - +0.052 ns (+0.033)
   * - power of the sustained workload, typical corner
     - 12.10 mW, one copy (12.18)
     - 76.36 mW, whole block, each copy at 12.10 mW (76.66)
   * - die area
     - 920 x 1,386 um (920 x 1,416)
     - 3,880 x 1,866 um (3,880 x 1,896)
   * - density rules
     - met, TopMetal1 48.6% (30.0%), TopMetal2 28.1% (28.0%)
     - met, TopMetal1 42.3% (25.5%), TopMetal2 50.7%

The release run of each level compares its figures with those recorded in runs/signoff.csv. For release 1.1 the partition's were recorded by its figures run on the layouts of 1b7a99c in the working build area, which R17 repeated byte for byte, and the top's by R17's own figures run. For release 1.2 the top's were recorded by run R18 in the working build area, and R19's figures equal them.

Outline and pins
----------------

Each interface has its own edge, as the specification asks. The signal pins lie on Metal2 and Metal4 on the north and south edges and on Metal3 and Metal5 on the east and west edges. Their exact places are in the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place
   * - west
     - `pix_valid`, `pix_ready`, `pix_data[15:0]`
     - Metal3, Metal5
     - within the band, 20 to 440 um from the south edge
   * - east
     - `desc_valid`, `desc_ready`, `desc_data[63:0]`, `desc_last`
     - Metal3, Metal5
     - within the band, 20 to 440 um from the south edge
   * - south
     - `ref_valid`, `ref_ready`, `ref_data[63:0]`
     - Metal2, Metal4
     - a 100 um span just east of the staging memory
   * - south
     - `rst_n`, `test_mode`, `scan_en`, `scan_in[39:0]`, `scan_out[39:0]`
     - Metal2, Metal4
     - along the edge, outside the spans under the band's memories
   * - north
     - `pclk`, `presetn`, `paddr[11:0]`, `psel`, `penable`, `pwrite`, `pwdata[31:0]`, `prdata[31:0]`, `pready`, `pslverr`, `irq`
     - Metal2, Metal4
     - 1,890 to 1,990 um from the west edge, over the middle channel
   * - north
     - `clk`, `tclk`
     - Metal2, Metal4
     - 3,860 to 3,875 um from the west edge, at the northeast corner
   * - north and south
     - `VDD`, `VSS`
     - TopMetal2
     - three taps a rail on each edge (section Power)

No signal pin lies under a band memory, because the memories face their pins north into the logic. The APB pins sit over the middle channel, which carries their wires about 1,660 um down to the register block in the band.

Every partition has all its ports on its south edge, on Metal2 and Metal4, facing the band, and its `cfg_offset` is tied to its index. Its supply pins are TopMetal1 straps running north and south over its full height at a 40 um pitch, and the top's TopMetal2 straps lie directly above them with vias all along.

Power
-----

Each rail enters at six taps on TopMetal2, three on the north edge and three on the south. A tap is a 6.2 um wide and 10 um long piece of strap at the die edge, on the strap of its net nearest a sixth, a half and five sixths of the width. TopMetal2 is the highest metal of the kit, so the chip must join each tap on TopMetal2 from outside the outline. All six taps of each rail must be fed, since the IR checks feed the block at those six alone, and a variant fed at one tap a rail fails them.

The top runs its 6.2 um TopMetal2 straps north and south over the whole block, VDD and VSS once in each 40 um pitch, and joins them east and west on TopMetal1 in the edge margins and along the band. The current from the taps therefore reaches the band on the top's own metal.

Power of the testbench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of each level comes from the testbench runs on the final netlists of both levels, at the typical corner and 120 MHz with sign-off's parasitics (``make power-runs``). The hazards run is the heaviest functional workload, so it sets the functional IR checks.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - whole block (mW), release 1.1
     - heaviest partition copy (mW)
     - whole block (mW), release 1.0
   * - ``+test=workload``, sustained patterned workload
     - functional
     - 76.83
     - 12.16
     - 77.1
   * - ``+test=hazards``
     - functional
     - 81.33
     - 13.82
     - 81.6
   * - ``+test=capture``
     - scan capture
     - 74.65
     - 11.70
     - 74.9
   * - ``+test=bist``
     - memory BIST
     - 103.97
     - 18.76
     - 104.2

Memory BIST accesses every memory in every cycle and draws more than any functional run. The chip's supply must allow for it, although it is a test mode and the IR limit is not held in it.

Static IR drop
~~~~~~~~~~~~~~

The specification's 2% per rail holds at 1.25 times the power of the heaviest functional workload, and again in shift with scan data toggling at 50%. Since the drops of the two levels add, the limit is shared out as 0.6% for the partition and 1.0% for the top at 1.0 times the power, that is 0.75% and 1.25% at 1.25 times. The flat run draws every partition's cells and grid into the top and feeds both rails at the top's six taps alone, and it is the figure held to 2%. In shift every cell takes the timer's power at the shift activity, averaged over the 50 ns frame in which each group shifts once. All runs are at the typical corner with a 1.2 V supply.

.. list-table:: Static IR drop at 1.25 times the power, release 1.1 (run R17)
   :header-rows: 1

   * - check
     - mode
     - power at 1.0 times (mW)
     - VDD
     - VSS
     - limit
   * - partition alone (``check-ir-func``)
     - functional, hazards run
     - 13.8
     - 0.08
     - 0.10
     - 0.75%
   * - top alone (``check-ir-func``)
     - functional, hazards run
     - 81.5
     - 0.69
     - 0.71
     - 1.25%
   * - flat (``check-ir-flat``)
     - functional, hazards run
     - 81.4
     - 0.89
     - 0.87
     - 2%
   * - partition alone (``check-ir-shift``)
     - shift, 50% toggling
     - 14.4
     - 0.07
     - 0.07
     - 0.75%
   * - top alone (``check-ir-shift``)
     - shift, 50% toggling
     - 86.8
     - 0.62
     - 0.63
     - 1.25%
   * - flat (``check-ir-flat-shift``)
     - shift, 50% toggling
     - 86.7
     - 0.79
     - 0.76
     - 2%

The six IR reports of the hand-off are those of these runs. The levels' own checks add up to slightly less than the flat run, because each leaves out the current that the top's grid carries through the partitions' straps. The drop in memory BIST is given for information (``make check-ir-bist``, not part of the hand-off):

.. list-table:: Static IR drop at 1.25 times the memory BIST run's power
   :header-rows: 1

   * - check
     - VDD
     - VSS
     - functional limit, not held
   * - partition alone
     - 0.08
     - 0.10
     - 0.75%
   * - top alone
     - 0.80
     - 0.82
     - 1.25%
   * - flat
     - 1.02
     - 1.01
     - 2%

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - `clk`
     - 8.333 ns
     - core logic, all memories, BIST and capture, and the time base of the shift slots
   * - `pclk`
     - 20 ns
     - APB, asynchronous to `clk`
   * - `tclk`
     - 50 ns
     - shift frame strobe, coherent with `clk` in shift mode (`clk` / 6), and free to stop otherwise
   * - `shift_top`, `shift_glcm0` to `shift_glcm3`
     - 50 ns
     - generated at the clock hub's group gates in shift mode

`clk` and `tclk` enter at the northeast corner, beside the chip's clock pads. The clock runs as a buffered TopMetal1 trunk down the east margin and west along the band to the hub in the middle of the band, and a balanced tree then feeds the four partition clock pins and the band. The insertion of `clk` from its pin to every register and memory clock pin, those inside the partitions included, is held to 5.1 ns. The sensor-interface block on the same clock meets the same limit, so the chip can feed both pins from one balanced point of its tree. The paths between the two blocks then see the difference of their insertions at the registers concerned as skew, and the chip should time them with the insertion that the models give.

.. list-table:: Insertion budget of `clk`, slow corner
   :header-rows: 1

   * - part
     - budget
   * - trunk, pin to hub
     - 2.4 ns
   * - group gate and tree to the partition pins
     - 1.0 ns
   * - tree inside a partition or the band
     - 1.2 ns
   * - margin
     - 0.5 ns
   * - insertion limit
     - 5.1 ns

The project's clock check (``make check-clocks``) measures the latest arrival at any sink from the clock pin and the spread within each domain, with each partition's sinks taken from its own layout. The figures are release 1.1's (run R17); release 1.0 had 3.444 ns and 0.283 ns for `clk` at the top and 1.208 ns and 0.187 ns in a partition. In R17 the spread of `clk` at the top runs from a flop of the band at 3.049 ns to the partition clock pin of `u_glcm2` at 3.575 ns. The top's tree is balanced to a skew of 0.25 ns, the figure that its tree step gives for this layout, where 0.1 ns cost 22 `sg13g2_buf_16` and 0.69 mW; the partitions' clock pins, whose trees add their own 1.28 ns, end up later than the band's flops, and the spread stays inside the 0.8 ns limit and the 8 ns shift slots (least separation 8.154 ns).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow
     - insertion, fast
     - skew, slow
     - skew, fast
     - limits
   * - `clk` at the top, partition sinks included
     - 3.754 ns
     - 1.636 ns
     - 0.526 ns
     - 0.238 ns
     - 5.1 ns, 0.8 ns
   * - `pclk`
     - 1.546 ns
     - 0.740 ns
     - 0.086 ns
     - 0.051 ns
     - 5.1 ns, 0.8 ns
   * - `tclk`
     - 0.895 ns
     - 0.436 ns
     -
     -
     - 5.1 ns
   * - `clk` in a partition, from its pin
     - 1.281 ns
     - 0.574 ns
     - 0.122 ns
     - 0.069 ns
     -

Port timing and modes
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - `test_mode`
     - `scan_en`
     - clocks
   * - func
     - 0
     - 0
     - `clk`, `pclk`
   * - bist
     - 0
     - 0
     - `clk`, `pclk` (the run is started over APB and timed with the functional constraints)
   * - shift
     - 1
     - 1
     - `clk`, `tclk` and the five generated shift clocks
   * - capture
     - 1
     - free, timed at 120 MHz
     - `clk`, with the APB registers on the top group's clock

Every output is driven by a register, and no path runs from an input to an output. The budgets count from the mean clock arrival at the port registers of each interface, every minimum delay is 0, inputs are driven by an `sg13g2_buf_4` and outputs see 30 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - modes
   * - `pix_valid`, `pix_data` in, `pix_ready` out
     - `clk`
     - 4.2 ns
     - 4.2 ns
     - func, capture, bist
   * - `ref_valid`, `ref_data` in, `ref_ready` out
     - `clk`
     - 3.3 ns
     - 3.3 ns
     - func, capture, bist
   * - `desc_ready` in, `desc_valid`, `desc_data`, `desc_last` out
     - `clk`
     - 3.8 ns
     - 3.8 ns
     - func, capture, bist
   * - APB
     - `pclk`
     - 9.0 ns
     - 9.0 ns
     - func, bist
   * - APB
     - `clk`
     - 4.2 ns
     - 3.8 ns
     - capture
   * - `scan_en`, `scan_in` in, `scan_out` out
     - `clk`
     - 4.2 ns
     - 3.8 ns
     - capture (and `scan_in`, `scan_out` idle in func and bist)
   * - every signal port
     - the group's shift clock, or `clk` for the partitions' chains
     - 10.0 ns
     - 10.0 ns
     - shift

Data edges are held to 1.0 ns and clock edges to 0.5 ns in every mode at both levels, and the limits apply at the block's pins too, so an edge that the chip drives into an input should stay within them. `test_mode` is static and is not timed.

Resets
------

`rst_n` resets the core domain and `presetn` the APB domain. Each may be asserted asynchronously at any time, alone or with the other, and is released through a two-register synchronizer of its own domain. Their paths from the pins are bounded to one core period without a hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after the release
   * - `rst_n`
     - 4 cycles of `clk` (34 ns)
     - each partition clears its four banks (512 cycles) and a configuration transfer runs, then `ref_ready` rises and STATUS.READY reads 1
   * - `presetn`
     - 4 cycles of `pclk` (80 ns)
     - the APB domain leaves reset two cycles of `pclk` later, and `pready` is low until then

A data transfer may be offered in the first cycle after `rst_n` is released and is taken once ready rises, and an APB access may start in the first cycle after `presetn` is released. The interface document, section Resets, gives the effect of each reset.

With `test_mode` high the reset synchronizers are bypassed, so `rst_n` and `presetn` act on the registers directly from their pins. The tester holds both high while it shifts and captures.

Scan test
---------

Every register is a scan flip-flop except the clock controller's slot counter and gate enables. The registers and memories fall into five shift groups (the top's own and one for each partition), and each group has its own clock gate at the hub. The memories are disabled during shift. There are 40 chains, eight in each group. Each chain stays within its group, and none ends on a synchronizer's first stage.

For shift the tester holds `test_mode` and `scan_en` high and runs `clk` at 120 MHz and `tclk` at 20 MHz, with each rising edge of `tclk` on a rising edge of `clk` at the pins. `pclk` is not needed. Each rising edge of `tclk` passes a two-register synchronizer on `clk` and restarts a slot counter of six states, so a frame of 50 ns holds six slots, one per cycle of `clk`, and each group gate opens in one slot:

.. list-table::
   :header-rows: 1

   * - slot
     - group
     - clock
     - chains (`scan_in`, `scan_out` bits)
     - chain lengths (flops)
   * - 0
     - the top's own registers and memories
     - `shift_top`
     - 0 to 7
     - 327
   * - 1
     - `u_glcm0`
     - `shift_glcm0`
     - 8 to 15
     - 314
   * - 2
     - `u_glcm1`
     - `shift_glcm1`
     - 16 to 23
     - as `u_glcm0`
   * - 3
     - `u_glcm2`
     - `shift_glcm2`
     - 24 to 31
     - as `u_glcm0`
   * - 4
     - `u_glcm3`
     - `shift_glcm3`
     - 32 to 39
     - as `u_glcm0`
   * - 5
     - none
     -
     -
     -

Chain k of partition p is on bit 8 + 8p + k. The chains hold 314 flip-flops in the partitions and 327 in the top's own group, 12,664 in all with the 40 spare flip-flops, one on every chain, and are balanced within 4.0% over all 40, against the specification's 5%. A load takes as many frames as the longest chain has flops.

Each group shifts at 20 MHz, and adjacent groups pulse 8.333 ns apart, which spreads the tester's supply current over the frame. The plan keeps each group's spread under 0.3 ns, so that at every sink the edges of adjacent groups are at least 8 ns apart, as the specification asks (8.106 ns at worst). Each `scan_in` bit may change once a frame, up to 10 ns after its group's pulse, and is shifted in at the group's next pulse. Each `scan_out` bit changes after its group's pulse and is valid for the tester's strobe from 10 ns before the group's next pulse until that pulse. These times count from the mean clock arrival that the shift constraints take as their reference, and the hand-off constraints name it for each corner.

For capture, `scan_en` falls while `test_mode` stays high. The group gates take `scan_en` from the pin, so all five open on the same edge at which the scan enable pins switch, and every group captures on the next edge of `clk`. `scan_en` is timed at 120 MHz to every scan enable pin and group gate. It must change between 0 and 4.2 ns after an edge of `clk`, counted from the mean arrival of `clk` at the registers, both when it falls and when it rises again. The scan shift simulation lowers `scan_en` for one cycle in slot 5, the empty slot, so that every group takes exactly one capture edge, and ``make scan-shift`` runs that protocol on the final netlists of both levels through every chain.

Spare cells
-----------

Each level holds 80 spare cells for a later fix of the function in metal only: eight clusters of seven gates (a two-input NAND, a two-input NOR, two inverters, a buffer, an AND-OR `sg13g2_a21o_1` and a two-input multiplexer) with a tie-low cell each, and one spare scan flip-flop `sg13g2_sdfrbpq_1` on each of the level's eight chains with a tie-low cell on its data input. The chip holds 400, the partition's in each of the four copies. The plan gives how their number and mix follow from the size of such a fix.

The gate clusters are spread over the rows, clear of the macros, with their inputs on their cluster's tie cell and their outputs open. A fix reconnects the inputs it uses from the tie net to its signals and takes the outputs it needs. The spare flip-flops are on their shift group's clock and their level's reset, stand on the scan chains at the middle of their chain's strip, and shift with the chains, so that each chain is one flip-flop longer than its functional registers. A fix that uses one reconnects its data input and its output, and leaves its scan connections as they are. All spare cells are named spare_*, and they appear in the netlists, DEF and GDS of the hand-off like any other cell. The gates' outputs drive nothing and each flip-flop's output drives only the next scan input, so the spares change no function, and their power is the gates' leakage and the flip-flops' clock load.

Release 1.2's change of the top uses 18 of the top's spare gates (in clusters 0, 3, 4, 6 and 7) and the spare flip-flops of chains 0, 1, 2, 3, 4 and 6, and adds three cells where no spare reached. 38 gates, all of clusters 1, 2 and 5 among them, and the flip-flops of chains 5 and 7 remain, with every spare of the partition. The spare flip-flops that the change uses keep their places on their chains.

Memory BIST
-----------

`tde_mbist_ctrl` runs March C- on all 19 memories in parallel at 120 MHz, through both ports of the two-port memories, with the test pins low as in functional use. A run proceeds as follows:

1. The host sets IRQ_ENABLE.BIST_DONE if it wants `irq`, and writes 1 to CMD.BIST_START.
2. `pix_ready` and `ref_ready` fall and STATUS.BIST_BUSY reads 1. A descriptor that is partly sent completes first.
3. The pair in progress and the loaded reference are discarded, and March C- runs on every memory, through port A and then port B of each two-port memory.
4. The fail flags and signatures are latched, STATUS.BIST_DONE and IRQ_STATUS.BIST_DONE are set, and `irq` rises if enabled. IRQ_STATUS.BIST_DONE is set from the same copy of the core's status as the results, so they can be read as soon as `irq` rises.
5. Each partition clears its banks (512 cycles), and the ports become ready again.
6. The host reads the results, clears IRQ_STATUS.BIST_DONE by writing 1 to it, and loads a new reference before it starts a new test patch from beat 0.

The run's length is given in the interface document (Memory BIST). A further BIST_START during a run is ignored. A reset of either domain cancels a request made before it that the core has not yet taken, and a request written while `rst_n` is asserted is cancelled or runs after the release. The results are read over APB:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - fields
     - after a fault-free run
   * - 0x010
     - STATUS
     - bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3 BIST_FAIL (the OR of all fail flags)
     - BIST_BUSY 0, BIST_DONE 1, BIST_FAIL 0
   * - 0x014
     - IRQ_STATUS (RW1C)
     - bit 1 BIST_DONE
     - 1
   * - 0x018
     - IRQ_ENABLE
     - bit 1 BIST_DONE
     -
   * - 0x01C
     - BIST_FAIL
     - bit 0 staging memory, bit 1 test line buffer, bit 2 reference line buffer, bit 3+p any bank of partition p
     - 0x00000000
   * - 0x030
     - BIST_SIG0
     - bits 15:0 staging memory, bits 31:16 test line buffer
     - 0xA0CE71C6
   * - 0x034
     - BIST_SIG1
     - bits 15:0 reference line buffer, bits 31:16 partition 0
     - 0x64F4A0CE
   * - 0x038
     - BIST_SIG2
     - bits 15:0 partition 1, bits 31:16 partition 2
     - 0x64F464F4
   * - 0x03C
     - BIST_SIG3
     - bits 15:0 partition 3
     - 0x000064F4

A memory's signature compacts every word that it reads, and a partition's signature compacts its four banks' signatures. The compaction is given in the interface document, section Memory BIST. The sign-off testbench runs BIST on the final netlists, and the fault bench (``make bist-fault``) puts a stuck bit into one bank of each partition in turn and sees BIST_FAIL name that partition alone and its signature alone differ.

Density and fill
----------------

Both levels are handed off with their fill, and sign-off runs the kit's density rules on each level's GDS as delivered. Decap and fill cells take every free site before detailed routing, metal fill follows the routing (1 um wide shapes on Metal1 to Metal5, 10 x 10 um, 5 x 10 um and 5 x 5 um shapes on TopMetal1 3.1 um from drawn TopMetal1, where the release 1.1 candidate kept 4.9 um and had no 5 x 5 um shapes, and 10 x 5 um shapes on TopMetal2), and each partition then receives its own TopMetal2 fill in the lanes between the top's straps.

The partitions route nothing on TopMetal2, which carries the top's straps over them. Counted from each partition's west edge, the top's 6.2 um VDD straps are centred at 6.9 um and its VSS straps at 26.9 um, repeating every 40 um. The 13.8 um lanes between them hold the partition's own fill, pieces 7.6 um wide and 9.8 um long centred at 16.9 um, 36.9 um and so on, 3.1 um clear of the straps and of each other, which cover 28.0% of the partition. The fill is part of the partition's database and GDS. The partition's abstract shows nothing on TopMetal2, because the abstract writer would turn the fill into one obstruction over the whole partition and so keep the top's grid from reaching it, and the top's abstract covers TopMetal2 with the same single obstruction as every other layer.

The chip must place no wire, via or fill of its own on any layer inside the block's outline, and its fill step must leave the outline out. A chip shape on TopMetal2 in a lane would merge with the partition's fill or break its spacing to the fill and the straps, faults that neither level's DRC or LVS could see because they ran without the chip's metal. The block meets the layer's density with what it holds, so it needs no fill from the chip.

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - the insides of the 19 memories in DRC and LVS at either level
     - sign-off takes the kit's memories as black boxes, whose layout is the kit's, and checks only their pins and the spacing and shorts of the block's metal to theirs
   * - the insides of the partitions in the top's DRC and LVS
     - each partition's GDS is judged by its own level's run on the same file, and the top reads its result. Where the levels meet, ``make check-fill-spacing`` holds the fill to drawn metal on TopMetal1 and TopMetal2 of the merged GDS, which neither run sees.
   * - the top's abstract against its GDS
     - no tool compares the two. The writer's log lists the abstract's pins, supply pins and obstructions by edge and layer.
   * - the typical timing models, and the models in the shift, capture and bist modes
     - the model check compares the slow and fast models in the func mode only
   * - the reset paths in the models
     - their bounds count from the pin without clock latency, which a model cannot hold, so the model check shows them without judging them
   * - the kit's stricter antenna deck on the release GDS
     - it runs outside sign-off and was run on the top's GDS of run R7 alone, where it found no violation
   * - scan patterns and fault coverage
     - no patterns were generated. The scan shift simulation proves every chain and one capture in every group with the cells' clock-to-output delays alone, and the shift and capture timing rests on sign-off's static timing.
   * - a fault in the top's own memories
     - the fault bench injects a stuck bit into the partitions' banks alone, and sees the top's three memories keep their fault-free signatures
   * - the IR drop in memory BIST and in capture against a limit
     - both are test modes and set no functional power. The drop in BIST is reported for information, and capture has no IR run of its own.
   * - power and IR drop at the slow and fast corners
     - both are computed at the typical corner only
