Second review cases
===================

A second reading of the plan gave four cases (S1 to S4 in the design review). Each got a bench run or a timing check on the design as it stood at commit f1df928, and two of them changed the design.

Overflow that stops the block (S1)
----------------------------------

The new bench run ``overflow_retry`` builds 15 overflow entries in partition 2 at a kick limit of 1 while its table still has free rows, then offers an edge with a new source and a known destination in that partition. On the RTL of commit f1df928 every seed stopped at that edge:

.. code-block:: text

   BENCH FAIL at 22739.786 ns: cycle 24166: edge 107, accepted in cycle 4165, has not retired after
   20000 cycles (edge of a new and a known key with one entry free, 15 overflow entries in partition 2)

The reference model showed the same at random keys: 880 keys of one partition at a kick limit of 1 left 18 entries in overflow, two more than the pending table holds.

The partition now retries overflow entries while a lookup waits for a pending entry (commit 75954aa). A retry first ran whenever the head waited, which also caught the one cycle in which a hitting lookup still holds its reservation. In a directed partition test 39 back-to-back hits then took 159 cycles with 19 retry kicks, and 83 cycles with none once a retry waited for that reservation to resolve. With that rule the edge of the case retires 40 cycles after it is offered, with 3 retry kicks, and with all 16 entries in overflow a known key retires after 32 cycles. ``OVERFLOWS`` keeps counting only the overflows of write-back chains. The bench's older ``overflow`` run still shows the stops that remain, with keys that share one bucket set, which no retry can place.

Partition and top after the change
----------------------------------

Synthesis grew from 19,148 to 19,783 cells, and the outline, sized from the synthesized area, grew from 188.082 to 189.648 um. Two trial runs of the partition and one of the top, in a build folder of their own, gave the figures below, from the flow's own final reports.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - placed instances
     - utilization
   * - partition before the change (vdb_partition)
     - +98.5
     - +8.2
     - 25,131
     - 54.0%
   * - partition trial, retry RTL
     - +56.5
     - +2.9 (fast view -2.4)
     - 25,965
     - 52.5%
   * - partition trial, with routed repair
     - +56.5
     - +11.7
     - 27,025
     - 52.8%
   * - top trial, skew constraint
     - +8.0
     - +11.2
     - 51,878
     -
   * - partition, whole sign-off (clean-f27be97)
     - +67.2
     - +11.5
     - 27,021
     - 54.1%
   * - top, whole sign-off (clean-f27be97)
     - +13.4
     - +10.8
     - 51,878
     -
   * - flat across the hierarchy (clean-f27be97)
     - +9.1
     - +1.9
     -
     -

Hold in the partition fell from the 10 ps margin held at global route to 2.9 ps after detailed routing. The partition flow now ends with the router's repair of the routed layout on extracted parasitics with 8 ps of hold in hand (commit cb027cd), as the top's flow already did. It cost 1,060 hold buffers.

The top's worst setup path in its trial runs from ``u_axil_slave.base_id[0]`` to ``u_retire.next_id[0]``, across the two clocks, with 68 ps of uncertainty. It carries 18 hold buffers that the repair after the clock tree put in, while the routed layout has 158 ps of hold slack on it at FF. The path still meets setup, so we left it. One ``make signoff`` from a clean checkout of commit f27be97 then gave SIGNOFF PASS at both levels, and the project's own checks passed on its layouts (run clean-f27be97). The flat skew rose from 61.6 to 89.1 ps at SS, with the top's tree later by about 35 ps at the partition pins, and flat hold is down to +1.9 ps at SS. Both pass and are listed as open in the README.

Port skew between the clocks (S3)
---------------------------------

Flat timing of the layout of the first full pass with the 40 ps skew added as uncertainty between ``clk`` and ``axil_clk`` (48 ps hold, 68 ps setup) read:

.. code-block:: text

   FAIL hold func fast: WNS -2.8 ps, TNS -3.5 ps
     u_axil_slave.s_axil_rdata[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  379.2  376.4   -2.8 (VIOLATED)
     u_axil_slave.s_axil_rdata[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  379.1  378.4   -0.7 (VIOLATED)
   pass hold func slow: WNS 5.2 ps, TNS 0.0 ps

The constraints now carry that uncertainty (commit d28ed88), and the flow repairs hold to it.

Load of the partitions in the top's IR run (S2)
-----------------------------------------------

The top's IR run of the first full pass (run vdb_top) already loaded every partition copy. Its VDD script gives each of ``u_partition0`` to ``u_partition3`` 13.246 mW, the partition's own virus power, and its report's total of 64.1 mW holds 56.6 mW of macros, four partitions and four register files. Nothing changed.

Random order (S4)
-----------------

The new bench run ``sustained_random`` measures the rate on 10,000 edges in which no endpoint matches the other or either endpoint of the previous edge, after the sustained run's fill. It read 100.000% on the RTL of commit f1df928 and on the retry RTL, over seeds 1 to 5, and a copy of the bench that read the queue counts saw at most 6 of the 8 entries of a dispatch queue in use. The run fails under 99.9%, and a copy of the bench with response buffers of 4 entries read 73.9% and failed. The design was left as it was.

Not checked
-----------

The retries were tested at a kick limit of 1 only, and never ended in the stash or at their check cycle, because the stash stays full and rows never empty. A write-back that arrives during a retry and retries in several partitions at once occur only by chance in the runs. The retries are not proven to end.
