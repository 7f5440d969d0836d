Garrya-TDE plan
===============

Garrya-TDE is the defect patch texture and gradient descriptor engine of a wafer-inspection feature ASIC. It is built in IHP SG13G2 for a 120 MHz core clock (8.333 ns) and signed off at the slow corner (1.08 V, 125 C) with 5% on-chip variation and at the fast corner for hold. The top level `tde_top` holds the front end, the control units and four hardened copies of the partition `tde_glcm`, one for each co-occurrence offset. What is seen at the ports and registers is given in the Garrya-TDE interface document, and the reference model and its workload in the Garrya-TDE reference model document.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - `tde_top`
     - `tde_pix_in`
     - test pixel input stage, two pixels a beat, registered ready
   * -
     - `tde_ref_stage`
     - reference port, 512 x 64 staging memory with its full flag, read out beside the stream
   * -
     - `tde_quant`
     - 8-bit to 5-bit quantizer, on the four current-pixel lanes and on the row-above lanes
   * -
     - `tde_linebuf`
     - one 256 x 32 two-port line buffer per patch, 3 x 3 windows and the row above
   * -
     - `tde_sobel`
     - gradient, magnitude and octant, two per patch
   * -
     - `tde_hist`
     - 8-bin magnitude-weighted orientation histogram per patch, double buffered
   * -
     - `tde_bcast`
     - broadcast hub to the four partitions, back-pressure and stall count
   * -
     - `tde_desc`
     - descriptor assembly and output port
   * -
     - `tde_apb_regs`
     - APB slave, register file, configuration and status transfer between the clocks
   * -
     - `tde_mbist_ctrl`
     - March C- controller for the 19 memories
   * -
     - `tde_clkctl`
     - group clock gates and the shift slot sequencer
   * -
     - `tde_rst_sync`
     - reset synchronizers, one per clock domain
   * - `tde_glcm`
     - `tde_glcm_pair`
     - 16-beat input buffer and the two bin updates per matrix and beat
   * -
     - `tde_glcm_pend`
     - eight-entry pending-increment table of one matrix
   * -
     - `tde_glcm_bank`
     - read-modify-write pipeline of one 512 x 16 bank, with forwarding
   * -
     - `tde_glcm_sweep`
     - sweep sequencer, clearing each bin after its read
   * -
     - `tde_glcm_mac`
     - one statistics lane
   * -
     - `tde_glcm_feat`
     - result registers and feature port
   * - both
     - `tde_mbist_collar`
     - BIST pins, compare and signature of one memory

Memories, clock gates, clock muxes and synchronizers are instantiated only through the wrappers `tde_sram_1p512x64`, `tde_sram_2p256x32`, `tde_sram_2p512x16`, `tde_clkgate`, `tde_clkmux` and `tde_sync`. Each memory wrapper ties the macro's delay pins to 1 and disables the macro during scan shift.

The design holds 19 memories: one 512 x 64 single-port staging memory, two 256 x 32 two-port line buffers and, in each partition, four 512 x 16 two-port banks.

Data path
---------

A patch pair passes through three phases. The reference is written into the staging memory as 512 words. The test patch then streams at one beat of two pixels a cycle, 2,048 beats, while the staging memory is read one word every four beats beside it. Finally each partition sweeps its banks into moments in 2,048 / `GLCM_LANES` cycles and clears each bin as it reads it. The staging memory holds one patch, so the next reference is loaded during the sweep, which it fits with room to spare (512 cycles against 1,024).

The front end quantizes every pixel, keeps the two previous rows of raw pixels in the line buffers and forms two 3 x 3 windows a beat and patch for the gradient units. The broadcast beat carries, for both patches, the quantized pixels of the current column pair and the row above at columns c-1 to c+2, with the row and column pair. It is registered at a hub in the middle of the band and again at each partition's input. Each partition keeps the previous beat's last current-row pixel, so that the 0 degree pairs of a beat are (c-1, c) and (c, c+1) and the last row is complete.

Each partition forms two bin updates per matrix and beat. A matrix is split over two banks by a bank hash of the bin, and each bank takes one read-modify-write update a cycle. Because two banks cannot absorb two updates a beat on patterned images, each matrix has a pending-increment table of eight entries in front of its banks, and only evictions, saturated entries and the flush at the end of the stream reach the banks. Two bank updates of one cycle to one bank stall the beat by one cycle. The bank hash and the table's replacement rule were chosen from the reference model's stall count on the patterned workload, as the section Throughput gives.

