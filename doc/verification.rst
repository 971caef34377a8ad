Neman-PU verification plan
==========================

The RTL is checked against the reference model (``model/neman_pu_model.py``), which is cycle-accurate at
the ports. The case generator (``model/gen_cases.py``) builds each bench run as a stimulus file and the
model's expected outputs, both committed under ``tests/cases``. The testbench (``tb/neman_pu_tb.sv``)
drives one run, selected with ``+test=NAME``, and compares ``in_ready``, ``out_valid``, ``out_last`` and
``out_data`` at every cycle. The bench, its line and branch coverage and its mutants are judged by the
sign-off command, and the model's own tests run under pytest.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus
     - checked in particular
   * - workload
     - 112 back-to-back events of random backgrounds and deposits, random packets in the idle edges
     - throughput (21 cycles an event) and latency
   * - reset
     - resets during input, during a beat train, while queued words wait and during release, with the
       inputs changing in reset
     - every output register after reset, defaults restored
   * - malformed
     - every framing cause, at every slot edge where it can occur, stray trains and starts inside them
     - status words, dropped and kept events, event numbers
   * - packets
     - a packet every cycle, unknown addresses, unused bits set, a packet in the cycle before a start,
       event words with ``in_cfg``, and the queue filled against beat trains
     - acknowledgements, queue order and depth
   * - corners
     - empty, flat and full-scale events, row and column ties, phi wrap, eta edges, fewer maxima than
       seeds, rho above the window sums, bin_shift 0 and odd areas
     - seed selection and subtraction at the limits
   * - dr1, dr2, dr4, dr6, dr7, dr9
     - the cases of the design review (*Neman-PU design review*), with those of DR14 in the second half
       of dr1
     - the fault of each row
   * - dr16
     - events that start 1, 2, 3, 4, 6, 8 and 9 idle cycles after the last word or packet and 12 after
       reset, each with a deposit across the phi wrap that makes word 0 reach a jet, and packets to every
       address and to unknown ones after 1, 2 and 3 to 8 idle cycles, in the idle edges of a slot and
       between events, then the cycles of dr6
     - word 0 and packets after idle cycles (DR16)
   * - dr17
     - maxima in columns 26 to 31, one column at a time and together, across the wrap and with more maxima
       than seeds, in 11 back-to-back and 4 isolated events over a background that steps between columns 29
       and 30, then 24 back-to-back events for the re-read, the last 12 with the 18 words split among six
       seeds, then 16 back-to-back events with two seeds whose windows overlap, the later seed at each place
       two rows or two columns from the earlier one, with region medians at both edges of a bin, then the
       cycles of dr7
     - the last candidates and histogram entries of the window pass (DR17), the re-read of only the words
       that seed windows use, the word mask of each seed rank, the removal of the positions that two seed
       windows share
   * - density
     - 64 events whose region medians sit at the edge of a bin, at every bin_shift
     - the median search and the window removal

Runs dr16 and dr17 end with the cycles of dr6 and dr7, which start in reset, so that the bench keeps to the
twelve entries that the sign-off command allows. Their expected outputs there are the lines of
``tests/cases/dr6.expect`` and ``tests/cases/dr7.expect``, whose files stay as they are.

