R08 the ECO again with its scan stitching fixed
================================================

Run R07's ECO layout passed the sign-off command except for the TopMetal2 density item, but two own checks
failed on it::

    chain 3: 630 flip-flops
    chains 3 and 0 differ by more than one flip-flop
    chains hold 5023 flip-flops, the netlist has 5032 to chain
    SCAN FAIL: 2 errors
    Error: check_floorplan.tcl, 254 Invalid method. Must be one of: ... getLength getBBox getNet ...

The ECO script stitched each new flip-flop ahead of a nearby chained flip-flop and took that neighbour's
scan input from the base netlist. Where two new flip-flops chose the same neighbour, the second one took
the scan input that the first had already taken over, and the first was left driving nothing on the chain.
Nine of the twelve ended so, which the sign-off cannot see, since it does not trace chains. The floorplan
check had only run on placed layouts and stopped on the routed DEF, where it read wires through a method
that the database does not have.

The script now puts each new flip-flop into the shortest chain, ahead of that chain's nearest flip-flop that
has not taken one yet, and stops if the chains end more than one flip-flop apart. The floorplan check reads
wiring above the top layer from the DEF's routed nets and follows chains through the delay cells of hold
repair. At commit ce663a2 the ECO stage was run again in R07's build folder on the same base
(``make eco fill`` at 8 threads), then the sign-off command on the ECO configuration and the own checks on
its layout.

=====================================  ================  ================
figure                                 R07 ECO           R08 ECO
=====================================  ================  ================
cells added                            272               270
fan-out buffers among them             12                10
base cells resized, moved, removed     5, 3, 12          5, 2, 12
flip-flops in the chains               5,023 of 5,032    5,032 of 5,032
chain lengths                          627 to 630        629 each
setup slack, slow corner (ns)          +0.143              +0.099
hold slack, fast corner (ns)           +0.116              +0.091
sign-off                               OPEN (TM2.c)      OPEN (TM2.c)
own checks                             2 failed          all passed
=====================================  ================  ================

::

    PASS  frozen       7 of 7 items passed, 375 s
    OPEN  drc          3 of 4 items passed, 2686 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=37651 cell_area_um2=7.512e+05 power_mw=81.369 setup_slack_ns=0.099019
             hold_slack_ns=0.091364
    SIGNOFF OPEN neman_pu_eco (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults

The frozen check counted 270 cells added, 2 moved, 5 resized and 12 removed, with 901 nets routed again,
and nothing changed in ports, clock tree sinks beyond the twelve listed flip-flops, pins or outline. The
own checks passed: the scan shift of 5,032 flip-flops in 8 chains of 629, the floorplan and scan check,
the clock report (2.124 ns insertion delay and 0.128 ns skew at the slow corner, 8 sinks on the fullest
accumulator leaf), no overflow in any SRAM channel, the reset simulation, the stricter antenna deck
(0 markers), the hand-off views with their check, and the closure paths.

Setup fell from +0.143 ns to +0.099 ns on the read bus, whose worst path is now ``read_data_41_reg`` to
``band_sum_34_reg``. The new stitching changed which nets the ECO routes again and which cells its repair
resized; the difference was not traced further. The worst hold path is the scan input of a new held-flag
flip-flop.