A bank update reads at edge n, registers the memory's data at edge n+1 and writes the sum at edge n+2. The clock-to-output time of the 512 x 16 bank is 6.42 ns at the slow corner, so no logic follows the memory output in that cycle. The banks have no read-during-write handling, so each update compares its word with the two updates in flight and takes the newer matching sum through a forwarding mux ahead of the adder. That compare, mux and 16-bit add is a loop of one cycle.

Each statistics lane multiplies a bin count by the weights of its address. The features are accumulated directly into the result registers, which hold while the next pair streams. A partition starts its next sweep only once the descriptor unit has read its features, so a stall on the descriptor port stops the test stream and loses nothing.

Throughput
----------

The target is 3,700 cycles per pair on the sustained patterned workload at two lanes. Streaming takes 2,048 cycles and the sweep 1,024, which leaves 628 cycles for the stalls of all eight matrices, the pipelines' fill and drain and the table flush. The stall of any matrix stops the shared front end once that partition's input buffer is nearly full. The buffer holds 16 beats and its registered ready falls when fewer than six entries are free, which covers the four beats in flight between the front end and the buffer, so a stall costs one cycle and the partitions may drift apart by up to ten beats.

The bank hash and the replacement rule were chosen from the reference model's cycle model of the update path, run on the patterned workload at all four offsets (the Garrya-TDE reference model document gives the study). Of the hashes that XOR a subset of the ten bin bits, and five replacement rules, the choice is:

.. list-table::
   :header-rows: 1

   * - item
     - choice
   * - bank of bin {i, j}
     - i[0] xor j[4] xor j[3] xor j[0]
   * - word of bin {i, j}
     - {i[4:0], j[4:1]}
   * - replacement
     - least recently used entry (allocated or hit least recently); a miss takes the lowest-numbered free entry first, and the second update of a beat never evicts the entry that the first just used
   * - saturation
     - an entry whose count reaches 254 or more is written out and freed

Least recently used stalls 20% less than the best hash under any other rule, and the four-bit hash stalls 4% to 7% less than the best hashes of one to three bits. The choice was confirmed on a second set of 336 pairs, where it lay 1.0% above the best hash of that set.

.. list-table::
   :header-rows: 1

   * - workload
     - cycles per pair, worst
     - cycles per pair, mean
   * - patterned workload, 112 pairs, chosen hash and rule
     - 3,219
     - 3,087
   * - the same with the first hash (i[0] xor j[0]) and oldest-first replacement
     - 3,245
     - 3,092
   * - without pending tables
     - 5,095
     - 4,065
   * - noise over all 32 levels (outside the workload)
     - 4,605
     -
   * - noise on the 8 levels of one bank (outside the workload)
     - 4,983
     -

The target of 3,700 cycles holds with about 480 cycles to spare. A pair with no stall takes 3,069 to 3,080 cycles, and stalls average 4.3 cycles per partition and pair. Dense noise that spreads a patch over many levels is not part of the patterned workload and costs up to about 5,100 cycles a pair, two cycles a beat at worst.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - `clk`
     - 8.333 ns
     - core logic, all memories, BIST and capture; time base of the shift slots
   * - `pclk`
     - 20 ns
     - APB slave, asynchronous to `clk`
   * - `tclk`
     - 50 ns
     - shift frame strobe, coherent with `clk` in shift mode (`clk` / 6)
   * - `shift_top`, `shift_glcm0` to `shift_glcm3`
     - 50 ns
     - generated shift clocks of the five groups, shift mode only

The sign-off modes are `func`, `shift`, `capture` and `bist`. In `func` and `bist` `test_mode` is 0. In `shift` `test_mode` and `scan_en` are 1. In `capture` `test_mode` is 1 and `scan_en` is left free, so its path to every scan enable pin is timed at 120 MHz. Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty.

`tde_clkctl` sits at the clock hub in the middle of the band and gates `clk` once for each of the five shift groups: the top's own registers and memories, and each partition. In functional, capture and BIST modes every group gate is open. In shift mode a slot counter of six states, restarted by each rising edge of `tclk`, opens the top's gate in slot 0, the partitions' gates in slots 1 to 4, and none in slot 5. Each group therefore shifts at 20 MHz, and adjacent groups pulse 8.333 ns apart. The group gates have their test enable tied low, and each gate's enable is the OR of its slot register and the inverse of `test_mode` AND `scan_en`, with `scan_en` taken from the pin, so that the gates and the scan enable pins switch on the same edge when capture begins and ends. In test mode the APB registers are moved onto the top group's clock by `tde_clkmux`, and the reset synchronizers are bypassed.

Clock budgets
~~~~~~~~~~~~~

