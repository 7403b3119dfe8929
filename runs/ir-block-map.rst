Whole-block IR map
==================

Until now each level's IR map was checked against that level's own share of the budget. This record adds the two levels together into one map of the block, in which every partition copy carries the top's drop at its own supply pins. It also covers the IR report that chip integration takes from the hand-off folder. No tool was run. The scripts read the sign-off runs of commit 463c227 (clean-463c227, partition-power-sustained-463c227, top-power-sustained-463c227), whose folders were given to make as follows:

::

   make ir-block-pictures ir-report ir-block-selftest \
     IR_PARTITION_VIRUS_RUN=build/signoff/vdb_partition \
     IR_PARTITION_SUSTAINED_RUN=build/signoff/partition-power-sustained-463c227 \
     IR_TOP_VIRUS_RUN=build/signoff/vdb_top \
     IR_TOP_SUSTAINED_RUN=build/signoff/top-power-sustained-463c227

Each level is taken at the larger of its two loads, and both were the sustained runs: 13.50 mW against 13.22 mW in the partition and 73.00 mW against 64.11 mW at the top. All figures are at 1.25 times that load, in % of 0.70 V, and all are estimates because the SRAMs count at 1.8 mW and 0.9 mW a macro.

The figures in the next section come from run record-41e777c (commit 41e777c, the new virus, the same layouts), which ``make signoff`` now makes with the same targets. The maps at the end of this record are now those of run record-c89325c, release 1.1's RTL and layouts, with 1.348% on VDD and 1.426% on VSS at 1.25 times (each level at its sustained run, the higher one at both levels there). The sections after it give the first analysis on the runs of commit 463c227.

On the runs of record-41e777c
-----------------------------

The partition is taken at its virus run (13.63 mW, 0.504% on VDD), which is now higher than its sustained run (13.50 mW), and the top at its sustained run (74.64 mW, against 67.04 mW on the virus). Both top runs charge each copy 13.63 mW. Figures are at 1.25 times, in % of 0.70 V, and are estimates.

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - of it, top at the pins
     - VSS
     - of it, top at the pins
   * - ``u_partition0``
     - 1.567%
     - 0.937%
     - 1.604%
     - 1.013%
   * - ``u_partition1``, beside the notch
     - 1.024%
     - 0.394%
     - 0.957%
     - 0.366%
   * - ``u_partition2``
     - 1.142%
     - 0.512%
     - 1.047%
     - 0.456%
   * - ``u_partition3``, beside the notch
     - 1.142%
     - 0.512%
     - 1.182%
     - 0.591%
   * - top's own cells
     - 1.679%
     -
     - 1.456%
     -

The partition's own part is 0.630% on VDD and 0.591% on VSS in every copy. The block's worst node is 1.679% on VDD, at the register file clock buffer at (171.9, 247.1) in the hub, and 1.604% on VSS, at a lookup register of ``u_partition0``. No spot is above 2.5% on either rail, for the reasons given below. The bump currents closed on P/V within 0.002% (106.63 mA on each rail of the sustained run). The copies beside the notch are again not the worst: ``u_partition0`` beside the hub is, with 2.6 to 2.7 mA of current passing through its pins.

Drop at a copy's pins
---------------------

The top run's voltage file has one node for each copy, drawn on M1 at the centroid of the copy's 360 pin shapes, for example (318.816, 220.407) for ``u_partition0``. The pins are M6 shapes, and in the current file each of them is a leaf with only its via to the M7 strap above. The run therefore joins the 360 pins in that one node and draws the copy's current there. On the virus run the vias of ``u_partition2`` carry 18.90 mA, which is the copy's 13.22 mW at 0.7 V. For ``u_partition0`` they carry 21.17 mA on the virus run and 24.16 mA on the sustained one, so 1.1 mA and 2.6 mA enter at some pins and leave at others on their way to the hub. The joined node thus stands for all the pins together and is no bound on the worst of them.

We take the larger of two figures for the top's drop at the pins: the joined node's drop, and the worst of the top's own cells within one strap pitch (10.368 um) of the copy's outline. A cell hangs below the straps that feed it, so the second figure is conservative, and it was the larger for every copy. The top's sustained run charges each copy with the 13.22 mW of the partition's virus run, so this drop is also scaled by 13.50 / 13.22 = 1.021. Sign-off counts the partition's activity in ``u_partition1`` alone and charges all four copies with it, so the copies can differ only through the top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - of it, top at the pins
     - VSS
     - of it, top at the pins
   * - ``u_partition0``
     - 1.503%
     - 0.952%
     - 1.564%
     - 1.031%
   * - ``u_partition1``
     - 0.948%
     - 0.396%
     - 0.902%
     - 0.369%
   * - ``u_partition2``
     - 1.069%
     - 0.518%
     - 0.995%
     - 0.462%
   * - ``u_partition3``
     - 1.069%
     - 0.518%
     - 1.134%
     - 0.601%
   * - top's own cells
     - 1.676%
     -
     - 1.454%
     -

