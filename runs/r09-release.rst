R09 release runs
================

``signoff run --release`` ran on both configurations in run R07's build folder at commit ce663a2, the base
layout of R07 and the ECO layout of R08, one after the other at 8 threads. A release allows no open item
and leaves out the kit's extra DRC rules above 10,000 cells, which R07 and R08 had run and passed.

Base, 20 minutes::

    FAIL  drc          3 of 4 items passed, 1219 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (579.36, 927.99)
              in neman_pu [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neman_pu (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

ECO, 20 minutes::

    PASS  frozen       7 of 7 items passed, 332 s
    FAIL  drc          3 of 4 items passed, 1202 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (579.36, 927.99)
              in neman_pu [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neman_pu_eco (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults

Both fail on the one item that ``signoff/pending`` holds open, the TopMetal2 density that the specification
leaves to the chip, since a release counts an open item as failed. Every other check passed, as in R07 and
R08. Release 1.0 therefore goes out from these layouts without a sign-off, as the README says.
