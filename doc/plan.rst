Neman-PU plan
=============

Neman-PU is the pileup-density and jet-subtraction slice of the calorimeter trigger processor. The chip
sees every sixth bunch crossing's event in full and carries four of these slices, one for each 1.6 units of
pseudorapidity. Every 21 cycles the block takes one event of 8 eta rows by 32 phi columns of 0.2 x 0.2
elements. It finds the local maxima of the 3 x 3 sums and keeps the highest of them as seeds. It estimates
the pileup density rho of each four-row region as the median of the 3 x 3 sums outside the seed windows, and
it re-reads the stored event to form the 5 x 5 sum around each seed less rho times the window area. Jets
above threshold and the two rho words leave on a 64-bit stream.

The block is one flat level (top module neman_pu) in IHP SG13G2, built from the kit's standard cells and
eight RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs. Its target is clk_core at 7.128 ns (140.29 MHz, slightly faster
than 3.5 times the 40.08 MHz bunch clock) at the slow corner, 1.08 V and 125 C with 5% OCV derate, and hold is
also met at the fast corner. Everything seen at the ports is specified in *Neman-PU interface*, which this
plan implements.

The element is a 16-bit tower word with an 8-bit EM and an 8-bit hadronic ET, as in *jFEX (inc. specific
software/firmware & Tilecal input signal, options)*, slide "jFEX system", on the 0.2 x 0.2 jet elements of
its slide "Jet processing". The search for local maxima with a sliding window follows slide "Algorithms,
now and then" of the same presentation and section II (Board requirements and features) of *Ultrascale+ for
the new ATLAS calorimeter trigger board dedicated to jet identification*.

Parameter SEEDS
---------------

SEEDS is the number of seeds kept per event, and the number of jets per event follows it. It sets the length
of the seed list and of its staging register, the number of seed_accumulator instances, the edges of window
removal, the slots of the jet list and the number of output beats. It therefore moves the cell count more
than any other choice, by about 1,700 cells a seed. Trial synthesis of the full RTL gave 37,359 cells at
SEEDS = 6, 40,709 at 8 and 45,641 at 10 (run record *R01 seed count from trial synthesis*), against a plan of
about 32,000. SEEDS is therefore 6, which is the RTL default, and the figures in this plan are given for 6.
The schedule has room for up to 10 seeds.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 46 18

   * - unit
     - module
     - contents
     - place
   * - input stage
     - input_stage
     - input registers, framing with its slot counter, event count, schedule bus, configuration decode,
       configuration staging register, copy 1, acknowledgement and status words, in_ready
     - south-west, at the west pins
   * - window unit
     - window_unit
     - own bin_shift copy, element ET, three-row column sums, 3 x 3 sums, histogram bins of every sum,
       maxima, one candidate per 2 x 2 block with the bins of its window
     - south-west
   * - seed list
     - seed_sorter
     - sorted list of SEEDS entries (S, row, column and the bins of the nine sums of the window, 66 bits),
       staging register
     - south-west
   * - density unit
     - density_unit
     - two live histograms, copy 2, histogram copy, window removal, median search, rho2 registers,
       subtraction terms
     - south-west
   * - event store
     - event_store
     - eight sram_64x64, bank control, bank mux and read register of each bit, band sums
     - stack, strips, south-east
   * - seed accumulators
     - seed_accumulator (SEEDS instances)
     - position, valid bit and 5 x 5 sum of one seed
     - south-east
   * - jet builder
     - jet_builder
     - accumulator control, copy 3, seed copy, subtraction, threshold, jet list, beat assembly
     - south-east
   * - output stage
     - output_stage
     - message queue of 16 words, output registers
     - south-east, at the east pins
   * - wrappers
     - sram_64x64, clock_gate, reset_sync
     - kit SRAM, sg13g2_slgcp_1 clock gate, two-flip-flop reset synchronizer
     - with their users

The input registers sit at the west pins. From them the event words go to the window unit and up the west
strip to the SRAM channels. The seed list and the density unit work beside the window unit in the
south-west. The read data leave the channels from their read registers and come down the east strip to the
broadcast stage of the event store in the south-east. For each of the two columns of a word, this stage
forms the sum of the five rows around every row, cut at rows 0 and 7, and registers these 16 band sums of
12 bits for all the accumulators. Each accumulator adds the band sum of its seed's row in the five columns
around the seed. The jet builder subtracts, applies the threshold, compacts the jet list and assembles the
beats, and the output stage sends them from registers beside the east pins. Besides the schedule bus, these
signals cross the south region from west to east: the acknowledgement and status words, jet_threshold and
the event number of copy 1, the seed positions of the staging register, and the subtraction terms and rho2
words of the density unit.

Schedule
--------

Edge 0 is the clock edge that registers an event's start word at the pins, and edge *n* follows it by *n*
edges. The input stage marks every accepted start on a 56-bit schedule bus, sched. Its bit 0 is the start
itself, decoded from the registered pins, and the other bits are a shift register behind it, so sched[*n*] is
high in the cycle after edge *n* and a register enabled by sched[*n*] loads at edge *n* + 1. Every unit
times its steps from this bus, so the schedule is the same for every accepted start. With starts 21 edges
apart up to three events are in flight. At edges 42 to 51, for example, one event finishes its second pass
and sends its beats, the next starts its second pass and a third is arriving.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - edges
     - step
     - unit
   * - 0 to 17
     - input words registered at the west pins
     - input stage
   * - 1
     - bin_shift copied from the staging register into the window unit
     - window unit
   * - 1 to 18
     - bank writes, word *k* at edge *k* + 1
     - event store
   * - 1 to 18
     - element ET and three-row column sums, word *k* at edge *k* + 1
     - window unit
   * - 2
     - live histograms cleared
     - density unit
   * - 3 to 19
     - 3 x 3 sums and their bins, columns −1 to 32, two an edge
     - window unit
   * - 4
     - seed list emptied
     - seed list
   * - 5 to 20
     - candidates of columns 2\ *m* and 2\ *m* + 1 at edge 5 + *m*, up to four an edge, and histogram
       increments
     - window unit, density unit
   * - 6 to 21
     - candidates merged into the seed list, the list final at edge 21
     - seed list
   * - 18
     - copy 1 taken from the configuration staging register
     - input stage
   * - 21
     - copy 2 taken from copy 1
     - density unit
   * - 22
     - read bank selected, live histograms copied to the median stage
     - density unit
   * - 24
     - seed list copied to the staging register
     - seed list
   * - 25
     - bank mux selected
     - event store
   * - 25 to 42
     - re-read, word *k* at edge 25 + *k* if a seed's window uses it
     - event store
   * - 25 to 24 + SEEDS (30)
     - window positions and bins of one seed an edge registered for removal
     - density unit
   * - 26 to 43
     - read data registered in the channels, for the words read
     - event store
   * - 26 to 25 + SEEDS (31)
     - window positions removed from the histogram copy
     - density unit
   * - 27
     - seed positions loaded into the accumulators, sums cleared
     - accumulators
   * - 27 to 44
     - band sums of word *k* at edge 27 + *k*, for the words read
     - event store
   * - 28
     - copy 3 taken from copy 1
     - jet builder
   * - 28 to 45
     - 5 x 5 accumulation, word *k* at edge 28 + *k*
     - accumulators
   * - 26 + SEEDS (32)
     - median bin of each region final
     - density unit
   * - 27 + SEEDS (33)
     - rho2 x area products final
     - density unit
   * - 41
     - rho2 of both regions and the subtraction term of each seed registered
     - density unit
   * - 46
     - subtraction, seed positions and valid bits copied
     - jet builder
   * - 47
     - threshold and jet list
     - jet builder
   * - 48
     - rho beat registered at the east pins
     - output stage
   * - 49 to 48 + ceil(*J* / 2)
     - jet beats
     - output stage