The core and test clock pins sit at the northeast corner, and most loads lie far to the south and west. The clock runs as a buffered trunk on TopMetal1 down the east margin and west along the band to the hub, about 1,860 um and 1,940 um, and a balanced tree then feeds the four partition clock pins and the band's local trees.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - basis
   * - trunk, pin to hub
     - 2.4 ns
     - about 3,800 um of TopMetal1 with a buffer every 300 to 400 um
   * - group gate and tree to the partition pins
     - 1.0 ns
     - one gate and about 1,500 um of balanced tree
   * - tree inside a partition or the band
     - 1.2 ns
     - about 3,000 sinks at a fanout of eight
   * - margin
     - 0.5 ns
     -
   * - insertion limit
     - 5.1 ns
     - shared with the sensor-interface block on the same clock

Skew may reach 0.8 ns in a domain, but the shift slots set a tighter rule. Adjacent groups pulse 8.333 ns apart and their sinks must see edges at least 8 ns apart, so the latest arrival in one group may trail the earliest arrival in the next group by at most 0.333 ns. The clock plan keeps each group's spread, memory clock pins included, under 0.3 ns and the groups' mean arrivals within 0.03 ns of each other.

The memory clock pins are balanced with their registers. The memory inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast, more than a register's clock-to-output time, so each of the about 1,750 memory input pins takes one delay cell. At about 16 um2 each, they take about 28,000 um2, some 2% of the cell area, inside the 10% allowed for hold buffers. The memory read path keeps about 0.95 ns for setup and wire (8.333 - 0.25 - 6.42 x 1.05).

Floorplan
---------

The four partitions stand in a row along the north part of the die, each a portrait rectangle of about 920 x 1,380 um (1:1.5), with 40 um plain channels between them and 40 um margins east and west. The top's band runs along the south edge under all four partitions, about 420 um high, with 20 um margins north, between the partitions and the band, and south. The die is then 4 x 920 + 3 x 40 + 2 x 40 = 3,880 um wide and 1,380 + 420 + 3 x 20 = 1,860 um high.

.. list-table::
   :header-rows: 1

   * - area
     - size
     - contents
     - utilization
   * - partition
     - 920 x 1,380 um (1,270,000 um2)
     - four banks of 402.6 x 219.8 um (354,000 um2) and about 14,500 cells
     - 52% at the start
   * - band
     - 3,880 x 420 um (1,630,000 um2)
     - staging memory 784.5 x 191.3 um, two line buffers 702.8 x 137.0 um (343,000 um2) and about 15,000 cells
     - about 40%

At 52% the partition leaves about 306,000 um2 for its cells, about 21 um2 a cell. Utilization is standard-cell and macro area over core area, measured after global placement and before timing repair.

The floorplan script sizes the partition from its netlist at 52% and 1:1.5, with the width rounded to the 40 um strap pitch so that every copy lines up with the top's straps. It counts the cell area after the scan swap, 1.7% more for the port buffers, the reset and scan enable trees and the shared tie cells that global placement adds, the spare cells on a line of their own (1,132 um2), and the banks. At the netlist of 16,262 cells the partition is 920 x 1,386 um (1:1.51), it measures 52.1% after global placement, and the die is 3,880 x 1,866 um. Release 1.0 allowed 7% for the buffering that timing-driven global placement kept, and its partition was 920 x 1,416 um.

Test pixels enter at the west end of the band, the reference enters on the south edge beside the staging memory, and the descriptor leaves at the east end. The band's memories face their pins north into the logic. The APB pins sit on the north edge over the middle channel, which carries the APB wires down to the register block in the middle of the band. The test and reset pins sit on the south edge.

Inside a partition the four banks keep their own orientation (R0 or MX), because their Metal4 supply stripes run north and south and only horizontal Metal5 straps cross them. They stand in two rows of two: the test matrix's banks along the north edge with pins facing south, and the reference matrix's banks below them with pins facing north, so that one logic band between the rows holds the pending tables, the bank pipelines and the BIST collars. The sweep lanes, result registers and port logic sit in the south part next to the ports, reached past the sides of the lower row. All partition ports lie on its south edge, facing the band.

Planned size
~~~~~~~~~~~~

The table above holds the specification's estimate of about 14,500 cells in each partition and 15,000 in the band, 73,000 in the chip. The corrected planned size is that of release 1.1 (run R17), whose layouts the sizes of the floorplan follow.

