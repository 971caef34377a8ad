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
of the seed list and of its staging copy, the number of seed_accumulator instances, the edges of window
removal, the slots of the jet list and the number of output beats. It therefore moves the cell count more
than any other choice. The RTL default is 8. After the first synthesis SEEDS is set between 6 and 10 so that
the cell count comes nearest 32,000. The delivered value is not fixed yet, and figures that depend on it are
given for 8 and for 10.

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
     - input registers, framing with its slot counter, event count, configuration decode, configuration
       staging register, copy 1, in_ready
     - south-west, at the west pins
   * - window unit
     - window_unit
     - element ET, column sums, 3 x 3 sums, maxima flags, histogram bins of every sum
     - south-west
   * - seed list
     - seed_sorter
     - sorted list of SEEDS entries (S, row, column and the bins of the nine sums of the window, 66 bits),
       second-pass staging register with copy 2
     - south-west
   * - density unit
     - density_unit
     - two live histograms, their copy, window removal, median search, rho registers, subtraction terms
     - south-west
   * - event store
     - event_store
     - eight sram_64x64, bank control, bank mux and read register of each bit, element-ET broadcast
     - stack, strips, south-east
   * - seed accumulators
     - seed_accumulator (SEEDS instances)
     - position, 5 x 5 sum and subtraction term of one seed
     - south-east
   * - jet builder
     - jet_builder
     - copy 3, subtraction, threshold, jet list
     - south-east
   * - output stage
     - output_stage
     - beat assembly, message queue of 16 words, output registers
     - south-east, at the east pins
   * - wrappers
     - sram_64x64, clock_gate, reset_sync
     - kit SRAM, sg13g2_slgcp_1 clock gate, two-flip-flop reset synchronizer
     - with their users

The input registers sit at the west pins. From them the event words go to the window unit and up the west
strip to the SRAM channels. The seed list and the density unit work beside the window unit in the
south-west. The read data leave the channels from their read registers and come down the east strip to the
element-ET broadcast in the south-east, which gives every seed accumulator the 16 element ETs of one word at
each edge. Each accumulator adds the elements of its own five rows and five columns. The jet builder
subtracts, applies the threshold and compacts the jet list, and the output stage sends the beats from
registers beside the east pins. Four groups of signals cross the south region from west to east: the
acknowledgement and status words, the seed positions at edge 27, the subtraction terms at edge 41 and the
rho words at edge 48.

Schedule
--------

Edge 0 is the clock edge that registers an event's start word at the pins, and edge *n* follows it by *n*
edges. The schedule is the same for every accepted start. With starts 21 edges apart up to three events are
in flight. At edges 42 to 52, for example, one event sends its beats, the next is in its second pass and a
third is arriving.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - edges
     - step
     - unit
   * - 0 to 17
     - input words registered at the west pins
     - input stage
   * - 1 to 18
     - bank writes, word *k* at edge *k* + 1
     - event store
   * - 1 to 21
     - element ET, 3 x 3 sums, maxima flags and bins, histogram increments from edge 5
     - window unit, density unit
   * - 4
     - copy 1 taken from the configuration staging register
     - input stage
   * - 5 to 23
     - seed merges, the list final at edge 23
     - seed list
   * - 22
     - live histograms copied to the median stage
     - density unit
   * - 24
     - seed list and copy 1 copied to the second-pass staging register (copy 2), read bank selected
     - seed list, event store
   * - 25 to 24 + SEEDS
     - window removal, one seed an edge
     - density unit
   * - 25 to 42
     - re-read, word *k* at edge 25 + *k*
     - event store
   * - 26 to 43
     - read data registered in the channels
     - event store
   * - 27
     - seed positions loaded into the accumulators, sums cleared, jet_threshold copied (copy 3)
     - accumulators, jet builder
   * - 27 to 44
     - element ET broadcast
     - event store
   * - 28 to 45
     - 5 x 5 accumulation, word *k* at edge 28 + *k*
     - accumulators
   * - 35 to 37
     - cumulative counts and median bin of each region
     - density unit
   * - 38
     - rho of both regions registered
     - density unit
   * - 39 to 40
     - subtraction term ceil(rho2 x A / 32) of each seed, in two stages
     - density unit
   * - 41
     - subtraction terms written into the accumulators
     - accumulators
   * - 46
     - subtraction
     - jet builder
   * - 47
     - threshold and jet list
     - jet builder
   * - 48 to 48 + ceil(SEEDS / 2)
     - rho beat, then the jet beats
     - output stage

