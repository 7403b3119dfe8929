Whole-block IR solved flat
==========================

Sign-off judges the IR drop of each level on its own, and the whole-block map (run record Whole-block IR map) adds the two levels at each copy's pins. This record gives the first static analysis of the whole block solved flat, with each copy's own grid, cells and activity, as the specification's section Whole-block analysis describes it. Its figures come from run flat-094cd49: ``make flat-ir flat-ir-selftest`` at commit 094cd49 on the layouts of run record-a3bb3ab, which are release 1.2's byte for byte. Run release-48bdc0f, the ``make signoff`` of release 1.3, wrote the same tables and maps again, byte for byte. Every figure is at 1.25 times the load, in % of 0.70 V, and every figure is an estimate, because the SRAMs count at 1.8 mW and 0.9 mW a macro.

What was run
------------

``make flat-ir`` flattens the two routed DEFs into one (505,004 instances, 4 x 66,857 from the copies), checks it against the top's DEF and the partition's abstract, simulates the bench's virus and sustained runs on the routed netlists of the whole block, takes each instance's power in the timer at the typical corner, and solves each rail on three loads: the virus run, the sustained run and an envelope in which every instance draws the higher of its two powers. The whole analysis took 3.5 minutes, and each solve about 5 seconds (1.16 million resistors). Its 138 checks passed, and every self-test failed on its bad input as it should:

.. list-table::
   :header-rows: 1

   * - bad input
     - failed on
   * - ``u_partition1`` flattened as FS
     - cells in place 0 of 66,857, pins and landing vias 0 of 360
   * - 25 cells of ``u_partition2`` left out, or the supply pins of ``u_partition3``
     - the cell count, or pins 0 of 360
   * - the top's M6 to M7 vias over ``u_partition3`` removed
     - the solver's check that the grid is in one piece, with ``u_partition3``'s cells unconnected
   * - the VSS M1 rails of ``u_partition2`` removed
     - the same check on VSS, with ``u_partition2``'s cells unconnected
   * - the power table without ``u_partition2``
     - 20,561 cells without power
   * - a voltage file without a copy, one source current ten times too high, a node at 3.125%, a missing or unreadable file, a log without its connectivity line, a copy listed at twice its power, a macro missing from the flat DEF
     - the check made for each
   * - an activity file without a copy, with an unparsed line, or without a net; a netlist run without its pass line or its window
     - the power step's check made for each

Power of each copy
------------------

.. list-table::
   :header-rows: 1

   * - part
     - virus (mW)
     - sustained (mW)
     - envelope (mW)
   * - ``u_partition0``
     - 13.177
     - 13.152
     - 14.809
   * - ``u_partition1``
     - 13.180
     - 13.165
     - 14.827
   * - ``u_partition2``
     - 13.179
     - 13.177
     - 14.838
   * - ``u_partition3``
     - 13.174
     - 13.156
     - 14.810
   * - top's own cells
     - 12.143
     - 18.857
     - 19.473
   * - block
     - 64.854
     - 71.507
     - 78.757

The copies differ by 0.05% on the virus and 0.2% on the sustained run. On the virus every partition runs the same chains, and ``u_partition1`` makes 554 kicks in the window against 535 or 536 in the others, so its registers and logic draw the most. On the sustained run the order follows each copy's toggle count (``u_partition2`` the most, ``u_partition0`` the least), since the stream's keys do not spread evenly over the partitions. The block's totals are within 0.3% of sign-off's (64.72 and 71.28 mW in run release-6160e3a). The copies on the sustained run are 1.5% below the partition's own sign-off run (13.36 mW), most of it in logic (1.12 against 1.33 mW). A trial with every register starting at 0 in place of an unknown value raised them by 0.6% only, so the rest of the gap is not explained. It lowers the sustained figures by about 0.03 points.

Results
-------

.. list-table::
   :header-rows: 1

   * - region
     - virus VDD
     - virus VSS
     - sustained VDD
     - sustained VSS
     - envelope VDD
     - envelope VSS
   * - hub
     - 1.686
     - 1.537
     - 1.925
     - 1.672
     - 1.963
     - 1.691
   * - spine
     - 0.721
     - 0.763
     - 0.912
     - 0.961
     - 0.931
     - 0.978
   * - ``u_partition0``
     - 1.973
     - 1.873
     - 1.912
     - 1.784
     - 2.035
     - 1.921
   * - ``u_partition1``, beside the notch
     - 2.196
     - 1.889
     - 2.088
     - 1.773
     - 2.232
     - 1.913
   * - ``u_partition2``
     - 1.102
     - 1.131
     - 1.061
     - 1.060
     - 1.142
     - 1.139
   * - ``u_partition3``, beside the notch
     - 1.149
     - 1.122
     - 1.106
     - 1.051
     - 1.165
     - 1.129
   * - notch corner, within 20 um
     - 0.195
     - 0.384
     - 0.201
     - 0.382
     - 0.234
     - 0.428
   * - block
     - 2.196
     - 1.889
     - 2.088
     - 1.784
     - 2.232
     - 1.921

The block's worst node is 2.232% on VDD and 1.921% on VSS on the envelope, against the 3% limit, and no 5 um square is above 2.5% on any load, so no hot spot needed tracing and no fix was made. The worst node of every copy is its ``sram_clock_2_buffer`` (BUFx12f) at (118.746, 105.570) in the partition's frame, at the partition's edge opposite its ports. In the north row that edge is the die's north edge, at (543.8, 272.7) in ``u_partition1`` and (346.8, 272.7) in ``u_partition0``, 48 um beyond the last row of bumps at y = 225. In the south row the same edge is the die's south edge, 21 um from the bumps at y = 25, so the south copies read about half as much. The hub's worst node is a register file clock buffer at (175.6, 265.4), again beside the north edge. The notch's corner is quiet, since the bump sites at (375, 75), (375, 125) and (425, 125) stand beside it.

