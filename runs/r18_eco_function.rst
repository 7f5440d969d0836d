R18: the function change of release 1.2 as an ECO
=================================================

Release 1.2 adds the test patch saturation flag TEST_SAT (descriptor word 0, bit 35), sets the descriptor's format version to 0x02 and the ID register to 0x54444502. The partition and release 1.1's RTL and flow scripts are unchanged. The change is a scripted ECO (``make eco-function-top``) on release 1.1's final top, the database after that release's own ECO, with the RTL, model, testbench, cases and interface changes as patches in eco/ that make applies to a copy in ``build/eco/src``. Its configuration is ``signoff/tde_top_eco.toml``.

Metal alone could not make the change: no spare cell lies within the drive of the quantizer's gates that detect a full-scale pixel, and no cluster of spares lies near enough to the pixel registers to build the detection from their bits. The ECO therefore changes all layers of the same database. It adds three cells in sites of decap and fill cells, moves and resizes no existing cell, and takes the rest of the function from 18 spare gates and 6 spare flip-flops. This record gives the mapping, the hops and the run's figures. The ECO layout of these runs was made in the working build area at commit cab7630, and the sign-off and own checks ran on it up to commit 075c581; the release run of release 1.2 is still to come.

Base
----

``make eco-base-check`` compares the rebuilt base with digests of R17's files, committed in ``eco/base.sha256``: the partition's and the top's final DEFs byte for byte, and the partition's GDS by a digest with the date fields of its library and structure records set to zero. In the working build area all three are equal. ``make eco-base-check-bad`` shows the check failing on a changed DEF byte, a GDS point moved by one unit and a missing or truncated file, and passing a GDS whose dates alone differ.

::

    eco_base: build/flow against eco/base.sha256
    flow/tde_glcm/6_final.def: equal
    flow/tde_top/eco/6_final.def: equal
    flow/tde_glcm/6_final.gds: equal

The function
------------

The flag is formed at stage 2 of the pixel input, where each beat's two test pixels sit in registers (`s2_pixels`) before they go to the line buffer and the quantizers. A pixel of 248 or more has its bits 7:3 all set. Each of the two pair slots (the same slots that hold TAG and QOFFSET) has a flag register. On every cycle, the flag of the slot in stage 2 takes the beat's saturation, ORed with its own value unless the beat is beat 0 of its pair. Stage 2 changes only when a beat moves in, and folding the same beat in again changes nothing, so the flags need no valid and no flush: beat 0 of the next pair in a slot restarts that slot's flag, which also drops the flag of a pair that a BIST run discarded.

Both slots' flags cross the band to the descriptor unit on register stages, and the slot that the descriptor unit reads (`desc_slot`) selects one of them into a register next to it, which feeds bit 35 of word 0. A pair's flag is steady from its last beat, over a thousand cycles before its word 0, and the slot changes at least two cycles before word 0, so the stages and the registered select lose nothing. The assertion ``saturated_settled`` holds this in every bench run. No path goes from the east end to the west end and back in one cycle. The version and the ID change the constants of two bits each.

Spare sites
-----------

``scripts/eco_hops.py --spares`` on release 1.1's final DEF. Clusters hold ``a21o_1 buf_1 inv_1 inv_1 mux2_1 nand2_1 nor2_1`` and a tie-low cell, and they alternate between the band's south and north rows. The stage-2 pixel registers lie at x = 545 to 830 um, the quantizers' full-scale gates at x = 949 and 999 um, the beat decodes and the stage-2 slot register at x = 1,376 to 1,457 um, the ID register's read logic at x = 1,833 to 1,950 um, and the descriptor's word 0 logic at x = 2,243 to 2,705 um, all at y = 190 to 430 um.

