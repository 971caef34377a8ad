R16 release 1.2 built clean, the sign-off record renewed
========================================================

``make signoff`` ran at commit 8abfb5c in a clean clone beside the lock, with its own build folder at 8
threads. The base layout is that of step L of run R15 byte for byte (the final DEF matches), and the base's
sign-off passed every check but one: the record check, which holds the run's main figures within 2% of
``runs/signoff.csv``, found the figures of release 1.1 there.

::

    PASS  drc          3 of 3 items passed, 2809 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 185 s
    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 7.2187e+05, recorded as 7.4679e+05 (within 1.49e+04)
            fail excepted_endpoints: 516, recorded as 480 (within 0.02)
            fail power_mw: 67.469, recorded as 81.123 (within 1.62)
            fail wire_length_um: 2.7184e+06, recorded as 2.6339e+06 (within 5.27e+04)
    SIGNOFF FAIL neman_pu (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The run was stopped during the ECO's sign-off, whose record check would have failed the same way. The
sign-off command then wrote the figures of both revisions into ``runs/signoff.csv`` from R16's layouts
(``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions --record``), and
run R17 repeats the clean build at the commit with the new record.

The base's figures: setup +0.157655 ns, hold +0.089708 ns, 67.469 mW, 44,746 placed cells against the goal of
45,000, static drop 0.051%, the goals of power, outline and placed cells met, and the final proof's fault
entry failed as it must. The rtl check left 575 of 17,409 compare points to random cycles. The ECO's figures
from the record run: setup +0.002541 ns, hold +0.087875 ns, 67.702 mW. The ECO's setup slack is small, since
the ECO script repairs setup to zero on the flow's extraction, which reads the layout slower than the
sign-off does, and the ECO has one cell to spare under its own split of the 300-cell limit.

The ECO repeats. The ECO's patch in R16 equals that of a separate build of the same base, line for line, and
its final DEF and netlist equal that build's byte for byte. Before the fixed hash seed, two runs of the patch
finder on one base gave the same lines in another order (run R15), and the routes then differed.

``make estimate-error`` measured the repair margins again on R16's base: how much worse the sign-off's
extraction reads each endpoint than the flow's placement estimate, over all endpoints and over those within
0.3 ns of their limit (none at the slow corner):

=======  =====  ============  ======  ==========  ================  ================
corner   check  endpoints     count   largest     within 0.3 ns     worst extracted
=======  =====  ============  ======  ==========  ================  ================
fast     hold   SRAM inputs   576     0.568 ns    0.128 ns          +0.142 ns
fast     hold   registers     10,879  0.568 ns    0.128 ns          +0.090 ns
slow     setup  read bus      440     0.509 ns                      +0.157 ns
slow     setup  registers     10,881  0.588 ns                      +0.157 ns
=======  =====  ============  ======  ==========  ================  ================

Hold at the fast corner came out up to 0.128 ns worse than the estimate near the limit, as in run R06
(0.12 ns), and the routed repair on extracted wires, with its margin of 0.05 ns, leaves +0.090 ns. The read
bus reads up to 0.5 ns slower once routed, against 0.22 ns in run R06, because its wires from the read
registers go round the SRAM stack. That is why the placement's repair keeps 0.25 ns and the routed repair mends the rest
(run R15, step L).

Not run here: the own checks, which run R17 runs on the same layouts.