.. list-table:: Planned size of release 1.1
   :header-rows: 1

   * - level
     - synthesized cells
     - placed standard cells, spares apart
     - spare cells
     - standard-cell area, spares apart
     - outline
   * - `tde_glcm`
     - 16,262
     - 19,691
     - 80 (1,132 um2)
     - 322,722 um2
     - 920 x 1,386 um
   * - `tde_top`, its own cells
     - 14,169
     - 18,180
     - 80 (1,132 um2)
     - 316,442 um2
     - 3,880 x 1,866 um
   * - chip, the top and four partitions
     - 79,217
     - 96,944
     - 400 (5,660 um2)
     - 1,607,331 um2
     -

The chip places 33% more cells than the estimate. Synthesis gives 8.5% more, most of it registers that the synthesis keeps so that sign-off's register comparison with the RTL holds. The rest is added by the layout, and ``make cell-counts`` gives it by class and stage. The largest share comes from the library's fanout limit of 8. The reset and scan enable of each level's 2,500 registers take at least 359 buffers each in trees of that fanout (463 and 594 tree buffers stand in the partition and the top), and design-rule repair adds 1,496 and 1,677 buffers for fanout and for the slew of long wires at the 1.0 ns limit. Setup repair adds 1,428 and 1,543 cells, the memory inputs' hold 298 and 519 delay cells, and the clock trees 411 and 434 buffers. The partition's placement and repairs weigh power, which has them mend a path with more small cells where they would size cells up: about 417 of the partition's cells, 1,668 in the chip, for 0.056 mW a partition. The estimate counted the function's gates alone.

Spare cells
~~~~~~~~~~~

Each level carries spare cells for a later fix of the function in metal only. They are no part of the RTL or of the synthesized netlist. The layout adds them, and their number and mix follow from the size of such a fix, not from an area or utilization figure. A fix of a control path, such as a missed condition, a wrong enable or a swapped select, takes a gate or two of decode, an inversion, a multiplexer on the bit concerned and a buffer to drive a load that moves, and sometimes a register. One cluster of seven gates holds such a fix where it is needed. Each level has eight clusters, which give up to 56 gates for a fix that spans several places, and one spare scan flip-flop on each of its eight chains.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - in a cluster
     - a level
     - chip
   * - `sg13g2_nand2_1`
     - two-input NAND
     - 1
     - 8
     - 40
   * - `sg13g2_nor2_1`
     - two-input NOR
     - 1
     - 8
     - 40
   * - `sg13g2_inv_1`
     - inverter
     - 2
     - 16
     - 80
   * - `sg13g2_buf_1`
     - buffer
     - 1
     - 8
     - 40
   * - `sg13g2_a21o_1`
     - AND-OR
     - 1
     - 8
     - 40
   * - `sg13g2_mux2_1`
     - two-input multiplexer
     - 1
     - 8
     - 40
   * - `sg13g2_tielo`
     - tie-low for the cluster's inputs
     - 1
     - 8
     - 40
   * - `sg13g2_sdfrbpq_1`
     - scan flip-flop, one on every chain
     -
     - 8
     - 40
   * - `sg13g2_tielo`
     - tie-low for a flip-flop's data input
     -
     - 8
     - 40
   * - all spare cells
     -
     -
     - 80 (1,132 um2)
     - 400 (5,660 um2)