The generator checks with the model that each event of dr16 and dr17 does what it is meant to, and stops with
an error when one does not. In dr16, the jets of an event that starts after idle cycles change when its word 0
is replaced by zero or by the last word or packet registered before them, which is what an input register on a
gate that opens one edge late would hold. For each packet after idle cycles, the rho words or jets of the next
event change when the packet is lost or staged from that stale data, and the acknowledgement of the stale data
differs. In the first part of dr17, every peak is a seed and sends its jet, an event with one peak in columns
26 to 31 has no other maximum there, and the median bin of at least one region moves when the live histograms
count columns 28 and 29 twice and columns 30 and 31 not at all. The re-read part puts its peaks on a flat
background, so that the peaks are the only maxima. Each peak stands on a ring and an outer ring of random ETs,
so that every word of its 5 x 5 window adds its own values to the jet. The part has events with no seed, one
seed and a full list of six, seeds in columns 0, 1, 30 and 31 and in rows 0 and 7, and overlapping windows,
and each event uses a word that the event before it does not. Its last 12 events place six seeds in columns 0,
6, 12, 18, 24 and 30, then in columns 1, 7, 13, 19, 25 and 31, so that the seed at column 6\ *p* or
6\ *p* + 1 is the only one to read words 3\ *p* to 3\ *p* + 2. The ranks move on by one place from event to
event, so that every rank is the only reader of every word in one event of each half. The generator checks
that the seed list holds these six seeds in the intended rank order and that all six jets are sent, that the
five columns of each 5 x 5 window have distinct nonzero ET, and that a jet word changes whenever one word is
left out of its seed's sum. The overlapping pairs of dr17 put a later seed (higher rank) at each of the sixteen places two rows or two
columns from an earlier one: rows apart by -2 to +2 with columns two apart either way, and columns apart by
-2 to +2 with rows two apart either way. Each event has the pair among the seeds of the density run's
layout, with a pair across the phi wrap, every jet sent (jet_threshold 1) and both regions' medians on both
edges of a bin at bin_shift 2. The generator checks that the pair holds its places and ranks, that every jet
is sent, that no element has a field at 255, and that each row and each column of the positions that the
two windows share, removed a second time, moves the rho word of its region. One more removal above the
median bin moves it only where an odd count is left in the region, and one at or below it only where the
count is even, so the generator takes the pair's rows by that parity; a pair in one row or one column
stands on zero where the count is even, so that the positions between the seeds sum to at or below the
median bin. The model's tests check that dr17 shows all sixteen places in this sense, that the density run
shows fewer, and that dr17 without the pairs shows none; the generator stops with an error when the knife
edges are turned off (run record *R29 overlapping seed windows*). The density run's own overlapping pair
always has the later seed one or two columns to the left of the earlier one.

Both runs fail on copies of the RTL whose input data register is gated by an
enable registered one edge ahead, whose window unit gates pass no edge after 18, or whose re-read skips word
*c* div 2 + 2 of a seed in column *c* or takes the word list of the event before. Run dr17 also fails on every
copy whose word mask drops word 1, 16 or 17 from a single seed slot, at each of the six slots, and for word 1
at slot 3 and word 17 at slot 5 it is the only run that fails. A copy that also reads word 3 for a seed in
column 0 or 1 passes, because the extra word changes only the power.

The bench passes when no run gives a mismatch, and the sign-off command judges its line and branch coverage
and its mutant scores against its bars.

Mutants that survive the bench are read one by one. Each one below either has a test that now catches it,
or changes no value that reaches a port and only adds clock edges or SRAM reads, so no bench can catch it.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - surviving mutant
     - reason
   * - the word mask of seed rank 3 drops word 1
     - caught since the split events of dr17, in which every word is used by one seed alone
   * - a word index in the mask's upper bound reads 2 or 3 in place of 0 or 1
     - the bound then always holds: word 2 was already always within it, and word 3 is read for a seed
       in column 0 or 1 that does not use it, which costs power only
   * - the even gate of the window unit always open, the re-read strobe always high
     - extra clock edges and reads, whose values no register takes at an edge that it uses
   * - the seed load of an accumulator always high for its position
     - the position then follows the staging register, which changes at edge 45, so it changes at edge 46,
       after the last word that the accumulator takes, and the jet builder's copy at edge 46 takes the value
       from before that edge
   * - cfg_pin not reset
     - a packet is decoded only once ready_seen is high, two edges after reset, when cfg_pin has been loaded
       from the pin