.. list-table:: Spare sites of release 1.1's top (centres, um)
   :header-rows: 1

   * - spares
     - x
     - y
   * - cluster 2
     - 64
     - 168
   * - cluster 5
     - 598
     - 434
   * - cluster 3
     - 1,041
     - 19
   * - cluster 7
     - 1,388
     - 434
   * - cluster 0
     - 1,955
     - 281
   * - cluster 6
     - 2,425
     - 170
   * - cluster 4
     - 2,925
     - 431
   * - cluster 1
     - 3,810
     - 19
   * - flip-flops on chains 0 to 7
     - 1,059, 1,524, 1,742, 2,269, 2,312, 2,591, 2,748, 2,913
     - 215, 340, 249, 378, 215, 208, 299, 159

The routed nets of the change read 0.19 to 0.25 fF per um at the slow corner in sign-off's extraction, 0.22 fF per um on average, and a drive-1 cell reaches the 1.0 ns slew limit at about 0.15 pF, about 680 um of wire. A two-input NOR or a four-input NOR of drive 1 reaches it at about 0.08 pF and 0.035 pF.

Where metal alone fails
-----------------------

``scripts/eco_hops.py --pairs`` gives these hops on release 1.1's final DEF, at 0.22 fF per um:

.. list-table:: Hops that no wiring on the spares mends
   :header-rows: 1

   * - hop
     - length (um)
     - wire (pF)
     - what fails
   * - quantizer's full-scale gate (``sg13g2_nor4_1``) to cluster 3's AND-OR
     - 355
     - 0.078
     - the gate reaches 1.0 ns at about 0.035 pF (160 um); cluster 3 is the nearest spare
   * - the same gate to cluster 5's AND-OR
     - 502
     - 0.110
     - as above
   * - first-beat decode at cluster 7 to slot 0's flag logic at cluster 3, on cluster 7's buffer
     - 755
     - 0.166
     - over 0.15 pF
   * - slot 0's flag (chain 0's flip-flop) to the next spare stage, chain 2's flip-flop
     - 718
     - 0.158
     - over 0.15 pF, besides the flag's own loop to cluster 3
   * - chain 2's flip-flop to the slot select at cluster 6
     - 770
     - 0.169
     - over 0.15 pF
   * - slot 1's flag (chain 1) to chain 3's flip-flop
     - 783
     - 0.172
     - over 0.15 pF

The detection could instead be built from the ten pixel bits. A ten-input function takes at least nine merges of two inputs, and cluster 5, the only cluster within 500 um of most of those registers, offers six (one each from its NAND and NOR, two each from its AND-OR and multiplexer). Clusters 2 and 3 lie about 570 and 680 um from the registers and 800 and 860 um from cluster 5. Both roads to the detection therefore need a new cell, and the change became an all-layer ECO on the same database. Two more new cells bridge the first two failing hops of the flags. The third, fourth and fifth failing hops were avoided by the mapping below, which crosses the band through cluster 0.

For the next base release, the spares should stand in the middle rows of the band, where the pixel pipeline and the descriptor unit lie, rather than alternately on its south and north edges, which adds about 415 um to every hop between neighbours; no two clusters should be more than 500 um apart along the band (12 instead of 8 at this length); each cluster should hold one drive-2 gate (``sg13g2_a21o_2`` or ``sg13g2_buf_2``) for hops over 600 um; and a cluster should stand within 150 um of each quantizer pair and of the stage-2 pixel registers, where function changes of the front end start.

Mapping
-------

The mapping is ``flow/tde_top/eco_function.tcl``. The ECO script finds each spare by its cluster and cell, each spare flip-flop by its chain, and the nets and pins of release 1.1's database by name, and it places each new cell at the nearest run of decap and fill cells that holds it.

