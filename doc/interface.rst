Neman-PU interface
==================

Neman-PU takes one calorimeter event of 8 eta rows by 32 phi columns every 21 cycles of ``clk``, estimates
the pileup density rho of each four-row region, and sends the jets found around the highest local maxima
with rho subtracted. Everything in this document is seen at the ports. The parameter ``SEEDS`` (6 to 10) is
the number of seeds kept per event; the delivered value is 6.

Timing is counted in rising edges of ``clk``. A value presented on an input in the cycle before edge *n* is
registered at edge *n*. An output register loaded at edge *n* shows its value from edge *n* to edge *n* + 1,
so a testbench that samples at edge *n* + 1 sees it there. Edge 0 of an event is the edge at which its
start-of-event word is registered.

Ports
-----

==============  =========  =====  =============================================================
port            direction  width  function
==============  =========  =====  =============================================================
clk             input      1      clock, clk_core (7.128 ns) in mode func, scan_clk (20 ns) in shift
rst_n           input      1      asynchronous reset, active low
test_mode       input      1      0 in mode func, 1 in mode shift
scan_en         input      1      scan shift enable, 0 in mode func
scan_in         input      8      scan chain inputs
scan_out        output     8      scan chain outputs, 0 in the RTL
in_valid        input      1      an event word is present
in_sof          input      1      start of event, with in_valid
in_cfg          input      1      a configuration packet is present, with in_valid low
in_data         input      256    event word or configuration packet
in_ready        output     1      inputs are accepted in this cycle
out_valid       output     1      a beat is present
out_last        output     1      last beat of a message
out_data        output     64     beat, zero whenever out_valid is low
==============  =========  =====  =============================================================

Every output is driven by a register. ``in_valid``, ``in_sof`` and ``in_cfg`` are ignored in any cycle
in which ``in_ready`` is low.

Reset and modes
---------------

``rst_n`` asserts the internal reset at once. The internal reset is released at the second rising edge of
``clk`` after ``rst_n`` rises, and ``in_ready`` rises at the third and stays high until the internal reset is
next asserted. Any input cycle in which ``in_ready`` is
high is accepted, the first one included. While the internal reset is asserted, ``in_ready``,
``out_valid``, ``out_last`` and ``out_data`` are 0. A reset drops every event in flight, empties the message
queue, clears the event count and restores the default configuration. A packet or status word that would
enter the queue at an edge while the reset is asserted is lost with it. The event store is not cleared, since
no word of it is read before it is written again.

With ``test_mode`` high, ``rst_n`` drives the internal reset directly. When ``test_mode`` falls, the internal
reset is asserted at once and released as after ``rst_n`` rises, so leaving mode shift always starts the
block from reset. In mode shift (``test_mode`` and ``scan_en`` at 1, ``rst_n`` held high) the scan chains
shift at every edge and no other output is defined. With ``test_mode`` high and ``scan_en`` low (scan
capture) the outputs are not defined either.

Element and event format
------------------------

An element is 16 bits: EM ET in bits 7 to 0 and hadronic ET in bits 15 to 8. Its ET is the 9-bit sum of the
two. Lane *l* (0 to 15) of an event word is ``in_data[16l+15:16l]``.

An event is 18 words on consecutive cycles, the first with ``in_sof``. Word *k* (0 to 17) carries column
2 *k* - 2 in lanes 0 to 7 and column 2 *k* - 1 in lanes 8 to 15, with lane *l* holding row *l* mod 8.
Columns -2 and -1 repeat columns 30 and 31, and columns 32 and 33 repeat columns 0 and 1, so that windows
around columns 0 to 31 are complete in phi. The block does not check that the repeated columns are equal.
It uses the copy at its position in the word: columns -2, -1, 32 and 33 feed only the sums of their
neighbours, and maxima and histogram entries are formed in columns 0 to 31 alone. There is no overlap in
eta, so windows are cut at rows 0 and 7.

Framing
-------

