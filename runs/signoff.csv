name,figure,value
vdb_partition,bench_cycles,10000
vdb_partition,bench_edge_rate_pct,100
vdb_partition,bench_fill_edge_rate_pct,54.905
vdb_partition,bench_random_edge_rate_pct,100
vdb_partition,bench_sustained_end_ns,10913.2
vdb_partition,bench_sustained_start_ns,1466.55
vdb_partition,bench_virus_end_ns,5177.85
vdb_partition,bench_virus_start_ns,3766.35
vdb_partition,cell_area_um2,4422.74
vdb_partition,core_area_um2,19287.6
vdb_partition,die_area_um2,20379.6
vdb_partition,excepted_endpoints,0
vdb_partition,exceptions,0
vdb_partition,hold_slack_ns,0.009693
vdb_partition,period_ns,0.941
vdb_partition,power_mw,13.1707
vdb_partition,setup_slack_ns,0.017243
vdb_partition,synth_cells,17738
vdb_partition,timed_endpoints,45834
vdb_partition,wire_length_um,233710
vdb_top,bench_cycles,10000
vdb_top,bench_edge_rate_pct,100
vdb_top,bench_fill_edge_rate_pct,54.905
vdb_top,bench_random_edge_rate_pct,100
vdb_top,bench_sustained_end_ns,10913.2
vdb_top,bench_sustained_start_ns,1466.55
vdb_top,bench_virus_end_ns,5177.85
vdb_top,bench_virus_start_ns,3766.35
vdb_top,cell_area_um2,7827.8
vdb_top,core_area_um2,166914
vdb_top,die_area_um2,170583
vdb_top,excepted_endpoints,0
vdb_top,exceptions,2
vdb_top,hold_slack_ns,0.009105
vdb_top,period_ns,0.941
vdb_top,power_mw,64.7335
vdb_top,setup_slack_ns,0.018543
vdb_top,synth_cells,29159
vdb_top,timed_endpoints,55720
vdb_top,wire_length_um,528350