The bank that takes an event is written again by the event after next from edge 43, so the re-read ends at
edge 42 and, at one word an edge, starts at edge 25. The accumulators are loaded at edge 27, when the band
sums of word 0 reach them, and the jet builder reads their sums and positions for the last time at edge 46,
one edge before the next event loads them at edge 48. The seed list is final at edge 21 and is staged at
edge 24, which is edge 3 of an event that starts 21 edges later, so the list is emptied at edge 4. Spare
cycles under the latency limit can only be spent after the accumulation.

The median stage is laid out for up to 10 seeds. Its median bins and products are registered once, one and
two edges after the last removal (edges 36 and 37 at SEEDS = 10), and the results are taken at edge 41
whatever SEEDS is.

The re-read reads only the words that some seed's window uses. A seed in column *c* uses words *c* div 2 to
*c* div 2 + 2, so the word mask is formed from the final seed list and loaded into the staging register at
edge 24 together with the seeds, not from the live list, which empties at edge 4 of the next event. The
mask is exact at the phi wrap, where a seed in column 0 or 31 uses word 0 or 17, and the rows of a seed do
not enter it. A word outside the mask leaves both banks disabled at its edge, and the read registers and
the band sums keep their values, which no accumulator takes, since no seed's window uses that word. Six
seeds whose word ranges do not overlap use all 18 words, and fewer or overlapping seeds use fewer.

Window removal takes the seeds in rank order and skips a position that a seed of lower rank has already
removed. Each position is removed at the bin that its seed entry carries from the maximum test, so a window
across the phi wrap uses the sums of the arrived columns −1 or 32, and where windows overlap the seed of
lowest rank gives the bin, as *Neman-PU interface*, section Pileup density, requires.

The live histograms and their copy keep cumulative counts, the number of entries at or below each of bins 0
to 30. Bin 31 of the copy holds the number *N* of entries left, which starts at 128. The median bin is the
lowest bin whose count, doubled, reaches *N*, so no prefix sum is needed. The counts of the copy are signed.
A window across the wrap removes the bin of an arrived column, which can differ from the bin counted for
column 0 or 31, so a count can fall below zero or below that of a lower bin.

The subtraction term ceil(rho2 x *A* / 32) is formed in the density unit. It takes the product of 2\ *b* + 1,
for the median bin *b*, and the area of each row class in each region, with a rounding constant added, and
shifts it by bin_shift. Each seed takes the term of its own row at edge 41, and the jet builder subtracts it
at edge 46.

Per-event registers
-------------------

A per-event register is loaded at a fixed edge of its event and loaded again 21 edges later by the next
event. It must be read no later than 20 edges after its load. A register that counts or accumulates is
loaded at its first write of the event, which overwrites it instead of adding to it. The table gives the
edges at SEEDS = 6.

.. list-table::
   :header-rows: 1
   :widths: 44 18 12 14 12

   * - register
     - unit
     - loaded
     - last read
     - edges
   * - slot counter and slot break flag
     - input stage
     - 1
     - 21
     - 20
   * - write bank select and event count
     - input stage
     - 1
     - 21
     - 20
   * - bin_shift of the window unit
     - window unit
     - 1
     - 19
     - 18
   * - live histograms
     - density unit
     - 2
     - 22
     - 20
   * - seed list
     - seed list
     - 4
     - 24
     - 20
   * - copy 1 (configuration and event number)
     - input stage
     - 18
     - 28
     - 10
   * - copy 2 (bin_shift and areas)
     - density unit
     - 21
     - 41
     - 20
   * - read bank select
     - event store
     - 22
     - 42
     - 20
   * - histogram copy
     - density unit
     - 22
     - 40
     - 18
   * - staging register
     - seed list
     - 24
     - 41
     - 17
   * - bank mux select
     - event store
     - 25
     - 43
     - 18
   * - accumulator positions and valid bits
     - accumulators
     - 27
     - 46
     - 19
   * - accumulator sums
     - accumulators
     - 27
     - 46
     - 19
   * - copy 3 (jet_threshold and event number)
     - jet builder
     - 28
     - 48
     - 20
   * - rho2 registers
     - density unit
     - 41
     - 48
     - 7
   * - subtraction terms
     - density unit
     - 41
     - 46
     - 5
   * - seed copy (position, valid bit, jet ET)
     - jet builder
     - 46
     - 51
     - 5
   * - jet list
     - jet builder
     - 47
     - 51
     - 4

The last read of the seed copy and of the jet list is the last jet beat, at edge 48 + ceil(SEEDS / 2). The
window pipeline, the candidates, the read registers and the band sums hold one word or one pair of columns
and are read within two edges of their load.

The read bank select is loaded at edge 22. A start registered at edge 21 already shows in the input
stage's bank select at that point, so the event store takes it back out. Loaded at edge 21, the register
would have been read at edge 42, the edge at which the next event loads it.

The configuration reaches the units in four copies, all equal to the staging register at the event's start.

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 14 14

   * - copy
     - unit
     - fields
     - taken at
     - from
   * - window copy
     - window unit
     - bin_shift
     - 1
     - staging register
   * - copy 1
     - input stage
     - all five registers, event number
     - 18
     - staging register
   * - copy 2
     - density unit
     - bin_shift, area_full, area_edge1, area_edge2
     - 21
     - copy 1
   * - copy 3
     - jet builder
     - jet_threshold, event number
     - 28
     - copy 1