.. list-table:: Parts of the change, and the cells that take them
   :header-rows: 1

   * - part
     - gates
     - flip-flops
     - cells
   * - full-scale detection, both pixels of the beat
     - 1
     - 
     - new ``sg13g2_a21o_2`` at the quantizers (x = 975 um), on their two full-scale gates and a copy of pixel bit 11
   * - "not beat 0" from stage 2's beat number
     - 3, and 2 buffers to slot 0's flag
     - 
     - cluster 7: NOR, inverter, NAND; cluster 7's buffer and a new ``sg13g2_buf_2`` (x = 1,214 um) to cluster 3
   * - slot 0's flag
     - 2
     - 1
     - cluster 3: AND-OR, multiplexer; chain 0's flip-flop
   * - slot 1's flag
     - 2
     - 1
     - cluster 7: AND-OR, multiplexer; chain 1's flip-flop
   * - slot 0's flag across the band, one stage
     - 2 buffers
     - 1
     - a new ``sg13g2_buf_2`` (x = 1,418 um), cluster 0's buffer; chain 3's flip-flop
   * - slot 1's flag across the band, two stages
     - 2 inverters
     - 2
     - chain 2's flip-flop, cluster 0's two inverters, chain 4's flip-flop
   * - slot select, registered
     - 1
     - 1
     - cluster 6's multiplexer; chain 6's flip-flop
   * - word 0 bit 35
     - 1
     - 
     - cluster 4's AND-OR, on the word-0 decode, the selected flag and the old bit
   * - version bits 57:56
     - 4
     - 
     - cluster 6: NOR and inverter (bit 56), inverter and NAND (bit 57), on the word-0 decode
   * - ID bits 1:0
     - 1, and a tie
     - 
     - cluster 0's AND-OR adds the ID address to bit 1; bit 0's term of the ID address goes to cluster 0's tie-low cell

In all, 18 spare gates (clusters 0: 4, 3: 2, 4: 1, 6: 5, 7: 6) and the flip-flops of chains 0, 1, 2, 3, 4 and 6 are used, and 38 gates (all of clusters 1, 2 and 5) and the flip-flops of chains 5 and 7 are left. The used flip-flops keep their scan connections and stay on their chains at their places (``make check-spare-chains``). The registers of the RTL patch are exactly these: the two slot flags in ``tde_pix_in`` (chains 0 and 1), and in ``tde_desc`` the middle stage of slot 1 (chain 2), the near stages of both slots (chains 3 and 4) and the selected flag (chain 6). Four existing drivers give their nets to the change and drive a net of their own into it: the AND of the TAG address and TAG bit 1 in the ID read logic, and the old word data of bits 35, 56 and 57.

Routed hops
-----------

``scripts/eco_hops.py --changes`` on the ECO's layout and sign-off's extraction at the slow corner: every net whose pins the ECO changed, its driver, its loads, the distance to its farthest load and its wire capacitance. No net driven by a drive-1 cell carries more than 0.112 pF; the heavier ones are driven by the new drive-2 cells or by existing buffers (the stage-2 slot copy, ``sg13g2_buf_4``, and a copy of the word-0 decode, ``sg13g2_buf_2``, which now also reaches clusters 6 and 4). Sign-off's electrical check passes in every mode and corner.

