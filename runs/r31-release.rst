R31 release runs of release 1.3 with the overlapping seed windows in the bench
===============================================================================

``signoff run --release`` ran on both configurations in run R30's build folder, at the same commit 48268ff,
one after the other at 8 threads, straight after R30. The layouts are R30's, which equal R27's. A release
allows no open item, runs every bench entry (dr17 with its 16 overlapping pairs among them), and leaves out
the kit's extra DRC rules above 10,000 cells, which R30 ran and passed. The clone stands beside the locked
folder, so the lock was compared in both runs.

Commands::

    signoff run signoff/neman_pu.toml -D build=build -j 8 --release --out build/neman_pu/base/release
    signoff run signoff/neman_pu_eco.toml -D build=build -j 8 --release --out build/neman_pu/eco/release

Base, 10 minutes (``real 9m43s``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 362 s
            note: not a full proof: 96 of 17409 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 394 s
    PASS  drc          3 of 3 items passed, 434 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 116 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

ECO, 10 minutes (``real 10m28s``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 173 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 454 s
            note: not a full proof: 116 of 17445 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 473 s
    PASS  drc          3 of 3 items passed, 508 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

Both revisions pass the release bars at commit 48268ff, with no check failing in either. The sign-off's
figures equal R30's and the sign-off record's: power 67.406 and 67.619 mW against the goal of 75.0 mW,
44,960 placed cells in the base against 45,000, setup +0.190 and +0.215 ns, hold +0.077 and +0.077 ns, 240
cells added, 6 removed, none resized or moved. The mutant survivors that the base's run lists (an
accumulator's seed load stuck at 1, a constant bit of the word mask's bound, cfg_pin not reset, the window
unit's even gate and the re-read strobe stuck at 1) are those that the verification plan reads one by one.

Not run here: the kit's extra DRC rules (run and passed in R30), the kit's density rules, which the chip
runs with its TopMetal2 in place, and the own checks (run and passed in R30).