Copy 1 still holds the value of the start at edge 18. A packet in the cycle before the start reaches the
staging register at edge 0. Every slot edge from 1 to 17 of a kept event carries a word, so the next packet
can be registered at edge 18 at the earliest and is written at edge 19. A slot that is dropped may take a
later packet into its copy, but that copy is never used. Copy 3 is clocked by a gate of its own that the
accumulate enable opens at edges 27 to 47, because the jet builder's main gate opens only at edge 45.

There is no kept bit. When a slot breaks, the input stage clears the event's bits of the schedule bus at the
next edge, so a dropped event loses every later step of its schedule, and every enable from sched[21] on
belongs to a kept event. A slot can break as late as slot edge 20, so loads enabled by sched[20] or earlier
(copy 1 and copy 2 among them) can still happen for a dropped event. None of them comes
before the previous event's last read of the same register, and the dropped event's values are never read.

Clocking
--------

One clock port, clk, enters on the south edge at its west end, where the chip's clock spine ends.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - mode
     - clock on clk
     - period
     - scan_en
     - test_mode
     - rst_n
   * - func
     - clk_core
     - 7.128 ns
     - 0
     - 0
     - functional
   * - shift
     - scan_clk
     - 20 ns
     - 1
     - 1
     - held high

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in both modes.

Clock gates
~~~~~~~~~~~

The clock gates are sg13g2_slgcp_1 cells behind clock_gate, with the test enable on scan_en, so every gate
is open in mode shift. A gate latches its enable in the low phase of clk and passes the next rising edge.
Each register group has a gate of its own that opens on the edges at which the group loads a value that is
used, read from the RTL, so the gates follow every accepted start and, for a dropped slot, stop at the
break. Most enables are an OR of schedule bits, which are registers, so an enable for edge *k* takes
sched[*k*-1]. The others are registers or selects that the design already has: the window gate's enable
register, which also decodes a start word at the pins so that it passes edge 1, the packet decode of the
registered pins for the configuration staging register, the read strobe for the read registers and the band
sums, and the accumulate enable. There are 25 gates and one more for each seed accumulator, 31 at SEEDS = 6.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 16 14

   * - gate
     - module
     - registers
     - enable
     - edges
   * - stage
     - input_stage
     - configuration staging register
     - packet decode, or reset
     - at a packet
   * - event
     - input_stage
     - copy 1 and event number
     - sched[17]
     - 18
   * - window
     - window_unit
     - bin_shift copy, candidate and histogram valid flags
     - register, from the pins and sched[22:0]
     - 1 to 24
   * - column
     - window_unit
     - column sums
     - sched[17:0]
     - 1 to 18
   * - last
     - window_unit
     - previous column sums
     - sched[18:1]
     - 2 to 19
   * - odd
     - window_unit
     - odd and next 3 x 3 sums and their bins
     - sched[18:2]
     - 3 to 19
   * - even
     - window_unit
     - even sums and bins, previous bins, comparisons
     - sched[19:3]
     - 4 to 20
   * - cand
     - window_unit
     - candidate sums, positions and window bins
     - sched[19:4]
     - 5 to 20
   * - list
     - seed_sorter
     - seed list
     - sched[3], sched[20:5]
     - 4, 6 to 21
   * - stage
     - seed_sorter
     - staging register, word mask of the re-read
     - sched[23]
     - 24
   * - live
     - density_unit
     - live histograms
     - sched[1], sched[19:4]
     - 2, 5 to 20
   * - config
     - density_unit
     - copy 2
     - sched[20]
     - 21
   * - remain
     - density_unit
     - histogram copy
     - sched[21], sched[30:25]
     - 22, 26 to 31
   * - keep
     - density_unit
     - window positions and bins of one seed
     - sched[29:24]
     - 25 to 30
   * - level
     - density_unit
     - median bins
     - sched[31]
     - 32
   * - product
     - density_unit
     - products
     - sched[32]
     - 33
   * - result
     - density_unit
     - rho2 registers, subtraction terms
     - sched[40]
     - 41
   * - read, one per channel
     - event_store
     - read registers of the channel
     - read strobe, registered
     - 26 + *j* for each word *j* read
   * - band
     - event_store
     - band sums
     - read strobe, registered twice
     - 27 + *j* for each word *j* read
   * - accumulate
     - seed_accumulator, one each
     - position, valid bit, 5 x 5 sum
     - accumulate_enable
     - 27 to 47
   * - copy
     - jet_builder
     - copy 3
     - accumulate_enable
     - 27 to 47
   * - jet
     - jet_builder
     - seed copy, jet ET, jet list
     - register, sched[45:43]
     - 45 to 47
   * - output
     - output_stage
     - message queue and its pointers, output registers
     - OR of beat, acknowledgement, status, queue held and out_valid
     - as needed

The edges of the level, product, keep and remain gates are those of six seeds; each moves by one edge for
each further seed. The median bins and products are registered once, after the last removal, and hold
their values to the result registers at edge 41. The window unit's valid flags stay on the unit's own gate,
so that they are cleared at the edges after the event (DR17). The staging register of the configuration is
gated by the packet decode of the registered pins, which arrives in the cycle before the edge that loads
it, and its gate is also open in reset, so that simulation applies its reset values whether or not rst_n
has an edge. The output gate opens for one edge after the last word, which clears out_valid, out_last and
out_data.

At the full event rate the windows of consecutive events overlap, so a gate of the window unit closes for
two to five edges in 21, the list and live gates for four, and the accumulate and copy gates never. The
histogram copy is clocked at 7 edges in 21, the median bins and products at one, and the read registers and
band sums only at the words that the re-read takes. The input data registers, the schedule bus, the framing
registers, the enable registers, the bank selects, the SRAM clock pins and the reset synchronizer run on
the ungated clock. The input data registers stay ungated because in_valid arrives at the pins in the same
cycle as the data (DR16).

Clock structure
~~~~~~~~~~~~~~~

The sinks are the 5,039 scan flip-flops, the eight SRAM clock pins and the 31 clock gates. A trunk of
sg13g2_buf_16 buffers is placed before clock-tree synthesis, and its nets carry a non-default rule of twice
the width and twice the spacing. From the clk pin it runs north to the middle height of the south region and
across to the middle of the west strip, then east across the south region to the middle of the east strip,
and from both of these points north up the strips to the middle height of the channels. A repeater is
placed wherever a leg would be longer than 400 µm.

