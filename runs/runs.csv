run,commit,SEEDS,stage reached,cells,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,die (um)
R01,636544f,6 / 8 / 10,synthesis,37359 / 40709 / 45641,,,,,,
R02,1a0e8ed,8,placement,40709,+0.360,0,not run,"34 edges, none in channels (manual run)",not run,1187.04 x 1901.34
R03,636544f,6,placement,37359,+0.557,0,not run,not run,not run,1157.28 x 1852.20
R04,08fa32f,6,"GDS, SIGNOFF PASS",37437,+0.265,0,+0.097 (fast),"0 in channels, 1 gcell in logic","0 (router and KLayout main rules)",1158.72 x 1855.98
R05,7708c66,6,"GDS, SIGNOFF PASS, layout identical to R04",37437,+0.265,0,+0.097 (fast),"0 in channels, 1 gcell in logic","0 (router and KLayout main rules)",1158.72 x 1855.98
R06,d312340,6,"GDS, SIGNOFF PASS (main rules), repair margins from measured estimate error; ECO SIGNOFF PASS on the same base (main rules)",37437,+0.141,0,+0.116 (fast),"0 in channels, 1 gcell in logic","0 (router and KLayout main rules)",1158.72 x 1855.98
R07 base,e611f3d,6,"GDS with fill, SIGNOFF OPEN (TopMetal2 density only), main and extra rules and density",37437,+0.141,0,+0.116 (fast),"0 in channels, 1 gcell in logic","0 main, 0 extra, 1 density (TM2.c)",1158.72 x 1855.98
R07 ECO,e611f3d,6,"GDS with fill, SIGNOFF OPEN (TopMetal2 density only); own checks failed: 9 new flip-flops off the chains, floorplan check stopped on the routed DEF",37651 (+272 cells in layout),+0.143,0,+0.116 (fast),"0 in channels","0 main, 0 extra, 1 density (TM2.c)",1158.72 x 1855.98
R08 ECO,ce663a2,6,"GDS with fill, SIGNOFF OPEN (TopMetal2 density only), main and extra rules and density; own checks pass",37651 (+270 cells in layout),+0.099,0,+0.091 (fast),"0 in channels","0 main, 0 extra, 1 density (TM2.c)",1158.72 x 1855.98
R09,ce663a2,6,"signoff --release on R07 base and R08 ECO: SIGNOFF FAIL on TopMetal2 density alone, every other check passes",37437 / 37651,+0.141 / +0.099,0,+0.116 / +0.091 (fast),"0 in channels","0 main, 1 density (TM2.c), extra rules not run at a release",1158.72 x 1855.98
R10,45210cc,6,"clean make signoff of both revisions as a plain block, main and extra rules, no density deck: SIGNOFF PASS for both; own checks pass, views for each corner and mode",37437 / 37651 (+270 cells in layout),+0.141 / +0.099,0,+0.116 / +0.091 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R11,d414423,6,"signoff --release on R10's base and ECO: SIGNOFF PASS for both",37437 / 37651,+0.141 / +0.099,0,+0.116 / +0.091 (fast),"0 in channels","0 main, extra rules not run at a release",1158.72 x 1855.98
R12,db279a1,6,"clean make signoff at release 1.1: SIGNOFF PASS for both, own checks pass with the final equivalence proofs; base equal to R10, ECO route differs in a few nets",37437 / 37651 (+270 cells in layout),+0.141 / +0.099,0,+0.116 / +0.092 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R13,83e9457,6,"power and area report of the release 1.1 base from R12's sign-off power, nothing rebuilt: 81.123 mW, 47,793 placed cells",37437,,,,,,1158.72 x 1855.98
R14,a89169e,6,"failure demonstrations of the own checks on a copy of R12's build: every own check seen failing on a bad input",37437,,,,,,1158.72 x 1855.98
R15,6de94ca,6,"closure steps of release 1.2 to GDS with partial sign-off (size, placement, power, slack, clocks, electrical); final step: 67.469 mW, 44,746 placed cells; ECO 284 cells added",37462,+0.158,0,+0.090 (fast),,not run,1158.72 x 1855.98
R16,8abfb5c,6,"clean make signoff: base passed every check but the record, which held release 1.1's figures; stopped in the ECO's sign-off; record renewed from its layouts; ECO repeats byte for byte",37462 / 37802 (+284 cells in layout),+0.158 / +0.003,0,+0.090 / +0.088 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R17,f76ce76,6,"clean make signoff at release 1.2: base SIGNOFF PASS; ECO failed one frozen item (two exceptions for cells resized in place, fixed in 19ab836 and passing --only frozen on R17's layout); every own check passes; layouts equal R16's",37462 / 37802 (+284 cells in layout),+0.158 / +0.003,0,+0.090 / +0.088 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R18,fb09f33,6,"clean make signoff at release 1.2: SIGNOFF PASS for both revisions, every own check passes; layouts equal R16's and R17's",37462 / 37802 (+284 cells in layout),+0.158 / +0.003,0,+0.090 / +0.088 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R19,fb09f33,6,"signoff --release on R18's base and ECO: SIGNOFF PASS for both, lock compared",37462 / 37802,+0.158 / +0.003,0,+0.090 / +0.088 (fast),"0 in channels","0 main, extra rules not run at a release",1158.72 x 1855.98
R20,13d586d,6,"fill in the extraction tried on R18's base (dbFill not extracted, VSS boxes extracted); fill timing check on R18's layouts: ECO fails by 0.087 ns with the fill",37462 / 37802,+0.157 / +0.001 (+0.064 / -0.087 with fill),0,+0.089 / +0.045 (fast),,,1158.72 x 1855.98
R21,7809f24,6,"release 1.3 base (read buffers, reset tree) and ECO at repair margins 0.1 to 0.3 ns, judged by --only checks and the fill check; sign-off record renewed from its build",37462 / 37802 (+240 cells in layout),+0.190 / +0.215 (+0.050 / +0.066 with fill),0,+0.077 / +0.077 (fast),"0 in channels",not run,1158.72 x 1855.98
R22,44a57b9,6,"clean make signoff at release 1.3: SIGNOFF PASS for both revisions, every own check passes including the fill check; layouts equal R21's",37462 / 37802 (+240 cells in layout),+0.190 / +0.215 (+0.050 / +0.066 with fill),0,+0.077 / +0.077 (fast),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R23,44a57b9,6,"signoff --release in R22's build: base SIGNOFF PASS, lock compared; ECO's run cut off by a machine shutdown, no result",37462 / 37802,+0.190 / +0.215,0,+0.077 / +0.077 (fast),,"0 main, extra rules not run at a release",1158.72 x 1855.98
R24,fd8ce04,6,"clean make signoff at release 1.3 on a new machine, fill check at every corner and mode: SIGNOFF PASS for both revisions, every own check passes; sign-off figures equal R22's",37462 / 37802 (+240 cells in layout),+0.190 / +0.215 (+0.050 / +0.066 with fill),0,+0.077 / +0.077 (fast; +0.084 / +0.080 with fill),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R25,fd8ce04,6,"signoff --release on R24's base and ECO: SIGNOFF PASS for both, lock compared",37462 / 37802,+0.190 / +0.215,0,+0.077 / +0.077 (fast),,"0 main, extra rules not run at a release",1158.72 x 1855.98
R26,58cb162,6,"clock report on the sign-off's extraction of each corner, on layouts built at 78357cb (R24's): base insertion 2.420 ns / skew 0.432 ns at slow (2.292 / 0.356 on nominal extraction), ECO 2.428 / 0.440; fails on missing clock parasitics, a cut or missing extraction, constraints without a clk driver",37462 / 37802 (+240 cells in layout),,,,,,1158.72 x 1855.98
R27,58cb162,6,"clean make signoff with the clock report on the sign-off's extraction: SIGNOFF PASS for both revisions, every own check passes; sign-off figures, fill check and pictures equal R24's",37462 / 37802 (+240 cells in layout),+0.190 / +0.215 (+0.050 / +0.066 with fill),0,+0.077 / +0.077 (fast; +0.084 / +0.080 with fill),"0 in channels","0 main, 0 extra",1158.72 x 1855.98
R28,58cb162,6,"signoff --release on R27's base and ECO: SIGNOFF PASS for both, lock compared",37462 / 37802,+0.190 / +0.215,0,+0.077 / +0.077 (fast),,"0 main, extra rules not run at a release",1158.72 x 1855.98
R29,48268ff,6,"bench only, no layout: the density unit's overlap fault (line 200, || to &&) and 11 of the 18 single-term faults of its overlap test pass every run with the cases of 0ce02fe and fail dr17 with the 16 overlapping pairs of 48268ff; make bench and bench-eco pass, lock included",,,,,,,
R30,48268ff,6,"clean make signoff with the 16 overlapping pairs in dr17: SIGNOFF PASS for both revisions, every own check passes; sign-off figures, clock reports, fill check and pictures equal R27's",37462 / 37802 (+240 cells in layout),+0.190 / +0.215 (+0.050 / +0.066 with fill),0,+0.077 / +0.077 (fast; +0.084 / +0.080 with fill),0 in channels,"0 main, 0 extra",1158.72 x 1855.98
R31,48268ff,6,"signoff --release on R30's base and ECO: SIGNOFF PASS for both, lock compared",37462 / 37802,+0.190 / +0.215,0,+0.077 / +0.077 (fast),,"0 main, extra rules not run at a release",1158.72 x 1855.98
