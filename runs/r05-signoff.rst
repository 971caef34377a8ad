R05 sign-off with the DR14 cases
================================

The bench run dr1 gained a second half with configuration packets at edges 18, 19 and 20 between
back-to-back events (*Neman-PU design review*, DR14). The RTL, constraints and flow did not change. To keep
the sign-off verdict current, ``make signoff`` was run at commit 7708c66 in a clean clone with its own
build folder: the layout was rebuilt from nothing at 8 threads and judged with every check, followed by the
own checks.

The synthesized netlist and the final DEF are identical, byte for byte, to those of R04, so every layout
figure of R04 stands. The bench gives the same throughput and latency with the longer dr1 run, and the
mutant scores and the four survivors are those of R04.

::

    PASS  bench        15 of 15 items passed, 20 s
    PASS  mutants      2 of 2 items passed, 867 s
    figures: bench_cycles_per_event=20.991 bench_latency_cycles=52 synth_cells=37429 ... power_mw=81.151
             period_ns=7.128 setup_slack_ns=0.26455 hold_slack_ns=0.097138
    SIGNOFF PASS neman_pu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock was not applicable in the clone, which has no shared lock folder beside it. ``make bench`` in the
working copy compared it and passed. The own checks passed (clock report at both corners, no channel
overflow, floorplan and scan check, scan shift of 5,020 flip-flops in 8 chains, four-state reset). The run
took 24 minutes.