Some of the buffers are taps. The south region has one in each half, at the mean position of the sinks of
that half. Each channel has one at either end where there are sinks for it, 10 µm outside the SRAM halo on
the channel's centre line, and it takes the sinks of the strips and channels on its side of the stack's
middle that lie nearer to this channel than to any other. The two SRAM clock pins of a channel, which sit
at the middle of the pin edge, have a tap of their own beside the west one. With the read registers behind
a gate in each channel, the layout of release 1.2 has 12 taps.

Each clock gate is moved to the centre of its registers before the trees are built. The 31 gated trees are
built first, with at most 6 sinks on a leaf in the accumulators and at most 8 elsewhere, and are then held
as built, so that the trees below the taps take the delay behind every gate into account. The trees below
the taps follow, with at most 8 sinks on a leaf. Every tree is built to a skew target of 0.1 ns. The taps
are then balanced: each tap whose sinks are early gets a chain of sg13g2_buf_2 in front until the middle
of its arrivals lies within half a buffer delay of the latest tap's, or, for an SRAM tap, of 0.3 ns ahead of
it at the slow corner. From then on the whole clock network
is held through timing repair. The trunk and the upper levels of the trees are
routed on Metal4 and Metal5.

Insertion delay must stay at or below 2.7 ns, matching the other slices, and skew at or below 0.6 ns at the
slow corner over every sink. The SRAM clock pins count as sinks. They are clocked about 0.3 ns ahead of the
registers at the slow corner and about 0.1 ns at the fast corner. An SRAM holds its data input 0.31 ns after its
clock at the fast corner, so the input registers' data reached the SRAMs through delay cells when the clocks
were balanced, and the read data, the longest path of the block, now starts that much earlier. The SRAM
inputs lose the same time, from a budget of several nanoseconds. The figures of the routed block are given
in section Timing budgets.

Reset and scan
--------------

rst_n is asynchronous and active low. reset_sync asserts the internal reset as soon as rst_n falls and
releases it at the second rising edge of clk after rst_n rises. in_ready is a reset register and rises at
the third edge. The internal reset is built as a tree after global placement: its 253 flip-flops are split along the
longer side into leaves of at most 8, each with a buffer at the centre of its loads, and the levels above
up to one root buffer at the centre of them all. Repair then buffers the trunk from the synchronizer, which
stands beside rst_n in the south-west corner, to the root. The reset is timed for recovery and removal
against clk. It reaches the control state (the schedule bus, framing, counters, valid bits, gate enables, the
configuration staging register with its defaults, the bank selects and the queue pointers) and every output
register (in_ready, out_valid, out_last, out_data). Other datapath registers are not reset and are qualified
by valid bits or by the schedule. The SRAM enables are decoded from reset registers, so no SRAM is accessed
while the logic is in reset.

With test_mode high, rst_n drives the internal reset directly, and the two synchronizer flip-flops are held
in reset. When test_mode falls, the internal reset is asserted at once and released two edges later, so
leaving mode shift always starts the block from reset.

Every flip-flop apart from the two of the synchronizer is an sg13g2_sdfrbp scan flip-flop, with its reset
input tied inactive where the register is not reset. The synchronizer flip-flops are kept off the chains.
There are eight chains, scan_in[7:0] to scan_out[7:0], balanced to within one flip-flop and stitched in
placement order after global placement. Once the clock tree is built, each chain keeps its flip-flops but
visits them leaf by leaf, so that most shift paths join two flip-flops of one clock leaf and need no hold
repair. The scan enable reaches the flip-flops through a tree of buffers built with the chains, whose leaves
take 8 flip-flops, the kit's fanout limit, and at most 6 in the seed accumulators, so that the saturation
ECO's flip-flops can join them. With about 5,040 flip-flops a chain holds about 630, and a load takes
about 12.6 µs at 20 ns. The RTL declares the scan ports and ties scan_out low until the chains are stitched.
In mode shift every port has a budget of 30% of the scan_clk period (6 ns).

Floorplan
---------

Outline
~~~~~~~

The core is 1.6 times as tall as it is wide and starts at 52% utilization, standard cells and SRAMs counted
over the core area. The estimate in section Sizes gave a core of about 1,157 µm by 1,851 µm. The outline was
fixed at RTL freeze from the measured area of the frozen netlist (section Core size): a core of 1,143.36 µm
by 1,840.86 µm and a die of 1,158.72 µm by 1,855.98 µm. The positions below are those of this outline.

SRAM stack
~~~~~~~~~~

The eight SRAMs stand in one stack against the north edge of the core, as four facing pairs. The stack is
centred across the core on the site grid and spans x = 187.62 µm to 972.10 µm. In pair *k*, b\ *k* is
unmirrored (R0) with its pins down, and a\ *k* below it is mirrored (MX) with its pins up, so that their pin
edges face each other across channel *k*. Pair 3 is at the north edge and pair 0 faces the south region.

Every SRAM is placed on the row phase of the northmost one, so that each of its halo edges lies inside a row
that is cut back. The nearest rail of the rows kept beside a macro is then 2.46 µm from its halo edge, and
every rail of these rows keeps its via stacks to the straps. On this grid the channel set at 60 µm comes to
60.38 µm, and the pairs stand back to back 11.24 µm apart, the first row-grid distance of at least two
halos. The lower edges below are in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 38 20

   * - from north
     - SRAM
     - orientation
     - pin edge
     - lower edge (µm)
   * - 1
     - b3
     - R0
     - south, into channel 3
     - 1,784.06
   * - 2
     - a3
     - MX
     - north, into channel 3
     - 1,659.32
   * - 3
     - b2
     - R0
     - south, into channel 2
     - 1,583.72
   * - 4
     - a2
     - MX
     - north, into channel 2
     - 1,458.98
   * - 5
     - b1
     - R0
     - south, into channel 1
     - 1,383.38
   * - 6
     - a1
     - MX
     - north, into channel 1
     - 1,258.64
   * - 7
     - b0
     - R0
     - south, into channel 0
     - 1,183.04
   * - 8
     - a0
     - MX
     - north, into channel 0
     - 1,058.30

SRAM *k* of each bank holds bits 64\ *k* + 63 to 64\ *k* of a word, so channel *k* carries slice *k* of both
buses. Every pin of an SRAM is on Metal2 along one long edge, with data bits 0 to 31 on the left half, clock,
address and enables near the middle and bits 32 to 63 on the right half. The A_DIN pins of a\ *k* and b\ *k*
take the same write-data bit and face each other at the same x, and so do their A_DOUT pins. The bank mux
and read register of each bit sit in the channel between its two A_DOUT pins.

The floorplan carries these blockages:

