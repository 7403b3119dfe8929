# Written by scripts/release_compare.py from the sign-off reports of run release-27b670c (commit 27b670c).
# run: release-27b670c
# commit: 27b670c
level,workload,figure,value
vdb_partition,virus,cell_area_um2,4448.98494
vdb_partition,virus,placed_cells,22467
vdb_partition,virus,utilisation_pct,52.663724028482065
vdb_partition,virus,setup_slack_ns,0.100214
vdb_partition,virus,hold_slack_ns,0.011223
vdb_partition,virus,power_mw,13.628761180210969
vdb_partition,virus,internal_power_mw,4.180396605201281
vdb_partition,virus,switching_power_mw,2.23825935995519
vdb_partition,virus,leakage_power_mw,0.010105128262120379
vdb_partition,virus,ir_drop_pct,0.5039999999999966
vdb_partition,sustained,power_mw,13.503034361630714
vdb_partition,sustained,internal_power_mw,4.295821009820802
vdb_partition,sustained,switching_power_mw,1.9969893741573703
vdb_partition,sustained,leakage_power_mw,0.010223904780505035
vdb_partition,sustained,ir_drop_pct,0.4412857142857155
vdb_top,virus,cell_area_um2,8365.59576
vdb_top,virus,placed_cells,45335
vdb_top,virus,utilisation_pct,54.688094252779074
vdb_top,virus,setup_slack_ns,0.018181
vdb_top,virus,hold_slack_ns,0.008749
vdb_top,virus,power_mw,67.0423068605701
vdb_top,virus,internal_power_mw,5.849392817343
vdb_top,virus,switching_power_mw,3.026678104291025
vdb_top,virus,leakage_power_mw,0.05119121798443076
vdb_top,virus,ir_drop_pct,1.1614285714285673
vdb_top,sustained,power_mw,74.64247618610658
vdb_top,sustained,internal_power_mw,9.845500266032243
vdb_top,sustained,switching_power_mw,6.631791151331707
vdb_top,sustained,leakage_power_mw,0.05014005337600387
vdb_top,sustained,ir_drop_pct,1.342999999999999
