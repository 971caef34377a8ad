R19 release runs of release 1.2
===============================

``signoff run --release`` ran on both configurations in run R18's build folder, at the same commit fb09f33,
one after the other at 8 threads. The layouts are R18's. A release allows no open item and leaves out the
kit's extra DRC rules above 10,000 cells, which R18 ran and passed. The clone stands beside the locked
folder, so the lock was compared in both runs.

Commands::

    signoff run signoff/neman_pu.toml -D build=build -j 8 --release --out build/neman_pu/release
    signoff run signoff/neman_pu_eco.toml -D build=build -j 8 --release --out build/neman_pu/eco/release

Base, 24 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1168 s
            note: not a full proof: 575 of 17409 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1185 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1214 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 195 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

ECO, 24 minutes::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 368 s
    PASS  rtl          7 of 7 items passed, 1093 s
            note: not a full proof: 566 of 17445 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  lvs          10 of 10 items passed, 1224 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 195 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

Both revisions pass the release bars, and release 1.2 goes out from these layouts at commit fb09f33. Every
figure equals R18's and the sign-off record's: power 67.469 and 67.701 mW against the goal of 75.0 mW,
44,746 placed cells in the base against 45,000, setup +0.158 and +0.003 ns, hold +0.090 and +0.088 ns. The
fault entries of both configurations ran at the release too, and each final equivalence proof reported its
planted netlist as different.

Not run here: the kit's extra DRC rules (run and passed in R18) and the kit's density rules, which the chip
runs with its TopMetal2 in place.
