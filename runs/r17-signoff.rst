R17 release 1.2 rebuilt clean: base signed off, ECO short of one frozen item
============================================================================

``make signoff`` ran at commit f76ce76, release 1.2, in a clean clone beside the lock, with its own build
folder at 8 threads. The commit differs from run R16's only in documents and in ``runs/signoff.csv``, which
the sign-off command had written from R16's layouts. Both final DEFs equal R16's byte for byte, the ECO's
included. The whole run took 1 hour 58 minutes.

::

    PASS  drc          3 of 3 items passed, 2710 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 187 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    FAIL  frozen       6 of 7 items passed, 335 s
            fail listed: 2 frozen.except names that match no change: _46655_, _47207_
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  drc          3 of 3 items passed, 2799 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 182 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neman_pu_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, levels

The two names are the base cells that the ECO's setup repair resized in place. The ECO script listed every
base cell that it moved, resized or removed, but the frozen check counts a cell resized in place as no
change, so an exception for it matches nothing and fails the check. Commit 19ab836 lists removed and moved
cells only. With the list that it writes (the six removed gates and the new registers), ``signoff run
signoff/neman_pu_eco.toml --only frozen`` passed on R17's ECO layout (``PASS frozen 7 of 7 items passed``).
No clean build has run at that commit.

=================================  ============  ============
figure                             base          ECO
=================================  ============  ============
setup, mode func, slow             +0.157655 ns  +0.002541 ns
hold, fast                         +0.089708 ns  +0.087875 ns
setup, mode shift, slow            +0.909775 ns  +0.893507 ns
power on the workload, typical     67.469 mW     67.701 mW
placed cells                       44,746        45,024
static drop, worst rail            0.051%        0.051%
cells added and moved (frozen)                   284, 0
rtl compare points left to random  105 / 17,409  566 / 17,445
=================================  ============  ============

The goals of power (75.0 mW) and outline held on both revisions, and that of placed cells (45,000) on the
base. The fault entries planted the swapped output drivers in the base's final netlist and the base's netlist
in place of the ECO's, and each proof reported the netlists as different. Every own check passed on both
layouts: the final equivalence proofs (proven with test_mode low and free), the clock reports, channel
overflow (none in any channel), the floorplan and scan check, scan shift (5,037 and 5,049 flip-flops in 8
chains), the four-state reset simulation, the stricter antenna deck (0 markers on either), the hand-off views
of each corner and mode with their check, and the closure paths

Not run: the release runs (``signoff run --release``).
