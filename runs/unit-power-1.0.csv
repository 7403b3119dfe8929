# Written by scripts/unit_power_compare.py from the tables of scripts/unit_power.py for run release-27b670c (commit 27b670c).
# run: release-27b670c
# commit: 27b670c
level,workload,unit,cells,mw
vdb_partition,virus,fill and tap cells,46453,0.000000
vdb_partition,virus,port registers,934,0.281812
vdb_partition,virus,intake FIFO,3791,0.298278
vdb_partition,virus,write-back FIFO,405,0.078473
vdb_partition,virus,pending table,7409,1.077204
vdb_partition,virus,insert engine,605,0.385470
vdb_partition,virus,valid store,4290,1.453209
vdb_partition,virus,way memories,237,0.349729
vdb_partition,virus,lookup pipeline,618,0.381977
vdb_partition,virus,stash,3801,0.433197
vdb_partition,virus,reset tree,11,0.005702
vdb_partition,virus,clock tree,366,1.617298
vdb_partition,virus,"SRAM macros, pins",4,0.066412
vdb_partition,virus,"macros, fixed estimate",,7.200000
vdb_partition,virus,total (sign-off report),,13.628761
vdb_partition,sustained,fill and tap cells,46453,0.000000
vdb_partition,sustained,port registers,934,0.444257
vdb_partition,sustained,intake FIFO,3791,0.762678
vdb_partition,sustained,write-back FIFO,405,0.066347
vdb_partition,sustained,pending table,7409,0.895024
vdb_partition,sustained,insert engine,605,0.224836
vdb_partition,sustained,valid store,4290,1.344745
vdb_partition,sustained,way memories,237,0.013493
vdb_partition,sustained,lookup pipeline,618,0.472494
vdb_partition,sustained,stash,3801,0.320037
vdb_partition,sustained,reset tree,11,0.005702
vdb_partition,sustained,clock tree,366,1.657098
vdb_partition,sustained,"SRAM macros, pins",4,0.096324
vdb_partition,sustained,"macros, fixed estimate",,7.200000
vdb_partition,sustained,total (sign-off report),,13.503034
vdb_top,virus,fill and tap cells,203332,0.000000
vdb_top,virus,AXI4-Lite slave,951,0.209856
vdb_top,virus,egress FIFOs,2371,0.389188
vdb_top,virus,counters,1616,0.523199
vdb_top,virus,ingress and hash,2574,0.331363
vdb_top,virus,spine stages,2512,1.379082
vdb_top,virus,reset tree,39,0.012923
vdb_top,virus,dispatch queues,10169,0.714396
vdb_top,virus,reorder unit,5938,1.475291
vdb_top,virus,mirror,8029,0.123951
vdb_top,virus,write-back queues,2178,0.123676
vdb_top,virus,retire,778,0.173004
vdb_top,virus,response buffers,5888,0.290801
vdb_top,virus,dispatch credits and room check,78,0.031132
vdb_top,virus,port registers,556,0.053878
vdb_top,virus,clock tree,1004,3.038847
vdb_top,virus,buffers to partition pins,654,0.049466
vdb_top,virus,"register files, pins",4,0.007210
vdb_top,virus,"macros, fixed estimate",,3.600000
vdb_top,virus,"partitions, from their own runs",,54.515045
vdb_top,virus,total (sign-off report),,67.042307
vdb_top,sustained,fill and tap cells,203332,0.000000
vdb_top,sustained,AXI4-Lite slave,951,0.082049
vdb_top,sustained,egress FIFOs,2371,0.795668
vdb_top,sustained,counters,1616,0.507380
vdb_top,sustained,ingress and hash,2574,1.381857
vdb_top,sustained,spine stages,2512,1.910016
vdb_top,sustained,reset tree,39,0.012923
vdb_top,sustained,dispatch queues,10169,3.717164
vdb_top,sustained,reorder unit,5938,2.346691
vdb_top,sustained,mirror,8029,0.509607
vdb_top,sustained,write-back queues,2178,0.299283
vdb_top,sustained,retire,778,0.141261
vdb_top,sustained,response buffers,5888,0.808211
vdb_top,sustained,dispatch credits and room check,78,0.051876
vdb_top,sustained,port registers,556,0.172425
vdb_top,sustained,clock tree,1004,3.482862
vdb_top,sustained,buffers to partition pins,654,0.272168
vdb_top,sustained,"register files, pins",4,0.035989
vdb_top,sustained,"macros, fixed estimate",,3.600000
vdb_top,sustained,"partitions, from their own runs",,54.515045
vdb_top,sustained,total (sign-off report),,74.642476