::

    net                          driver                             loads farthest um  wire pF
    _00937_                      spare_0_5/X sg13g2_a21o_1              1          85    0.023
    _01544_                      _13079_/Y sg13g2_inv_1                 4         367    0.069
    _02248_                      spare_4_5/X sg13g2_a21o_1              2         302    0.067
    _02549_                      spare_6_0/Y sg13g2_nand2_1             2         352    0.069
    _02725_                      spare_6_2/Y sg13g2_inv_1               2         330    0.063
    _07794_                      _19329_/Y sg13g2_nor4_1                2          41    0.008
    _07833_                      _19368_/Y sg13g2_nor4_1                2          42    0.011
    _08102_                      _19637_/X sg13g2_or4_1                 3         210    0.042
    _08109_                      _19644_/Y sg13g2_nand2b_1              3         140    0.040
    eco_beat5_n                  spare_7_2/Y sg13g2_inv_1               1           4    0.001
    eco_first_column_rows        spare_7_1/Y sg13g2_nor2_1              1           2    0.001
    eco_flag0_east               spare_0_4/X sg13g2_buf_1               1         416    0.088
    eco_flag0_fold               spare_3_5/X sg13g2_a21o_1              1           3    0.001
    eco_flag0_next               spare_3_6/X sg13g2_mux2_1              1         208    0.021
    eco_flag0_relay              eco_flag0_buffer/X sg13g2_buf_2        1         583    0.139
    eco_flag1_east               spare_0_3/Y sg13g2_inv_1               1         423    0.086
    eco_flag1_east_n             spare_0_2/Y sg13g2_inv_1               1          10    0.002
    eco_flag1_fold               spare_7_5/X sg13g2_a21o_1              1           3    0.002
    eco_flag1_next               spare_7_6/X sg13g2_mux2_1              1         219    0.041
    eco_flag_selected            spare_6_6/X sg13g2_mux2_1              1         443    0.086
    eco_later_beat               spare_7_0/Y sg13g2_nand2_1             2          14    0.006
    eco_later_beat_south         spare_7_4/X sg13g2_buf_1               1         381    0.056
    eco_later_beat_west          eco_later_beat_buffer/X sg13g2_buf_2     1         374    0.048
    eco_saturated                eco_saturated_gate/X sg13g2_a21o_2     2         560    0.140
    eco_tag_bit1                 remap30390/X sg13g2_and2_1             1          76    0.017
    eco_word35_old               _13783_/Y sg13g2_nand3_1               1         274    0.061
    eco_word56_n                 spare_6_1/Y sg13g2_nor2_1              1           2    0.001
    eco_word56_old               _14260_/Y sg13g2_inv_1                 1         327    0.068
    eco_word57_old               _14084_/Y sg13g2_nand2_2               1         367    0.071
    eco_word57_old_n             spare_6_3/Y sg13g2_inv_1               1           9    0.003
    net27192                     load_slew27200/X sg13g2_buf_2          7         463    0.088
    net27216                     load_slew27224/X sg13g2_buf_4          7         994    0.358
    net27926                     load_slew27934/X sg13g2_buf_2          5         708    0.286
    net29969                     remap31706/Y sg13g2_inv_4              6         100    0.038
    spare_flop_0_0__q            spare_flop_0_0/Q sg13g2_sdfrbpq_1      4         374    0.095
    spare_flop_1_0__q            spare_flop_1_0/Q sg13g2_sdfrbpq_1      4         310    0.112
    spare_flop_2_0__q            spare_flop_2_0/Q sg13g2_sdfrbpq_1      2         258    0.070
    spare_flop_3_0__q            spare_flop_3_0/Q sg13g2_sdfrbpq_1      2         372    0.071
    spare_flop_4_0__q            spare_flop_4_0/Q sg13g2_sdfrbpq_1      2         167    0.026
    spare_flop_6_0__q            spare_flop_6_0/Q sg13g2_sdfrbpq_1      2         315    0.047
    spare_tie_0_net              spare_tie_0/L_LO sg13g2_tielo          8         121    0.043
    spare_tie_3_net              spare_tie_3/L_LO sg13g2_tielo          7           7    0.001
    spare_tie_4_net              spare_tie_4/L_LO sg13g2_tielo         10          12    0.005
    spare_tie_6_net              spare_tie_6/L_LO sg13g2_tielo          4           7    0.003
    spare_tie_7_net              spare_tie_7/L_LO sg13g2_tielo          1           7    0.002
    u_desc.slot                  u_desc.slot$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1     5         402    0.092
    u_pix_in.s2_beat[5]          u_pix_in.s2_beat[5]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1     5          73    0.025


Layers, nets and cells
----------------------

The ECO adds 3 cells and removes 5 decap and fill cells (two ``sg13g2_decap_8``, two ``sg13g2_decap_4`` and one ``sg13g2_fill_1``) to make room for them, and three fill cells close the rest of those rooms after routing. No other cell moved or changed its cell. Sign-off's frozen figures are 3 cells added, 6 removed, 0 resized and 0 moved; the comparison of the two DEFs' components above finds 5 removed, and the sixth was not traced. The ECO script took the wires off the 47 nets whose pins changed, and the router also rerouted neighbouring nets: the wiring of 190 nets differs from release 1.1's (21 nets added and 6 removed among them, sign-off's figure nets_rerouted is 190), none of them a clock net. The top's `clk` insertion (3.753 ns) and skew (0.526 ns) and the shift slot separation (8.154 ns) are those of release 1.1. The changed wires are on Metal1 to Metal5 and their vias. On TopMetal1 and TopVia1 two neighbouring nets changed (a wire of `prdata[7]` and a via of one signal net, near x = 1,970 to 2,001 um), so TopMetal1 is not in the frozen table; TopMetal2 and TopVia2 are, and are unchanged. The metal fill of Metal1 to Metal5 was laid again; TopMetal1's and TopMetal2's was kept.