The bank that takes an event is written again by the event after next from edge 43, so the re-read must take
edges 25 to 42 and has no spare edge. The seed list must therefore be final at edge 23 and staged at edge
24, six edges after the last bank write. The accumulators hold a seed from edge 27 to edge 47, which is the
full 21 edges, so they have no spare edge either. Spare cycles under the latency limit can only be spent
after the accumulation. At SEEDS = 8 the median stage is idle at edges 33 and 34.

Window removal takes the seeds in rank order and skips a position that a seed of lower rank has already
removed. Each position is removed at the bin that its seed entry carries from the maximum test, so a window
across the phi wrap uses the sums of the arrived columns −1 or 32, and where windows overlap the seed of
lowest rank gives the bin, as *Neman-PU interface*, section Pileup density, requires.

Per-event registers
-------------------

A per-event register is loaded at a fixed edge of its event and loaded again 21 edges later by the next
event. It must be read no later than 20 edges after its load. A register that counts or accumulates is
loaded at its first write of the event, which overwrites it instead of adding to it.

.. list-table::
   :header-rows: 1
   :widths: 44 18 12 14 12

   * - register
     - unit
     - loaded
     - last read
     - edges
   * - slot counter
     - input stage
     - 1
     - 21
     - 20
   * - copy 1 (configuration, event number, kept bit)
     - input stage
     - 4
     - 24
     - 20
   * - write bank select
     - event store
     - 1
     - 18
     - 17
   * - live histograms
     - density unit
     - 5
     - 22
     - 17
   * - seed list
     - seed list
     - 5
     - 24
     - 19
   * - histogram copy
     - density unit
     - 22
     - 37
     - 15
   * - second-pass staging register with copy 2
     - seed list
     - 24
     - 39
     - 15
   * - read bank select and kept bit
     - event store
     - 24
     - 42
     - 18
   * - accumulator positions and valid bits
     - accumulators
     - 27
     - 47
     - 20
   * - accumulator sums
     - accumulators
     - 27
     - 46
     - 19
   * - copy 3 (jet_threshold)
     - jet builder
     - 27
     - 47
     - 20
   * - rho registers (rho2 of both regions, event number, kept bit)
     - density unit
     - 38
     - 48
     - 10
   * - subtraction terms in the accumulators
     - accumulators
     - 41
     - 46
     - 5
   * - jet ET
     - jet builder
     - 46
     - 47
     - 1
   * - jet list and jet count
     - jet builder
     - 47
     - 52 or 53
     - 5 or 6

The last read of the jet list is the last jet beat, at edge 48 + ceil(SEEDS / 2).

The configuration moves with the event in three copies. Copy 1 takes the configuration staging register at
edge 4, together with the event number and the kept bit. Copy 2 takes copy 1 at edge 24 in the second-pass
staging register and serves the median stage and the subtraction terms. Copy 3 takes jet_threshold from
copy 2 at edge 27 for the threshold at edge 47. Copy 3 is clocked by the accumulators' gate, because the jet
builder's clock does not run at edge 27.

Copy 1 is taken at edge 4 and not at the start, because edge 4 is the earliest load that the copy at edge 24
can read within 20 edges. It still holds the value of the start. Every slot edge from 1 to 17 of a kept
event carries a word, so no packet reaches the staging register between edges 1 and 18, and a packet in the
cycle before the start is already in it at edge 0. A dropped event may take a later packet into its copy,
but that copy is never used.

The kept bit of copy 1 is cleared when the event's slot breaks, at edge 21 at the latest. It travels in copy
1 because the framing starts the next slot at edge 21 and cannot hold it until edge 24. A dropped event
reaches the staging register with its kept bit clear, so it is not re-read and sends no beats.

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
is open in mode shift. Each enable is counted from every accepted start by the schedule and registered one
edge ahead of the window that it opens. At the full event rate the windows of consecutive events overlap
or abut for the window and accumulator gates, which then never close, while the other gates open for part of
every 21 edges. Each seed_accumulator instance has its own gate.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - gate
     - registers
     - enabled at edges
   * - window
     - window unit, seed list and second-pass staging register, live histograms
     - 1 to 24
   * - median
     - histogram copy, window removal, median search, rho registers, subtraction terms
     - 22 to 41
   * - accumulators
     - element-ET broadcast, seed accumulators, copy 3
     - 27 to 47
   * - jet
     - jet ET, jet list
     - 45 to 47
   * - output
     - message queue, output registers
     - while a beat, an acknowledgement or a status word is pending or arriving, and one edge after the
       last, which clears out_valid, out_last and out_data