The gates are placed after global placement on rows clear of the macros' halos, the first cluster nearest the core's centre and each next one farthest from those already placed, so that the clusters spread over the level. Their inputs are tied low and their outputs are open, and they are held through every repair. The spare flip-flops are scan flip-flops of their level's shift group, on the group's clock (`clk` in the partition, the top group's gated clock at the top) and the level's reset, with only the data input tied low. Each is placed at the middle of its chain's strip before the chains are stitched, so every chain takes one and the chains stay balanced. They are not held, because the clock tree step stops on a held register, and the cell count after each stage (``make cell-counts``) shows that none is lost. The names begin with spare\_: `spare_C_I` is gate I of cluster C, `spare_flop_K_0` the flip-flop on chain K, and `spare_tie_*` their tie cells. The spares take 0.09% of the partition's core and are counted on a line of their own in the cell counts, in the utilization reports and in the planned size.

Power
-----

Supply enters at three taps per rail on TopMetal2 on the north edge and three on the south. TopMetal2 carries power only. The partition's grid uses Metal1 rails, Metal5 straps running east and west across the banks' Metal4 supply pins, and TopMetal1 straps running north and south, which are the partition's supply pins. The top runs its TopMetal2 straps north and south directly above the partitions' same-net TopMetal1 straps, with vias along them, and joins the taps east and west on TopMetal1 in the edge margins and in the band. The current from the taps therefore reaches the band on the top's own metal.

The IR drop limit of 2% per rail holds at 1.25 times the power of the heaviest functional workload. Static drop scales with current, so the limit is shared out as 1.0% for the top and 0.6% for the partition at 1.0 times that workload's power, since the drops of the two levels add (1.6% x 1.25 = 2.0%). The same split holds in shift with scan data toggling at 50%.

Each level's own check leaves out the current that the top's grid carries through the partitions' straps, so the drop is also computed flat (``make check-ir-flat``). Every partition's cells and supply wires are drawn into the top, each cell takes its share of 1.25 times its level's power in the heaviest functional run (see below), and the solver feeds both rails at the top's six taps alone. On the layouts of run R11 (release 1.0) the worst drop is 0.88% on VDD and 0.87% on VSS, under the 2% limit. Of the drop at a partition's cells, at most 0.14% arises in the partition's own grid, within its 0.75% share at 1.25 times. The two levels' own checks at the same power add up to 0.06 to 0.08 points less than the flat run, which is therefore the figure held to the limit, and the split between the levels is approximate, because it takes each cell's drop in the partition's run alone as its own part. The flat run in shift (``make check-ir-flat-shift``) takes each cell's power at the activity of the levels' own shift checks, averaged over the 50 ns frame in which every group shifts once, so the five groups draw together although their pulses are staggered. At 1.25 times that power (107.8 mW) the layouts of run R11 drop 0.78% on VDD and 0.77% on VSS, about 0.03 to 0.10 points more than the two levels' own shift checks add up to.

Power of the testbench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional IR checks take their power from the testbench runs on the final netlists of both levels (``make power-runs``). Each run is simulated on the two netlists with the kit's cell and memory models, once whole to find its measured window and again with the switching activity of every net recorded over that window alone. The timer computes the power from this activity at the typical corner (1.2 V, 25 C), with the 120 MHz clock and port loads of the run's mode constraints and sign-off's extracted parasitics of both levels, the partition's once for each instance. A streaming run is measured from its first test beat to its last descriptor word. The memory BIST run is measured from the fall of `ref_ready` after its first BIST_START to the rise of `irq` at BIST_DONE, which holds the 10,240 cycles of March C- on all 19 memories and the signature readout. No window is cut. A run fails when its testbench does not pass, when its window is not found, or when fewer than 95% of the cell pins take their activity from the simulation. The pins that the constraints hold constant behind `test_mode` and `scan_en` (0.6%) keep the timer's activity.

.. list-table:: Power of the testbench runs on the layouts of run R7, typical corner, 120 MHz
   :header-rows: 1

   * - run
     - mode
     - window (cycles)
     - top alone (mW)
     - each partition instance (mW)
     - total (mW)
     - memories
   * - ``+test=workload``
     - functional
     - 30,961
     - 29.17
     - 12.97 to 13.06
     - 81.29
     - 16.5%
   * - ``+test=hazards``
     - functional
     - 40,642
     - 27.01
     - 14.60 to 14.67
     - 85.53
     - 19.2%
   * - ``+test=capture``
     - capture
     - 15,298
     - 28.83
     - 12.57 to 12.60
     - 79.15
     - 14.5%
   * - ``+test=bist``
     - memory BIST
     - 10,447
     - 29.57
     - 19.56
     - 107.81
     - 43.4%

The hazards run is the heaviest functional workload, 5% above the sustained workload, although its window also holds the register writes and waits between its groups of pairs. Its ramps, runs, alternating levels and noise spread the updates of a beat over many bins, so the pending tables evict often and the banks take a read-modify-write update in most cycles. The sixteen banks of the four partitions then draw 17.7 mW together against 12.6 mW in the workload, all memories 16.4 mW against 13.4 mW, and the partitions' cells that synthesis and repair named, outside any unit, 5.3 mW against 3.9 mW. The front end draws less than in the workload (the two line buffers 10.1 mW against 11.7 mW), because the stream stalls and pauses, so the top alone is 2.2 mW lower. The table is written to ``build/checks/power/power_runs.tsv``, and the power of every unit of each level to ``power_units.tsv`` beside it.

The functional IR checks therefore take the hazards run: 14.67 mW for the partition, the figure of its heaviest instance, and 85.67 mW for the top, its own cells and four partitions at that figure, each at 1.25 times. Sign-off's power figure comes from the whole sustained workload run (80.6 mW at the top), which is not the heaviest, so these checks no longer take it. At that power the partition drops 0.10% on VDD and 0.11% on VSS in its own check and the top 0.56% and 0.60% in its own, against 0.75% and 1.25%.

Scan capture and memory BIST are test modes, so their runs are reported but set no functional power. Memory BIST accesses every memory in every cycle and draws 26% more than the hazards run, with 46.8 mW in the memories. ``make check-ir-bist`` computes its drop at 1.25 times its power for the integrator, at each level and flat, and shows it against the functional limits without holding it to them. On the layouts of run R7 it stays inside them:

.. list-table:: Static IR drop at 1.25 times the memory BIST run's power, run R7
   :header-rows: 1

   * - check
     - power at 1.0 times (mW)
     - VDD
     - VSS
     - functional limit
   * - partition alone
     - 19.56
     - 0.11%
     - 0.12%
     - 0.75%
   * - top alone
     - 107.81
     - 0.64%
     - 0.69%
     - 1.25%
   * - flat
     - 107.81
     - 0.84%
     - 0.88%
     - 2%

Test
----

Every register except the clock controller's slot counter and gate enables is a scan flip-flop (`sg13g2_sdfrbpq_1`), and the functional clock gates are `sg13g2_slgcp_1` with their test enable on `scan_en`. The five group gates are the exception described above. Scan flip-flops are swapped after the floorplan and stitched by location after global placement. Chains stay within one shift group, are balanced to 5% over all chains, and none ends on a synchronizer's first stage. Each partition has eight chains and the top's own group eight, so that `scan_in` and `scan_out` are 40 bits wide at the top. The memories are disabled during shift.

`tde_mbist_ctrl` runs March C- on all 19 memories in parallel at 120 MHz, through both ports of the two-port memories, over a registered command bus to a collar beside each memory. The collar drives the memory's BIST pins, compares read data against the expected background, keeps a sticky fail flag and compacts the read data into a signature. The results are read over APB.

Resets
------

`rst_n` resets the core domain and `presetn` the APB domain, each asserted asynchronously and released through a synchronizer of its own domain. A reset of one domain alone leaves the other running, and every interface whose logic is in reset holds its ready low. The memories are not reset, so after every release of `rst_n` and at the end of a memory BIST run each partition writes zero to all 512 words of its four banks in parallel (512 cycles) and holds its broadcast ready low until that is done. The effect and minimum length of each reset are given in the interface document.

Budgets at the partition boundary
---------------------------------

The partition's port budgets follow from the top floorplan. The partitions' ports lie on their south edges and the hub sits in the middle of the band, so the farthest partition pin, at the outer corner of `u_glcm0` or `u_glcm3`, lies about 1,900 um east or west of the hub and 250 um north of it. Every data port meets a register on both sides: the broadcast, `bist_cmd`, `feat_ready` and the released reset leave registers at the hub, and `bc_ready`, the features and `bist_fail` leave registers inside the partition.

At the slow corner a route of 2,150 um repeated by `sg13g2_buf_4` every 500 um takes about 1.5 ns with the 5% derate. With 0.4 ns of clock-to-output and 0.2 ns of setup, a transfer between the hub and the far partition needs about 2.1 ns of the 8.08 ns left after uncertainty, plus up to 0.8 ns of skew between the two groups. Each data port therefore gets 3.5 ns on each side of the pin, measured from the mean clock arrival at the partition's registers. The top has 3.5 ns for its 2.9 ns, and the partition keeps 4.6 ns for its own path to or from the pin, including the sixteen-way fan-out of `bc_data` into its input buffer.

The test pins have no register at the hub. `scan_en`, `scan_in` and `scan_out` come straight from the top's pins, which leave 4.2 ns in and 3.8 ns out at speed, and the band adds up to 1.3 ns, so these ports get 5.5 ns at the partition, which keeps 2.6 ns to spread `scan_en` over its registers and memories. In shift the tester leaves 10 ns at the top's pins, so `scan_in` and `scan_out` get 12 ns against the partition's 50 ns shift clock. All minimum delays are 0. Inputs are driven by `sg13g2_buf_4`, and outputs see 20 fF, a repeater's input and its stub of wire.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input delay
     - output delay
   * - data ports and `rst_n`
     - all
     - 3.5 ns
     - 3.5 ns
   * - `scan_en`, `scan_in`, `scan_out`
     - func, capture, bist
     - 5.5 ns
     - 5.5 ns
   * - `scan_in`, `scan_out`
     - shift
     - 12.0 ns
     - 12.0 ns

Design rules
------------

The libraries characterize slews up to 2.5 ns at the slow corner, with table points at 0.64, 1.26 and 2.51 ns, and limit each output's load to the end of its own tables (0.3 pF for a single-drive cell, doubling with drive strength). The load limit is therefore the libraries', and the constraints add none. The slew limit is tighter than the libraries'. A data edge may take at most 1.0 ns at every corner, an eighth of the 8.333 ns period, which keeps delays inside the tables' dense range below 1.26 ns and keeps a long wire's edge from eating the setup margin of the gate it drives. Sign-off holds every register's clock pin to 150 ps at the typical corner, about 0.25 ns at the slow one, and the constraints allow the clock's roots, gates and trunk twice that, 0.5 ns, because an edge there is rebuilt by each level of the tree below it. Both limits stand in every mode's constraints at both levels, so that the flow's repair buffers what breaks them and the hand-off constraints carry them. Fanout is limited to eight by the libraries.

Parasitics
----------

Sign-off extracts each level once with the kit's rules and the technology LEF's via resistance (20 ohm a cut on Via1 to Via4), and scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The flow's estimates use resistance and capacitance per micron for each routing layer, fitted by least squares to sign-off's extraction of the routed layouts of both levels (``scripts/fit_rc.py``), with the same via resistance and the same corner scales. The fitted resistance is within 0.6% for nine nets in ten. The capacitance of a single net is within 35%, because a net's pins and neighbours are not a matter of length, but long nets, which set the timing, are fitted closely. The flow's own extraction of a routed level takes the same vias and scales. ``make correlate`` times each routed level's worst 50 setup and 50 hold endpoints on the flow's extraction and on sign-off's, at the slow and fast corners, and fails where the worst slacks differ by more than 50 ps. The flow's extractor reads 3 to 5% more wire capacitance than sign-off's, which leaves the flow slightly pessimistic.

Hand-off
--------

Each level is handed off with its GDS, LEF abstract, final netlist, Liberty models at the slow, typical and fast corners, sign-off's parasitics at those corners and its constraints for every mode at every corner (``make handoff``, into ``build/handoff/LEVEL/`` with a manifest of the run). The top's abstract is written by the layout tool from its final database. Its models are written by the timer that ``VIEWS_TIMER`` names, the open timer by default, from the final DEF with sign-off's parasitics, one corner a session, under the flow's constraints without the board's driving cell, which the model would otherwise count into every input arc. The partition's models come from its flow, and ``make glcm-views-open`` writes them the same way as the top's into ``build/views/tde_glcm/`` so that the two can be compared. The hand-off constraints are each mode's constraints as the timer reads them on the final netlist, written out whole. Each port budget keeps as its reference pin the register near the mean clock arrival that the constraints picked at that corner, so the files source nothing, and they are written per corner because that register changes between corners. ``make check-handoff-sdc`` reads every file in a bare timer and holds its worst slacks, overall, from the inputs and to the outputs, to those of the source constraints within 1 ps.

``make check-model-top`` compares the top's slow and fast models with the full top at every port under the functional constraints, with every input taking the edge of the board's driver (75 ps at the slow corner, 32 ps at the fast one): the latest and earliest input arrival that meet setup and hold, and the latest and earliest output arrival. Each figure is held to 20 ps. Linear interpolation of the model's load tables, whose first interval runs from the capacitance of the pin's own wire to the next table point, stays within 5 ps of the output drivers' own tables at 30 fF, the edges fall between the same table points as in the full timing, and the remaining 15 ps allow for the writer timing the same paths apart from the check's timer. The user's derates scale a model's arcs and not its setup and hold checks, so a model must hold nominal delays on its output arcs and, on its inputs, the setup and hold margins that the level's own derates give. A gate whose inputs carry one signal must be timed one input at a time, as sign-off's timer does. A model cannot hold two things, which the check therefore leaves out. The resets' bounds by ``set_max_delay -ignore_clock_latency`` are shown and not judged, because the model counts every arc from its clock pin. The wire behind each input pin is one capacitance in the model, about 0.5 pF on the APB pins, whose wires run from the north edge to the band, so a driver at the chip sees all of it at once and appears slower than in the layout. The inputs take an edge rather than a driver for that reason. ``make check-model-glcm`` does the same for the partition, and ``MODEL_VIEWS_tde_glcm`` (or ``MODEL_VIEWS_tde_top``) names another folder of models to check.

Density
-------

The kit's density rules ask each block for 35 to 55% Activ, at least 15% GatPoly, 35 to 60% of each of Metal1 to Metal5 and 25 to 70% of each top metal over the whole block, and at least 25% of each metal in every 800 um window. Without fill the partition of run R7 had 30.8% Activ, 25.5% Metal1, 9.5 to 18.2% on Metal2 to Metal5 and no TopMetal2. Two steps meet the rules:

.. list-table::
   :header-rows: 1

   * - step
     - when
     - layers
   * - decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) and fill cells in every free site
     - before detailed routing, so that the router keeps clear of the decap cells' Metal1
     - Activ, GatPoly
   * - metal fill of 1 um wide shapes, 4, 2 or 1 um long, 0.5 um from each other and from other metal
     - after detailed routing
     - Metal1 to Metal5; TopMetal1 in 10 x 10, 5 x 10 and 5 x 5 um shapes 3.1 um from drawn TopMetal1; TopMetal2 in 10 x 5 um shapes

