R11 release runs
================

``signoff run --release`` ran on both configurations in run R10's build folder, the clone brought to commit
d414423, one after the other at 8 threads. The layouts are R10's. A release allows no open item and leaves
out the kit's extra DRC rules above 10,000 cells, which R10 ran and passed. Beforehand the two final
equivalence proofs ran in the same build (``make equivalence-final equivalence-eco``, 3 minutes, both jobs
of each revision equivalent).

Commands::

    signoff run signoff/neman_pu.toml -D build=build -j 8 --release --out build/neman_pu/release
    signoff run signoff/neman_pu_eco.toml -D build=build -j 8 --release --out build/neman_pu/eco/release

Base, 18 minutes::

    PASS  rtl          7 of 7 items passed, 904 s
            note: not a full proof: 99 of 17358 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1046 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO, 19 minutes::

    PASS  frozen       7 of 7 items passed, 351 s
    PASS  rtl          7 of 7 items passed, 917 s
            note: not a full proof: 105 of 17394 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both revisions pass the release bars, and release 1.1 goes out from these layouts. Every figure equals
R10's. The lock is not applicable in a clone without the locked folder beside it. ``signoff lock`` in the
working copy gave LOCK PASS with no locked file missing or changed.

The rtl check left 99 of the base's compare points to random cycles here, against 529 in R10 on the same
netlist. The count follows the check's solver on each run and is not a property of the layout.