The input stage with its configuration registers, the bank control, the read registers in the channels, the
SRAM clock pins and the reset synchronizer run on the ungated clock. The channels stay ungated so that the
SRAM clock pins and the read registers share ungated leaves. A register with a single load edge keeps its
own load enable, because its gate stays open for the whole window.

Clock structure
~~~~~~~~~~~~~~~

The sinks are about 6,500 flip-flops, the eight SRAM clock pins and the clock-gate cells. A placed trunk of
clock buffers with non-default wires (twice the width and twice the spacing) runs from the pin on Metal5 east
across the south region and on Metal4 up the west and east strips. Its taps are in the west and east halves
of the south region and at the west and east end of each channel. The tree below each tap is built by
clock-tree synthesis with at most 8 sinks on a leaf, and at most 6 on the leaves of the accumulators. In each
channel the west tap drives the two SRAM clock pins, which sit at the middle of the pin edge, and the read
registers of bits 0 to 31. The east tap drives the read registers of bits 32 to 63.

Insertion delay must stay at or below 2.7 ns, matching the other slices, and skew at or below 0.6 ns at the
slow corner over every sink. The SRAM clock pins count as sinks and are balanced with the registers, not
skewed. The split of these limits between the trunk and the tree is given in section Timing budgets.

Reset and scan
--------------

rst_n is asynchronous and active low. reset_sync asserts the internal reset as soon as rst_n falls and
releases it at the second rising edge of clk after rst_n rises. in_ready is a reset register and rises at
the third edge. The internal reset is buffered as an ordinary net and timed for recovery and removal against
clk. It reaches the control state (valid bits, framing, counters, the configuration staging register with
its defaults, bank control and SRAM enables, queue pointers) and every output register (in_ready, out_valid,
out_last, out_data). Other datapath registers are not reset and are qualified by valid bits. No SRAM is
accessed while the logic is in reset.

With test_mode high, rst_n drives the internal reset directly, and the two synchronizer flip-flops are held
in reset. When test_mode falls, the internal reset is asserted at once and released two edges later, so
leaving mode shift always starts the block from reset.

Every flip-flop apart from the two of the synchronizer is an sg13g2_sdfrbp scan flip-flop, with its reset
input tied inactive where the register is not reset. The synchronizer flip-flops are kept off the chains.
There are eight chains, scan_in[7:0] to scan_out[7:0], balanced to within one flip-flop and stitched in
placement order after global placement. At 6,500 flip-flops a chain holds about 813, and a load takes about
16.3 µs at 20 ns. The RTL declares the scan ports and ties scan_out low until the chains are stitched. In mode
shift every port has a budget of 30% of the scan_clk period (6 ns).

Floorplan
---------

Outline
~~~~~~~

The core is 1.6 times as tall as it is wide and starts at 52% utilization, standard cells and SRAMs counted
over the core area. The estimate in section Sizes gives a core of about 1,157 µm by 1,851 µm. The outline is
fixed at RTL freeze, and the positions below scale with it.

SRAM stack
~~~~~~~~~~

The eight SRAMs stand in one stack against the north edge of the core, centred left to right, as four
facing pairs. In pair *k*, b\ *k* is unmirrored (R0) with its pins down, and a\ *k* below it is mirrored
(MX) with its pins up, so that their pin edges face each other across channel *k*. Pair 0 is at the north
edge and pair 3 faces the south region. Pairs stand back to back 7.56 µm (two rows) apart.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - from north
     - SRAM
     - orientation
     - pin edge
   * - 1
     - b0
     - R0
     - south, into channel 0
   * - 2
     - a0
     - MX
     - north, into channel 0
   * - 3
     - b1
     - R0
     - south, into channel 1
   * - 4
     - a1
     - MX
     - north, into channel 1
   * - 5
     - b2
     - R0
     - south, into channel 2
   * - 6
     - a2
     - MX
     - north, into channel 2
   * - 7
     - b3
     - R0
     - south, into channel 3
   * - 8
     - a3
     - MX
     - north, into channel 3