A word with ``in_sof`` is an accepted start unless it falls inside the slot of the previous accepted start.
The slot of a start registered at edge 0 is edges 0 to 20, so accepted starts are at least 21 cycles
apart. The slot must hold exactly this pattern:

==============  ==================================================
slot edge       word registered
==============  ==================================================
0               ``in_valid`` and ``in_sof`` (the accepted start)
1 to 17         ``in_valid`` without ``in_sof``
18 to 20        no word (``in_valid`` low)
==============  ==================================================

The first word of the slot that breaks the pattern decides the outcome, and one status word is queued with
the cause below. The rest of the slot is then ignored, apart from configuration packets in its idle cycles.

=====  ================  ==========================================================  ==============
cause  name              first break of the pattern                                  event
=====  ================  ==========================================================  ==============
0      missing start     a word without ``in_sof`` outside any slot                  none
1      gap               no word at a slot edge from 1 to 17                         dropped
2      early start       a word with ``in_sof`` at a slot edge from 1 to 17          dropped
2      early start       a word with ``in_sof`` at a slot edge from 18 to 20         kept
3      long              a word without ``in_sof`` at a slot edge from 18 to 20      dropped
=====  ================  ==========================================================  ==============

A dropped event sends no beats, and its event number is used up. An early start is never accepted, and its
words are dropped.

Outside a slot, a word without ``in_sof`` gives a missing-start status word only when no word was
registered at the edge before. The rest of that train of words, up to the next edge with no word, is dropped
without another status word. This also holds for a train that runs on from a dropped slot past its edge 20.
A word with ``in_sof`` outside a slot is always an accepted start, also in the middle of such a train.

Accepted starts are counted from 0 after reset, modulo 256. The count of an event is its event number. It
appears in the event's rho word, and in a status word of causes 1 to 3, which refers to the slot in which the
break was seen. A status word of cause 0 carries the number that the next accepted start will get.

An event that is dropped never disturbs the events before and after it. The bank that it was written to is
not used again before the next event is accepted, so no event is written into a bank that still has to be
re-read.

Configuration
-------------

A configuration packet is a cycle with ``in_cfg`` high and ``in_valid`` low while ``in_ready`` is high. A
cycle with both ``in_cfg`` and ``in_valid`` high is an event word, and ``in_cfg`` is ignored.

==============  ==============================================
field           bits of ``in_data``
==============  ==============================================
address         3 to 0
value           31 to 16
==============  ==============================================

Other bits are ignored. The value is written into the staging register at once. Each event takes its own
copy of the staging register at its start, so a packet applies to every event whose start is registered
after it, a packet in the cycle just before a start included, and never changes an event in flight.

=======  ==============  =====  =======  ===============================================
address  register        width  default  function
=======  ==============  =====  =======  ===============================================
0        jet_threshold   16     30       least jet ET that is sent
1        bin_shift       3      2        histogram bin width is 2 to this power
2        area_full       8      44       window area for seeds in rows 2 to 5
3        area_edge1      8      36       window area for seeds in rows 1 and 6
4        area_edge2      8      27       window area for seeds in rows 0 and 7
=======  ==============  =====  =======  ===============================================

A register takes the low bits of the value that fit its width. Addresses 5 to 15 are unknown: the packet
changes nothing. Every packet, known or not, is acknowledged by one acknowledgement word.

Window sums and maxima
----------------------

For each position (*r*, *c*), S(*r*, *c*) is the sum of element ET over rows *r* - 1 to *r* + 1 that exist
(0 to 7) and columns *c* - 1 to *c* + 1, with columns taken from the event word as it arrived (13 bits).

Position *p* in column 0 to 31 is a local maximum when S(*p*) > 0 and it wins against each of its up to
eight neighbours *q*:

