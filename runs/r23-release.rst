R23 release runs in run R22's build, cut off
============================================

``signoff run --release`` ran on the base in run R22's build folder at commit 44a57b9, at 8 threads,
beside the locked folder, and gave **SIGNOFF PASS** in 20 minutes, the lock compared. Its rtl check left
96 of the base's 17,409 compare points to random cycles (R22: 575 on the same netlist). The kit's extra
DRC rules are not run at a release of over 10,000 cells; R22 ran and passed them.

The ECO's release run was in progress when the machine was shut down. It left no result, and the build
folder was lost with the machine, so the base's release output survives only as the figures above. Both
release runs were made again, on a new clean build at the release commit (runs R24 and R25).