SRAM *k* of each bank holds bits 64\ *k* + 63 to 64\ *k* of a word, so channel *k* carries slice *k* of both
buses. Every pin of an SRAM is on Metal2 along one long edge, with data bits 0 to 31 on the left half, clock,
address and enables near the middle and bits 32 to 63 on the right half. The A_DIN pins of a\ *k* and b\ *k*
take the same write-data bit and face each other at the same x, and so do their A_DOUT pins. The bank mux
and read register of each bit sit in the channel between its two A_DOUT pins.

The floorplan carries these blockages:

- Metal1 to Metal4 are blocked over every SRAM. Metal5 crosses the stack horizontally only, so no signal
  crosses the stack vertically.
- The three gaps between pairs are hard placement blockages, so no cell is stranded between two macros.
- A placement halo of one row (3.78 µm) runs along each pin edge to keep the pin access clear, and 2 µm along
  the other edges.
- The strips carry a 50% partial placement blockage so that the buses keep their tracks.
- The region of the accumulators and the jet builder is kept below 60% local density (section Saturation
  ECO).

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
     - element-ET broadcast, seed accumulators, jet builder, output stage with its registers beside the
       east pins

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
     - Metal4
   * - south
     - rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 19
     - Metal4

The in\_ pins are spread along the 1,074 µm of west edge below the stack, about 4.1 µm apart. Every port is
driven by sg13g2_buf_4 and loaded with 10 fF in the constraints. Signals are routed on Metal1 to Metal5.
TopMetal1 carries only the power grid, and TopMetal2 is left to the chip.

Power grid
----------

The grid has three layers:

- Metal1 rails along the cell rows.
- Horizontal Metal5 straps over the stack, which cross the Metal4 supply pins of every SRAM and connect to
  them at each crossing. VDD! and VDDARRAY! occupy different spans of the macro height (0 to 38.8 µm and
  45.5 to 64.4 µm from the pin edge), so each SRAM gets a VDD strap over each span, and VSS straps beside
  them. Outside the stack Metal5 is left to the signals.
- Vertical TopMetal1 straps, VDD and VSS, across the whole core. They are the block's supply pins. The rails
  reach them through via stacks at every crossing, and the Metal5 straps at every crossing over the stack.

The chip is taken to feed the block from horizontal TopMetal2 straps every 100 µm per net, so the static IR
analysis feeds the grid at the crossings of those straps with TopMetal1, with the activity of the sustained
workload. Static drop must stay at or below 3% per rail, on VDD and on VSS. This is the block's own share,
and the chip's drop above the TopMetal2 straps adds to it. The strap pitches are set in the power-grid script
so that the limit holds.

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
bit sit under its A_DOUT pins and the read bus leaves the channel only from the register.

SRAM write
~~~~~~~~~~

At the slow corner the SRAM inputs have setup times below zero but need up to 1.05 ns of hold on A_DIN and
0.85 ns on A_ADDR (0.41 ns and 0.34 ns at the fast corner). Paths into the SRAMs therefore need about 1.1 ns
of minimum delay at the slow corner, plus any skew between the launching register and the SRAM clock pin.
The write data cover part of this with their wire up the west strip. The rest, and the whole of it for the
address and enables from the bank control, is made up by delay cells in the strip.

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

The farthest tap, at the top of the east strip, lies about 1.05 mm east and 1.76 mm north of the pin, so the
trunk is about 2.8 mm long there. The trunk is given 1.5 ns to every tap, about 0.54 ns a millimetre to the
farthest, and its taps are matched within 0.2 ns. The tree below each tap, its clock gate included, is given
1.2 ns and 0.4 ns of skew. Together they meet the limits of 2.7 ns insertion delay and 0.6 ns skew. A 5%
derate on 2.7 ns of clock path is 0.14 ns, which the path budgets above leave room for.

Sizes
-----

SRAMs and standard cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM is 784.48 µm by 64.36 µm, 50,489 µm², and the eight take 403,913 µm². The standard-cell area is
estimated from about 6,500 sg13g2_sdfrbp_1 at 68.95 µm² (448,175 µm²) and about 26,000 other cells at an
average of 10 µm² (260,000 µm²). That is 708,175 µm², taken as 710,000 µm² for some 32,500 cells. These are
planned figures, and the cell count and area come from synthesis.

Core size
~~~~~~~~~

At 52% the core is (710,000 + 403,913) / 0.52 = 2,142,000 µm². With the height 1.6 times the width, the width
is sqrt(2,142,000 / 1.6) = 1,157 µm and the height 1,851 µm. The outline is fixed at RTL freeze from the
measured area after synthesis and joins the targets then.

