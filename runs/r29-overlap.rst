R29 overlapping seed windows
============================

A fault in the density unit's overlap test passed every bench run at commit 0ce02fe: at
``rtl/density_unit.sv`` line 200, ``||`` turned into ``&&``::

    old: col_near[j][1] = col_gap[j] == 5'd31 || col_gap[j] == 5'd0 || col_gap[j] == 5'd1;
    new: col_near[j][1] = col_gap[j] == 5'd31 || col_gap[j] == 5'd0 && col_gap[j] == 5'd1;

The changed line takes an earlier seed's window as covering the centre column of a later seed's window only
when the earlier seed is one column to the right, so a position that both windows hold is removed from the
histogram twice when the earlier seed is in the same column or one column to the left, two rows away. The
density run's only overlapping pair always has its later seed one or two columns to the left of the earlier
one, and no other run had such a pair with a median that one more removal moves. Commit 48268ff adds 16
events to ``dr17`` with a pair of overlapping seeds at each of the sixteen places of a later seed two rows or
two columns from an earlier one (*Neman-PU verification plan*, section Bench runs). The density run's files
are locked and stay as they are. No RTL changed.

Commands
--------

Each fault was put into a copy of the repository at 48268ff, with the test cases of that commit (after) or
of 0ce02fe (before), and the sign-off's bench was run on it::

    signoff run signoff/neman_pu.toml -j 4 --only bench --out OUT

For the 18 single-term faults, one term was removed at a time, with its ``||``, from each of the six lines
that decide whether an earlier seed's window covers a row (``row_near``, lines 196 to 198) or a column
(``col_near``, lines 199 to 201) of the later seed's window. The same was done for the saturation revision
on a copy with ``eco/bench.patch``, ``eco/model.patch`` and ``eco/rtl.patch`` applied.

Results
-------

=============================================  ==========================  ==================================
fault                                          cases of 0ce02fe            cases of 48268ff
=============================================  ==========================  ==================================
line 200, ``||`` to ``&&`` (the fault above)   every run passes            ``dr17`` fails (cycle 1285)
line 196, term ``row_gap == 0`` removed        every run passes            ``dr17``
line 196, term ``row_gap == 1`` removed        every run passes            ``dr17``
line 196, term ``row_gap == 2`` removed        ``density``                 ``dr17``, ``density``
line 197, term ``row_gap == 15`` removed       every run passes            ``dr17``
line 197, term ``row_gap == 0`` removed        ``corners``                 ``corners``, ``dr17``
line 197, term ``row_gap == 1`` removed        every run passes            ``dr17``
line 198, term ``row_gap == 14`` removed       ``density``                 ``dr17``, ``density``
line 198, term ``row_gap == 15`` removed       every run passes            ``dr17``
line 198, term ``row_gap == 0`` removed        ``corners``                 ``corners``, ``dr17``
line 199, term ``col_gap == 0`` removed        every run passes            ``dr17``
line 199, term ``col_gap == 1`` removed        every run passes            ``dr17``
line 199, term ``col_gap == 2`` removed        ``corners``                 ``corners``, ``dr17``
line 200, term ``col_gap == 31`` removed       ``density``                 ``dr17``, ``density``
line 200, term ``col_gap == 0`` removed        every run passes            ``dr17``
line 200, term ``col_gap == 1`` removed        every run passes            ``dr17``
line 201, term ``col_gap == 30`` removed       ``corners``                 ``corners``, ``dr17``
line 201, term ``col_gap == 31`` removed       ``density``                 ``dr17``, ``density``
line 201, term ``col_gap == 0`` removed        every run passes            ``dr17``
=============================================  ==========================  ==================================

On the saturation revision at 48268ff the fault above fails the entry ``+test=dr16 +next=dr17``, and the
revision's RTL without it passes all twelve entries. With the patched bench and model, the base RTL still
fails only ``dr2`` (1 mismatching beat), ``density`` (26) and ``saturation`` (37), as the verification plan
says, and passes the ``dr16`` and ``dr17`` entry. The twelve entries of the saturation revision took 0.15 s
of simulation by the wall times that Verilator reports.

``make bench`` and ``make bench-eco`` at 48268ff (lock, design, bench, coverage and mutants) both ended
``SIGNOFF PARTIAL`` with every check that they ran passing, the lock among them. ``make model-test`` passed
(47 tests), and the patched model's tests passed too (57).

The generator's check was seen failing: with the knife edges turned off (``knife_errors`` always
``(0, 0)``), ``pair_event`` stops with ``no overlapping pair for a later seed at +2, +0 from an earlier
one``. The model's test ``test_overlap_places_need_the_pairs`` builds dr17 without the pairs and finds no
place, and ``test_overlap_places`` finds fewer than the sixteen places in the locked density run.
