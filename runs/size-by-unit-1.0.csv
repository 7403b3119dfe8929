# Written by scripts/size_by_unit.py from the results of run release-27b670c (commit 27b670c).
# run: release-27b670c
# commit: 27b670c
level,unit,flops,inverters,other_cells,synthesized,placed,hold_buffers,scan_hold_buffers,repair_cells,macros
vdb_partition,port registers,201,59,9,269,269,429,36,4,0
vdb_partition,reset tree,4,3,1,8,8,2,0,0,0
vdb_partition,intake FIFO,1787,171,1516,3474,3468,10,6,312,0
vdb_partition,write-back FIFO,191,53,141,385,384,2,2,19,0
vdb_partition,lookup pipeline,293,116,178,587,582,13,10,20,0
vdb_partition,pending table,2149,897,3817,6863,6832,25,14,551,0
vdb_partition,stash,1573,394,1558,3525,3482,27,26,292,0
vdb_partition,insert engine,174,95,303,572,563,7,3,34,0
vdb_partition,valid store,1024,1097,1956,4077,4063,5,4,222,0
vdb_partition,way memories,0,2,14,16,15,56,0,136,4
vdb_partition,output ports,0,0,17,17,0,0,0,0,0
vdb_partition,all units,7396,2887,9510,19793,19666,576,101,1590,4
vdb_partition,clock tree (added),,,,,366,,,,
vdb_partition,hold buffers (added),,,,,576,,,,
vdb_partition,repair buffers (added),,,,,1567,,,,
vdb_partition,port buffers (added),,,,,239,,,,
vdb_partition,restructured logic (added),,,,,23,,,,
vdb_partition,tie cells (added),,,,,30,,,,
vdb_partition,others (added),,,,,0,,,,
vdb_partition,placed instances,,,,,22467,,,,
vdb_top,reset tree,12,10,2,24,24,7,1,7,0
vdb_top,ingress and hash,461,336,1143,1940,1938,390,7,215,0
vdb_top,dispatch queues,3388,314,5458,9160,9113,74,72,982,0
vdb_top,dispatch credits and room check,20,13,40,73,73,0,0,5,0
vdb_top,spine stages,1015,835,36,1886,1885,362,34,263,0
vdb_top,response buffers,2934,457,2006,5397,5390,77,77,417,0
vdb_top,reorder unit,1308,1053,2536,4897,4873,147,11,608,4
vdb_top,mirror,2048,194,4862,7104,6511,48,47,1470,0
vdb_top,write-back queues,624,223,1174,2021,1998,18,16,162,0
vdb_top,retire,97,87,173,357,357,405,2,16,0
vdb_top,egress FIFOs,656,349,628,1633,1627,559,8,185,0
vdb_top,counters,380,189,923,1492,1438,21,1,153,0
vdb_top,AXI4-Lite slave,126,182,327,635,635,185,3,78,0
vdb_top,partitions,0,0,0,0,0,22,0,592,4
vdb_top,output ports,0,0,33,33,3,7,0,315,0
vdb_top,all units,13069,4242,19341,36652,35865,2322,279,5468,8
vdb_top,clock tree (added),,,,,1004,,,,
vdb_top,hold buffers (added),,,,,2322,,,,
vdb_top,repair buffers (added),,,,,4405,,,,
vdb_top,port buffers (added),,,,,366,,,,
vdb_top,restructured logic (added),,,,,1063,,,,
vdb_top,tie cells (added),,,,,310,,,,
vdb_top,others (added),,,,,0,,,,
vdb_top,placed instances,,,,,45335,,,,