Stack, strips and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack is 4 x (2 x 64.36 + 60) + 3 x 7.56 = 777.6 µm tall, which leaves 1,074 µm for the south region.
Each strip is (1,157 − 784.5) / 2 = 186 µm wide, 387 Metal4 tracks at 0.48 µm, for one 256-bit bus and its
control. Standard cells fill the remaining 1.72 mm² at about 41% on average.

Channel *k* carries slice *k* of both buses. At any cut across the channel about 64 data wires pass, the
write bits whose pins lie farther east and the read bits whose registers lie farther west. With about 12
address and enable wires, the scan chain and the clock there are about 80. A 60 µm channel has 142 Metal3
tracks at 0.42 µm and as many on Metal5, so the buses take about 56% of Metal3 alone. The rest serves the
pin access to 342 pins an SRAM, of which 204 are tied off (A_BM and A_DLY high, the 139 BIST pins low), and
four cell rows (15.1 µm). These hold the 64 read registers and bank muxes at 64 x (68.95 + 18.14) /
(4 x 3.78 x 784.48) = 47%. The channel height starts at 60 µm and is set by global routing, which must show
no overflow in any channel.

Latency and message queue
-------------------------

The last beat of an event is loaded at edge 48 + ceil(*J* / 2) for *J* jets, at the latest edge 52 at
SEEDS = 8 and edge 53 at SEEDS = 10. The first input word is registered at edge 0, so the last jet word is
seen 53 or 54 cycles after the first input word, against the limit of 56. One event leaves every 21 cycles.

The message queue holds 16 words. It takes up to two words at an edge (the acknowledgement before the status
word, at a gap) and gives one. *Neman-PU interface*, section Message queue, bounds its fill at 2\ *B* + 2
words with *B* = 1 + ceil(SEEDS / 2) beats an event. That is 12 words at SEEDS = 8 and 14 at SEEDS = 10,
which leaves two words spare at the largest SEEDS.

Saturation ECO
--------------

The base revision does not implement saturation handling. The ECO makes a jet whose seed element (the
element at the seed's own position) has EM or hadronic ET at 255 report ET 0xFFFF, unsubtracted, and always
pass the threshold. The rule looks at the seed element only, so a saturated tower whose seed falls on a
neighbour is still reported subtracted. With EM ET 255 at row 3, column 10 and ET 5 at row 3, column 9 the
seed is at row 2, column 9, and the jet is reported as 254 with the default configuration (*Neman-PU design
review*, DR11). Macros, clock tree, power grid and pins are frozen, and at most 300 cells may be added or
moved. The base layout allows for the change from the first floorplan.

The ECO changes the design in these places:

- A flag for each of the 16 elements of a word, formed beside the element-ET adders of the broadcast stage in
  the south-east, where the raw fields arrive.
- One flip-flop per seed with the accumulators, cleared at edge 27 and set when the seed's own element
  passes in the re-read, at edge 28 + *k* for word *k*.
- The flag ORed into the seed's threshold pass at edge 47, and carried into the jet list in one more
  flip-flop per slot on the accumulators' leaves. That flip-flop holds the flag with a load enable until the
  last beat, since the accumulators take the next event at edge 48.
- The full-scale select on the ET fields, applied per beat after the jet-list select, so that it covers two
  16-bit fields whatever SEEDS is.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - part
     - SEEDS = 8
     - SEEDS = 10
   * - element flags (16 x 5 cells)
     - 80
     - 80
   * - pick of the seed element (9 a seed)
     - 72
     - 90
   * - capture flip-flop and threshold OR (2 a seed)
     - 16
     - 20
   * - flag in the jet list (about 3 a seed)
     - 24
     - 30
   * - full-scale select (two 16-bit fields)
     - 32
     - 32
   * - total
     - 224
     - 252

The estimate is therefore about 220 to 250 cells, within the limit of 300. The 16 or 20 new flip-flops join
the accumulators' leaves, which are built with at most 6 sinks so that each can take two, and the existing
scan chains, two or three to a chain so that the chains stay within one flip-flop of each other. The
registers of the broadcast stage, the accumulators and the jet builder keep stable names through synthesis
and layout, so that the ECO script finds them, and the region of the accumulators and the jet builder is kept
below 60% local density to leave room for the new cells.

The ECO is a script on the routed database of the base revision, with the RTL change as a patch. The result
is proved equivalent to the patched RTL and signed off again with the same limits.
