R15 closure of release 1.2 on the power and area recovery
=========================================================

These runs took the recovered RTL (commit 8a12813 and the bench after it) through the flow to GDS, one
change at a time, each in a build of its own at 8 threads, and judged the base layouts with the sign-off
command's groups size, placement, power, slack, clocks and electrical (``signoff run ... --only``). They
decided the flow and the ECO of release 1.2. Cells are the placed cells without fill as the sign-off counts
them, or the DEF's count where the sign-off was not run (marked \*). Setup and hold are the sign-off's, or
the flow's own final figures on its extraction scaled by 1.12 and 0.88 (marked \*). A blank means that the
run was not judged there.

=====  ==============================================================  ========  ======  =======  =======
step   change                                                          cells     mW      setup    hold
=====  ==============================================================  ========  ======  =======  =======
A      RTL of release 1.2, ties shared, scan enable packed, chains in  45,828    68.245  +0.121   +0.123
       leaf order, the margins of release 1.1
B      outline held, hold margin 0.05 ns, no port buffers              45,134*
C      setup margin 0.15 ns, SRAM clock pins 0.3 ns ahead              44,675*           +0.058*  +0.082*
E      port buffers again, element inputs' buffers made delay cells    44,789    67.365  +0.143   +0.071
F      the same with sg13g2_dlygate4sd3_1                              45,400*           +0.055*  +0.113*
G      SRAM clock pins 0.45 ns ahead                                   44,607*           +0.066*  +0.087*
H      step E again                                                    44,797*           +0.108*  +0.087*
I      each seed's threshold pass kept as a net                        44,561*           +0.112*  +0.114*
J      each seed's threshold compare and pass kept as nets             44,820    68.186  +0.130   +0.071
K      each accumulator's word match kept as a net                     44,301*           −0.450*  +0.082*
M      step K with the routed repair free to change footprints         —                 −0.450*
L      step K with a placement repair margin of 0.25 ns                44,746    67.469  +0.158   +0.090
=====  ==============================================================  ========  ======  =======  =======

Base
----

Release 1.1 had 47,793 placed cells and drew 81.123 mW (run R13). The RTL alone took the power to 68.2 mW
in step A. The re-read reads 684 or 666 words of each SRAM in place of 1,008, and the read registers, band
sums, histogram copy, median stage and configuration copies are clocked only where they load. Step A also
showed that the outline had followed the smaller netlist (a die 1,158.24 µm wide against the goal of
1,158.72 µm), so the floorplan now takes the core size of release 1.0 as a setting.

Tie sharing, with groups of up to 8 pins within 150 µm that repair may not split, took the tie cells from
2,380 to 898. Packing the scan-enable leaves to 8 flip-flops (6 in the accumulators) took that tree from
1,170 to 732 buffers. Ordering each chain by clock leaf after the tree took the hold cells that end at a scan
input from 610 to 179.

Most of the remaining hold cells were on the write data: an SRAM holds A_DIN 0.31 ns after its clock at the
fast corner, and a hold margin of 0.15 ns at the tree stage had padded most of these paths twice over once
routing had lengthened their wires. Step B cut the margin at the tree stage to that of the routed repair
(0.05 ns), which repairs hold again on extracted wires. Step C advanced the SRAM clock pins by 0.3 ns at the
slow corner (about 0.1 ns at the fast corner), which gives the read path that much and takes it from the
write paths' setup, which had several nanoseconds, and cut the setup margin of the tree stage from 0.25 ns
to 0.15 ns, which had rebuffered long wires with slack to spare.

Step C failed two checks. Without port buffers the flow put a buffer of its own at each output that a
register drives together with logic, and moved the port to a new net, so the gate-level workload of the power
check saw out_valid low throughout (``BENCH FAIL ... seen 1 0 0``), and the electrical check found six ports
that meet logic without a buffer (``fail port_buffers``). Step E buffers every port again and makes the port
buffer of each element input an sg13g2_dlygate4sd2_1, which gives the input its hold delay. Step F tried
the larger sg13g2_dlygate4sd3_1 and came out with more hold cells, not fewer. Step G took 190 cells more off
with the SRAM clock pins 0.45 ns ahead, but left 0.04 ns less setup and brought the skew near 0.5 ns, so
0.3 ns stands. Step H repeated step E figure for figure.

ECO
---

On step H's base the ECO patch came to 358 gates. Its finder takes over the loads of each seed's threshold
pass, which release 1.1's synthesis had left as nets of their own, and this synthesis did not: the cuts
mended 1 of 54 changed register inputs, against 22 in release 1.1. The patch also stopped on a tie net that
repair may not touch (``ODB-0372``), which the ECO script now releases for the one reconnection. Steps I to K
keep the nets that the patch needs, so that any rebuild has them: each seed's threshold compare and pass
(the patch sets the compare, and the pass and the compaction behind it stay), then each accumulator's word
match, which the flag's pick reuses. With both the cuts mend 22 inputs and the patch needs 260 gates.

The new flip-flops had taken the scan enable of their chain neighbour, whose leaf now holds 8 loads, so the
patch split those leaves with 20 fan-out buffers, and one split met a clock gate under dont-touch
(``ODB-0370``). They now take the nearest scan-enable leaf with room under the fanout limit, which the
accumulators' leaves of 6 loads give them (DR19).

Step K's base missed setup by 0.45 ns at the flow's slow extraction on the read bus: a two-input XNOR of the
element-ET adders drove 115 fF from a channel round the SRAM stack, which placement had estimated short, and
the routed repair could not mend it even when free to change footprints (step M). The placement's setup
repair had run without a margin, since the flow passes none at that stage, so step L gives it 0.25 ns. The
read bus then read −0.016 ns at the first routed extraction and +0.067 ns after the routed repair.

Step L, the flow of release 1.2, passed the six groups: power 67.469 mW, setup +0.158 ns, hold +0.090 ns,
44,746 placed cells. The ECO on it added 284 cells (260 of the patch, 12 flip-flops and 12 of setup repair),
moved none, resized 2 and removed the 6 gates of the base's threshold pass that the patch left without loads.

Not judged here: the rest of the sign-off (DRC, LVS, antennas, IR, routing, equivalence), the ECO's sign-off
and the own checks other than the clock report. Run R16 judges all of them on a clean build.
