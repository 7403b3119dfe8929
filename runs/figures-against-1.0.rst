.. Written by scripts/release_compare.py from the sign-off reports of run release-c0cf6a0 (commit c0cf6a0) and the figures of run release-27b670c (commit 27b670c) in runs/release-1.0-figures.csv.

Run release-c0cf6a0 against release 1.0
=======================================

These tables set the sign-off figures of run release-c0cf6a0 (commit c0cf6a0) beside those of release 1.0, run release-27b670c (commit 27b670c). The area, placement, utilisation and slack figures and the virus power come from the sign-off run of each level. The sustained power and IR drop come from the power and IR run of the same layout on the sustained workload. Slack is the worst over the corners and modes. A change is the figure now less the figure of release 1.0, and the last column gives it as a share of the release 1.0 figure.

Partition (vdb_partition)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-27b670c)
     - now (release-c0cf6a0)
     - change
     - change (%)
   * - ``cell_area_um2``
     - 4,448.98
     - 4,356.93
     - -92.06
     - -2.07
   * - ``placed_cells``
     - 22,467
     - 20,557
     - -1,910
     - -8.50
   * - ``utilisation_pct``
     - 52.66
     - 52.19
     - -0.48
     - -0.91
   * - ``setup_slack_ns``
     - 0.1002
     - 0.0705
     - -0.0297
     - -29.68
   * - ``hold_slack_ns``
     - 0.0112
     - 0.0093
     - -0.0019
     - -16.88
   * - ``power_mw`` (virus)
     - 13.629
     - 13.169
     - -0.460
     - -3.37
   * - ``internal_power_mw`` (virus)
     - 4.180
     - 3.823
     - -0.357
     - -8.54
   * - ``switching_power_mw`` (virus)
     - 2.238
     - 2.134
     - -0.104
     - -4.64
   * - ``leakage_power_mw`` (virus)
     - 0.01011
     - 0.01154
     - +0.00144
     - +14.24
   * - ``ir_drop_pct`` (virus)
     - 0.504
     - 0.465
     - -0.039
     - -7.82
   * - ``power_mw`` (sustained)
     - 13.503
     - 13.362
     - -0.141
     - -1.04
   * - ``internal_power_mw`` (sustained)
     - 4.296
     - 4.188
     - -0.108
     - -2.52
   * - ``switching_power_mw`` (sustained)
     - 1.997
     - 1.963
     - -0.034
     - -1.70
   * - ``leakage_power_mw`` (sustained)
     - 0.01022
     - 0.01168
     - +0.00145
     - +14.21
   * - ``ir_drop_pct`` (sustained)
     - 0.441
     - 0.434
     - -0.007
     - -1.68

Top (vdb_top)
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-27b670c)
     - now (release-c0cf6a0)
     - change
     - change (%)
   * - ``cell_area_um2``
     - 8,365.60
     - 7,677.62
     - -687.97
     - -8.22
   * - ``placed_cells``
     - 45,335
     - 38,070
     - -7,265
     - -16.03
   * - ``utilisation_pct``
     - 54.69
     - 54.28
     - -0.41
     - -0.75
   * - ``setup_slack_ns``
     - 0.0182
     - 0.0232
     - +0.0051
     - +27.79
   * - ``hold_slack_ns``
     - 0.0087
     - 0.0089
     - +0.0001
     - +1.70
   * - ``power_mw`` (virus)
     - 67.042
     - 64.722
     - -2.321
     - -3.46
   * - ``internal_power_mw`` (virus)
     - 5.849
     - 5.441
     - -0.408
     - -6.98
   * - ``switching_power_mw`` (virus)
     - 3.027
     - 2.956
     - -0.071
     - -2.34
   * - ``leakage_power_mw`` (virus)
     - 0.05119
     - 0.04826
     - -0.00293
     - -5.73
   * - ``ir_drop_pct`` (virus)
     - 1.161
     - 0.998
     - -0.163
     - -14.07
   * - ``power_mw`` (sustained)
     - 74.642
     - 71.281
     - -3.361
     - -4.50
   * - ``internal_power_mw`` (sustained)
     - 9.846
     - 8.872
     - -0.974
     - -9.89
   * - ``switching_power_mw`` (sustained)
     - 6.632
     - 6.086
     - -0.546
     - -8.24
   * - ``leakage_power_mw`` (sustained)
     - 0.05014
     - 0.04758
     - -0.00256
     - -5.11
   * - ``ir_drop_pct`` (sustained)
     - 1.343
     - 1.087
     - -0.256
     - -19.05