The partition routes nothing on TopMetal2, which carries the top's supply straps over it, so the metal fill of the table leaves that layer out at the partition. The top's straps are 6.2 um wide, VDD centred 6.9 um inside each partition's west edge, over the partition's VDD pins (centred 7 um inside), and VSS 20 um further, in every 40 um pitch; the grid generator takes each stripe's offset as the strap's centre. The 13.8 um lanes between them take the partition's own TopMetal2 fill: pieces 7.6 um wide and 9.8 um long, 3.1 um from the straps and from each other, which keeps the kit's 3 um from a filler to drawn TopMetal2 and to the next filler and its largest filler size of 10 um. The pieces cover 28.0% of the partition against the 25% minimum. In release 1.0 and the release 1.1 candidate the pieces were placed for straps centred 10 um inside the edge, so each touched the strap to its east in the merged GDS (TM2Fil.c), which neither level's sign-off DRC sees, since the top takes the partition as a black box; the flow after the candidate places them from the straps' centres, and ``make check-fill-spacing`` checks fill against drawn metal on both top metals of the merged GDS. The straps are not 6 um wide, the width of the partition's TopMetal1 straps, because the two levels' via stacks would then share names with different enclosures, and the GDS merge would join each such pair into one cell that is too wide for the top's stacks (5,220 TopMetal1 width errors in run R10). ``make check-via-names`` compares the via definitions that the two levels share by name. With the 10 um straps of run R8 the lanes were 10 um wide and could hold no filler of the least width of 5 um at 3 um from both straps, and drawing straps into the partition is no way out, since the top's LVS rejects its straps touching a partition's inner metal. After the two steps the partition has 39.3% Activ, 25.8% GatPoly, 37.3 to 47.2% on Metal1 to Metal5 and 30% TopMetal1. The platform's fill rules, with 2 x 5 um shapes 1.0 to 1.2 um apart, had left Metal2 to Metal4 at 24 to 30%. The TopMetal1 fill keeps the kit's 3 um from drawn TopMetal1 with 0.1 um to spare. At 4.9 um, the kit's spacing of a filler to the TRANS layer, which this design does not draw, only 460 pieces fitted between the top's signal wires on TopMetal1 in the band, and the top stood at 25.3% against the 25% minimum, with no room for a later change on that layer. At 3.1 um the top has 42.2% TopMetal1 (26.8% in its own part outside the partitions) and the partition 48.6%.

