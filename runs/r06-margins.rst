R06 repair margins from measured estimate error
================================================

The flow's repairs work from placement estimates until the routed block is repaired on extracted wires.
R04 repaired hold to an uncertainty of 0.5 ns at the SRAM clock pins, 0.45 ns above the constraints, with
a hold margin of 0.1 ns and a setup margin of 0.3 ns everywhere, for an estimate error that the settings
gave as up to 0.1 ns. ``make estimate-error`` (``flow/estimate_error.tcl``) measured it on the routed R04
block: each endpoint's slack with the placement estimate against its slack on the sign-off's own
extraction, hold at the fast corner and setup at the slow corner.

::

    corner check endpoints   count  largest within 0.3  worst extracted
    fast   hold  sram_input    576    0.581        n/a            0.590
    fast   hold  register    10828    0.581      0.122            0.097
    slow   setup read_bus      440    0.220      0.006            0.264
    slow   setup register    10830    0.548      0.006            0.264

"largest" is the largest amount by which the estimate was optimistic, and "within 0.3" the largest among
endpoints whose estimated slack was under 0.3 ns, the only ones that repair can still touch. The 0.58 ns
cases are the address and enables of the far SRAMs, whose long wires the estimate reads on the wrong layer,
and they had over 1.3 ns of hold slack. No SRAM input came within 0.3 ns of its limit: every one of them
kept at least 0.59 ns of extracted hold slack, which is what the extra 0.45 ns bought.

The margins were set from these figures with 0.03 ns added to each: a hold margin of 0.15 ns everywhere
(0.122 + 0.03), no extra hold uncertainty at the SRAMs, and a setup margin of 0.25 ns (0.22 on the read
bus + 0.03). The block was rebuilt from synthesis at commit d312340 and signed off with the main DRC rules.

====================================  ===========  ===========
figure                                R04          R06
====================================  ===========  ===========
instances in the layout               46,956       46,668
hold buffers                          1,839        1,553
cell area (µm²)                       750,989      746,789
power (mW)                            81.15        81.12
setup slack, slow corner (ns)         +0.265       +0.141
hold slack, fast corner (ns)          +0.097       +0.116
sign-off                              PASS         PASS
====================================  ===========  ===========

The measurement on the R06 block shows the margins holding. Within 0.3 ns of the limit the estimate was at
most 0.10 ns optimistic for hold and 0.10 ns for setup, and the worst extracted hold slack at an SRAM input
fell from 0.590 ns to 0.141 ns.

::

    corner check endpoints   count  largest within 0.3  worst extracted
    fast   hold  sram_input    576    0.633      0.102            0.141
    fast   hold  register    10828    0.633      0.104            0.116
    slow   setup read_bus      440    0.390      0.097            0.142
    slow   setup register    10830    0.418      0.097            0.142

The setup slack is 0.12 ns lower than in R04, since repair stops 0.05 ns earlier, and is positive at every
endpoint. No margin had to return.

The same build folder then served to develop the ECO stage, the hand-off views and the fill. Its first ECO
sign-off failed frozen (11 base cells moved by setup repair, where the goal allowed none), electrical (13
new nets above a fanout of 8) and record (no row for the ECO yet), with setup +0.045 ns and hold +0.061 ns.
The patch then gained fan-out buffers and row buffers in front of the seed position, and the cut points
that cost more gates than the registers they mend were dropped, which took the ECO from 33 resized and 11
moved base cells to 5 and 3.
