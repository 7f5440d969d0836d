R6: first full sign-off run of the top
======================================

The top was rebuilt from commit bda5bca (flow and constraints, RTL of e01b9c1) (14,321 cells from synthesis, 19,223 after layout) and routed to GDS in 101 s with 8 threads. The sign-off command then ran every check. The run was stopped after 66 minutes, while DRC was still in the kit's extra rules, which run on one core each; DRC gave no result.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, equiv, placement, antenna, grid, bench, coverage, gatesim, parasitics, macros, electrical, power, corners, constrained, clocks, exceptions, sdc, routing, ir, rtl
     - passed
   * - slack
     - 89 of 90: setup in capture mode at the slow corner -0.252 ns, `paddr[6]` to `u_apb_regs.prdata[14]`, 2 of 8,654 endpoints, TNS -0.45 ns
   * - structure
     - 18 unread inputs: `paddr[1:0]` and `pwdata[31:16]`, which no register holds
   * - crossings
     - 96 unlisted: the partition's tied feature bits, which have no arc in its timing view and so read as asynchronous
   * - mutants
     - 25 of 30 (bar 26), listed as open
   * - lvs
     - the partition had no clean run on its GDS at that time
   * - drc
     - not finished

Excerpt::

   FAIL  slack        89 of 90 items passed, 220 s
           fail setup/capture/slow_1p08V_125C: -0.25191 ns (at least 0), paddr[6] to u_apb_regs.prdata[14]$_DFFE_PP0P_/D; 2 of 8654 endpoints miss, by 0.4545 ns in all
   PASS  ir           2 of 2 items passed, 420 s
   ERROR lvs          12 of 13 items passed, 1091 s
           error inside/tde_glcm: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The unread inputs and the tied bits are now listed with their reasons in the configuration. The partition has since passed (R5). The capture miss is on the APB pins, which in capture mode run at 120 MHz through the APB clock mux with a 4.2 ns input budget, down the middle channel to the register block in the band; sign-off's extraction reads the path 0.22 ns slower than the flow's estimate. It goes to a scripted ECO stage on the routed database. The top's DRC now runs the kit's main rules without the extra rules, as a release does for a design of over 10,000 cells.