Sign-off's extraction leaves the metal fill out, and the flow's reports do the same so that the two compare. Counted by the flow's extractor, the fill adds about 14% to the wire load of the worst paths, which costs the partition's worst setup path about 40 ps at the slow corner and would help hold. The margins below are sign-off's, without the fill.

The ECO keeps the decap cells where they are and clears only a room of 10 um around each cell that it adds or moves, which plain fill cells close after routing.

Function changes after release
------------------------------

A change of the function after a release is made as an ECO on that release's final database, as the specification's deliverable asks. The released RTL and flow scripts stay as they are, so that make rebuilds the database exactly, which ``make eco-base-check`` shows against committed digests once it has brought the base's stages up to date. The change is made only where it passes. The RTL, model, testbench, cases and interface changes are patches in eco/ that make applies to a copy of the sources in ``build/eco/src``, and the change has its own sign-off configuration with the same locked limits, a ``[frozen]`` table from the released database, and its own design description, which points at the copy. The ECO script takes the function from the spare cells where they reach, finds them and the nets it joins by query, routes only the nets it changes, and lays the metal fill of the layers it changes again.

Release 1.2 is the first such change: the test patch saturation flag in word 0, format version 0x02 and revision 0x02 in ID, on release 1.1's top. It is commit cfe039a, built by run R19. Its flag is held for each pair slot at stage 2 of the pixel input, crosses the band on register stages that the spare flip-flops provide, and is selected by the descriptor unit's slot into a register beside it, so that no path runs from one end of the band to the other and back in a cycle. The spare gates do not reach the quantizers' full-scale decode, so the change adds three cells in sites of decap and fill cells and changes the base layers; run R18 gives the mapping, the hops and the spare mix and placement that the next base release needs: clusters in the middle rows of the band no more than 500 um apart, a drive-2 gate in each, and clusters beside the quantizers and the stage-2 pixel registers.
