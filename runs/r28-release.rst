R28 release runs of release 1.3 with the clock report on the sign-off's extraction
==================================================================================

``signoff run --release`` ran on both configurations in run R27's build folder, at the same commit 58cb162,
one after the other at 8 threads, straight after R27. The layouts are R27's, which equal R24's. A release
allows no open item and leaves out the kit's extra DRC rules above 10,000 cells, which R27 ran and passed.
The clone stands beside the locked folder, so the lock was compared in both runs.

Commands::

    signoff run signoff/neman_pu.toml -D build=build -j 8 --release --out build/neman_pu/base/release
    signoff run signoff/neman_pu_eco.toml -D build=build -j 8 --release --out build/neman_pu/eco/release

Base, 12 minutes (704 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 490 s
            note: not a full proof: 96 of 17409 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 510 s
    PASS  drc          3 of 3 items passed, 592 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 106 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

ECO, 11 minutes (632 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 154 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 460 s
            note: not a full proof: 116 of 17445 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 463 s
    PASS  drc          3 of 3 items passed, 529 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

Both revisions pass the release bars at commit 58cb162. The sign-off's figures equal R27's and the sign-off
record's: power 67.406 and 67.619 mW against the goal of 75.0 mW, 44,960 placed cells in the base against
45,000, setup +0.190 and +0.215 ns, hold +0.077 and +0.077 ns, 240 cells added, 6 removed, none resized or
moved. The sign-off does not measure insertion delay or skew; the clock reports of R27 do.

Not run here: the kit's extra DRC rules (run and passed in R27), the kit's density rules, which the chip
runs with its TopMetal2 in place, and the own checks (run and passed in R27).
