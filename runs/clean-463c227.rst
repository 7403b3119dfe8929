Clean sign-off of commit 463c227
================================

One ``make signoff`` in a fresh clone of commit 463c227, with an empty build folder and the specification's limits beside the checkout, rebuilt both levels from the RTL, ran the whole sign-off of the partition and then of the top, the bench with its probes, the project's own checks on the final layouts, and wrote the hand-off views. It compared its figures with runs/signoff.csv, which run trial-e3bafe4 (the same flow and RTL at commit e3bafe4, a whole ``make signoff --record``) had written. The commits between the two changed only the bench (a step for mutant 13) and documents.

Sign-off
--------

::

   SIGNOFF PASS vdb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  record       22 of 22 items passed (each level)
   PASS  mutants      partition 28 of 30 (18 of 20 control), top 28 of 30 (18 of 20 control)
   PASS  drc          no marker beyond the stock classes at either level

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold slack, worst corner
     - +100.2 / +11.2 ps
     - +18.2 / +8.7 ps
   * - placed instances
     - 22,467
     - 45,335
   * - clock latency at SS (mean), skew
     - 197.6 ps, 26.9 ps
     - 554.7 ps, 34.7 ps
   * - power on the virus run
     - 13.22 mW
     - 64.11 mW, of which 56.48 mW in macros and partitions
   * - static IR drop on the virus run
     - 0.47%
     - 1.12%
   * - utilization
     - 52.7%
     - 54.7%

Own checks
----------

::

   pass setup func slow: WNS 7.6 ps          pass hold func slow: WNS 25.9 ps
   pass setup func fast: WNS 205.1 ps        pass hold func fast: WNS 8.6 ps
   pass skew clk func slow: 59.9 ps over 42523 registers (limit 100 ps)
   pass skew clk func fast: 61.6 ps over 42523 registers (limit 100 ps)
   pass utilization vdb_partition: 52.7% (10157.6 of 19287.6 um2; held to 54 +- 2 points)
   pass channel u_partition0 u_partition1: 7.344 um (limit 12 um)
   pass slvt block: 2.6% (3545 of 135203 cells; limit 25%)
   pass VDD: 0.590% at 1.25x against the partition share of 1.00%
   pass VDD: 1.397% at 1.25x against the top share of 2.00%
   SCAN PASS 17 chains, longest 436, 2180 cycles
   SCAN PASS 98 chains, longest 447, 2235 cycles
   XPROP PASS vdb_top, 841 core cycles after the reset, 300 edges in, 300 dense edges out, 48 vertices out

The bench passed all twelve runs with the probes. The clock-path slew check found no SDC that limits the slew on clock paths, so it measured nothing. The maps of the drop at 1.25 times the virus power are runs/images/ir_partition_vdd_clean.png and runs/images/ir_top_vdd_clean.png.

Pictures
--------

``make unit-pictures`` (scripts/unit_picture.py) drew the final layouts of this run: the placement of each level with its cells colored by RTL unit, and its routed clock nets colored by tree level. Synthesis leaves most gates without an RTL name, so each of those takes the unit of most of its neighbours, and the unit colors are estimates in that sense.

.. image:: images/placement_partition.png
   :width: 700

.. image:: images/clock_partition.png
   :width: 700

.. image:: images/placement_top.png
   :width: 700

.. image:: images/clock_top.png
   :width: 700

Power on the sustained run
--------------------------

The sustained run's power was taken beside the virus run on the same layouts, each with its own output folder (partition-power-sustained-463c227 and top-power-sustained-463c227), with the commands of the run record Power of the sustained run beside the virus.

.. list-table::
   :header-rows: 1

   * - level
     - virus
     - sustained
   * - partition, power and drop
     - 13.22 mW, 0.47%
     - 13.50 mW, 0.44%
   * - top, power and drop on VDD
     - 64.11 mW, 1.12%
     - 73.00 mW, 1.34%

At 1.25 times, the sustained run gives the top 1.68% against its 2.0% share, and the block 2.27% with the partition's 0.59% from the virus run, against 3%.

Not run or not checked
----------------------

- Antenna rules: the kit has none.
- The DRC deck ran on a sample of windows at each level, as sign-off draws them.
- Gate-level and mutant runs of the sign-off command do not build the probes.