- Metal1 to Metal4 are obstructed over every SRAM in the kit's abstract. Metal5 is a horizontal layer, so
  no signal crosses the stack vertically.
- A placement halo of 5 µm runs along every edge of each SRAM, and the rows are cut back to it.
- The three gaps between pairs are hard placement blockages, widened by the halo at either end, so no cell
  is stranded between two macros.

The strips carry no partial placement blockage, and no local density limit is set on the region of the
accumulators and the jet builder. The placer works to one target density of 62% over the whole core. The
room for the saturation ECO therefore rests on the measured utilization of the block, 0.519 at the
floorplan and 0.527 after placement (run record *R04 first full pass to GDS and sign-off*).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - channel *k*
     - bank mux and read register of each bit of slice *k*, write data and control fanned out to both SRAMs,
       tie cells for the tied-off SRAM pins
   * - west strip
     - write bus and bank control up to the channels, address and enables with their hold delay cells,
       clock trunk
   * - east strip
     - read bus down from the channels, clock trunk
   * - south-west
     - input registers within about 100 µm of the west pins, framing and configuration, window unit, seed
       list, density unit, reset synchronizer
   * - south-east
     - broadcast stage with the band sums, seed accumulators, jet builder, output stage with its registers
       beside the east pins

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 56 10 12

   * - edge
     - pins
     - count
     - layer
   * - west, below the stack
     - in_valid, in_sof, in_cfg, in_data[255:0], in_ready
     - 260
     - Metal3
   * - east, below the stack
     - out_valid, out_last, out_data[63:0]
     - 66
     - Metal3
   * - south, west end
     - clk
     - 1
     - Metal2
   * - south
     - rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 19
     - Metal2

The in\_ pins and in_ready are spread evenly along the west edge from 20 µm above the die's lower edge to
20 µm below the halo of the stack, a span of 1,013.3 µm, about 3.9 µm apart, with the controls first and
in_data in bit order. The out\_ pins are spread in the same way along the east edge, about 15.6 µm apart.
On the south edge clk, rst_n, test_mode and scan_en stand 20 µm apart from 20 µm east of the die's corner.
The rest of the south edge is cut into eight equal parts, and scan_in[*k*] and scan_out[*k*] stand 20 µm
apart at the middle of part *k*, counted from the west. Every port is driven by sg13g2_buf_4 and loaded
with 10 fF in the constraints. Signals are routed on Metal2 to Metal5, and the clock trunk and the upper
levels of the trees on Metal4 and Metal5. TopMetal1 carries only the power grid, and TopMetal2 is left to
the chip.

Power grid
----------

The grid carries VDD and VSS. The SRAMs' VDD! and VDDARRAY! pins are joined to VDD and their VSS! pins to
VSS. It has these layers:

- Metal1 rails, 0.44 µm wide, along the cell rows.
- Vertical TopMetal1 straps, 4 µm wide, across the whole core, a VDD and a VSS strap in every 50 µm at an
  offset of 10 µm. They are the block's supply pins. The rails reach them through via stacks at every
  crossing.
- Horizontal Metal5 straps, 2 µm wide, across the whole core, a VDD and a VSS strap in every 16 rows
  (60.48 µm) at an offset of 4.5 rows. Each lies midway between two rails to leave room for the rails' via
  stacks. They connect to TopMetal1 at every crossing and reach the rails only through it.
- Horizontal Metal5 straps over each SRAM, 2 µm wide, a VDD and a VSS strap in every 16 µm from 4 µm into
  the macro. They connect to the SRAM's Metal4 supply pins at each crossing and to TopMetal1 above. VDD!
  and VDDARRAY! occupy different spans of the macro height (0 to 38.8 µm and 45.5 to 64.4 µm from the pin
  edge), and each span is longer than the 16 µm pitch, so each gets at least one VDD strap.

A check after the grid is built confirms that every supply shape and pin, those of the SRAMs included,
reaches the block's pins.

The chip is taken to feed the block from horizontal TopMetal2 straps every 100 µm per net, so the static IR
analysis feeds the grid at the crossings of those straps with TopMetal1, with the activity of the sustained
workload. Static drop must stay at or below 3% per rail, on VDD and on VSS. This is the block's own share,
and the chip's drop above the TopMetal2 straps adds to it. The routed block has 437 feed points on VDD and
414 on VSS, draws 81.2 mW with the workload (34.6 mW of it in the SRAMs) and shows a static drop of 0.05%
(0.6 mV), per run record *R04 first full pass to GDS and sign-off*.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The kit's slow Liberty for RM_IHPSG13_1P_64x64_c2_bm_bist (1.08 V, 125 C) gives the A_CLK to A_DOUT delay as
5.219 ns rising and 5.103 ns falling at a clock transition of 0.107 ns and a load of 10 fF. Over its whole
table the rising delay runs from 5.152 ns to 5.464 ns. The rising figure at 10 fF is used.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 7.128
   * - setup uncertainty
     - −0.210
   * - clock to A_DOUT with 5% derate (5.219 x 1.05)
     - −5.480
   * - setup of the read register (sg13g2_sdfrbp, about)
     - −0.35
   * - left for the bank mux and its wires
     - 1.09

Nothing else may stand between A_DOUT and the read register, which is why the mux and the register of each
bit sit under its A_DOUT pins and the read bus leaves the channel only from the register. A read register
whose functional loads lie more than 100 µm away after placement drives them through an sg13g2_buf_4 of its
own, placed beside it and kept from repair (107 of the 256 in release 1.3), so that the long wire, the
fill's coupling on it and any later tap load a buffer and not the register. The next flip-flop's scan input
stays on the register, since the chains are ordered again after the clock tree.

SRAM write
~~~~~~~~~~

At the slow corner the SRAM inputs have setup times below zero but need up to 1.05 ns of hold on A_DIN and
0.85 ns on A_ADDR (0.41 ns and 0.34 ns at the fast corner). Paths into the SRAMs therefore need about 1.1 ns
of minimum delay at the slow corner, plus any skew between the launching register and the SRAM clock pin.
The write data cover part of this with their wire up the west strip. Since release 1.2 the SRAM clock pins
are clocked about 0.3 ns ahead of the registers at the slow corner and 0.1 ns at the fast corner (section
Clock structure), which covers much of the rest. Hold repair makes up what is left, and the read path gains
the same time.

