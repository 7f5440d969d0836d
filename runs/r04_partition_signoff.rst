R4: first full sign-off run of the partition
============================================

The partition was rebuilt from the RTL of commit e01b9c1 (synthesis 16,262 cells) to GDS in 78 s with 8 threads, and the sign-off command ran every check on it. The run took about 28 minutes, 26 of them in DRC.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 920 x 1,416 um, 1,275,605 um2
   * - utilization after global placement, final
     - 52.2%, 53.0%
   * - cell area
     - 321,710 um2 (19,638 cells)
   * - setup slack, all modes and corners
     - +0.437 ns
   * - hold slack, all modes and corners
     - +0.056 ns
   * - detailed route violations, antenna violations
     - 0, 0

Passed: lock, design, size, equiv, rtl, crossings, placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, lvs and drc. The rtl check rests 112 of 8,316 compare points, in the lanes' energy products, on 20,000 random cycles. DRC ran without the kit's density rules.

Failed:

* bench, coverage, mutants, gatesim, power and ir: the bench that tests the partition where it stands could not be built, because the configuration named only the partition's own memory. The top's two memory kinds were added to the partition's configuration.
* structure: twelve constant outputs, the feature bits above the widest value of each half word, which the RTL ties to zero. They are now listed with that reason.
* record: no row yet in runs/signoff.csv.