- *q* in an earlier column (column -1 included): S(*p*) > S(*q*).
- *q* in a later column (column 32 included): S(*p*) >= S(*q*).
- *q* in the same column: S(*p*) >= S(*q*) when *p*'s row is farther from the slice centre than *q*'s, or
  *p* is in row 3 and *q* in row 4; otherwise S(*p*) > S(*q*). The distance of row *r* from the centre is
  \|2 *r* - 7\|.

Each pair of neighbours has exactly one strict side, so at most one maximum lies in each 2 x 2 block.

Seeds
-----

The seeds are the ``SEEDS`` highest maxima, in order of S from high to low, then lower column, then lower
row. The rank of a seed is its place in that order, from 0. An event with fewer maxima has fewer seeds.

Pileup density
--------------

Region 0 is rows 0 to 3 and region 1 is rows 4 to 7. Each region counts its 128 positions (its rows in
columns 0 to 31) into a 32-bin histogram, position *p* into bin min(31, S(*p*) >> bin_shift).

Every position that lies in the 3 x 3 window of a seed (rows that exist, column taken modulo 32) is then
removed from the histogram of the region that the position is in, once even where windows overlap. A seed
window can therefore remove positions from both regions. The bin removed is the one of the sum that the
seed's maximum test used, so a window that crosses the wrap takes the sums of the arrived columns -1 or 32.
Where windows overlap, the seed of lowest rank gives the bin. The two readings differ only when the repeated
columns differ from the columns they repeat. With *N* positions left in a region (at least 38),
the median bin *b* is the lowest bin at which the count from bin 0 up reaches (*N* + 1) >> 1.

rho of the region is the lower edge of that bin plus half a bin width, kept with one fractional bit:

    rho2 = (2 *b* + 1) << bin_shift, rho = rho2 / 2

Jets
----

For a seed at (*r*, *c*), the 5 x 5 sum covers rows max(0, *r* - 2) to min(7, *r* + 2) and columns
*c* - 2 to *c* + 2 as they arrived in the event (14 bits). The area *A* is area_full, area_edge1 or
area_edge2 by the seed's row, in sixteenths of a 3 x 3 window, and rho is that of the seed's own region.

    sub = ceil(rho2 x A / 32), ET = max(0, sum - sub)

The jet is sent when ET >= jet_threshold, using the event's own jet_threshold, bin_shift and areas.

Output
------

Each 64-bit beat carries two 32-bit words, the first in ``out_data[31:0]`` and the second in
``out_data[63:32]``. Bits 31 to 28 of a word give its type.

==========  ==========================================================================================
type        fields (bits of the word)
==========  ==========================================================================================
0 (empty)   all zero
1 (rho)     27:20 event number, 19:14 zero, 13 region, 12:0 rho2
2 (jet)     27:24 seed rank, 23:19 column, 18:16 row, 15:0 ET
3 (ack)     27:21 zero, 20 address known, 19:16 address, 15:0 value as received
4 (status)  27:20 event number, 19:2 zero, 1:0 cause
==========  ==========================================================================================

An event sends its beats on consecutive edges from edge 48:

- the rho beat, region 0 in the first word and region 1 in the second;
- then its jets in rank order, two to a beat, the lower rank in the first word; an odd count leaves the
  second word of the last beat empty.

``out_last`` is high on the last beat of the event, which is the rho beat when no jet passes. The last jet
beat is at edge 48 + ceil(*J* / 2) for *J* jets, at most edge 48 + ceil(``SEEDS`` / 2).

Acknowledgement and status words leave one to a beat, in the first word with the second empty, and with
``out_last`` high.

Message queue
-------------

Acknowledgement and status words wait in one queue of 16 words behind the event beats. A packet registered
at edge *p* enters the queue at edge *p* + 1. A status word enters the queue at the edge after the word that
broke the pattern (or, for a gap, after the edge with no word). When an acknowledgement and a status word
enter at the same edge, the acknowledgement is first.

At every edge the output register takes the event beat due at that edge if there is one, otherwise the
oldest queued word if the queue held one before the edge, otherwise zero with ``out_valid`` low. A queued
word therefore leaves at the earliest one edge after it entered, and event beats are never delayed.