Faults given by hand are read in the same way. Run record *R29 overlapping seed windows* lists them with
the runs that fail on them.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - fault
     - bench runs that fail
   * - the density unit's overlap test of a later seed's centre window column takes an earlier seed's window
       as covering it only when the earlier seed is one column to the right (``||`` turned into ``&&`` at
       ``rtl/density_unit.sv`` line 200, so that the terms for the same column and one column to the right
       are lost)
     - dr17, since its overlapping pairs; before them every run passed
   * - any one of the 18 terms of the six overlap lines (``row_near`` and ``col_near``) removed
     - dr17 on each, and corners or density on 7 of them as well; before the overlapping pairs, 11 of
       the 18 passed every run

The netlists are checked by the equivalence of the placed netlist with the RTL, by the scan shift
simulation of the chains and by the four-state reset simulation.

The sign-off's rtl check compares the final netlist with the RTL register by register. It proves all but
some bits of arithmetic registers, which it leaves to random cycles, and the count changes from run to run.
In run R10 it left 529 of 17,358 points in the base: 192 bits of the density unit's remainders, 156 of the
event store's band sums, 66 of the density unit's rounded products, 80 of the window unit's odd sums and
bins, 29 of its column sums and 6 of the live counts. In the ECO it left 105 of 17,394, band sums, products
and column sums, and the release run R11 left 99 in the base. Synthesis rebuilds these sums in another form,
with partial sums shared between the overlapping band windows, the rounding term merged into the product's
adder tree and a column-sum carry that never rises tied to 0, and the check's solver gives up on such points
at its fixed effort per point. No synthesis setting restores the RTL's form, and keeping the element sums of
the event store in the RTL still left 70 points open in a trial, so the design was left as it is. ``make
equivalence-final`` and ``make equivalence-eco`` also prove each revision's final netlist equal to its RTL
at every output and every SRAM input pin, with scan_en low and test_mode both held low and left free. That
proof does not pair registers one to one, so it covers those registers through what they drive and not one
by one.

Saturation ECO runs
-------------------

The ECO revision is checked by the same testbench and model with the patches ``eco/model.patch`` and
``eco/bench.patch`` applied. In the patched model, a seed whose seed element has EM or hadronic ET at 255
gives a jet of ET 0xFFFF that is sent whatever the jet_threshold. The base behaviour is kept behind a flag
(``saturation=False``, ``--base`` on the command line) so that the generator can still write the base
revision's cases. The generator writes the ECO's own cases into ``tests/cases/eco``, together with the ECO's
expected outputs of every base run that the ECO changes. The patched testbench reads each case file from
``tests/cases/eco`` where one exists there, and from ``tests/cases`` otherwise. It also checks that every jet
word has ET 0xFFFF exactly when the seed element at its row and column, in the event words that the
testbench drove, has a field at 255. This check does not depend on the model.

Two base runs already contain saturated seed elements, so their expected outputs change under the ECO while
their stimulus stays as it is. In ``density``, 27 jets of 26 events have a seed element with one field at
255 (the knife-edge events reach element ETs up to 510), and they change 26 beats. In ``dr2``, the two jets
of one event change one beat. Their ECO expectations are ``tests/cases/eco/density.expect`` and
``tests/cases/eco/dr2.expect``. The model's unit tests confirm that these files differ from the base files
only in the ET fields of those jets. No seed element in the other ten base runs has a field at 255 (no
element of dr16 and dr17 has one), and their expected outputs are the same under both revisions. In
``corners``, the full-scale events have no maximum, and the three full-scale elements of its event with
full-scale elements are not seed elements.

Runs ``dr16`` and ``dr17`` both start and end in reset, so they share one entry
(``+test=dr16 +next=dr17``). The testbench plays ``dr17`` straight after ``dr16`` and compares each run with
its own expected outputs, which leaves the twelfth entry free for ``+test=saturation``. The runs of the
ECO revision are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - entry
     - expected outputs
   * - ``+test=workload``, ``reset``, ``malformed``, ``packets``, ``corners``, ``dr1``, ``dr4``, ``dr9``
     - unchanged
   * - ``+test=dr16 +next=dr17``
     - unchanged, one file for each run
   * - ``+test=dr2``, ``+test=density``
     - from ``tests/cases/eco``
   * - ``+test=saturation``
     - new, 477 cycles