Sign-off of the change
----------------------

``signoff run signoff/tde_top_eco.toml --record`` on the ECO's layout gives **SIGNOFF PASS** with 32 checks passed in all four modes at the slow, typical and fast corners: equivalence of the final netlist with the resynthesized patched RTL and with the patched RTL (no point left unproved in equiv; rtl rests 64 of 9,262 compare points of the Sobel units on random cycles, as in release 1.1), the frozen table (placement, pins, pin order, outline, clock tree, TopMetal2 and TopVia2 unchanged), the bench, gate simulation, coverage and mutants on the patched copy, the five faults of the new logic, DRC with density, LVS and the levels check. The run before it stopped at LVS because the partition's sign-off in the working build area was older than its rebuilt GDS; the partition's full run (SIGNOFF PASS, 30 checks) was made again first.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  faults       5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS tde_top_eco: 32 passed; not applicable: rebuilt, record

The record check was not applicable because the run wrote the configuration's figures to runs/signoff.csv for the first time.

.. list-table:: The top of release 1.1 (R17) and with the change (R18)
   :header-rows: 1

   * - figure
     - release 1.1 (R17)
     - with the change (R18)
   * - setup, worst over modes, slow corner
     - +0.590 ns
     - +0.414 ns, capture mode, `paddr` to `prdata[1]`, which now passes the AND-OR of ID bit 1 (+0.590 ns in functional mode)
   * - hold, worst over modes, fast corner
     - +0.052 ns
     - +0.052 ns
   * - slews, capacitance, fanout
     - met
     - met
   * - `clk` insertion and skew, slow corner
     - 3.754 / 0.526 ns
     - 3.753 / 0.526 ns
   * - least shift slot separation
     - 8.154 ns
     - 8.154 ns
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
   * - cells of the top, with spares
     - 18,260
     - 18,263
   * - cell area (sign-off)
     - 321,619 um2
     - 321,651 um2

Own checks on the ECO's layout in the working build area, from the targets of ``make signoff``: ``make scan-shift`` with the staggered clocks through all 40 chains (13,536 bits compared, no mismatch, each top spare flip-flop captured its data input once) and ``make scan-shift-spare-bad``; ``make check-spare-chains-bad``; the four-state reset check on the final netlists and on the patched RTL; ``make checks`` (clocks, hold buffers, channels, IR per level and flat, via names, fill spacing of the merged top); the memory BIST fault bench on the patched RTL; ``make power-runs``; ``make handoff-files`` with ``make check-handoff-sdc check-model-top``; ``make cell-counts``. All passed. ``make flat-timing`` on sign-off's parasitics of both levels gives setup +0.460 ns and hold +0.052 ns between registers and +1.514 / +0.230 ns across the boundary, as in R17. Its first attempt stopped, as it should, because it ran before the sign-off run had written the report that ties the parasitics to the layout. ``make drc-extra-top``, the kit's extra DRC rules on the ECO's GDS with the partitions as black boxes, passed (3 of 3 items, 78 minutes).

Not done
--------

- The release run of release 1.2 (one ``make signoff`` from a clean checkout) has not been made.
- TopMetal1 was an aim, not met: two neighbouring nets changed there. Holding them would take the held nets out of the router's reach as special wiring, which was not tried.
- The rebuild of release 1.0 from 98621bc and of release 1.1 from f1c95b2 was not repeated for this work; the last rebuilds are R14's of release 1.0 and R17 itself.
- The setup margin of the top falls from +0.590 to +0.414 ns, on the APB read of ID bit 1 in capture mode, where the port budget leaves 4.1 ns; between registers the flat margin is unchanged (+0.460 ns).
