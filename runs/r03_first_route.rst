R3: first routing of both levels
================================

The flow was extended through the clock tree, routing, antenna repair, fill and the GDS merge, and both levels were taken to GDS at commit 94abb84 with 8 threads (partition netlist from the RTL of 04:49, top from 04:51). The sign-off command then judged slack, electrical rules and clocks on each.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells
     - 22,059
     - 20,575
   * - clock insertion, slow
     - 1.153 ns
     - 3.499 ns
   * - group spread, slow
     - 0.136 ns
     - 0.144 ns (top), 0.136 ns (partitions)
   * - hold cells
     - 234, 0.61% of cell area
     - 323, 1.20%
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup, func, slow
     - +0.444 ns
     - -0.089 ns
   * - sign-off hold, worst corner
     - +0.061 ns
     - -0.948 ns (shift)
   * - sign-off setup, capture, slow
     - +0.444 ns
     - -2.868 ns

The partition passed slack, electrical and clocks in every mode. The top's misses came from the constraints rather than the layout:

* In shift the partition chains' ports counted from the shift clocks, which have no register at the top, while the partitions capture about 3.3 ns later: 32 hold misses on `scan_in`, down to -0.948 ns.
* The flow's constraints cut the APB pins from `clk`, which the capture mode times at 120 MHz through the APB clock mux, so the flow never optimized them: 59 capture setup misses.
* The crossing bounds between `clk` and `pclk` were written from clock to clock, so they also caught `scan_en` and `scan_in` paths into the APB domain, which no repair could close.

The constraints were rewritten so that each crossing bound names its own start and end points, the flow's constraints carry every path that a sign-off mode times, and the shift ports count from the registers that they serve. The one functional miss, `u_desc.word[0]` to `u_desc.skid_data[32]` (-0.089 ns), is weak gates driving 70 to 143 fF across the band, and one repair buffer drove 305 fF against a limit of 300.