Repair works from placement estimates until the routed block is repaired once more on extracted wires,
with the capacitance 12% high at the slow corner and 12% low at the fast one. On the routed base the
sign-off's extraction read hold at the fast corner up to 0.128 ns worse than the estimate on the endpoints
within 0.3 ns of their limit, and setup on the read bus at the slow corner up to 0.51 ns worse, since the
read registers' wires go round the SRAM stack (``make estimate-error``, run record *R16 release 1.2 built
clean, the sign-off record renewed*). The flow therefore repairs setup to 0.25 ns at placement, for the
read bus, to 0.15 ns at the tree stage, hold to 0.05 ns at the tree stage, and both to 0.05 ns in the routed
repair, with the constraints' own hold uncertainty at the SRAMs as everywhere. The routed repair mends what
the margins before routing leave. Margins that covered the whole difference before routing, 0.15 ns of hold
and 0.25 ns of setup at the tree stage (run record *R06 repair margins*), padded most SRAM data inputs twice
over for hold and rebuffered long wires that had slack to spare (run record *R15 closure of release 1.2 on
the power and area recovery*).

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - in\_ inputs (ns)
     - out\_ outputs (ns)
   * - period
     - 7.128
     - 7.128
   * - port delay
     - −3.600
     - −2.850
   * - setup uncertainty
     - −0.210
     - −0.210
   * - left from the mean clock arrival
     - 3.318
     - 4.068
   * - register setup or clock to output (about)
     - −0.35
     - −0.50
   * - left for wires and buffers after 5% derate
     - 2.83
     - 3.37

A port register whose clock lies the full 0.6 ns skew away from the mean still leaves 2.2 ns on the input side
and 2.8 ns on the output side. The in\_ inputs are therefore registered within about 100 µm of their pins
with no logic in front, and the out\_ outputs come straight from registers beside the pins. in_ready has an
output delay of 3.6 ns and leaves 2.66 ns in the same way. In mode func the scan ports have 30% of the
clk_core period (2.14 ns).

Seed merge
~~~~~~~~~~

The merge of up to four new maxima into the sorted list is a loop of one cycle, because the next word's
maxima arrive at the next edge. It has one level of comparators on a 21-bit key (S, then the inverted column
and row), a rank sum for each of the SEEDS + 4 entries, and a one-hot select of 66-bit entries. After 0.21 ns
of uncertainty, about 0.5 ns of clock to output and 0.35 ns of setup, 6.07 ns remain, and 5.78 ns after
derate. It is the first path to be checked after synthesis.

Clock
~~~~~

The farthest tap, at the east end of channel 3, lies about 2.9 mm of trunk from the pin. The delay is not
split between the trunk and the trees in advance. The trees are built to a skew target of 0.1 ns and the
taps are padded to the latest one, and the limits of 2.7 ns insertion delay and 0.6 ns skew are met over the
whole network, on the sign-off's extraction of the slow corner. The routed block's figures at each corner
are in *Neman-PU integration notes*, section Clock. A 5% derate on 2.7 ns of clock path is 0.14 ns, which
the path budgets above leave room for.

Sizes
-----

SRAMs and standard cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM is 784.48 µm by 64.36 µm, 50,489 µm², and the eight take 403,913 µm². The plan estimated the
standard cells from about 6,500 sg13g2_sdfrbp_1 at 68.95 µm² (448,175 µm²) and about 26,000 other cells at an
average of 10 µm² (260,000 µm²). That is 708,175 µm², taken as 710,000 µm² for some 32,500 cells.

Trial synthesis of the full RTL gave the counts below (run record *R01 seed count from trial synthesis*). The
design has fewer registers than planned and more other cells, most of them in the bin counters of the density
unit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SEEDS
     - cells
     - registers
   * - 6
     - 37,359
     - 5,022
   * - 8
     - 40,709
     - 5,399
   * - 10
     - 45,641
     - 5,776

Core size
~~~~~~~~~

At 52% the estimate gives a core of (710,000 + 403,913) / 0.52 = 2,142,000 µm². With the height 1.6 times the
width, the width is sqrt(2,142,000 / 1.6) = 1,157 µm and the height 1,851 µm.

The first placement took the netlist at SEEDS = 8 (run record *R02 first placement at SEEDS = 8*). Its
floorplan counted 743,735 µm² of standard cells, every flip-flop at the size of the scan flip-flop, and with
the 403,913 µm² of SRAM at 52% it gave a core of 1,171.68 µm by 1,886.22 µm and a die of 1,187.04 µm by
1,901.34 µm. The RTL was frozen at commit 5d012db, at SEEDS = 6. Its netlist has 37,437 cells and 5,022 registers. The
floorplan counts 688,481 µm² of standard cells, of which 100,231 µm² is the scan flip-flops' growth over
the flip-flops that synthesis maps, and 403,913 µm² of SRAM. At 52% that is a core of 2,100,760 µm², laid
out on the row and site grid as 1,143.36 µm by 1,840.86 µm. With the pin margins the die is 1,158.72 µm by
1,855.98 µm, an aspect of 1.602. This outline is the block's target from the freeze on. A later change of
the RTL needs a reason from a report, a review or a failing test.

Stack, strips and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack is 4 x (2 x 64.36 + 60.38) + 3 x 11.24 = 790.12 µm tall and reaches from 1,058.30 µm up to the
core's upper edge at 1,848.42 µm. That leaves 1,050.74 µm of the core to the south region, 1,045.74 µm below
the halo. The west strip is 187.62 − 7.68 = 179.94 µm wide and the east strip 1,151.04 − 972.10 =
178.94 µm, 374 and 372 Metal4 tracks at 0.48 µm, each for one 256-bit bus and its control. Cells can use
174.94 µm and 173.94 µm of them, outside the halo. The core of 2,104,766 µm² less the SRAMs and the blocked
gaps between pairs (3 x 11.24 x 794.48 = 26,790 µm²) leaves 1.67 mm², which the 688,481 µm² of standard
cells fill at 41% on average.

Channel *k* carries slice *k* of both buses. At any cut across the channel about 64 data wires pass, the
write bits whose pins lie farther east and the read bits whose registers lie farther west. With about 12
address and enable wires, the scan chain and the clock there are about 80. A 60.38 µm channel has 143 Metal3
tracks at 0.42 µm and about as many on Metal5, so the buses take about 56% of Metal3 alone. The rest serves
the pin access to 342 pins an SRAM, of which 204 are tied off (A_BM and A_DLY high, the 139 BIST pins low).
Between the halos the channel keeps 12 whole cell rows (45.36 µm). These hold the 64 read registers and
bank muxes at 64 x (68.95 + 18.14) / (12 x 3.78 x 784.48) = 16%. Global routing must show no overflow in any
channel, and the routed block has none in any of the four.

Latency and message queue
-------------------------