The queue cannot overflow. At most one word enters at each edge, except at a gap, whose status word can
come with a packet. The accepted start of that slot, at most 17 edges earlier, let nothing enter. Words
wait only at edges with an event beat. The train of an event has at most *B* = 1 + ceil(``SEEDS`` / 2) beats
(6 at ``SEEDS`` = 10) and begins 48 edges after the event's start, and the 18 words of the event let nothing
enter. Take any interval of edges that ends when the queue is fullest. A train whose event started inside
the interval is paid for by those 18 edges. Since starts are 21 edges apart, at most three trains in the
interval come from events that started before it, and the third of these started at most 11 edges before
the interval, so that at least 7 of its words lie inside it. With at most one gap whose start lies before the
interval, the queue holds at most 2 *B* + 2 words, 10 at ``SEEDS`` = 6 and 14 at 10. The bound on event beats is not
affected, since beats never wait.

Latency and throughput
----------------------

With events at the 21-cycle spacing, one event leaves every 21 cycles. The last beat of an event is loaded
at edge 48 + ceil(*J* / 2), so a testbench that samples outputs at each edge sees it 49 + ceil(*J* / 2)
edges after the edge at which the start word was registered: at most 52 at ``SEEDS`` = 6, 53 at 8 and
54 at 10, against a limit of 56.

Where requests meet
-------------------

==================================================  ==========================================================
case                                                outcome
==================================================  ==========================================================
message words and event beats at one edge           the beat goes first, the word waits in the queue
acknowledgement and status word at one edge         the acknowledgement enters the queue first
packet in the cycle before a start                  applies to that event
packet inside an event's slot                       applies to later events only, is acknowledged
``in_valid`` and ``in_cfg`` together                an event word, no packet
start at slot edge 1 to 17                          early start, the slot's event is dropped
start at slot edge 18 to 20                         early start, the slot's event is kept
start inside a train without start                  accepted
word or packet while ``in_ready`` is low            ignored, no acknowledgement or status word
word or packet in the first cycle of ``in_ready``   accepted
reset in mid-traffic                                every event and queued word is lost, a train in progress
                                                    ends without ``out_last``, defaults restored
==================================================  ==========================================================

Revisions
---------

The block exists in two revisions that differ only in the jets that they send. Ports, framing,
configuration and rho words are the same in both.

========== =======================================================================================
revision   saturation handling
========== =======================================================================================
base       none, every jet is sent as section Jets gives
saturation a jet whose seed element is saturated is sent at full scale
========== =======================================================================================

The seed element of a seed at (*r*, *c*) is the element at the seed's own position, which arrives in lane
8 (*c* mod 2) + *r* of word *c* div 2 + 1. It is saturated when its EM ET or its hadronic ET is 255. In the
saturation revision the jet of such a seed has ET 0xFFFF, with no subtraction, and since 0xFFFF is not below
any jet_threshold the jet is always sent. Its rank, column and row are as in the base revision. Where the
base's threshold drops it, the saturation revision still sends it in rank order, so the later jets move on
by one word for each such jet, the train can gain beats, ``out_last`` moves to the new last beat and a queued
word can leave as many edges later. A subtracted ET cannot reach 0xFFFF, because a 5 x 5 sum is at
most 12,750, so the value marks saturation unambiguously.

Only the seed element counts. A saturated element anywhere else, in the seed's 5 x 5 window included,
changes nothing, and it still enters the window sums, the maxima, the histograms and rho as before. For
example, EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9, with every other element empty, give
equal 3 x 3 sums of 260 at six positions, the tie rules put the seed at row 2, column 9, whose element is
empty, and with the default configuration the jet is sent subtracted, as 254.

The jets of an event depend only on that event's own seed elements. When events follow at the 21-cycle
spacing, a saturated seed element in one event never changes the jets of the event before or after it.
