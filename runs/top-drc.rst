Top DRC: bump pads
==================

The first DRC of the routed top (run top-decks) was stopped after 99 of the 348 windows that sign-off draws, with raw markers in seven rules beyond those that stock blocks break. Only one of them was a fault of the layout.

The bump landing pads were 16 x 16 um squares on M9, and the deck allows M9 no wider than 2 um (M9.W.5, 36 markers). Each pad is now drawn as five 2 um M9 stripes on a 3.5 um pitch over the same footprint, so the 50 um bump pitch and the checkerboard stay. Every stripe lands on its own net's M8 straps through V8 arrays, and sign-off's supply sources sit one on each stripe (130 a net in place of 26).

The other six rules (GCUT.AUX.1 249, M4.W.5 128, M5.W.5 24, M2.A.1 17, V1.M2.EN.2 16, M3.A.1 1) came from the window files themselves. A window holds only the shapes that touch it plus a 0.6 um margin, so a shape reaching into the margin loses its neighbour (at (158.1, 139.7) a decap's gate cut is kept and its gate dropped). Sign-off counts only markers inside their own window, and these were read from the raw window reports. All 400 places checked against the whole layout around them show no fault, and the partition's clean run has the same kinds of margin markers in its raw reports.

.. list-table::
   :header-rows: 1

   * - figure
     - top-tl and top-decks (solid pads)
     - topdrc-drc, topdrc-timing, topdrc-ir (striped pads)
   * - DRC markers beyond the stock rules
     - 471 raw, in 99 of 348 windows
     - 0, in all 348 windows
   * - setup, hold
     - +37.3 ps, +10.2 ps
     - +37.4 ps, +10.2 ps
   * - IR drop on the virus run, VDD and VSS (estimate)
     - 1.23%, 0.99%
     - 1.26%, 1.06%

Sign-off still leaves 311,839 markers in 14 rules that stock blocks break too (V7.M8.AUX.2, V4.M5.AUX.2, M1.S.2, LIG.S.4-5 and others) and does not judge them. LVS was rerun by the whole sign-off that followed.

The whole sign-off of the top followed on this layout (``signoff run signoff/vdb_top.toml -j 8 --record``, 45 minutes), with the partition's whole run of commit 0502c4f as its level below:

::

   PASS  drc          3 of 3 items passed, 2720 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS vdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.0374 hold_slack_ns=0.0102 ir_drop_pct=1.260 power_mw=64.11
            placed_cells=51151 all_levels_cells=113067 bench_edge_rate_pct=100


Clean rebuild
-------------

``make signoff`` in a fresh checkout of commit 06923eb rebuilt both levels from the RTL and ran each whole sign-off in turn:

::

   SIGNOFF PASS vdb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its first attempt failed only the partition's record check, on the two bench figures of the sustained window that the recorded row predated; every other recorded figure was reproduced. On that run's layouts the project's own checks passed: flat timing 12 of 12, skew 8 of 8, layout targets 6 of 6, IR maps at both levels, and the scan shift through 17 and 98 chains. The partition's four-state bench did not compile from the committed file (escaped quotes in its casts) and passed once that was fixed, as did the top's.
