R07 both revisions with every deck, fill and the stricter antenna check
========================================================================

``make signoff`` ran at commit e611f3d in a clean clone with its own build folder, at 8 threads. It rebuilt
the base from synthesis to GDS, resynthesized the patched RTL and applied the ECO to the routed base,
filled both GDS files, and ran the sign-off command on each revision in turn with the kit's main and extra
DRC rules and its density rules, the stricter antenna deck beside them, and the own checks on both
layouts. The base layout is the one of run R06, figure for figure, and the ECO is that of R06's last ECO
run. The whole run took 1 hour 41 minutes.

::

    OPEN  drc          3 of 4 items passed, 2701 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (579.36, 927.99)
              in neman_pu [open: tool: ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN neman_pu (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The ECO configuration ended::

    PASS  frozen       7 of 7 items passed, 394 s
    OPEN  drc          3 of 4 items passed, 2550 s
            fail rule/TM2.c: ... [open: tool: as for the base revision; ...]
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN neman_pu_eco (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults

The one open item is the kit's global density rule for TopMetal2, which needs 25% of the die on that layer.
The specification leaves TopMetal2 to the chip, whose straps and fill over the block set its density, so
the block draws nothing there. The rule cannot be met inside the block without drawing on the chip's
layer, so the item stays in ``signoff/pending`` as one that the command cannot judge on a block, and
``flow/density_report.py`` stands in for the layers that the block draws (*Neman-PU integration notes*,
section Fill and density). The DRC with the extra rules and density took 45 minutes on the base and
43 minutes on the ECO. The extra rules found no marker on either GDS, and neither did the main rules.

The lock was not applicable in the clone, which has no shared lock folder beside it. ``make bench`` in the
working copy compared it and passed.

Own checks
----------

On the base layout every own check passed: the clock report at both corners (insertion delay 2.123 ns
and skew 0.130 ns at the slow corner, 0.922 ns and 0.056 ns at the fast one, at most 6 sinks on an
accumulator leaf), no overflow in any SRAM channel, the floorplan and scan check, the scan shift of 5,020
flip-flops in 8 chains, the four-state reset simulation, the stricter antenna deck (0 markers, 20 minutes),
the hand-off views with their check, and the closure paths (``runs/r07-closure.rst``).

On the ECO layout the clock report passed (2.124 ns and 0.128 ns, 8 sinks on the fullest accumulator
leaf), as did the channel overflow check, the reset simulation, the stricter antenna deck and the views.
Two failed. The scan shift found 9 of the 12 new flip-flops off the chains, and the floorplan check stopped
on the routed DEF. Run R08 records the cause and the fix.

Fill
----

``flow/fill.py`` took 37 s on the base and 35 s on the ECO. Every layer that the block draws meets the kit's
global and window rules, and TopMetal2 stays at 0.00%.

=========  ==========  ===========  ===================
layer      before      after        rule
=========  ==========  ===========  ===================
Activ      34.22%      37.63%       35% to 55%
GatPoly    22.97%      22.99%       at least 15%
Metal1     26.83%      43.05%       35% to 60%
Metal2     12.92%      43.67%       35% to 60%
Metal3     15.88%      43.87%       35% to 60%
Metal4     16.32%      43.62%       35% to 60%
Metal5     14.30%      43.93%       35% to 60%
TopMetal1  15.76%      39.60%       25% to 70%
TopMetal2  0.00%       0.00%        25% to 70%
=========  ==========  ===========  ===================

The "before" column is that of the unfilled R04 GDS, on which ``flow/density_report.py`` fails for seven
layers, and the kit's density deck gives 38 markers. The fill is not in the database, so extraction does
not see it. Scaling the sign-off's slow extraction of the base by 5% on every net took the worst setup slack
from +0.142 ns to +0.029 ns, and by 10% to −0.084 ns, so the margin left covers about 6% more capacitance
on every net. Floating fill at this spacing (0.6 µm to 1.2 µm from the wires of its own layer, three to six
times the minimum) usually adds a few percent. The ECO of run R08 leaves +0.099 ns, about 4% on the same
measure. That estimate was not confirmed by an extraction with the fill.

Not checked: timing with the fill extracted; the signoff command's extra rules at a release, which it leaves
out above 10,000 cells.