The saturation run sends 19 events, 51 of whose jets have ET 0xFFFF. The generator checks with the model
that each event does what it is meant to, and stops with an error when an event does not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - events
     - content
   * - 1
     - DR11 (*Neman-PU design review*): EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9. The seed
       is at row 2, column 9, and the jet is sent subtracted as 254 with the default configuration.
   * - 2 to 9
     - Four saturated seed elements and two seed elements with one field at 254 in each event, EM ET 255 in
       the first four events and hadronic ET 255 in the last four. Between them they use every lane of the
       read bus with each field, and every seed rank and both words of a beat hold a saturated jet.
   * - 10
     - Saturated seed elements in column 31, one of them with both fields at 255.
   * - 11 and 12
     - Saturated elements beside seeds and not seed elements: in the seed's own word, in the next and the
       previous word, and across the phi wrap (columns 31 and 0). Those jets are sent subtracted.
   * - 13 to 16
     - DR15: back-to-back events in which only the first is saturated (ranks 0, 3 and 5, the last in column
       31), then two events in which only the second is saturated. The second one's saturated seeds are in
       columns 0 to 3, so their flags are set while the jet beats of the event before it leave.
   * - 17 and 18
     - jet_threshold of 600 and 0xFFFF, above every subtracted ET. Only the saturated jets are sent.
   * - 19
     - bin_shift 7 and area_full 255, so rho times the area exceeds the 5 x 5 sum and the subtracted ET
       is 0. The jet is sent as 0xFFFF.

With the patched testbench, the base RTL passes the ten runs with unchanged expectations, the ``dr16`` and
``dr17`` entry included. It fails ``dr2`` (one mismatching beat), ``density`` (26 mismatching beats, exactly the
lines that the ECO changes) and ``saturation`` (37 mismatching beats). The independent jet check reports 2,
27 and 42 jets respectively whose seed element is saturated but whose ET is not 0xFFFF. With the RTL patch
applied, all twelve entries pass. The twelve entries together take 0.15 s of simulation in run R29, by the
wall times that Verilator reports, against the limit of 40 s.

The model's unit tests of the ECO cover both fields, every lane, the threshold, rho above the 5 x 5 sum,
DR11 and the other saturated elements beside a seed, and back-to-back events. Each of them fails when the
saturation rule is removed from the model.

The ECO's layout is signed off again with the same limits, and its netlist is proved equivalent to the
patched RTL (*Neman-PU plan*, section Saturation ECO).

Own checks seen failing
-----------------------

Each own check has been run once on a bad input and seen to fail, so that a pass means that the check
looked. Most bad inputs are copies of built files with one fault put in, run through the check's own make
target, and the stricter antenna deck was given a small GDS drawn for it. The targets of the ECO revision
run the same scripts as those of the base, with the ECO's limits.

