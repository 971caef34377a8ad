run,commit,SEEDS,stage reached,cells,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,die (um)
R01,636544f,6 / 8 / 10,synthesis,37359 / 40709 / 45641,,,,,,
R02,1a0e8ed,8,placement,40709,+0.360,0,not run,"34 edges, none in channels (manual run)",not run,1187.04 x 1901.34
R03,636544f,6,placement,37359,+0.557,0,not run,not run,not run,1157.28 x 1852.20
R04,08fa32f,6,"GDS, SIGNOFF PASS",37437,+0.265,0,+0.097 (fast),"0 in channels, 1 gcell in logic","0 (router and KLayout main rules)",1158.72 x 1855.98
R05,7708c66,6,"GDS, SIGNOFF PASS, layout identical to R04",37437,+0.265,0,+0.097 (fast),"0 in channels, 1 gcell in logic","0 (router and KLayout main rules)",1158.72 x 1855.98