The last beat of an event is loaded at edge 48 + ceil(*J* / 2) for *J* jets, at the latest edge 51 at
SEEDS = 6. The first input word is registered at edge 0, so a testbench that samples the outputs at every
edge sees the last jet word 52 cycles after the first input word, against the limit of 56. One event leaves
every 21 cycles.

The message queue holds 16 words. It takes up to two words at an edge (the acknowledgement before the status
word, at a gap) and gives one. *Neman-PU interface*, section Message queue, bounds its fill at 2\ *B* + 2
words with *B* = 1 + ceil(SEEDS / 2) beats an event. At SEEDS = 6 *B* is 4 and the bound is 10 words, which
leaves six spare. At SEEDS = 10 the bound would be 14.

Power and area
--------------

Release 1.1 drew 81.12 mW on the bench's workload at the typical corner and had 47,793 placed cells (run
record *R13 power and area of the release 1.1 base*). The sign-off's power figure takes toggles and the SRAMs'
state conditions from the workload, treats the SRAM's pins as independent and leaves glitches out. Of the
81.12 mW, the SRAMs took 34.65 mW, the flip-flops 28.15 mW (18.9 mW of it at clock edges without a change
of data), the clock tree 11.6 mW and the other cells 6.7 mW. Release 1.2 keeps the function, the schedule,
the clock, the ports and the outline, and has a budget of 75.0 mW on both revisions and 45,000 placed cells
in the base, antenna diodes included and fill not. The changes, in order of their gain:

- The re-read reads only the words that some seed's window uses (section Schedule). On the workload each
  SRAM is read 684 or 666 times in place of 1,008. By the Liberty energies (read 39.05 pJ, write 50.50 pJ,
  idle edge 0.25 pJ) that is 5.96 mW less over the eight SRAMs, and the sign-off's figure for the SRAMs fell
  by 5.37 mW. The wrapper's pins are those of release 1.1, so the gain comes from the reads alone.
- Each register group has a clock gate on its own load edges (section Clock gates). The histogram copy,
  the read registers, the band sums and the median stage gained most. The register clock fell from 18.9 mW
  to 13.5 mW and the lowest levels of the tree with it.
- Layout adds fewer cells at their causes: tie cells shared by up to 8 pins, scan-enable leaves packed to 8
  loads, chains ordered by clock leaf, a delay cell as the port buffer of each element input, the SRAM clock
  pins ahead of the registers, and lower repair margins at the tree stage, which the routed repair then
  completes on extracted wires (run record *R15 closure of release 1.2*).

The idle bank's A_DIN pins follow the write data, and each toggle costs 0.22 pJ rising and 0.10 pJ falling
whether the SRAM is enabled or not. Holding them still while the bank is not written would save about
0.5 mW (0.87 mW of DIN toggles, of which the idle bank takes a little over half), at the cost of 512 gates
and their wires in the channels, against a cell budget with about 200 cells to spare. It is not done.

Saturation ECO
--------------