The partition's own part is 0.552% on VDD and 0.533% on VSS in every copy, at a lookup register at (118.6, 36.5) and a clock buffer at (118.7, 40.5) in the partition's frame. The block's worst node is the register file clock buffer at (171.9, 247.1) on VDD, in the hub, and ``clkbuf_leaf_61_clk`` of ``u_partition0`` at (346.8, 207.6) on VSS. On the virus runs the copies reach 0.95% to 1.35% on VDD and the top's own cells 1.40%.

The copies beside the notch are not the worst ones:

.. list-table::
   :header-rows: 1

   * - copy
     - joined node, VDD / VSS
     - worst top cell near the edge, VDD / VSS
     - pin current (mA), drawn 18.89
     - bumps over it, VDD / VSS current (mA)
   * - ``u_partition0``
     - 0.330% / 0.262%
     - 0.932% / 1.010%
     - 24.16
     - 3 + 3, 18.46 / 19.74
   * - ``u_partition1``, beside the notch
     - 0.273% / 0.226%
     - 0.388% / 0.361%
     - 19.35
     - 3 + 3, 15.27 / 16.55
   * - ``u_partition2``
     - 0.206% / 0.136%
     - 0.507% / 0.452%
     - 19.33
     - 4 + 4, 18.77 / 18.58
   * - ``u_partition3``, beside the notch
     - 0.211% / 0.144%
     - 0.507% / 0.588%
     - 19.53
     - 4 + 4, 19.08 / 19.16

These are the sustained runs, with the drops at 1.25 times and the currents at the run's load. ``u_partition1`` sits above the notch. Its six bumps deliver less than the copy draws, because the bump column at x = 425 um, in the channel at its west edge, feeds it as well. Its joined node is 0.27%, between those of the south row and ``u_partition0``. ``u_partition3`` ends at the notch, where the bump array stops, yet its figures match ``u_partition2`` to within 0.01 points on VDD. On VSS its edge is 0.14 points worse, at a clock buffer of the spine just north of it. The one copy that stands out is ``u_partition0``, beside the hub. Its bumps deliver the most current in the block (up to 7.36 mA on the VSS bump at (375, 225)), part of its pin current passes through it towards the hub, and two large clock buffers of the spine sit within a strap pitch of its south edge.

Bumps
-----

The current of a source point is the current on the grid edges that leave the 2 um square that sign-off holds at the supply around it. Edges inside a square carry under 0.2 nA. Summed over all bumps, the currents closed on P/V for both top runs and both rails, to within 0.0004% against a tolerance of 0.1%. Under sustained load, a bump over a copy delivers 3.8 to 7.4 mA, and a bump of the spine east of x = 425 um delivers 0.5 to 1.0 mA. The 8 sites over the notch belong to the PHY and are not sources.

Hot spots
---------

No spot is above 2.5% on either rail, so no cause was traced. The worst node is 1.676% on VDD and 1.564% on VSS. Even if every pin of every copy sat at the top's worst node of either run and every copy at the partition's worst of either run, the block would reach 2.27% on VDD, the sum that the specification gives, and 2.01% on VSS. The top's worst VDD node is 52 um from the nearest VDD bump and belongs to a pair of register file clock buffers, which makes it the place to watch as the load grows.

.. image:: images/ir_block_VDD.png
   :width: 700

.. image:: images/ir_block_VSS.png
   :width: 700

``make ir-block-pictures`` writes both pictures, which are generated files. The pictures here are those of run record-41e777c. ``make ir-report`` writes the same maps into the hand-off folder, together with vdb_top_ir.rst and its tables of levels, copies, bumps and worst spots. ``make ir-block-selftest`` passed. A partition copy with one 5 um square of VDD at 0.675 V failed at 5.40% and showed the square in all four copies, mirrored in the FS copies. A top run without ``u_partition3``'s node and with one unreadable current, one with ten times the current under one VDD stripe (3.6% over P/V) and an empty run folder each failed the map and the report, and the report left no file behind.

Not analysed
------------

The maps are static and take every bump as an ideal source, at the typical corner only. Dynamic drop, the package, electromigration and a copy that works harder than ``u_partition1`` are not covered. The top run replaces the grid between a copy's pins by one node, so its drop at the hub, where current from ``u_partition0`` joins it, may be low by an amount that these runs cannot show.
