R24 release 1.3 rebuilt clean at its commit, fill check at every corner
=======================================================================

``make signoff`` ran at commit fd8ce04 in a clean clone beside the lock, with its own build folder at 8
threads, on a new machine. That commit changes only the fill timing check since run R22 (commit 44a57b9):
it now times setup and hold of both modes at the slow, typical and fast corners, as the sign-off does,
each corner in a timer session of its own. The run ended with ``signoff: 0 failed`` after 2 hours 16
minutes (``real 135m41s``). Every sign-off figure, the clock reports and both layout pictures equal run
R22's, so the layouts are R22's.

::

    PASS  rtl          7 of 7 items passed, 894 s
            note: not a full proof: 575 of 17409 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 979 s
    PASS  drc          3 of 3 items passed, 2871 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 210 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu: 31 passed; not applicable: frozen, rebuilt, levels

::

    PASS  frozen       7 of 7 items passed, 531 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 1116 s
            note: not a full proof: 575 of 17445 compare points rest on 20000 random cycles (...)
    PASS  lvs          10 of 10 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 3262 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       1 of 1 items passed, 206 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neman_pu_eco: 32 passed; not applicable: rebuilt, levels

=====================================  ============  ============
figure                                 base          ECO
=====================================  ============  ============
setup, mode func, slow                 +0.189780 ns  +0.214872 ns
hold, fast                             +0.077416 ns  +0.077414 ns
power on the workload, typical         67.406 mW     67.619 mW
placed cells                           44,960        45,194
static drop, worst rail                0.055%        0.056%
insertion delay, skew (slow)           2.292, 0.356  2.295, 0.358
cells added, removed, resized, moved                 240, 6, 0, 0
rtl compare points left to random      575 / 17,409  575 / 17,445
=====================================  ============  ============

The fill timing check (``fill timing: PASS`` on each), worst slack without and with the metal fill of the
filled GDS, extracted as grounded metal:

=====================  ==========  ==========  ==========  ==========
worst slack (ns)       base        base, fill  ECO         ECO, fill
=====================  ==========  ==========  ==========  ==========
func setup, slow       +0.188839   +0.049855   +0.213165   +0.066009
func setup, typ        +2.096846   +1.971131   +2.096695   +1.971206
func setup, fast       +2.531488   +2.453464   +2.531389   +2.453454
func hold, slow        +0.332842   +0.333549   +0.332524   +0.333646
func hold, typ         +0.180822   +0.186048   +0.180823   +0.181685
func hold, fast        +0.077288   +0.084215   +0.077287   +0.080166
shift setup, slow      +0.876768   +0.501932   +0.823885   +0.469551
shift setup, typ       +2.902208   +2.692879   +2.872423   +2.675145
shift setup, fast      +4.001252   +3.888952   +3.985274   +3.879440
=====================  ==========  ==========  ==========  ==========

Mode shift's hold equals mode func's at each corner. Every corner and mode keeps positive setup and hold slack with the fill on both revisions. At the typical
and fast corners setup is bound by input ports (``in_sof`` and ``in_valid`` to
``u_input_stage.window_enable_reg``), which the fill costs 0.13 and 0.08 ns. Hold moves by less than 7 ps at
any corner, upward in every case. The slow-corner figures and the capacitance by class and layer equal
run R22's. The check took 194 s on the base and 184 s on the ECO.

Every own check passed on both layouts: the final equivalence proofs (``equivalence: functional proven``
and ``test_mode proven`` for each revision), the clock reports at the slow and fast corners, channel
overflow (no channel overflows), the floorplan and scan check, scan shift (``SCAN PASS: 5037 flip-flops in
8 chains`` and 5,049 in the ECO), the four-state reset simulation (``RESET PASS``), the stricter antenna deck
(0 markers on either), the density report, the hand-off views with their check (``passed with a tolerance
of 5 ps``), the closure paths and the fill timing check. Global routing left the same 5 overflowing edges
as R22 (4 in the west strip, 1 in the logic region, none in a channel), which detailed routing cleared.

A CI dry run (``env HOME= .ci/run`` in a fresh clone at fd8ce04) ran beside the ECO's DRC: 10 passed,
0 failed, in 16 minutes.

The changed check was seen to fail on two bad inputs, on R24's base layout: with the clock period of the
func constraints cut from 7.128 to 7.0 ns it reported ``FAIL func setup at slow is -0.078145 ns with fill``
and ``fill timing: FAIL`` (exit status 1, 174 s), and with a copy of its timer script that times setup
only, it stopped on ``timing.func.slow.without.log: no line 'fill timing: func slow hold'``.