The maps use one scale from 0 to 3% for every load:

.. figure:: images/flat_ir_envelope_VDD.png
   :width: 100%

   Envelope, VDD: worst 2.232% at (543.8, 272.7) um, ``u_partition1/sram_clock_2_buffer``.

.. figure:: images/flat_ir_envelope_VSS.png
   :width: 100%

   Envelope, VSS: worst 1.921% at (346.8, 273.0) um, ``u_partition0/sram_clock_2_buffer``.

The maps of the virus and the sustained run are runs/images/flat_ir_virus_VDD.png, flat_ir_virus_VSS.png, flat_ir_sustained_VDD.png and flat_ir_sustained_VSS.png.

Against release 1.2's map
-------------------------

The whole-block map of release 1.2 (run release-6160e3a, sustained runs at both levels) reads lower everywhere except in the south copies:

.. list-table::
   :header-rows: 1

   * - region
     - release 1.2 map, VDD
     - flat sustained, VDD
     - release 1.2 map, VSS
     - flat sustained, VSS
   * - ``u_partition0``
     - 1.318
     - 1.912
     - 1.426
     - 1.784
   * - ``u_partition1``
     - 0.830
     - 2.088
     - 0.849
     - 1.773
   * - ``u_partition2``
     - 1.038
     - 1.061
     - 0.941
     - 1.060
   * - ``u_partition3``
     - 0.928
     - 1.106
     - 0.913
     - 1.051
   * - top's own cells (hub)
     - 1.348
     - 1.925
     - 1.359
     - 1.672

Both maps find the same worst cell in every copy, so the difference lies in the top's part. The map took the top's drop at a copy's pins from the joined node of sign-off's top run or from the worst top cell within one strap pitch of the copy's outline, and a north copy's far edge has no top cell beside it, since it is the die's edge. For ``u_partition1`` the map therefore added 0.32% for the top, where the flat run's 2.088% holds about 1.4% to 1.6% beyond the partition's own part of 0.5% to 0.7%. The hub reads higher for a second reason. In sign-off's top run the 360 pins of each copy form one node, so every copy is a plane without resistance, and 2.5 mA of the sustained run flowed into ``u_partition0`` at some pins and out at others on its way to the hub. In the flat run that current has to cross the copy's own M1 to M6 grid, and only 0.1 to 0.16 mA does so (a lower bound, since the solver gives each via's current without its direction). The hub is then fed from its own bumps alone, and its worst node rises from 1.35% to 1.93%.

Macros and stretches
--------------------

Each SRAM and register file is one node of the solver. The current in the vias that land on a macro's supply pins exceeds the macro's own current by at most 0.029 mA (1.1%, an SRAM of ``u_partition0`` on the envelope), and by 0.0001 mA for a register file, so no macro carries a real share of the grid's current. Taken over stretches of 250 cycles (virus) and 1,000 cycles (sustained), the power of a copy is at most 1.7% above its window's mean, and the sustained run's highest stretch reads 2.097% on VDD against the window's 2.088% (``make flat-power-stretches`` and one solve of its stretch 9).

Random-order run
----------------

The review's first finding was that a random-order stream loads the block more than either run, since every edge sends two lookups. The bench's random-order run prints no power window, so a study (``make flat-ir-random``, run flat-ececefd on the same layouts) takes the window from 3.0 to 9.0 us, inside its stream of 10,000 edges in 10,000 cycles, which follows a fill of about 1,400 cycles and ends about 200 cycles before the run's last. The full netlist run passed. The block draws 79.23 mW there, the top's own cells 22.56 mW and the copies 14.08 to 14.34 mW, more than on either run and, for the block, slightly more than the envelope's 78.76 mW.

.. list-table::
   :header-rows: 1

   * - region
     - random-order VDD
     - random-order VSS
     - envelope VDD
     - envelope VSS
   * - hub
     - 1.981
     - 1.706
     - 1.963
     - 1.691
   * - spine
     - 1.033
     - 1.101
     - 0.931
     - 0.978
   * - ``u_partition0``
     - 1.949
     - 1.814
     - 2.035
     - 1.921
   * - ``u_partition1``
     - 2.125
     - 1.799
     - 2.232
     - 1.913
   * - block
     - 2.125
     - 1.814
     - 2.232
     - 1.921

The hub and the spine read up to 0.12 points above the envelope, because the random-order stream keeps the dispatch queues, the spine stages and the response paths busier than either run. The copies read below it, since the envelope takes every instance of a copy at its own higher run. The block's figure therefore stands on the envelope. The fill phases, in which every key is new, were not taken.

Cross-checks
------------

The source currents close on the load over 0.70 V within 0.0011% on every rail and load. On the partition alone, fed at its 360 pins as sign-off feeds it, the same session reads 0.62% on VDD at the virus power where sign-off's run reads 0.43%, with the same worst cell, so this solver errs high against sign-off's. OpenROAD's own drop analysis, given the same session script, read 40% of the supply at the virus load at a hold buffer between two register files, on the flat database and on the top's DEF alone, where sign-off's run of the top reads 0.46% for that cell, and it put 143,501 of the top's cells more than 3% down, as if few sources had joined the grid. Sign-off feeds its sources as pins of the net, where this session gives them as a source file, so the difference lies in how that tool takes the file. It was not resolved, and that tool was not used for the figures.

Not covered
-----------

Glitch power, the fill phases, temperature, scan shift and the bumps' own resistance are not in the figure (the design review's rows W1 to W8 give each with its size). The figure leaves 0.77 points of the limit for them.