.. list-table::
   :header-rows: 1
   :widths: 20 34 34 12

   * - check
     - bad input
     - failure seen
     - run
   * - ``equivalence-final``
     - the base's final netlist with the nand2 that drives ``u_output_stage.out_valid_reg`` made a nor2
     - not equivalent at out_valid in the functional job, with that gate named as the change
     - R14
   * - ``equivalence-final``
     - the same netlist with test mode's reset bypass fed from the synchronizer in place of rst_n
     - the functional job equivalent, the test_mode job not equivalent at in_ready
     - R14
   * - ``equivalence-eco``
     - the base's final netlist in place of the ECO's
     - not equivalent at out_data[33]
     - R14
   * - ``clock-report``, ``clock-report-eco``
     - the database of the tree stage with two accumulator leaves merged, in place of the final one
     - ``FAIL largest accumulator leaf 12.000 sinks, limit 6 sinks`` (limit 8 in the ECO) and a clock
       fanout of 12 against 8
     - R14
   * - ``clock-report``
     - the slow corner's extraction of the final base with the clk net and eleven trunk nets taken out
     - ``FAIL 12 clock drivers have no extracted parasitics``, although the arrivals read only 5 ps early
     - R26
   * - ``clock-report``
     - the same extraction cut off after 3 MB, and a missing one
     - the timer stops on the file (STA-1670, STA-1640), exit status 1
     - R26
   * - ``clock-report``
     - constraints without the port driver of clk
     - ``FAIL ... sets no port driver``
     - R26
   * - ``clock-report``
     - the final base at an insertion limit of 2.4 ns, which the router's nominal extraction (2.292 ns)
       passed
     - ``FAIL insertion delay 2.420 ns, limit 2.4 ns``
     - R26
   * - ``channel-overflow``, ``channel-overflow-eco``
     - the router's congestion report with a gcell of overflow 2 added in channel 0
     - ``FAIL channel 0``, ``channel overflow: 1 channels overflow``
     - R14
   * - ``check-floorplan``
     - the placed DEF with SRAM u_a1 moved 5 µm east
     - ``FAIL u_event_store.u_a1.u_macro is out of line with the stack``, 18 cells inside an SRAM halo
     - R14
   * - ``check-floorplan-eco``
     - the ECO's routed DEF with one scan link cut
     - ``FAIL chain 6 does not end at scan_out[6]``, 212 flip-flops on no chain
     - R14
   * - ``scan-shift``
     - the ECO netlist of run R07, with 9 new flip-flops off the chains
     - ``chains hold 5023 flip-flops, the netlist has 5032 to chain``
     - R07
   * - ``reset-x``
     - the base's final netlist with the reset pin of ``u_output_stage.count_0_reg`` tied high
     - ``RESET FAIL: 34 cycles with an unknown control output``
     - R14
   * - ``antenna-strict``, ``antenna-strict-eco``
     - a GDS of two test gates under 100 µm of Metal2, one net without diffusion and one with diffusion
       joined only through Metal3
     - both nets marked at a ratio of 465.4 against 200, where the kit's deck marks only the first
     - R14
   * - density report
     - the unfilled GDS of the base
     - ``density FAIL: Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1``
     - R07, R14
   * - ``view-check``
     - the slow corner's hand-off SDC in place of the fast one's
     - ``FAIL func.fast: port hold slack of in_cfg is 1.2275 with the hand-off constraints, 0.1253 with
       the mode's own``, all 342 timed ports
     - R10
   * - ``view-check``
     - mode func's Liberty in place of mode shift's at the slow corner
     - rst_n's setup, −1.187 ns in the view against 1.921 ns in the block
     - R10
   * - ``closure-paths``
     - the sign-off's parasitics missing
     - the target stops at the slow corner's SPEF
     - R14

The sign-off command keeps the first row of each proof shown: each configuration has a fault entry that
makes a copy's final netlist wrong (two output drivers trade ports in the base, the base's netlist stands in
for the ECO's) and expects the proof to report that the netlists differ.

The floorplan check's failure on the ECO layout of run R07 is not in the table, because the check stopped
on a DEF that it could not read and found nothing.

``make closure-paths`` writes the closure record and judges no slack. In run R14 it passed with the clock
period cut to 6.0 ns, which left −1.029 ns between registers, and with the ECO's parasitics read for the
base. Its failure above is that of a missing input. ``make reset-x`` watches the ports for 40 idle cycles
after reset, so it passed a netlist in which a configuration default (``u_input_stage.stage_threshold_3_reg``)
had lost its reset. The final proof of that netlist ended without a verdict, which fails the target but
shows no counterexample.