The base revision does not implement saturation handling. The ECO makes a jet whose seed element (the
element at the seed's own position) has EM or hadronic ET at 255 report ET 0xFFFF, unsubtracted, and always
pass the threshold. The rule looks at the seed element only, so a saturated tower whose seed falls on a
neighbour is still reported subtracted. With EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9 the
seed is at row 2, column 9, and the jet is reported as 254 with the default configuration (*Neman-PU design
review*, DR11). Macros, clock tree, power grid and pins are frozen, and at most 300 cells may be added or
moved. The base layout allows for the change from the first floorplan.

The raw EM and hadronic fields exist only in the read registers of the channels and on the read bus that
comes down the east strip to the element-ET adders of the broadcast stage. The broadcast register holds band
sums, from which no element can be recovered, so the flags are formed from the read bus. For a seed in row *r*
and column *c*, the seed element is lane 8 x (*c* mod 2) + *r* of word *c* div 2 + 1. The ECO changes the
design in these places:

- A flag for each of the 16 lanes, formed from the read bus beside the element-ET adders in the south-east
  and not registered. The read registers hold word *j* after edge 26 + *j*, one edge before its band sums
  reach the accumulators.
- In each accumulator, a pick of its seed element's flag while the read registers hold the seed's own word,
  which is when broadcast_index equals *c* div 2, and a flip-flop that is cleared at the seed load (edge 27)
  and set by the pick at edge 28 + *c* div 2.
- In each accumulator, a second flip-flop that copies the first at edge 46 under a load enable and holds it
  through the last beat, since the accumulators take the next event at edge 48. Both flip-flops are on the
  accumulators' leaves, whose gates pass edges 27 to 47.
- In the jet builder, the held flag ORed into the seed's threshold pass at edge 47, and the full-scale select
  after the jet-list select. Each word of a beat selects its slot's flag with its ET and then forces the
  16-bit ET field to 0xFFFF, so the select covers two fields whatever SEEDS is.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - part
     - cells at SEEDS = 6
   * - element flags (16 x 6 cells)
     - 96
   * - buffers on the 16 flag nets to the accumulators
     - 16
   * - pick of the seed element, a 16-to-1 select and the word match (8 a seed)
     - 48
   * - capture flip-flop with its clear and set (3 a seed)
     - 18
   * - held flag with its load enable (2 a seed)
     - 12
   * - flag ORed into the threshold pass (1 a seed)
     - 6
   * - flag select and full-scale select of two 16-bit ET fields
     - 36
   * - total
     - 232

The estimate is therefore about 230 cells, within the limit of 300, which leaves about 70 for cells that the
ECO's placement moves. The 12 new flip-flops join the accumulators' leaves, which are built with at most 6
sinks so that each can take two, and the existing scan chains, one or two to a chain so that the chains stay
within one flip-flop of each other. The flag path starts at the read registers like the band sums but ends at
the capture flip-flops in the accumulators, so it is timed again in the ECO run. The read registers, the band
sums and the registers of the accumulators and the jet builder keep stable names through synthesis and
layout, so that the ECO script finds them. No local density limit keeps room for the new cells, which rely
on the block's measured utilization (section Floorplan).

As built
~~~~~~~~

The RTL change is synthesized again with the base revision's script. No tool gives the difference as a
patch of the routed netlist, so ``flow/eco_netlist.py`` finds it by simulation. Both netlists are simulated
on the same random values at every register output, SRAM output and input port, matched by name, and a
net of the new netlist whose values equal those of a base net is taken from the base. With the new
flip-flops held at zero the revision behaves as the base, so a changed net that then equals a base net is
that net's new version. The first such nets after the new flip-flops, the threshold pass of each seed, are
built anew and take over the loads of their base nets, which keeps the jet-list compaction behind them.
Synthesis keeps each seed's threshold compare and pass, and each accumulator's word match, as nets of their
own (``keep`` in the RTL), so that every rebuild of the base has the nets that the patch cuts at and reuses.
The RTL patch sets the compare, so the pass behind it and the compaction behind the pass stay as they are.
Each other changed register input, the 32 ET bits of the two beat words, becomes its base net ORed with one
net of the new netlist. The sign-off's equivalence check then proves the layout's netlist against the new
RTL.

Synthesis maps the lane flags and the picks with two-input cells, about 275 gates. ``flow/eco_map.py``
gives the same logic with an sg13g2_and4_1 for each four bits and an sg13g2_a22oi_1 for each flag, an
sg13g2_buf_4 that drives the flag from the element-ET adders to the six accumulators, and five
sg13g2_mux4_1 for each pick. The four first multiplexers of a pick select by row bit 2 and column bit 0,
and the last one by the two low row bits, which are on the accumulators' critical path and so take one
load each. The capture is set from the accumulator's own word match, which the base keeps as a net, and
it and the threshold pass read the new flip-flops' inverted outputs, which saves an inverter each. The
held flag of a beat word's slot is selected by the slot's list index with one sg13g2_mux4_1, two
sg13g2_mux2_1 and three small gates a word. A net of the patch whose complement the base carries becomes
an inverter of that base net. A net above the kit's fanout limit of 8 gets buffers.

``flow/eco.tcl`` applies the patch to the routed base database. It takes out the fillers, places each new
cell at the weighted middle of what it connects to, legalizes the new cells with every base cell locked,
and routes the changed nets incrementally. A net that loses a pin is routed anew. A base net that only
gains an input of a new cell keeps its wires and gets a branch, because a new route of the read bus's long
nets costs about 0.2 ns at the band sums. The script extracts as the sign-off does, with the kit's rules,
the corner's factor on the capacitance unit and the cut resistances of the technology LEF, which the
platform's estimates lower tenfold. It repairs setup to ``ECO_SETUP_MARGIN`` with every base cell held, so
that repair only buffers nets and sizes the patch's own cells, routes and extracts again, and repeats this
for up to three rounds while the slack stays under the margin. Fillers and supplies are put back last. The
result goes through the flow's final report and GDS as the variant eco.

The patch of release 1.2 (run record *R15 closure of release 1.2*) has 260 gates and 12 flip-flops: the
lane flags with their buffers, the picks, the capture and held flag logic with the word match taken from the
accumulators, the threshold pass of each seed, the ET bits of the beat words with their flag selects, and 12
fan-out buffers. Setup repair added 12 cells and resized 2 base cells, none moved, and the 6 gates of the
base's threshold pass that the patch leaves without loads are removed. Added and moved cells come to 284
against the limit of 300. The new flip-flops go into the shortest scan chains, one ahead of each chosen
neighbour, which leaves every chain at 631 or 632 flip-flops, and each takes the nearest scan-enable leaf
with room under the fanout limit of 8; the accumulators' leaves carry at most 6 loads for them (DR19).

The mapping above cuts the patch from 284 cells in run R18 to 225 before repair. The cells of each part
are given below, with fan-out buffers and flip-flops counted apart.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - run R18
     - now
   * - lane flags (16 x 6)
     - 96
     - 96
   * - pick of the seed lane, with R18's buffers on the low row bits
     - 42
     - 30
   * - word match and capture
     - 40
     - 12
   * - held flag
     - 6
     - 6
   * - threshold pass
     - 12
     - 6
   * - flag select of the beat words
     - 32
     - 15
   * - ET bits of the beat words
     - 32
     - 32
   * - fan-out buffers
     - 12
     - 16
   * - flip-flops
     - 12
     - 12
   * - total
     - 284
     - 225

Repair then adds buffers and sizes the patch's own cells. The cells added and the setup slack at the slow
corner, by the script's extraction and by the sign-off, are given below for release 1.2's base layout at each
margin. The script reads the worst path 0.04 to 0.08 ns slower than the sign-off does, mostly in the clock
network's wires, so a margin in the script holds at least as much in the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``ECO_SETUP_MARGIN``
     - cells added
     - script's slack
     - sign-off's slack
   * - 0.00 ns
     - 233
     - 0.038 ns
     - 0.115 ns
   * - 0.05 ns
     - 235
     - 0.078 ns
     - 0.154 ns
   * - 0.10 ns
     - 247
     - 0.119 ns
     - 0.196 ns
   * - 0.15 ns
     - 264
     - 0.164 ns
     - 0.197 ns

Release 1.3's base drives the far loads of its read registers through buffers (section SRAM read), and the
patch's taps join those buffers' nets wherever the wire passes nearer. Each lane flag's sg13g2_buf_4 stands
beside the gate that drives it, so that the buffer drives the long wire to the accumulators. Placed midway
to its loads, as before, it left an sg13g2_a22oi_1 driving 142 fF, and the flag path lost 0.44 ns to the
fill. On that base the patch misses setup by nothing before repair (+0.015 ns on the script's extraction).
The fill costs the ECO's worst paths about 0.15 ns of setup (``make fill-timing``, run record *R21 release
1.3 base and ECO margin*), so repair works to ``ECO_SETUP_MARGIN`` = 0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``ECO_SETUP_MARGIN``, release 1.3
     - cells added
     - sign-off's extraction, no fill
     - with the fill
   * - 0.1 ns
     - 234
     - +0.197 ns
     - +0.045 ns
   * - 0.2 ns
     - 240
     - +0.213 ns
     - +0.066 ns

The base cells that the ECO may change are listed in ``eco/changes.txt``, each by the kept net that it
drives, since synthesis numbers the cells anew in each build. The list also names the new flip-flops by
their names in the RTL. The script finds the driver of each listed net in the starting database, and after
the patch and again after repair it stops with an error that names every base cell removed, moved or
resized without the list's leave. It also stops when a listed change was not made, because the frozen
check fails an exception that matches no change. It then writes ``frozen_except.toml`` of its build from
the list, with the flip-flops by their RTL names and the removed gates by their names in the build. The
list holds the six gates of the base's threshold pass, all removed. The ECO's sign-off configuration
includes the file and bounds added, removed, resized and moved cells, at most 300 in all.

The ECO is a script on the routed database of the base revision, with the RTL change as a patch. The result
is proved equivalent to the patched RTL and signed off again with the same limits. The patched bench adds
the cases of *Neman-PU verification plan*, section Saturation ECO runs, among them back-to-back events
whose beats need the held flag (*Neman-PU design review*, DR15).
