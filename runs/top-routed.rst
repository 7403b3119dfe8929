Top routed, and the targets across the hierarchy
================================================

The top went from placement through the clock tree, global and detailed routing to GDS on the partition views of commit 0502c4f, in about 5 minutes from the RTL. Placement with ideal clocks first missed by 40 ps (TNS -150.8 ps). The tree and repair at both corners closed it, and each later stage gained slack:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (WNS / TNS)
     - hold SS
     - setup FF
     - hold FF
     - own instances
     - SLVT
   * - placed, ideal clocks
     - -40.4 / -150.8 ps
     - +27.7 ps
     - +220.7 ps
     - +10.5 ps
     - 42,300
     - 4.0%
   * - clock tree
     - +5.4 / 0
     - +14.5 ps
     - +209.5 ps
     - +9.5 ps
     - 46,417
     - 6.0%
   * - global route
     - +22.0 / 0
     - +21.4 ps
     - +198.9 ps
     - +10.5 ps
     - 50,785
     - 5.5%
   * - final, extracted
     - +32.5 / 0
     - +27.2 ps
     - +223.5 ps
     - +10.6 ps
     - 51,152
     - 5.5%

Two causes needed fixes on the way. The router's crosstalk repair, which no limit asks for, added 9,778 buffers at global route and overflowed the spine, so it is turned off before global routing. In shift mode the register port and the ``axil_clk`` chain were timed against ``clk``, which gave a sign-off hold miss of -39.6 ps. Their shift budgets now count from ``axil_clk``. A routed repair closed a last -7.4 ps hold miss at the fast corner on the ``s_edge`` ports. Global routing leaves 131 gcell edges one track over the router's adjusted capacity (its 25% reserve) near the south pin band, with free tracks in every edge, and detailed routing ends with no violation.

Sign-off of the routed top, by groups (``--only timing,layout`` as top-tl, ``--only logic`` as top-logic, lvs in top-decks):

::

   PASS  placement, macros, grid, routing, power, ir, corners, parasitics, slack,
         clocks, electrical, sdc, constrained, exceptions   (antenna N/A)
   PASS  size, structure, equiv, rtl, crossings
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.0373 hold_slack_ns=0.0102 ir_drop_pct=1.232 power_mw=64.11
            macro_power_mw=56.59 clock_skew_ns=0.0287 clock_slew_ps=35.3 placed_cells=51152

The DRC check was stopped after 99 of 348 windows, about 100 minutes short of its end, with markers in classes that stock blocks do not break: M9.W.5 (36, the 16 um bump landing pads against a 2 um M9 width limit), GCUT.AUX.1 (249, at the edges of decap fillers) and router width and area rules on M2 to M5 (186). The top's DRC record gives the fix of the first and the cause of the others.

The project's own targets (``make targets`` on the routed top with sign-off's extracted SPEF and the partition's views, and ``make ir-map-top``) all pass:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - flat setup, func and shift
     - +16.7 ps at SS, +219.9 ps at FF
   * - flat hold, func and shift
     - +26.5 ps at SS, +8.7 ps at FF
   * - clk skew over all 42,319 registers of the block
     - 61.6 ps at SS, 34.2 ps at FF (limit 100 ps)
   * - channels between partitions
     - 8.910 um in both rows (limit 12 um)
   * - SLVT share
     - partition 0.7%, top 5.5%, block 2.3% of 151,676 instances (limit 25%)
   * - partition utilization
     - 54.0%
   * - IR drop at 1.25 times the virus power (estimate)
     - top 1.54% (VDD) and 1.24% (VSS) against its 2.0% share, partition 0.62% against 1.0%, 2.16% together against 3%; no spot above 2.5%

Flat setup is 20 ps tighter than the top's own sign-off figure, because it includes the paths into and out of the partitions with the partitions' real clock arrivals. The worst IR node lies at (152.0, 260.6) um in the hub, beside the clock buffers of the four register files, where the north edge has only half a bump row. The maps are ``runs/images/ir_top_vdd.png`` and ``ir_top_vss.png`` (and the partition's), written by ``scripts/ir_map.py`` from the top-tl and partition-tl runs. No spot needed a fix, so there is no map after one yet. The top's own instance count is 51,152 against the planned 16,000: 13,069 scan flops from the RTL and about 3,900 hold buffers added at global route, as the top's first placement record explains.
