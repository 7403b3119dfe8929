Retry start ECO
===============

Release 1.1 held one listed miss: a write-back written into the FIFO in a retry's first cycle waited 2 *L* + 4 cycles against the 2 *L* + 3 of retry rule 5 (see Retry rules). Rule 1 was amended first, and the RTL change is one more term in the insert engine's retry start (``!writeback_arriving``, the FIFO's push register). The layouts of release 1.1 were already routed and signed off, so release 1.2 makes the change as a functional ECO on them: the changed logic is placed and routed into the signed-off partition with every other cell held, and the top keeps its own netlist, placement and wiring.

The start
---------

The start is the routed layouts of release 1.1 as run release-c0cf6a0 made them, and no netlist or database is committed. ``make eco-start`` builds them again from the clone's own history: it exports commit c0cf6a0 with ``git archive`` into build/start/source, runs that commit's own ``make partition top`` there with a build folder of its own, and compares the two final DEFs with the SHA-256 of run release-c0cf6a0 (flow/eco/start.sha256). A clone without that commit in its history stops with a message. On this machine the start took 4 minutes, and both DEFs were equal byte for byte::

   build/partition/vdb_partition_final.def: OK
   build/top/vdb_top_final.def: OK

The ECO stage
-------------

The new RTL is synthesized as before. Its netlist has plain flops and no scan, while the routed layout has scan flops in 17 chains, repair buffers and a clock tree. flow/common/scan_netlist.py therefore first gives each register of the new netlist the cell of the routed register of the same name, with ``SE`` on ``scan_en`` and ``SI`` on whatever feeds that register's ``SI`` in the layout, and drives ``scan_out`` from the chains' ends. The two netlists then differ only in logic. The ECO stage (``make partition-eco``, script in tools/) loads release 1.1's final database, holds every placed cell but the fill, and lets the router's netlist update compare the signals at every register, macro and output pin with those of the new netlist. Where a signal differs, it brings in the gates of the new netlist that it needs and keeps every cell that still serves. It then places the new cells, routes the changed nets incrementally, routes them in detail, and refills the rows.

For the retry start the update compared the signals at 30,419 register, macro and output pins, proved 1,014 nets of the two netlists equal, and found that one gate had to change and 6 nets had other pins (its log lines are quoted in tools/README.rst). The OR3 gate ``_16692_``, whose output leads to the retry start, is replaced by an OR5 gate placed at (127.332, 14.580) um, which also takes the write-back in the input register (``wb_valid_q`` through an existing inverter) and the FIFO's head-valid flag. Detailed routing of the 6 nets left no violation after its second pass. The whole ECO stage, with the final report, GDS and views, takes about a minute after the start.

.. list-table::
   :header-rows: 1

   * - figure of the ``frozen`` check
     - partition
   * - cells_added
     - 1
   * - cells_removed
     - 1 (``_16692_``, listed under ``except`` with its reason)
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 6

The partition's sign-off configuration has a ``[frozen]`` section against the start's final DEF that keeps placement, pins, pin order, outline and clock tree, with the one removed gate listed under ``except``. ``equiv`` compares the patched layout with the synthesized new RTL and ``rtl`` with the RTL itself, and both pass. The partition's LEF view is unchanged byte for byte, and its timing views differ in the last digit of a few arcs.

The top
-------

The top's netlist, placement and wiring stay as released. Its synthesized netlist and stage databases are copied from the start, and only the GDS is merged again, with the partition's new layout. The make rule checks that the top's final DEF equals the start's. A ``[frozen]`` section at the top is refused by sign-off when the start is the final layout itself (``frozen.start is the final layout itself``), so the top has none, and the DEF comparison stands in for it.

Spare cells
-----------

Release 1.1 has no spare cells, so this ECO changes base layers: one cell goes and one comes. A metal-only form of the same change would have needed one spare two-input OR gate (OR2x2) within reach of the OR3 gate at about (127, 15) um, in the insert engine's control logic near the port edge. The OR3 gate's output net (``_08610_``, one load) would be cut and taken through the spare gate, with the inverted ``wb_valid_q`` (net ``_08552_``, already driven by an inverter beside it) on its second input. A spare field that covers changes like this one would hold a few NAND2, NOR2, OR2, AND2, INV and AO21 cells, and a flop or two, every 20 to 30 um across the partition, tied off until used. None was added in this release.

Figures against release 1.1
---------------------------

The whole run record-a3bb3ab (``make signoff`` with ``--record`` on the ECO's layouts, commit a3bb3ab) passed at both levels, and every figure of run release-c0cf6a0 held. The moves are those of the one gate.

.. list-table::
   :header-rows: 1

   * - figure
     - release-c0cf6a0
     - record-a3bb3ab
   * - partition setup / hold, worst corner
     - +70.5 / +9.3 ps
     - +70.5 / +9.3 ps
   * - top setup / hold, worst corner
     - +23.2 / +8.9 ps
     - +23.2 / +8.9 ps
   * - flat setup at SS, flat hold at SS and FF
     - +14.9, +13.4 and +9.2 ps
     - +14.9, +13.4 and +9.2 ps
   * - flat skew at SS and FF
     - 55.2 and 55.3 ps over 42,603 registers
     - 55.2 and 55.3 ps over 42,603 registers
   * - partition cell area, wire length
     - 4,356.93 um2, 233,116 um
     - 4,356.96 um2, 233,130 um
   * - partition power, virus / sustained
     - 13.169 / 13.363 mW
     - 13.169 / 13.363 mW
   * - partition IR, virus / sustained
     - 0.465% / 0.434%
     - 0.465% / 0.434%
   * - whole block IR at 1.25 times, VDD / VSS
     - 1.348% / 1.426%
     - 1.348% / 1.426%
   * - mutants caught (control draw), each level
     - 27 of 30 (18 of 20)
     - 27 of 30 (18 of 20)
   * - longest scan chain, sustained runs
     - 449, 100.000%
     - 449, 100.000%
   * - block timing model hold requirement on ``s_axil_wdata`` at SS, TC, FF
     - 18.1, 8.0, 0.8 ps
     - 18.1, 8.0, 0.8 ps
   * - placed instances, partition and top
     - 20,557 and 38,070
     - 20,557 and 38,070
   * - sign-off's ``all_levels_cells``
     - 99,928
     - 100,000

Run release-6160e3a, the ``make signoff`` of release 1.2 from a fresh clone, rebuilt the start, the ECO and both final DEFs byte for byte as in run record-a3bb3ab, with the same figures. The last row counts the cells of the synthesized netlists, and the new synthesis of the partition has 18 more cells (17,738 against 17,720) although the layout gained none. The partition's virus power rose by 0.1 uW. The timing models of the block changed in the last digits of some arcs and kept their worst slacks (13.4, 162.5 and 235.8 ps of setup, -18.1, -8.0 and -0.8 ps of hold at SS, TC and FF).

Not run or not checked
----------------------

- The ECO's gate was not placed by hand or checked against a second placement. The router placed it, and sign-off's ``placement``, ``routing``, ``drc`` and ``lvs`` checks judged the result.
- The ECO stage was run on this one change only. A change that needs a new register would also change the clock tree and a scan chain, which the ``[frozen]`` section would then have to list.
- The start is rebuilt by the release commit's own make, so it depends on the tools giving the same bytes as in run release-c0cf6a0. That held on this machine, and the start build stops if it does not.
