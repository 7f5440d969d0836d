Garrya-TDE integration notes
============================

These notes are for the chip integrator who places `tde_top` in the wafer-inspection ASIC. The behaviour at the ports and registers is given in the Garrya-TDE interface document, and the floorplan and budgets in the Garrya-TDE plan.

Hand-off views
--------------

`make` builds every view from a clean checkout. The views of each level lie under `build/flow/LEVEL/` after the flow has run.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - `6_final.gds`, the partition's GDS merged into the top's
   * - abstract
     - `tde_glcm.lef` for the partition, and the top's abstract
   * - timing
     - `tde_glcm_slow.lib`, `tde_glcm_typ.lib`, `tde_glcm_fast.lib`, each written in a session with one corner loaded
   * - netlist
     - `6_final.v`
   * - parasitics
     - `6_final.spef`
   * - constraints
     - `constraints/tde_top.MODE.sdc` for the modes func, shift, capture and bist

Clocks and resets
-----------------

The core clock `clk` (120 MHz) and the test clock `tclk` (20 MHz, coherent with `clk` and a sixth of it) enter at the northeast corner. The design's clock insertion from `clk` to any register or memory clock pin stays under 5.1 ns, to match the sensor-interface block that shares the clock. `pclk` (50 MHz) is asynchronous to `clk`, and enters on the north edge with the APB pins.

`rst_n` and `presetn` may be asserted at any time, together or alone, and are released through synchronizers inside the design. Each must be held low for at least four cycles of its own clock. After `rst_n` is released, the engine clears its co-occurrence banks for 512 cycles and copies its configuration before `ref_ready` rises. Software can poll STATUS.READY.

Data ports
----------

Every top-level output is driven by a register. The port budgets are 4.2 ns each way for the test pixel port on the west edge, 3.3 ns for the reference port on the south edge, 3.8 ns for the descriptor port on the east edge and 9 ns for APB on the north edge, from the mean clock arrival at the port registers. Inputs are timed with an `sg13g2_buf_4` driver and outputs with a 30 fF load.

The host loads the reference patch (512 words) before or while it streams the test patch (2,048 beats), and reads one descriptor of 49 words per pair. It divides the moments by the count of each matrix to form means, variances and the correlation. A stalled descriptor sink stops the engine without loss, so the host may hold `desc_ready` low for as long as it needs.

Test
----

In functional use `test_mode`, `scan_en` and `scan_in` are tied low and `tclk` may stop. For scan, `test_mode` and `scan_en` are held high and `tclk` runs at 20 MHz while `clk` runs at 120 MHz. The design then shifts its five groups (its own logic and each partition) in consecutive slots 8.333 ns apart, so that the tester's supply current is spread. There are 40 chains: `scan_in[7:0]` and `scan_out[7:0]` for the top's own group, and bits 8+8p to 15+8p for partition p. Their lengths lie within 5% of each other. For capture, `scan_en` falls while `test_mode` stays high, and every group captures on the same edge.

The memory BIST of all 19 memories is started over APB (CMD.BIST_START) and its result read from STATUS, BIST_FAIL and the signature registers. A run discards the pair in progress and the loaded reference, so the host must reload both after it.

Power
-----

Supply enters at six taps per rail on TopMetal2, three on the north edge and three on the south. TopMetal2 carries power only, and the design's signals route up to TopMetal1. The static drop at 1.25 times the heaviest functional workload's power is held to 2% of the supply per rail, of which the top takes 1.0% and each partition 0.6% at 1.0 times that power.
