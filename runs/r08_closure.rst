R8: closure at the cause
========================

Both levels were rebuilt with the flow's parasitics fitted to sign-off's extraction, slew limits in every mode's constraints, and fill for the kit's density rules, and signed off again with the outline goals in the limits. The RTL is unchanged since e01b9c1 and synthesis gives the same netlists as in R7.

Parasitics
----------

The flow's final timing of R7 was compared with sign-off's on the same routed databases, endpoint by endpoint (``make correlate``: the worst 50 setup and 50 hold endpoints of each level in the functional mode, with the wire delay, slew and load of each net on their paths). The top's descriptor output was 544 ps optimistic at the slow corner. Two causes were found in the flow's settings:

- The platform's parasitics script gives each via 2 ohm, in the estimates and in the technology of the database that the flow's extraction reads, where the technology LEF and sign-off take 20 ohm. The flow's extraction of R7's top gave 3.4 times less net resistance than sign-off's for the same wires; with the vias at 20 ohm the two agree within 0.5%.
- Sign-off reads its extraction with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and the flow read the nominal file at both.

The flow's estimates now take per-layer values fitted by least squares to sign-off's extraction of R7's routed nets (``scripts/fit_rc.py``, which writes ``flow/set_rc.tcl``), with the LEF's via resistance and the corner scales, and its reports read their extraction scaled as sign-off's. The fill then brought a third difference: the flow's extractor counts the metal fill and sign-off's does not, which read the top's fast hold 47 ps better in the flow, so the flow's reports now extract without it. The flow's extractor still reads 3 to 6% more wire load than sign-off's.

.. list-table:: worst slack, flow minus sign-off, functional mode (ps)
   :header-rows: 1

   * - level and check
     - R7, slow
     - R7, fast
     - R8, slow
     - R8, fast
   * - tde_glcm setup
     - +36
     - -21
     - +3
     - +7
   * - tde_glcm hold
     - -14
     - +18
     - +14
     - +8
   * - tde_top setup
     - +544
     - -29
     - -25
     - -26
   * - tde_top hold
     - -9
     - +11
     - +6
     - +1

The top is compared before its ECO, on sign-off's extraction of the same layout. The per-endpoint tables of R8, as scripts/correlate.py wrote them for ``make correlate``, are in ``r08_correlation/``.

Design rules
------------

Every mode's constraints now limit data slews to 1.0 ns and clock paths to 0.5 ns (Garrya-TDE plan, section Design rules). On R7's layouts 1,193 pins of the top and 38 of the partition were over 1.0 ns at the slow corner, up to 2.0 ns. The flow's repair met the limits everywhere but on the APB outputs, which run about 1,660 um up the middle channel to the north edge with no row to hold a repeater: `prdata[21]` reached 1.01 ns. Double-width wires for those nets were tried at global route and made them worse (up to 1.59 ns), because they left the channel's vertical tracks. The ECO now moves the driver of such an output to the row nearest its pin, at the mouth of the channel, which moved one inverter 200 um north::

   eco: prdata[21]'s driver rebuffer2846 moved from (1838.4, 234.36) to (1901.28, 434.7)
   eco: 31 decap and fill cells cleared around 1 new and resized cells
   eco: 2 nets routed again

A first form of this repair, by repair_design, put a buffer in the channel that was legalized 261 um back into the band and took the pin to 1.13 ns.

Density
-------

The kit's density rules were checked for the first time. R7's partition failed Activ (30.8% against 35%), Metal1 to Metal5 (9.5 to 25.5% against 35%, and the 800 um windows of Metal2 to Metal5) and TopMetal2 (0% against 25%). Decap cells now fill the rows before detailed routing and metal fill of 1 um shapes follows the routing (Garrya-TDE plan, section Density). The partition's density run::

   Activ      Density % = 39.32%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 37.42%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.30%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

TopMetal2 carries the top's straps over the partition. Two ways to give the partition TopMetal2 of its own were tried and both failed at sign-off. The straps drawn into the partition's GDS gave it 50%, but the top's LVS found 360 places where the top's wires touch the partition's inner metal. Fill in the lanes between the straps gave 30%, but broke the kit's largest filler size (TM2Fil.a1, 138 markers), and the lanes are too narrow for the kit's 3 um from a filler to drawn TopMetal2 (TM2Fil.c). The partition's TopMetal2 density stands open in signoff/pending with its figure, and the top is open with it.

Sign-off
--------

Partition, layout of commit b1be6ef, run with the straps drawn into its GDS, whose layout is the same as the release's but for TopMetal2::

   PASS  slack        84 of 84 items passed, 224 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=1.3029e+06 ... power_mw=12.183 period_ns=8.333 setup_slack_ns=0.62633 hold_slack_ns=0.047233
   SIGNOFF PASS tde_glcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top was signed off twice during the closure, both times on layouts that later changed. On the first density layout the electrical check failed on `prdata[21]` at 1.125 ns, the pin that repair_design had made worse. With the ECO's driver move every timing and electrical check passed (slack 90 of 90 items, electrical 37 of 37), but LVS failed on the partition's drawn TopMetal2 straps, as described above, and the run was stopped. The top's sign-off with the final flow is that of the release run R9.

The partition's hold slack is 9 ps less than in R7 (+0.047 against +0.056 ns), at the fast corner into a bank's BIST inputs; the flow's hold repair aims at 0.1 ns, and detailed routing takes about 50 ps of it. Its setup slack rose from +0.437 to +0.626 ns.
