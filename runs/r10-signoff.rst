R10 both revisions signed off as a plain block
==============================================

``make signoff`` ran at commit 45210cc in a clean clone with its own build folder, at 8 threads. It rebuilt
the base from synthesis to GDS, resynthesized the patched RTL and applied the ECO to the routed base,
filled both GDS files, and ran the sign-off command on each revision with the kit's main and extra DRC
rules, the stricter antenna deck beside them, and the own checks on both layouts. The whole run took
1 hour 45 minutes (6,327 s), with a second job of 4 threads on the machine for part of it.

The configurations no longer ask for the kit's density rules. Those rules hold a whole die, TopMetal2's
global density among them, and the block's TopMetal2 belongs to the chip, so a plain block's sign-off
leaves them out (*Neman-PU integration notes*, section Fill and density). The block keeps its own fill,
and ``flow/density_report.py`` still measures every layer it draws.

Both revisions are signed off::

    PASS  rtl          7 of 7 items passed, 880 s
            note: not a full proof: 529 of 17358 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 2752 s
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 344 s
    PASS  drc          3 of 3 items passed, 2783 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The DRC with the extra rules took 46 minutes on each revision and found no marker. The lock was not
applicable in the clone, which has no locked folder beside it. ``make bench`` in the working copy compared
it and passed.

The layouts are those of runs R07 and R08. The final netlist and DEF of the base match a build of the
same commit in another folder byte for byte, and every figure of the sign-off equals R07's and R08's.

===============================  ====================  ====================
figure                           base                  ECO
===============================  ====================  ====================
setup slack, func, slow (ns)     0.141147              0.099019
hold slack, fast (ns)            0.115899              0.091364
power (mW)                       81.123                81.369
cell area (µm²)                  746,789               751,200
synthesized cells                37,429                37,651
wire length (µm)                 2,633,921             2,710,068
cells added, moved, resized                            270, 2, 5
cells removed, nets rerouted                           12, 901
static drop, worst rail          0.053%                0.054%
===============================  ====================  ====================

The sign-off record of the ECO in ``runs/signoff.csv`` was that of the ECO of run R07, before the scan
stitching was fixed, and its setup slack had moved by 0.044 ns. It was renewed from this run's layout
with ``--only size,placement,routing,power,slack --record``.

The rtl check left 529 of the base's compare points to random cycles in this run and 105 of the ECO's,
against 99 in an earlier run of the check alone on the same base netlist. All of them are bits of
arithmetic registers that synthesis rebuilt in another form (*Neman-PU verification plan*, section
Bench runs).

Own checks
----------

Every own check passed on both layouts:

- clock report: insertion delay 2.123 ns and skew 0.130 ns at the slow corner, 0.922 ns and 0.056 ns at the
  fast one, with the SRAM clock pins among the 5,030 sinks, at most 6 sinks on an accumulator leaf; the
  ECO 2.124 ns and 0.128 ns, 8 sinks on the fullest accumulator leaf
- channel overflow: none in any SRAM channel, one gcell in the logic region
- floorplan and scan check, and scan shift: 8 chains of 627 to 628 flip-flops in the base, 629 in the ECO
- four-state reset simulation
- stricter antenna deck: 0 markers on either revision, 20 minutes each
- hand-off views and their check, now for each mode and corner (below)
- closure paths

``flow/fill.py`` took 33 s on the base and 31 s on the ECO, and the density of every layer that the block
draws equals that of run R07.

The final equivalence proofs of both revisions (``make equivalence-final`` and ``make equivalence-eco``)
were added after this commit. They ran in this build at commit d414423: equivalent at every output and SRAM
pin, with test_mode held low and free, in 3 minutes for both.

Hand-off views
--------------

``make views`` wrote the parasitics of each corner, then the hand-off SDC and Liberty of mode func at the
slow, typical and fast corners and of mode shift at the slow and fast ones. ``make view-check`` passed on
both revisions with 2,056 figures compared in each view, the port slacks of the hand-off SDC within 0.01 ps
of the mode's own constraints once the reconvergence credit is left out. The credit that the own
constraints give the outputs was 39.3 ps at the slow corner, 78.6 ps to 88.3 ps at the typical and 52.8 ps
to 59.2 ps at the fast corner, and 16.5 ps at least for scan_out, except the ECO's scan_out at the slow
corner, up to 162.5 ps.

The check was run on a copy of the base's views with the slow corner's hand-off SDC in place of the fast
one's::

    port setup    worst -1218.25 ps at scan_in[6] slack   view   3.0777 block   4.2959
    port hold     worst -1218.25 ps at out_data[11] slack view  -1.0825 block   0.1358
    FAIL func.fast: port hold slack of in_cfg is 1.2275 with the hand-off constraints, 0.1253 with the mode's own
    view check: FAILED with a tolerance of 5 ps

Every one of the 342 timed ports failed in setup and in hold, 684 failures, with the inputs' hold and the
outputs' setup 1.102 ns optimistic. With mode func's Liberty in place of mode shift's at the slow corner it
failed on rst_n's setup (−1.187 ns in the view, 1.921 ns in the block), the one arc where the two modes
differ.
