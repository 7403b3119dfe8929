Inverted register
=================

The library's flop has only an inverted output, so a register often needs an inverter at that output. Synthesis could save most of these by storing a register's complement, but that is only worth building on if sign-off's register checks follow such a register. This record answers that with two small runs.

Synthesis first
---------------

Both levels were synthesized from the RTL of commit 2ac87e9 once with the rule that keeps every register's polarity and once without it (scratch runs, same script otherwise). The netlists came out with the same number of cells, 19,797 for the partition and 36,660 for the top, and the register record lists every register at its own polarity in both. Under our register policy (registers keep their names and are never joined) synthesis does not use the freedom, so it would save nothing even if sign-off followed it.

Sign-off's checks
-----------------

The partition's final DEF of run record-41e777c was copied into a scratch build folder, and one entry flop of the intake FIFO (``u_intake.g_entry[0].entry[5]``, no reset) was made to store its complement: an inverter between its data net and its D pin and another between its QN pin and the two former loads. The function of the netlist is unchanged. Sign-off ran ``--only equiv,rtl`` on the copy before and after the edit.

.. list-table::
   :header-rows: 1

   * - netlist
     - equiv
     - rtl
   * - as routed
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - one flop inverted
     - fail, 5 of 6 items
     - fail, 5 of 6 items

Both checks failed their register item and nothing else::

   equiv registers: 2 of 7396 registers' next states differ from the synthesised netlist:
     u_intake.g_entry[0].entry[5], u_intake.head_data[5]
   rtl registers: 2 of 7396 registers' next states differ from the RTL:
     u_intake.g_entry[0].entry[5], u_intake.head_data[5]

Both checks pair registers by name and start each pair from equal values, so a register stored as its complement shows as a difference in its own next state and in that of the register that reads it. Neither check fell back to random cycles.

Result
------

Sign-off's equivalence and register checks do not follow an inverted register, and synthesis under our policy would not make one. Release 1.1 therefore chooses polarity in the RTL: where an inverter at a flop's output can go, the register itself is written to hold the complement, under its own name. The netlist then matches the RTL register by register, and the scan swap and the scan description need no change.

Not checked: the edited DEF was not routed again, and no other check ran on it. Both checks compare with ``scan_en`` at 0, so the shift path through the edited flop, whose scan data the output inverter also turns over, was not judged either.
