Partition routed and signed off
===============================

The partition went from placement through the clock tree, routing and fill to GDS and its views in about 1.5 minutes, and the sign-off command then ran on it. The first sign-off (``partition-tl``, then ``partition-logic`` and ``partition-decks``, each with ``--only``) passed every check of the timing, layout, logic and decks groups. One target was missed that the command does not judge: utilization read 55.1% against the specification's 54%.

::

   figures: core_area_um2=18667.8 core_width_um=177.282 placed_cells=24867 utilisation_pct=55.06

The floorplan sized the core for 54% including the 4.32 um strip that is kept free for the extra straps beside the notch. That strip has no rows, so sign-off's core leaves it out, and the cells were packed into 455 um2 less than planned. The outline now adds the strip beyond the width that the utilization formula gives, so the die grew from 183.76 to 188.08 um.

The whole run (``signoff run signoff/vdb_partition.toml -j 6``, 12.5 minutes) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - partition-tl
     - vdb_partition
   * - placed instances
     - 24,867
     - 25,131
   * - utilization
     - 55.1%
     - 54.0%
   * - setup slack at SS
     - +86.0 ps
     - +98.5 ps
   * - hold slack at FF
     - +7.7 ps
     - +8.2 ps
   * - clock latency, skew
     - 239 ps, 20 ps
     - 233 ps, 24 ps
   * - clock-pin slew at TT
     - 33 ps
     - 38 ps
   * - power on the virus run (estimate)
     - 13.48 mW
     - 13.25 mW
   * - IR drop (estimate)
     - 0.42%
     - 0.50%

The whole run failed two checks. ``record`` had no row yet in ``runs/signoff.csv``, which a run with ``--record`` writes. ``mutants`` caught 25 of 30 mutants of the partition, one short of the bar:

::

   FAIL  mutants      1 of 2 items passed, 746 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are listed in the function checks record; each gets a better test in the bench. The clock insertion delay is 233 ps at SS and 163 ps at TT in run vdb_partition against the plan's "near 150 ps". The tree depth is set by the gated branches behind the ICGx1 clock gates. It meets skew and slew, and the top tree takes the partition's latency from its Liberty view, so we left it.
