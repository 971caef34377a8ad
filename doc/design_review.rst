Neman-PU design review
======================

The plan of Neman-PU (*Neman-PU plan*) was reviewed before design work. Every fault below was shown on a
concrete case worked through the plan, and the plan was fixed as the table says. The last column names the
bench run (by its ``test=`` argument) or the layout run that covers the fault. Where that run does not exist
yet, the table says that it is still to come. Work that changes the architecture is reviewed in the same way,
and its faults are added as new rows. DR12 comes from a later review of the specification, DR13 from
the review of a change to the broadcast stage, DR14 and DR15 from a second review of the plan, and DR16
to DR20 from the review of the power and area recovery of release 1.2 (*Neman-PU plan*, section Power and
area recovery), which was read against the built RTL before any change.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Events start at edges 0 and 21. The second event loaded its seeds into the accumulators at edge 45,
       while the first still needed their positions and valid bits for its jet list at edges 46 and 47. A
       first event with eight seeds followed by one with two lost six jets, and its other two jets took the
       second event's positions. A packet registered at edge 40 changed jet_threshold for the first event
       while it was still being built.
     - high
     - Seeds are staged at edge 24, loaded into the accumulators at edge 27 and held there to edge 47. The
       configuration moves with the event in copies taken at edges 18, 21 and 28 (and bin_shift at edge 1),
       and every per-event register is read within 20 edges of its load (*Neman-PU plan*, section Per-event registers).
     - ``test=dr1``, back-to-back events with falling seed counts and a threshold change in mid-stream.
   * - DR2
     - A region with a background of 2 in every element and four jets in rows 0 to 3 has about 80 of its 128
       sums raised by the jets. Removing only the four seed positions gave rho of 38 to 42, where the
       background alone gives 10 to 18. Over 600 random regions the removal changed rho in only 26.
     - high
     - Every position inside a seed's 3 x 3 window is removed from its own region's histogram, once where
       windows overlap, using the neighbour bins that each seed entry carries.
     - Reference model cases and ``test=dr2``, with several jets in one region, overlapping windows, a window
       across the phi wrap and one across the region boundary.
   * - DR3
     - Saturation flags formed in the SRAM channels, about 2 mm of buffered flag wiring to the accumulators
       and a full-scale select on the 16-bit ET of every seed came to about 350 cells at SEEDS = 8 and 400
       at SEEDS = 10, over the ECO limit of 300 cells added or moved.
     - medium
     - Flags are formed at the broadcast stage, the flag is ORed into the threshold pass, and the full-scale
       select acts on the two fields of a beat after the jet-list select. As built, the flags come from the read
       registers beside the band-sum adders, and the estimate is about 232 cells at SEEDS = 6.
     - Run R08: 270 cells added (248 gates, 10 fan-out buffers and 12 flip-flops) and 2 moved, against the
       limit of 300, from the sign-off's frozen figures. Synthesis maps the flags and the picks with
       two-input cells (about 275 gates), so the ECO script places its own four-input and 4-to-1 gates there
       (*Neman-PU plan*, section Saturation ECO).
   * - DR4
     - With the accumulators' clock enabled only during the re-read (edges 25 to 42), they missed the seed
       load and the last three words, which they add at edges 43 to 45, so a seed in column 31 lost its jet.
       With the median stage enabled only while a next event arrived, an isolated event never formed rho.
     - medium
     - Every enable is given in schedule edges, counted from every accepted start and registered one edge
       ahead, except the output stage's, which must follow its arrivals in the same cycle (*Neman-PU plan*,
       section Clock gates).
     - ``test=dr4``, a single isolated event and the last event before a long idle gap, with rho and every
       jet checked.
   * - DR5
     - The ECO captures a seed's flag when the seed's own element passes in the re-read, at edge 34 for a
       seed in column 10. The jet builder's clock runs only at edges 45 to 47, and a leaf that already drives
       8 sinks cannot take a ninth.
     - medium
     - The ECO flip-flops sit with the accumulators, whose clock runs at edges 27 to 47 and whose leaves are
       built with at most 6 sinks.
     - Run R08: the ECO's clock report (at most 8 sinks on an accumulator leaf, skew within its limit) and
       the patched bench, whose back-to-back events set flags at edges 28 to 43.
   * - DR6
     - S(6, *c*) contains every element of S(7, *c*). With a same-column tie going to the lower row, a single
       deposit in row 0 gave its seed in row 0, but the mirrored deposit in row 7 gave its seed in row 6, so
       row 7 could never hold a seed.
     - low
     - A same-column tie goes to the row farther from the slice centre, and row 3 wins over row 4.
     - ``test=dr6``, mirrored single deposits at rows 0 and 7 giving mirrored seeds.
   * - DR7
     - Word 17 carries column 32, a copy of column 0. With maxima formed there as well, a single deposit at
       row 3, column 1 gave two seeds, in columns 0 and 32, and two jets.
     - low
     - Maxima and histogram entries are formed in columns 0 to 31 only. Columns −2, −1, 32 and 33 feed only
       the sums of their neighbours.
     - ``test=dr7``, a deposit next to the phi wrap giving one jet.
   * - DR8
     - A reset during a jet beat dropped out_valid but left out_data and out_last holding the beat, and both
       were unknown after power-up.
     - low
     - Every output register is reset, out_data and out_last included.
     - ``test=reset``, with out_data checked every cycle. The power-up case rests on the four-state reset
       simulation, still to come.
   * - DR9
     - rst_n is held high in mode shift, so the synchronizer flip-flops held whatever the chains had shifted
       into them. On the return to mode func the internal reset could be released from the first edge, and
       junk beats and SRAM writes could follow.
     - low
     - The synchronizer flip-flops are held in reset while test_mode is high and are kept off the chains, so
       leaving mode shift always gives a two-edge reset.
     - ``test=dr9``, a pattern shifted through the chains, then mode func with a clean start expected.
   * - DR10
     - The area estimate took 64 µm² per scan flip-flop, where the kit's sg13g2_sdfrbp_1 is 68.95 µm². The
       rest of its total left each of the other 26,000 cells 7.26 µm², the size of sg13g2_nand2_1, which a
       datapath of adders, comparators and multiplexers cannot average. The outline came out too small.
     - low
     - The estimate is 710,000 µm² (6,500 x 68.95 µm² and 26,000 x 10 µm²), which gives a core of about
       1.16 mm by 1.85 mm at 52%. The outline is fixed from the measured area at RTL freeze.
     - Runs R04 to R08, at 0.519 at the floorplan against 52% (*Neman-PU plan*, section Core size).
   * - DR11
     - EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9, with nothing else, give six equal 3 x 3
       sums of 260. The tie rules put the seed at row 2, column 9, whose element is empty, so with the
       default configuration the ECO still reports the jet as 254 and not 0xFFFF. In random single-tower
       trials the seed fell on the saturated tower in only 14 to 19% of cases.
     - medium, kept
     - None. The ECO defines saturation on the seed element, so the rule is kept as defined and is stated
       with this case in *Neman-PU plan*, section Saturation ECO.
     - ``test=saturation`` of the patched bench, event 1, sent as 254 (*Neman-PU verification plan*, section
       Saturation ECO runs).
   * - DR12
     - A single deposit in row 4, column *c*, on an empty background gives equal 3 x 3 sums in rows 3 to 5
       of columns *c* − 1 to *c* + 1. The earliest column wins across columns. In column *c* − 1, row 3 wins
       its tie with row 4 by the stated exception, and row 5 wins its tie as the row farther from the centre.
       Both (3, *c* − 1) and (5, *c* − 1) are maxima, and the deposit gives two jets of equal ET. The same
       deposit in row 3 gives one.
     - medium, kept
     - None for this revision, and the rule stays as specified. Any same-column order that treats both eta
       edges alike ranks a centre row lowest, and a deposit in that row gives two maxima. The only order
       without the fault ranks rows nearer the centre higher. Since S(1, *c*) contains every element of
       S(0, *c*), row 1 would then always win over row 0, so rows 0 and 7 could never hold a seed,
       area_edge2 would have no use and the configuration interface would change.
     - ``test=dr6``, whose mirrored deposits in rows 3 and 4 give one and two jets, and the model's unit test
       test_single_deposit_in_row_4_gives_two_maxima.
   * - DR13
     - The event store broadcasts band sums, the five-row sum around each row for both columns of a word,
       in place of the 16 element ETs that each accumulator would mask and add. Checked cases: a seed in row
       0 or 1 (the band is cut at row 0 exactly as the 5 x 5 window is), a seed in column 0 or 31 (columns
       -2 to 33 arrive in the words, so no wrap logic is needed), and back-to-back events (the band sums
       are registered once per word, within two edges of their read). No fault was found. The saturation
       flags can no longer be formed from the broadcast and move to the read registers.
     - none
     - Kept. It saves about 1,200 cells at SEEDS = 8. The ECO's place and cell count follow it (*Neman-PU
       plan*, section Saturation ECO).
     - Every bench run, through the jet ETs, and ``test=corners`` for the edge rows and wrap columns.
   * - DR14
     - Events start at edges 0 and 21, and a packet registered at edge 19 sets bin_shift from 3 to 4. With
       the configuration copied at the start and again at edge 24, the second copy of the first event is
       taken after the next start has overwritten the first. A median bin of 10 then gives rho2 of 336 in
       place of 168, and the areas and jet_threshold of the next event are used as well.
     - high
     - Already avoided by the copies of DR1. Copy 1 is taken at edge 18, before any packet of the slot can
       reach the staging register, copy 2 and copy 3 are taken from copy 1 at edges 21 and 28, and copy 1
       is next loaded at edge 39. The design was not changed.
     - The second half of ``test=dr1``, with packets at each of edges 18, 19 and 20 between back-to-back
       events, changing every field, in events chosen so that each change moves their rho words or jets.
       A copy 1 taken at edge 20 fails the run with 19 mismatches, 11 of them in that half. The model's
       unit test test_packet_between_back_to_back_events.
   * - DR15
     - Events start at edges 0 and 21, and a seed element of the first has EM ET 255. With a single flag in
       each accumulator, the flag passes the threshold by edge 47, but the accumulators load the next
       event's seeds at edge 48 and clear it, so the first event's jet beats at edges 49 to 51 find the
       next event's flag and are sent subtracted. An isolated event hides the fault, because the
       accumulators' clock stops after edge 47.
     - medium
     - Already in the ECO's plan. A second flip-flop in each accumulator copies the flag at edge 46 and
       holds it through the last beat, and the beats select it with their jets. Its 12 cells are in the
       estimate, and it sits on the accumulators' leaves, which are built with room for both flip-flops
       (*Neman-PU plan*, section Saturation ECO).
     - ``test=saturation`` of the patched bench, events 13 to 16, back to back with only the first or only
       the second saturated (*Neman-PU verification plan*, section Saturation ECO runs).
   * - DR16
     - The input data registers load at every edge, and in_valid reaches the pins in the same cycle as the
       data. A gate with an enable registered one edge ahead is still closed at edge 0 after an idle cycle,
       so word 0 of such an event would be the previous event's word 17, in the bank and in the window unit,
       and a configuration packet after an idle cycle would be staged stale.
     - high
     - The input data registers stay ungated (about 0.13 mW). The staging registers of the configuration are
       gated by the packet decode of the registered pins, which is their hold multiplexer's select, so the
       gate passes the edge after the packet's cycle.
     - ``test=dr16``, events that start after 1, 2 and several idle cycles, each with a word 0 whose loss
       moves a jet or rho, and a packet to every address after idle cycles. The locked workload starts
       events and sends packets after idle cycles too.
   * - DR17
     - With the window unit gated at edges 1 to 18, the candidates of columns 28 to 31, formed at edges 19
       and 20, are lost, the seed list merges a held candidate twice, and the live histograms take columns 28
       and 29 twice and 30 and 31 never.
     - high
     - Each register group of the window unit has a gate on its own load edges from the RTL: column sums 1 to
       18, last column 2 to 19, odd and next sums 3 to 19, even sums and comparisons 4 to 20, candidates 5 to
       20. The valid flags stay on the unit's gate, edges 1 to 24, so that they clear after the event.
     - ``test=dr17``, maxima in columns 26 to 31, alone and together, at the full rate and in an isolated
       event, with every jet and rho checked.
   * - DR18
     - The live counts are cumulative, so nearly every count changes at every data edge from 5 to 20. A
       per-bin gate closes only where the schedule already closes the unit's gate, and needs compares of its
       own, whose glitches the power figure does not count.
     - medium
     - One scheduled gate for the live histograms, at edge 2 and edges 5 to 20. Every other gate's enable is
       an OR of schedule bits or a select that the design already has.
     - The power report's table by register group before and after (run records R13 and R16).
   * - DR19
     - The scan-enable tree was built by halving about 5,040 loads into leaves of 4 or 5 (1,170 buffers). Packed
       to the kit's fanout of 8, a leaf that an ECO flip-flop joins would carry 9 loads, which the floorplan
       check rejects and the fanout limit forbids, and the ECO has 28 cells to spare.
     - medium
     - Leaves are packed to 8 loads, and to at most 6 in the seed accumulators, so that the ECO's flip-flops
       can join them. The ECO's power counts against the same power goal.
     - The ECO run's floorplan check and its cell count against its limit.
   * - DR20
     - A budget of 42,000 cells after layout needed 4,660 fewer. Tie sharing gives about 2,080, scan-enable
       packing about 450, and the recovery itself adds gates, enable logic and hold cells.
     - medium
     - 45,000 placed cells in the base (47,785 in release 1.1, antenna diodes included), as a goal of its
       sign-off configuration. The idle bank's DIN is held only where its gain outweighs its 512 gates.
     - The release runs' placed_cells figure.
