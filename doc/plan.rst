ChathamRise-DEI plan
====================

ChathamRise-DEI is one channel partition, ``dei_chan``, hardened once and
placed four times in a row along a strip of about 5:1 under the north pad
row. The top, ``dei_top``, sits at the west end of the strip and holds the
256-bit AXI4 manager, the read-return buffer, the write buffer, the vector
store and the APB registers. Each lane enters on the north edge straight
into its own partition, and the memory fabric abuts the south edge.

No east-west route passes over a partition, so the memory traffic of a
channel travels through the partitions west of it on two chains, each
registered once per partition. The down chain carries read beats and
replies east from the top, and the up chain carries write bursts and
requests west to it. The ports, registers, memory formats, the chain
protocol and the processing rules are fixed in the *ChathamRise-DEI
interface specification*. This note derives the sizes and margins behind
them and gives the floorplan and clocking.

The core clock is 148.5 MHz (6.734 ns) at the slow corner (1.08 V,
125 C). A channel works on blocks of 16 pixels by 8 field lines, 120 blocks
across and 68 block rows down a 1920 x 540 field.

Block slot
----------

A 1080i line lasts 2200 lane clocks. The core clock is exactly twice the
lane clock, so a line is 4400 core cycles, and the eight lines of a block
row bring 120 blocks:

  8 x 4400 / 120 = 293.3 core cycles a block

The requirement asks for one block per 290 cycles, which we keep as the
limit. At the 1/1.001 lane rate the lines are longer and the margin grows.
A block row of 120 blocks at the block pace of 268 cycles (below) takes
32,160 cycles against the 35,200 of its eight lines, so even paced the
processing keeps pace with the input and stays two block rows behind it.

Every pass reads three words per block line in each window. With
m = vx mod 8, g = vx - m and s = g + min(m, 9 - N), the positions
s .. s+N-1 hold vx, and a block line of the pass needs pixels
s .. s+N+14. Because s - g is at most 9 - N, these lie in g .. g+23, which
is three 8-pixel words of the two-back window. In the prev banks the same
pixels are at most (N + 15) x 20 = 480 bits starting anywhere in a 48-bit
word, so 47 + 480 = 527 bits, which three reads of four words (576 bits)
always cover. A pass is therefore 8 lines x 3 = 24 reads in both windows,
and the two arrays run their passes in step.

The slot of block b at N = 8 is made up as follows. The prev banks are
read in every cycle of a pass, so every other use of the banks stalls the
passes.

===============================================  =======  =====================
Step                                             Cycles   Resource
===============================================  =======  =====================
prev reads of the interpolation of block b-1     24       prev banks, passes
                                                          stall
eight passes per reference field (8 x 24)        192      prev banks, two-back
                                                          SRAM, current SRAM
previous strip fill for block b+1 (11 x 2)       22       prev banks, passes
                                                          stall
drain of the last pass                           9        SAD pipeline and
                                                          minimum tree
decision                                         10       decision unit
**slot, worst case**                             **257**
two-back strip fill (20 words)                   0        two-back SRAM, in
                                                          the 46 stall cycles
===============================================  =======  =====================

The schedule closes at 257 cycles, and sooner if the previous strip lands
during the drain and decision. The interpolation of block b-1 is
interleaved with the passes of block b, three prev reads per missing
line, so its prev data is held for one line at a time.

Under write stalls the slot is set by the block pace. While the top asks
for it (parameter PACE), the pass control starts a block's passes no
sooner than 265 cycles (``BLOCK_PACE``) after the first read of the block
before it in the field. A block's first read comes three cycles after
its first pass starts, so every slot, measured as STAT_PASSES counts it
from the start of one block's first pass to the start of the next
block's, is then at least 268 cycles, which leaves 22 of 290 cycles
(7.6%) free. Faster blocks would write more frame beats than AXI W takes
under the write stalls of the port budget (Release 1.7, Block pace).
Without write stalls the top does not ask, and a block starts as soon as
the one before has left the passes.

The memories are busy as follows in the 257 cycles of the schedule.

==================  ==================================================  =======
Memory              Accesses per block                                  Cycles
==================  ==================================================  =======
prev banks          192 pass reads, 24 interpolation reads, 22 fills    238
two-back SRAM       192 pass reads, 20 fill writes                      212
current SRAM        128 luma reads, 45 Y/C reads, 45 Y/C writes,        234
                    16 luma writes
==================  ==================================================  =======

The current SRAM is the tightest. A pass reads two luma words of the
current block for each block line (three cycles), so 64 of the 192 pass
cycles are free, and the 46 stall cycles are free as well. That gives 110
cycles for the 90 Y/C accesses of the interpolation and of the next
block's data. The 16 luma words of block b+1 are written in the 19 cycles
of drain and decision, after the last pass has read the words they
replace.

For N from 2 to 9 the pass stays three words a line and 24 reads long, so
the schedule does not change. Only the minimum tree grows, by one stage for each
doubling of N. N = 10 would need s = g - 1 and a fourth word, which is
why N stops at 9. The cell figures below take about 1,000 cells
per position in each array, which is what separates the estimated 137,000
cells at N = 8 from 89,000 at N = 2.

===  ==============  =====  ========  ============  ============
N    s - g           Drain  Schedule  Partition     Total
                                      (estimate)    (estimate)
===  ==============  =====  ========  ============  ============
2    m               7      255       18,000        89,000
3    min(m, 6)       8      256       20,000        97,000
4    min(m, 5)       8      256       22,000        105,000
5    min(m, 4)       9      257       24,000        113,000
6    min(m, 3)       9      257       26,000        121,000
7    min(m, 2)       9      257       28,000        129,000
8    min(m, 1)       9      257       30,000        137,000
9    0               10     258       32,000        145,000
===  ==============  =====  ========  ============  ============

Below N = 8 the group must not simply start on the word grid. At N = 6,
a group at s = g holds offsets 0 to 5 and misses a candidate with m = 6 or
7. The min(m, 9 - N) term moves the group right just far enough to hold
vx and no further than the three words allow.

Windows and the current block
-----------------------------

The windows are circular over 12 columns of 16 pixels. For block b the
columns b-5 to b+5 are in use (pixels 16b-80 to 16b+95 for offsets of
+/-80), and column b+6 is filled for block b+1 into the slot that column
b-6 held.

==================  ==========  ======  ====  ===========  ==========  ========
Window              Lines       Pixels  Bits  Bits in use  Macros      Words
==================  ==========  ======  ====  ===========  ==========  ========
previous (Y/C)      11          192     20    42,240 of    4 x 256x48  880, 220
                                              49,152                   a bank
two-back (luma)     10          192     8     15,360 of    1 x 256x64  240
                                              16,384
current block       9 Y/C, 8 Y  16      20/8  3,904 of     1 x 64x64   61 of 64
                                              4,096
==================  ==========  ======  ====  ===========  ==========  ========

* The previous window needs lines 8r-1 to 8r+9 (vy of -1 to +1 and the
  parity offset p). A window line is 80 words of 48 bits, and word j of
  line i sits in bank j mod 4 at address 20i + j div 4. Four consecutive
  words, wrapping at the end of the line, are then always in four
  different banks.
* A 16-pixel column is 320 bits and starts anywhere in a 48-bit word, so
  a fill line touches seven or eight words. That is two cycles of four
  banks, with the bit masks (A_BM) protecting the neighbouring columns.
* The two-back window needs lines 8r-1 to 8r+8. Word j of line i is at
  address 24i + j, and a column is two whole words.
* The current-block SRAM holds the block's nine Y/C lines (the block and
  the bounding line its parity needs), five words a line at addresses 0 to
  44, and its luma, two words a line at addresses 45 to 60. Three words
  are spare.

Two overwrite rules keep the overlap safe, and both are checked by
assertions in the engine. A Y/C word of block b is written only after the
interpolation of block b-1 has read the word it replaces. The previous
strip for block b+1 overwrites the slot of column b-6, which the
interpolation of block b-1 reads when its vx is -65 or less, so the input
FIFO holds that strip until no interpolation still to come can read the
slot (Read-return buffer).

Traffic and chain loads
-----------------------

The memory formats give the beats per block for one channel. A Y/C line
segment is 40 bytes and a luma segment 16 bytes. Columns start on 32-byte
boundaries, so a Y/C strip starts 0, 8, 16 or 24 bytes into a beat and a
luma strip 0 or 16 bytes into it.

=================  ====  ========  =======  ===============  ==================
Stream             Dir   Bytes     Beats    Bursts           Path at the top
=================  ====  ========  =======  ===============  ==================
current luma       R     8 x 16    4        1                parked
current Y/C        R     9 x 40    12       1                parked
previous strip     R     11 x 40   15 (14)  1                onto the chain
two-back strip     R     10 x 16   6 (5)    1                parked
field store        W     8 x 40    16       8 of two beats
luma plane         W     8 x 16    8        8 of one beat
frame block        W     16 x 40   20       10 of two beats
=================  ====  ========  =======  ===============  ==================

The figures in parentheses are for a strip that starts on a beat. A
40-byte segment always spans two beats with partial strobes, and a luma
segment one. A two-beat segment burst that straddles a 4 KB boundary is
split by the top into two one-beat bursts, which changes no beat count.
The vector rows add 8 beats each way per block row of 120 blocks, which we
neglect.

Four channels in 290 cycles give these loads, against one beat a cycle on
each path:

==================================  ===================  ==============
Path                                Per block, channel   Load
==================================  ===================  ==============
AXI R, down chain                   37 beats             4 x 37 / 290
                                                         = 0.51
AXI W, up-chain beats               44 beats             4 x 44 / 290
                                                         = 0.61
AXI W in active video               24 x 2200/1920       0.65
                                    + 20 = 47.5 beats
up-chain beat pairs                 26 bursts            4 x 52 / 290
                                                         = 0.72
up-chain side messages              4 READ, 22 PULL,     4 x 31 / 290
                                    4 VREAD, 1 VWRITE    = 0.43
==================================  ===================  ==============

A one-beat luma burst still takes a whole cycle pair, so the beat field of
the up chain is held for 52 cycles per block. The slot sharing guarantees
chan3 only its own pair in every eight cycles, 36 pairs in 290 cycles.
Its 26 bursts use 72% of them (78% in active video). The beat field and
the side field of the up chain are shared separately. If one cycle pair
carried either a burst or a side message, chan3 would need 57 pairs
against its 36.

Read-return buffer
------------------

The buffer is single-port, so every beat parked in it costs a write cycle
and a read cycle. Only the current-block and two-back streams park:

  22 beats x 2 cycles x 4 channels = 176 of 290 cycles (61%)

Parking all 37 beats would need 296 cycles, more than the slot. The
previous strip therefore goes straight from AXI R onto the down chain,
and the partition takes it into a 16-beat input FIFO that drains into
the prev banks. The top never parks a previous-strip beat, and nothing
stalls the bypass because the partition reserves room for its strips
before it sends a READ.

The FIFO drains one 320-bit line every two cycles (four banks of 48 bits,
seven or eight words a line) while the strip arrives at up to one beat a
cycle. A line is written once its last beat has arrived, and a beat leaves
the FIFO when the last line using it is written. For a 15-beat strip that
starts 16 bytes into a beat:

=====  ==============  =============  ==========
Cycle  Beats arrived   Lines written  Beats held
=====  ==============  =============  ==========
3      3               0              3
6      6               2              3
9      9               3              5
12     12              5              6
13     13              5              7
15     15              6              7
18     15              8              5
21     15              9              4
24     15              11             0
=====  ==============  =============  ==========

The FIFO holds at most 7 beats of a draining strip for every starting
offset. A strip drains only once no pass or interpolation still to come
can read the ring slot that it replaces (see Block slot at the 1080i
rate), and until then the FIFO holds it whole, at most 15 beats. Strip m
replaces the slot of strip m - 12, which block m - 7's passes read last,
so its READ may go from the start of block m - 7's passes and it drains
from the start of block m - 6's. The engine keeps two strips in flight:

* it sends a READ with the FIFO empty (``pv_free`` of 16), or
* while the one strip in flight drains and has its first beat in, so
  that the top has sent that strip's READ and holds at most one.

The next strip's beats arrive after the last beat of the draining one,
which then holds at most 7 beats and drains within 9 cycles. The two
together hold at most 10 beats, and the next strip alone at most 15, so
the 16 beats always take both. The fill has priority over every read of
the banks, so a drain never waits. With two round trips overlapping, a
strip has about two slots from its READ to the end of its fill, and at
200 cycles (1.3 us) of read latency the full 1080i line's slot stays at
254 to 256 cycles over the eight contents of ``make slot-late-full``.

With a credit FIFO of only two beats in the partition, the third beat of
every strip would find no credit and park. Every later beat of the strip
would then have to park too, to keep the stream in order, so 13 of 15
beats park:

  (22 + 13) x 2 x 4 = 280 of 290 cycles (97%)

That leaves no room for AXI latency or burstiness. The workload reports
the buffer's busy share (PERF_BUFFER_BUSY over PERF_CYCLES). Every parked
beat is written once and read once, so the share is twice PERF_PARKED over
PERF_CYCLES, near 0.61 at the input rate with 22 of 37 read beats parked.

Each channel has 64 beats of the buffer. The partition counts its share
itself, as 64 less the parked-stream beats it has requested and not yet
taken from its parked-beat buffer, and sends a parked-stream READ only when the beats fit. Each
burst also holds one of the channel's eight tags at the top from AR until
its last beat has left the buffer, and a READ is issued once two tags are
free, the most bursts it makes. The last rows of a Y/C strip wait for the
interpolation of its own block, so the partition sends a Y/C READ only
after the previous-strip READs of every column that the block's passes
read. No previous READ then waits for tags that the parked bursts behind
such a strip hold, and the top never holds a READ for long.

The partition keeps at most five parked READs open, each from its READ
until its last beat is taken from the parked-beat buffer. It issues them
per block f in the order two-back strip of f + 6, luma of f + 1, the
lower Y/C rows of f - 1 and the upper Y/C rows of f (see Release 1.5).
A block has one READ of each kind, so five open READs hold at most two
upper Y/C parts of 9 beats and three others of up to 6 (a two-back strip
of 6, a lower Y/C part of 5, a luma strip of 4), 36 beats of the 64-beat
share. A READ that finds fewer than two of the channel's eight tags free
waits at the top until the beats before it leave the buffer.

Write buffer
------------

Under the port budget (the integration notes, Port budgets) AXI W may
stand still for 96 cycles in every 296, with WREADY low or an AW waiting
with AWREADY low and at least 200 cycles between stalls. Every
partition's lane and frame writes travel on the up chain meanwhile. To
keep the chain moving through such a stall, the chain head writes each
beat into a write buffer of 128 entries, which feeds the write path's
skid store. An entry holds the beat's channel, first and
last marks, address bits 31:5, 32 strobe bits and 256 data bits, 319
bits in a word of 320. Release 1.7 (Write buffer at the top) derives the
size.

The entries lie in two banks of five 64x64 SRAMs, entry n in bank n mod
2. A phase bit toggles in every cycle, and bank b takes writes in the
cycles in which the phase equals b and reads in the others. A read
therefore never waits for a write, and a run of writes or of reads that
is in step with the phase goes on at a beat a cycle. A beat that arrives
out of step waits one cycle in a staging register, and each later beat of
the same run takes the register as the one before leaves it. Reads are
issued while the skid store's stall is low, and the read data leaves the
wrapper's register two cycles after the read.

The bounds of the buffer and the write path are these:

* Chain stall. The buffer raises ``up_stall`` in the cycles in which its
  fill count is 124 or more. The count takes a beat as it arrives, staged
  beats included, and gives it up when its read is issued. The stall runs
  east along the south band through a register beside each partition,
  and the nearer partitions and the chain head take extra registers, so
  that every one of them sees it 4 cycles later and no wire of the stall
  spans more than one partition. The chain brings at most one beat in
  each of those cycles, so the buffer never holds more than 128.
* Skid store, 7 beats. The store stalls the buffer's reads in the cycles
  in which it holds five beats or more, and at most two reads are then
  in flight, so it holds at most 5 + 2 = 7 beats, and the AW queue as
  many.
* Chain burst counts, 8 bits. Side messages reach the write path straight
  from the chain head, ahead of the beats that wait in the buffer, so the
  write path counts each channel's chain bursts where they arrive, in the
  cycle of their side messages. A FENCE or FIELD_END then covers every
  burst sent before it. A burst between the pushed and issued counts
  waits in the buffer, the translation register or the AW queue, so the
  pushed count runs less than 160 ahead of the issued one.

Assertions report an overflow of the buffer, the skid store and the AW
queue, and a staged beat out of step with its bank.

Lane storage and write stalls
-----------------------------

The lane side writes a field line as it arrives, one 16-pixel segment
every 32 core cycles, each as a two-beat Y/C burst and a one-beat luma
burst. A write stall counts every cycle in which WREADY is low or an AW
waits with AWREADY low (the interface specification, Lane interface), so
an AWREADY hold followed by a WREADY hold is one stall. The write buffer
takes the chain's beats through the stalls of the port budget. Under
the budget's stalls W has only a few beats in 296 cycles to spare
(Release 1.7, Block pace), so the buffer can fill while lines are active
and then hold the whole up chain for a short time: in the full line of
two block rows under the fixed stalls it held for 800 and 720 of about
627,000 cycles, at most 38 cycles at a time (fixed-slot_f_s1 and s2,
counted in a copy of the RTL with counters). A stall longer than the
budget, or a fabric that takes fewer beats than the budget lets through,
holds the chain for longer. The lane's pixels collect in its storage
while the chain holds:

* the lane FIFO of 32 pixels
* the segment being assembled
* two finished segments waiting for their bursts

That is 80 pixels, in three segment buffers behind the FIFO. The pixels
arrive at one per two cycles, so the storage is worked out in cycles of
chain hold. The worst partition is chan3, which may insert only into its
own pair, one burst in eight cycles, so a finished segment waits up to 16
cycles for its two bursts.

=========================================  ======
Pixels in chan3's storage                  Pixels
=========================================  ======
held when the chain stops                  24
arriving in a hold of 112 cycles           56
in all, of 80                              80
=========================================  ======

The 24 are a finished segment and 8 more. By this count the storage
lasts a hold of 112 cycles. In simulation, with the chain held by stalls
longer than the specification allows and the pointers' synchronizers and
the pairs' phases as built, runs whose holds reached 104 and 106 cycles
lost no pixel, and a run with holds of 103 to 105 cycles overflowed
chan0's storage. The storage therefore lasts 103 to 106 cycles of chain
hold by the phase at which the hold begins.

Once the chain moves again, chan3 sends a segment every 16 cycles while
one arrives every 32, so the storage falls by 8 pixels in 16 cycles and
is back to 24 pixels 112 cycles after the hold. Lane bursts go ahead of
frame bursts in the partition's insertion, so frame bursts take the
pairs that the lane leaves.

If the storage overflows all the same, the partition drops that lane's
pixels until the next field start, sets LANE_STATUS bit 3 and aborts the
field, as the interface specification states under Lane interface. The
lane decode still writes the field ends, and a field start that waits
for room carries the end of the field before it, so an aborted field
ends where the lane ends it.

Inside the partition
--------------------

``dei_chan`` holds two halves, all in the core domain except the lane
capture:

=========================  ==================================================
Half                       Contents
=========================  ==================================================
``dei_chan_transport``     lane capture and timing-reference decode (lane
                           domain), the Gray-coded lane FIFO, line assembly
                           into field store and luma bursts, the down-chain
                           and up-chain stages, the 16-beat previous-strip
                           FIFO, the five-beat parked-beat buffer, slot
                           sharing and insertion, parameters from PARAM
                           messages, reset synchronizers and scan ports
``dei_chan_engine``        block sequencing per field, window fetch with the
                           prev banks, two-back SRAM and current-block SRAM,
                           the SAD array of N positions for both reference
                           fields with their running minima, the decision unit with candidates,
                           penalties and statistics, the interpolator with
                           the vertical median, frame write beats, vector
                           reads and writes, FENCE, FIELD_START, FIELD_END
                           and STAT messages
=========================  ==================================================

The signals between them are synchronous to ``core_clk`` and active high,
reset by ``core_rst_n_sync`` from the transport:

* parameters ``p_*`` from the PARAM messages
* input progress (``in_field_start``, ``in_field_number``, ``in_parity``,
  ``in_lines_done``, ``in_field_done``, ``in_abort``, ``in_lane_status``,
  ``in_bad_trs_count``), which the engine latches at ``in_field_start``
  because the next field may start while it still processes the last
* previous-strip beats ``pv_*`` from the 16-beat FIFO, with ``pv_free``
* parked beats ``pk_*``, at most five pulled and unconsumed
* side messages ``es_*`` to the up chain, and ``vreply_*`` and
  ``fence_done`` back
* frame write beats ``ew_*``, one or two beats a burst, inserted in
  consecutive up-chain cycles

A field line's writes are on the up chain before ``in_lines_done`` counts
it. The engine measures its own slots and passes for STAT_PASSES.

SRAM timing
-----------

Every SRAM sits behind a wrapper whose read data is registered by a
flip-flop placed at the macro's pins, with no logic between. The figures
below are from the kit's Liberty tables for the three macros at a clock
slew of 0.11 ns, a data slew of 0.06 ns and 10 fF on the read data. The
flip-flop is the scan flip-flop sg13g2_sdfrbpq_1.

================================  ===============  ===============
Figure (ns)                       Slow 1.08 V      Fast 1.32 V
                                  125 C            -55 C
================================  ===============  ===============
clock to A_DOUT, 256x48           5.33             1.95
clock to A_DOUT, 256x64, 64x64    5.22             1.91
A_DIN, A_BM hold                  1.06 (1.03)      0.41 (0.40)
A_DIN, A_BM setup                 -0.89            -0.28
A_ADDR hold                       0.89             0.36
A_ADDR setup                      -0.64            -0.21
A_MEN, A_WEN hold                 0.42             0.20
A_MEN, A_WEN setup                +0.41            +0.18
flip-flop clock to Q              0.44             0.20
flip-flop setup / hold            0.39 / -0.25     0.18 / -0.11
================================  ===============  ===============

Figures in parentheses are for the 256x64 and 64x64 macros. The read
path binds. At the slow corner the read data reaches its register with

  6.734 - 0.202 - 0.39 - 5.33 = 0.81 ns

to spare, or 0.54 ns after the 5% late derate on the macro's 5.33 ns. The
inputs have the opposite problem, because A_DIN and A_BM need more hold
than a flip-flop's clock to Q provides, and A_MEN and A_WEN need positive
setup.

We clock every macro early by 0.6 ns against the flip-flops around it.
That moves 0.6 ns from the input side to the read side:

=================================  ============  ============
Check with a 0.6 ns offset         Slow          Fast
=================================  ============  ============
read data setup (with derate)      +1.14         +4.9
A_DIN, A_BM hold                   -0.08         +0.35
A_ADDR hold                        +0.09         +0.39
A_MEN, A_WEN hold                  +0.56         +0.55
A_MEN, A_WEN setup, logic budget   5.09          5.55
A_DIN setup, logic budget          6.39          6.01
=================================  ============  ============

The hold figures take the launch as 0.95 x clock to Q plus 0.02 ns of
wire, and add the 0.05 ns hold uncertainty. The logic budget is the time
left after the launching flip-flop for logic and wire in front of the
macro pin. A_DIN and A_BM
remain 0.08 ns short at the slow corner. One sg13g2_dlygate4sd1_1 per bit
(0.34 ns slow, 0.16 ns fast) fixes that with 0.24 ns to spare and costs
nothing that matters at the fast corner. There are 640 data and mask bits
in a partition and 1,408 at the top, where the write buffer ties its
masks high, so up to 3,968 delay cells (0.058 mm2) are counted in the
area. A_ADDR passes by 0.09 ns and gets the same repair where the derate
takes it below zero.

A larger offset would remove the delay cells but cut into the enable
paths and needs more delay difference built into the tree. The clock
report lists each macro's offset, which must stay within 0.6 +/- 0.15 ns.

Area and outlines
-----------------

The macro areas are from the kit's LEF views. The cell counts are
estimates at N = 8 and will be replaced by the trial synthesis.

================================  ===================  ===================
Item                              Partition            Top region
================================  ===================  ===================
outline (um)                      1,180.3 x 1,096.2    about 1,050 x 1,136
outline area                      1.294 mm2            1.19 mm2
macros                            0.427 mm2            0.559 mm2
macros and halos (rows cut)       0.501 mm2            0.645 mm2
free core area                    0.787 mm2            about 0.55 mm2
cells at 62%                      0.488 mm2            about 0.34 mm2
cells (estimate)                  30,000               17,000
mean cell area allowed            16 um2               20 um2
================================  ===================  ===================

The partition's outline is 289 rows of 3.78 um. Its macros are four
256x48 (596.5 x 118.8 um), one 256x64 (784.5 x 118.8 um) and one 64x64
(784.5 x 64.4 um), and the top's are six 256x64 and, in the write
buffer, ten 64x64.

The die is the top region, the four partitions and their channels:

  1,050 + 40 + 4 x 1,180.3 + 3 x 40 = 5,931 um wide

  1,096.2 + 40 (south band) = 1,136 um high

which is about 5,930 x 1,140 um, or 6.74 mm2 against the estimated
6.5 mm2 of the requirements. In a top region 900 um wide, the six 784 um
macros and their halos would leave 0.37 mm2, and the top's cells with
their tree and repair would fill 90% of it. At 1,050 um the top region
meets 62%.

Storage in flip-flops is a risk to the partition's figure. The 16-beat
input FIFO (4,096 bits), the parked-beat buffer (512), the chain registers
(683), the lane FIFO (640) and three segment buffers (960) come to about
6,900 bits, or 0.45 mm2 as scan flip-flops. That is almost all of the
0.488 mm2.
At RTL freeze the partition outline is set from the trial synthesis at
62% utilization, and the die follows from it.

The trial netlist has not held these estimates. At N = 2 the partition
synthesizes to 79,739 cells and places at 62.4% only in an outline of
2,846.4 x 1,096.2 um, and the top region needs 1,800 um once its skid
store has grown for the stall stages (below). The strip then grows to
about 13,350 um. The figures above stay as the plan's targets, and the
trial's record (runs, trial netlist) gives the measured ones.

The first layout (runs, first layout) made the partition 64 um taller,
2,846.4 x 1,160.46 um, for a wider channel at its south SRAM pair, and
its routed cells fill 63.4% of the core outside the macros and halos.
At 62% and the same aspect ratio the outline would be 2,873.3 x
1,171.8 um, which with the top region, five channels of 40 um and the
south band gives a die of about 13,495 x 1,217 um.

That layout routed the partition's signals on TopMetal1 as well. With
Metal5 as the top signal layer (runs, Metal5 partition) the window-bank
pairs need channels of 56 um, and the partition grows to 2,846.4 x
1,202.04 um, where its routed cells fill 59.7%. The top adds a north band
of 20 um above the partitions for the lane ports' buffers, so the die is
13,386.6 x 1,266.3 um. The SRAM stack sets the partition's height, so 62%
would narrow it to about 2,757 um and the die to about 13,030 um.

At RTL freeze the outline is redrawn at the same areas, because a strip of
10.6:1 breaks the requirement of about 5:1 and sets the core clock's
insertion at 6.80 ns. The partition's height is no longer set by one SRAM
stack with a narrow chain band. Its core is 3,952 sites by 459 rows:

  core: 3,952 x 0.48 = 1,896.96 um wide, 459 x 3.78 = 1,735.02 um high

  free core: 3.284 mm2 less 0.501 mm2 of macros and halos = 2.783 mm2

  standard cells of the routed partition: 1.722 mm2, or 61.9%

so the partition is 1,898.88 x 1,738.80 um (3.30 mm2, against the goal of
at most 3.35 mm2). The top region is 1,400 um wide, 150 um more than the
revised plan's 1,250 um: at 1,250 um its SRAM stack and the column east
of it overflowed global routing by 719 tracks. The die is

  1,400 + 4 x (40 + 1,898.88) + 40 = 9,196.3 um wide

  40 (south band) + 1,738.8 + 20 (north band), in whole rows = 1,803.1 um high

a strip of 5.10:1 and 16.58 mm2, against the goal of at most 16.7 mm2.

On a strip that long the stall and the core reset no longer reach chan3
within a cycle (11.9 mm from the write path, -2.9 ns at placement). The
stall therefore runs east through one register near each partition, and
every partition and the chain head see it 4 cycles after the top raises
it, so that the store behind the chain needs 4 more places. Each partition
takes core_rst_n from a pin halfway along the south edge and synchronizes
it itself, which keeps every reset wire under 6.7 mm.

Floorplan
---------

All figures are in um, with x from west to east and y from south to north.
The die is 9,938.40 x 1,852.20 um, a strip of 5.37:1 and 18.41 mm2,
against the specification's limit of 18.5 mm2, and each partition
1,909.44 x 1,787.94 um (3.41 mm2, limit 3.5).

==============  =================  ==========================================
Region          x                  Contents
==============  =================  ==========================================
top region      0 to 2,100         AXI and APB at the south-west, six SRAMs
                                   at the west edge, the write buffer's ten
                                   SRAMs and the chain head at the east edge
channel         2,100 to 2,140     chain wires, straight
chan0           2,140 to 4,049     partition
chan1           4,089 to 5,999     partition, after a 40 um channel
chan2           6,039 to 7,948     partition, after a 40 um channel
chan3           7,988 to 9,898     partition, after a 40 um channel
south band      2,140 to 9,938,    core clock trunk, core_rst_n, up_stall,
                y 0 to 40          scan_en, scan_mode, partition scan chains
north band      2,140 to 9,938,    lane port buffers and diodes
                y 1,828 to 1,848
==============  =================  ==========================================

The partitions stand on the south band and reach the north edge, so each
lane's die pins sit directly above its partition's lane pins. chan3's
down-chain outputs are left open, and its up-chain inputs are tied to 0.

Inside a partition the SRAMs are 596.5 um and 784.5 um long with all
signal pins on one long edge, and no edge takes two of them end to end
(1,193 um against 1,180 um). The six macros are stacked along the west
edge, one to a row, with the pins of each pair facing a shared channel.
The window-bank pairs take 80 um, which their nets need on Metal5 and
below, and the south pair 100 um. The logic fills the open east side, the
channels and the wide chain band between the two stacks.

========================  ==============  ===========  =======================
Macro (from the south)    y               Orientation  Faces
========================  ==============  ===========  =======================
current block, 64x64      4 to 68         MX           two-back, across 100 um
two-back window, 256x64   168 to 287      R0           current block
prev bank 0, 256x48       297 to 416      MX           bank 1, across 80 um
prev bank 1, 256x48       496 to 614      R0           bank 0
chain band                624 to 1,457    none         pins at 895 to 1,185
prev bank 2, 256x48       1,467 to 1,585  MX           bank 3, across 80 um
prev bank 3, 256x48       1,665 to 1,784  R0           bank 2
========================  ==============  ===========  =======================

* Every macro keeps the kit's orientation family (R0 and MX), so its
  Metal4 supply pins stay upright and the partition's Metal5 straps cross
  them.
* The chain band is free of macros and crosses the whole partition. Each
  west chain port has its partner at the same height on the east edge.
  The 683 ports of each edge alternate between Metal3 and Metal5 on
  0.42 um tracks, which takes (683 + 8) x 0.42 = 290 um. The chain's
  output registers are placed by timing along the band, where the two
  3.0 ns budgets of a hop meet.
* The SAD arrays, the decision unit and the interpolator sit east of the
  macros, between the window banks and the current-block SRAM.
* The lane pins (Metal4, 4.8 um apart) are on the north edge over the
  open east side. The capture registers sit within 50 um of them.
* Clock, reset, stall and test pins come up from the south band east of
  the current-block SRAM.

In the top region the six 256x64 macros stand in three facing pairs along
the west edge, from the north: read-return buffer 0 and 1, buffer 2 and
3, and the vector store. The pairs take y 846 to 1,848. The AXI datapath,
its skid store and the APB crossing sit below them at the south-west,
next to the AXI and APB pins at the west end of the south edge. The
column of about 450 um east of these SRAMs holds the read-return
buffer's control and the register file.

The write buffer's ten 64x64 macros stand along the region's east edge,
x 1,305 to 2,090, in facing pairs: macro m of bank 0 (R0) over macro m
of bank 1 (MX), across a 60 um channel for their shared write data and
their read registers. Two pairs stand above u_chan0's chain pins (y
935.34 to 1,225.34 in the die) and three below, and every pair keeps
40 um clear of the pins. The chain head and the buffer's control sit in
that opening, level with the chain pins. Over the top's SRAMs only
TopMetal1 runs north to south, between the supply straps, so global
routing keeps a fifth of that layer there and the other wires go round.

Partitions route Metal1 to Metal5, and the top routes up to TopMetal1.
TopMetal2 belongs to the chip.

Each chain hop leaves a partition from its output registers and crosses
the next partition to that one's output registers, 1.95 mm in all. The
partition's constraints keep 3.0 ns inside it on each side of those
registers, so the 40 um channel, the skew between partitions and the
uncertainty share the remaining 0.73 ns.

A north band of 20 um above the partitions holds the buffers of the lane
ports, each by its pin, which stands right above the partition's lane
pin.

Clocks
------

==========  ========================  ======  =======  =======  ==============
Clock       Ports (top / partition)   Period  Setup    Hold     Source
                                      (ns)    uncert.  uncert.
==========  ========================  ======  =======  =======  ==============
core        core_clk / core_clk       6.734   0.202    0.05     chip clock pad
lane 0..3   laneN_clk / lane_clk      13.468  0.404    0.05     own receiver
APB         apb_clk / none            20.000  0.600    0.05     control
                                                                processor
shift       every clock               40.000  1.200    0.05     mode shift
==========  ========================  ======  =======  =======  ==============

The lanes run at 74.25 MHz or 74.25/1.001 MHz, and we constrain the
faster. The core, the four lanes and APB are asynchronous to each other.
Timing uses 5% OCV at both corners.

Core tree
~~~~~~~~~

The core clock pin stands on the south edge at x = 5,427 um. Its trunk of
sg13g2_buf_8 repeaters, about 400 um apart in the south band, runs east
to chan2 and chan3 and west to chan1, chan0 and a root buffer at the top
region's south-east corner, which feeds the top's own tree. A branch
buffer drops from the trunk to each partition's clock pin. Delay cells at
the branches and in front of the region root bring every partition's
registers, by the partition's own clock report, and the top's registers
to one arrival at the slow corner. As routed, the trunk's wires stay on
Metal1 to Metal5, off the TopMetal1 supply straps.

=========================================  =============  =============
Figure (ns)                                Slow           Fast
=========================================  =============  =============
partition tree, pin to registers           1.52           0.61
core insertion, every core flip-flop       4.05           1.71
core skew, every core flip-flop            0.63           0.33
target, insertion / skew                   5.1 / 0.8      5.1 / 0.8
=========================================  =============  =============

The figures come from ``make clock-report-dei_top`` and
``make clock-report-dei_chan`` on the finished layouts recorded in
``runs/outline_redraw.rst``.

The 0.8 ns skew covers every core flip-flop of the block. We share it as
0.2 ns between the four partition pins and 0.4 ns inside a partition's
tree, and the top's registers land inside that 0.6 ns window. The
remaining 0.2 ns covers derate and extraction. The chain hops, which go
from one partition's edge registers to the next across 40 um, are checked
in flat timing at both corners, and hold repair on them is counted in the
area. The AXI input and output delays (2.7 ns) are taken against the
fabric's clock, which the chip balances to our insertion.

The macro clock pins are not flip-flops and keep their offset of 0.6 ns
ahead of the registers around them. The tree builds it by tapping each
macro one buffer stage early.

Lane capture
~~~~~~~~~~~~

At the block pins a lane's data is valid from 2.2 ns before to 1.6 ns
after each rising lane-clock edge. The capture flip-flops sit within 50 um
of the pins on a short branch of the lane clock of their own, and the
rest of the lane domain (decode and the FIFO write side) hangs from a
second branch. With Ti the clock insertion to a capture flip-flop and Td
the data path from the pin to its D input:

  setup slack = Ti + 2.2 - Td - setup - 0.404

  hold slack = 1.6 + Td - Ti - hold - 0.05

=============================  ==================  ==================
Figure (ns)                    Slow                Fast
=============================  ==================  ==================
Ti (target 1.5, spread 0.3)    1.2 to 1.5          about 0.55 to 0.7
Td (input buffer, <= 50 um)    0.15 to 0.35        0.07 to 0.16
setup slack, worst             2.26                2.01
hold slack, worst              0.45                1.03
=============================  ==================  ==================

These figures are before the 5% derate, which takes about 0.08 ns from
the hold slack. Hold binds at the slow corner, where the tree is slowest
while the data path stays short. A tree of 1.95 ns would use up the hold
margin, which is why insertion is held to 1.5 ns and the spread to
0.3 ns. The lane
timing table of the sign-off database reports both slacks and the spread
for each lane at both corners.

Resets and modes
----------------

Each domain (core, lane0 to lane3, APB) has its own active-low reset,
asserted asynchronously and released through a two-stage reset
synchronizer (``dei_reset_sync``) in that domain. Where a lane reset or
the APB reset clears core-domain logic, it passes a two-stage
synchronizer (``dei_sync``) and clears that logic on a core edge, so
every flip-flop that it clears there changes on the same edge. What each reset clears
alone, and its minimum length, are given in the interface specification
under Resets. The length covers four cycles of the slowest clock (APB,
20 ns) on both sides of every crossing, 160 ns in all.

* A reset alone reaches the other side of every crossing it touches. The
  lane reset clears the FIFO read side and line assembly in the core
  domain, which then drop pixels until the next field start. It clears
  the FIFO's write pointer at once, and the pointer reaches the read side
  through three register stages (three or four core edges) against the
  reset's two (two or three), so the read side sees the reset no later
  than the cleared pointer, and it loads no word in a cycle in which it
  sees the reset. The core reset clears every lane FIFO's write side and
  the APB handshake, and the APB reset clears the pending request in the
  core domain.
* The registers that hold a crossing's address and data have no reset.
* ``core_rst_n`` is also the AXI interface reset, shared with the fabric's
  port, so both ends of the interface are reset together.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
25 MHz and ``scan_en`` is high. ``scan_mode`` bypasses the reset
synchronizers. Each clock domain has its own chains, so no chain changes
clock. The top has nine chains (0 to 3 core, with the top's core
registers behind chan0 to chan3, 4 to 7 lane, 8 APB), and a
partition has two (core and lane). Clock gates are sg13g2_slgcp_1 behind
``dei_clock_gate``, with ``scan_en`` as their test enable. No chain ends
on the first stage of a synchronizer.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% per rail (36 mV of 1.2 V) is shared out
because the drops of the two levels add:

============  ======  =====  ============================================
Level         Share   mV     Grid
============  ======  =====  ============================================
partition     2%      24     Metal1 rails to TopMetal1 straps (north to
                             south, the partition's supply pins), Metal5
                             straps over the SRAMs crossing their Metal4
                             supply pins
top           1%      12     the same in the top region, and the path from
                             the chip's TopMetal2 to the partitions'
                             TopMetal1 pins
============  ======  =====  ============================================

The partition gets the larger share because most of the drop arises on
the Metal1 rails between TopMetal1 straps 50 um apart. The chip's
TopMetal2 lands directly on the partitions' TopMetal1 pins, so the top's
own path is short.

Status of these figures
-----------------------

The slot, traffic, FIFO and stall figures are worked by hand from the
interface specification, cycle by cycle where a backlog is involved. The
SRAM and flip-flop figures are read from the kit's slow and fast Liberty
tables, not from a typical-only model. The clock tree, lane insertion and
wire delays are estimates. No synthesis, placement or timing run stands
behind this note yet, so every cell count and utilization figure is an
estimate until the trial synthesis and the floorplan check replace it.

Area recovery for release 1.1
-----------------------------

Release 1.0 (``fbf3580``) is signed off at 16.58 mm2, 2.5 times the
block of the requirements' estimate. The partition's finished cells take
1.723 mm2 of its 3.30 mm2 outline, 0.902 mm2 of them in 14,166 scan
flip-flops and 0.159 mm2 in 21,367 repair and port buffers, and the top
region's take 1.013 mm2 beside its six SRAMs. Release 1.1 keeps the
function bit for bit at every port, N = 2, the 30 SRAMs, full scan, clock
gating, the ports, clocks and modes, and redraws the outline around fewer
cells. The figures below are from the area account of release 1.0's
finished netlists (``make area-account``), with areas from the typical
Liberty.

==================================  =============  ============
Target                              Release 1.0    Release 1.1
==================================  =============  ============
partition standard cells, routed    1.723 mm2      1.40 mm2
partition repair and port buffers   0.159 mm2      0.10 mm2
top region standard cells, routed   1.013 mm2      0.87 mm2
partition outline at 62%            3.30 mm2       about 2.78 mm2
die, a strip of 4.5 to 5.5          16.58 mm2      about 14 mm2
block slot, workload                247 cycles     at most 261
block slot, 200 cycles of latency   345 cycles     at most 290
==================================  =============  ============

What must hold
~~~~~~~~~~~~~~

* The workload runs all four channels at the 1080i line rate: W = 6,
  lines of 110 words (2200 words per 1920 pixels, scaled and rounded up),
  reads answered 12 to 24 cycles after AR and write responses 4 to 16
  cycles after the last W beat. ``make slot-latency`` plays the full
  1080i line after it (case ``full_line``, W = 120 and H = 2, lines of
  2200 words).
* The block slot stays within 261 cycles in the workload, 10% under the
  290-cycle limit, with at least eight passes per reference field. The
  workload is measured after every depth cut and every re-read.
* A previous strip tolerates about 200 cycles of read latency from its
  READ to the end of its fill. The workload runs at 12 to 24 cycles, so
  ``make slot-latency`` plays it again with every read answered after
  200 cycles and holds the slot within 290.
* Storage that repeats data held in an SRAM may be read again from that
  SRAM only within the 14 free cycles of the slot, counted on the memory
  that each re-read uses. The current SRAM has 110 free cycles for its 90
  Y/C accesses, and every extra read of the prev banks stalls the passes
  for a cycle.
* The read-return buffer's busy share stays within the 61% of the
  read-return budget.
* Each reduced depth or width is derived below from the stream that fills
  it and the stream that drains it. Where the writer can be held back, an
  assertion in the RTL shows that the store never overflows.

Stores that stay
~~~~~~~~~~~~~~~~

Three stores are bounds of this plan and keep their depth:

* The input FIFO holds 16 beats of 256 bits. Two previous strips are in
  flight, one that drains and one that may wait whole for its ring slot.
  The table in Read-return buffer shows at most seven beats held for
  every starting offset of a draining 15-beat strip, and the second
  strip's READ goes only once the first drains, so 16 beats take both.
  With fewer, the top would have to stall the bypass, which it never
  does.
* The parked-beat buffer holds five beats. Chan3's PULL round trip is
  about 20 cycles in the workload, and a place frees only when its beat is
  written to the current SRAM, one write in three cycles during the
  passes, so each place turns over in about 30 cycles. Two places would
  deliver the 22 parked beats of a block in about 330 cycles, more than
  the slot, and five deliver them in about 132. A depth assertion would
  never fire here, because the buffer fills only against pulls, so the
  bound rests on the slot.
* The lane FIFO holds 32 pixels. With the segment in assembly and the two
  staged segments, it lasts a chain hold of 103 to 106 cycles (Lane
  storage and write stalls), a hold that comes only once a write stall
  beyond the port budget has filled the write buffer. Of its 748
  flip-flops, 640 are pixels and the rest are pointers, synchronizers,
  the head register and the marks. An overflow assertion would fire in the overflow run, which
  overflows the lane on purpose, so the bound rests on the stall figure.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The table gives each unit of the area account as release 1.0 synthesizes
it, the change, and the figures of the trial syntheses that the changes
were measured with. The synthesized area is what the RTL decides. Scan
replacement adds about 14.5 um2 to every flip-flop, and repair, the clock
tree and tie cells come on top, so the finished partition was 1.25 times
its synthesized cells at release 1.0.

.. list-table:: Partition units (synthesized, slow corner, registers kept)
   :header-rows: 1

   * - Unit
     - Bits / cells / um2, 1.0
     - Change
     - Bits / um2, planned
   * - ``u_engine.u_interp``
     - 3,606 / 28,580 / 400,068
     - The frame queue's pointers lose their constant bits, so its beat
       read is a 4-to-1 choice. The gather reads the aligned field words,
       which hold still from ALIGN to the end of GATHER, instead of a
       340-bit copy. The frame queue holds one burst (8 qwords, from 16).
       The bit offset moves in steps of four bits. The medians compare
       their inputs directly. The first row lands in ``row_below`` like
       every other row. A two-pixel edge gather (8,600 um2 less) is left
       out, because it lengthened the slot at long read latency (review,
       P1).
     - 2,730 / 284,000
   * - ``u_transport.u_input_fifo``
     - 2,058 / 7,394 / 143,808
     - none, a bound of the plan (below)
     - 2,058 / 144,000
   * - ``u_engine.u_fetch``
     - 1,304 / 9,385 / 139,182
     - A ring line is placed by a three-way select, because its offset
       in a bank word is 0, 16 or 32 bits. A descriptor keeps four bits
       of beats and one of rows down. The qword queue is written entry by
       entry.
     - 1,285 / 132,000
   * - ``u_transport.u_up_stage``
     - 712 / 10,619 / 124,382
     - An engine burst holds only its variable address bits and its
       data, because every frame burst is two full beats on a 64-byte
       boundary. The interpolator's constant address bits lose their
       logic here too.
     - 670 / 88,000
   * - ``u_transport.u_parked_buffer``
     - 1,289 / 4,561 / 89,796
     - none, a bound of the plan (below)
     - 1,289 / 90,000
   * - ``u_transport.u_line_assembly``
     - 916 / 3,677 / 68,292
     - The luma line base follows from the line counter, and the count of
       lines in use, min(8H, 540), is a multiple of four.
     - 904 / 67,000
   * - ``u_engine.u_prev_array``, ``u_back_array``
     - 664 + 664 / 8,753 / 133,856
     - Stage 1 registers the sixteen absolute differences instead of the
       aligned bytes, and the back array shares the current words that
       the prev array holds.
     - 568 + 440 / 111,000
   * - ``u_transport.u_lane_fifo``
     - 742 / 3,334 / 58,799
     - none, a bound of the plan (below)
     - 742 / 59,000
   * - ``u_engine.u_pass``
     - 486 / 3,833 / 53,898
     - The blocks-done count is the pass block counter, and pass origins
       keep their eight-pixel groups only.
     - 467 / 55,000
   * - ``u_engine.u_decision``, ``u_field``, ``u_engine``
     - 772 / 4,358 / 69,663
     - The decided vector keeps its twelve used bits, the two-back and
       frame buffers follow from the current one, closed field numbers
       drop their index bits, and the last line keeps its upper eight
       bits.
     - 745 / 66,400
   * - every other unit
     - 953 / 6,737 / 101,124
     - none, but the window banks' units take the fetch's simpler line
       placement
     - 953 / 91,000
   * - **partition**
     - **14,166 / 91,231 / 1,382,867**
     -
     - **12,851 / 1,189,000**

.. list-table:: Top units (synthesized, slow corner, registers kept)
   :header-rows: 1

   * - Unit
     - Bits / cells / um2, 1.0
     - Change
     - Bits / um2, planned
   * - ``u_write_path``
     - 3,721 / 8,490 / 229,526
     - The translated page keeps its 17 reachable bits, the chain burst
       counts four bits, burst addresses drop their five zero bits, and
       the skid store holds nine beats because the stall now follows the
       store's next count.
     - 3,268 / 201,000
   * - ``u_regs``
     - 2,442 / 6,797 / 160,246
     - The statistics counts keep the width of their range (14 bits for
       STAT_WEAVE and STAT_PAIRED, 4 for the fewest passes), and read as
       before.
     - 1,962 / 132,000
   * - ``u_read_buffer``
     - 1,792 / 4,593 / 113,488
     - A parked beat waits in the SRAM wrapper's read register instead of
       a second hold entry, the bypass is decided once and from the
       beat's stream, and the parked count is the pointers' difference.
     - 1,467 / 96,000
   * - ``u_read_issue``
     - 1,299 / 3,565 / 86,317
     - The READ queues hold five entries a channel (from eight), and the
       burst generator reads the queue heads and their fields directly.
     - 813 / 59,000
   * - ``u_vector_store``
     - 1,098 / 5,645 / 94,607
     - Grows: a second row load of a channel in flight and a 256-bit spare
       register, for the slot at long read latency (below).
     - 1,375 / 114,000
   * - every other unit
     - 522 / 790 / 27,900
     - constant AXI length and address bits driven without registers
     - 514 / 27,500
   * - **top**
     - **10,874 / 29,880 / 712,084**
     -
     - **9,399 / 629,000**

Bounds of the reduced stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Frame queue, 8 qwords. A line pair is ten qwords, pushed two a cycle
  from the pair register, and the queue drains a burst of two beats (8
  qwords) as soon as it holds one, the second beat offered once the first
  is taken. Pushes wait while more than six qwords are queued, so the
  count never passes eight, and the pair register lets the next pair's
  reads go ahead while the queue drains. Assertions check the count and
  the second beat. The writer can be held back, so the cost is time. The
  cut added one cycle to the workload's schedule (247 to 248). Under
  back-to-back specified stalls (WREADY low 96 cycles, high 200) the slot
  is 268 to 276 cycles (``make slot-stalls``).
* Descriptor beats, 4 bits. A parked read holds at most 12 beats: nine
  Y/C lines of five qwords after a skip of three, ten two-back lines of
  two qwords, or eight luma lines. An assertion checks every issue.
* READ queues, 5 entries a channel. A partition keeps at most five parked
  READs open, and its previous-strip READ waits in a register of its
  own, which a second one reaches only after the first has been sent to
  AXI. Assertions report an overflow of either.
* Skid store, 7 beats, and chain burst counts, 8 bits. Both bounds
  follow from the write buffer in front of the write path (Write
  buffer), and assertions report an overflow of the store and of the AW
  queue.
* Statistics, 14 and 4 bits. A field has at most 127 x 127 = 16,129
  blocks, and the fewest passes lie between 0 and 8. Assertions report a
  STAT message out of range.

Read latency
~~~~~~~~~~~~

Played at fixed read latencies, release 1.0's workload keeps its slot up
to 180 cycles (255) and then falls off a cliff: 315 at 185 and 345 at
200. The previous-strip loop is not the cause. It takes about 245 cycles
from READ to the end of the fill at 200 cycles of latency, and the
fetch prefetches up to six strips. The vector store at the top is. Its
row engine loads one previous-field row beat at a time and waits a whole
latency for each, and the four channels' loads queue behind each other
with chan3 last. In the workload's narrow fields (four blocks wide and
three rows high) a row change or a field start then holds chan3's lower
temporal candidate for about four latencies.

Two changes fix it. The window moves on as soon as the co-located VREAD
of the top row's last block is served, a block slot before the next row
asks for the row below. The partition sends its VREADs in block order,
and an assertion checks that no later VREAD asks for a row above the
window. The loads of all channels are in flight together, up to two a
channel and four in all, and each lands in a 256-bit register that it
takes at issue (release 1.5, below). With the whole recovery
the slot is 249 cycles at 24 cycles of latency, 270 at 150, 256 at 200,
284 at 250 and 296 at 300, where the fault run of ``make
test-slot-latency`` still fails. The slot is not monotonic in the
latency, so the run is repeated at 200 cycles after every merge of the
RTL.

Distribution nets, port buffers and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's core reset reached the flip-flops through about twenty
  buffers in series (4.9 ns at the slow corner), which repair built net by
  net. The reset, scan enable and tied-reset nets become planned buffer
  trees from their sources, built at placement and kept by repair.
* Every partition input is buffered at its pin, so that no input carries
  more than about 0.1 pF of wire inside the partition (up to 0.38 pF at
  release 1.0). A script of the project's own reads each input's wire
  capacitance from the extracted parasitics and fails above the limit.
* The repair and port buffers, 0.159 mm2 at release 1.0, must come to at
  most 0.10 mm2 with the trees.
* The partition's TopMetal1 straps become the LEF abstract's supply pins
  instead of obstructions, so that a chip's TopMetal2 can land on the
  supply over the whole outline.

Outline
~~~~~~~

The outline is set again from the routed cell area of the merged design,
not from an estimate, at 62% utilization. A trial layout of the merged
RTL in an outline of 1,750 x 1,618 um gave 1.51 mm2 of routed cells
(as the utilization check counts them) in 2.32 mm2 of free core, so the
free core must be about 1.51 / 0.62 = 2.43 mm2, and with the 0.51 mm2
of macros, halos and cut rows the core about 2.93 mm2. The SRAM stack
with its channels takes about 1.2 mm of the height. At 440 rows the
partition's core is 1,764.00 x 1,663.20 um, and the die keeps a strip of
about 5:1:

  1,300 (top region) + 4 x (40 + 1,765.92) + 40 = 8,564 um wide

  40 (south band) + 1,667 + 20 (north band), in whole rows = 1,731 um high

a strip of 4.95:1 and 14.8 mm2. The top region's width follows from a
global-routing trial of the top, with room for the AXI pins' escape at
the west end of the south edge. The core clock pin stays on the south
edge at the same share of the strip as before (52%), x = 4,470 um.

Release 1.2: the aborted-field interrupt as an ECO
--------------------------------------------------

Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bits [15:12], field aborted
per channel (the interface specification, Registers and Statistics and
the finished field). The change lies in the top's register unit and is
made as a functional ECO on release 1.1's routed top database. The
partitions, their database and their views stay those of release 1.1.

Sources and flow
~~~~~~~~~~~~~~~~

The RTL and scripts of release 1.1 stay as they are, so that make still
builds release 1.1 to the same final DEFs. The RTL change is
``eco/dei_regs.patch`` and the bench's tests of the new bits are
``eco/dei_tb.patch``. ``make eco-sources`` applies them to a copy in the
build folder, and synthesis of that copy gives the patched netlist with
the script and settings of release 1.1.

The ECO stage opens release 1.1's final top database and makes these
steps, each found by query rather than by a fixed cell name:

#. Fill cells are removed, and every cell of the start is locked.
#. The changed registers' fan-in cones are copied from the patched
   netlist. A cone stops at register outputs, ports and macro pins,
   which are found in the database by the register's name (register
   names match between the two netlists; gate and net names do not). A
   gate whose inputs are all nets of the database, and which a gate of
   the database of the same kind already forms from the same nets
   (buffers counted as wire), is not copied, and its output is taken
   instead. The old cones that then drive nothing are swept.
#. The read path is patched by hand: on a read of IRQ_STATUS or
   IRQ_ENABLE, bits [15:12] of the old read data are 0, so the new bits
   are ORed into the D inputs of ``core_rdata[15:12]`` behind a decode of
   their own, of an access (handshake state 1), a read, the global page
   and word 2 or 3. Outside that cycle the D input keeps ``core_rdata``'s
   own value, so the read data stays steady for the crossing. Copying the
   cone instead would bring the read multiplexer of those bits, about 140
   cells. The patched RTL reads the new bits beside the multiplexer in
   the same way, so that the byte merge of partial writes, which feeds
   the base registers, never sees them.
#. The new flip-flops are created as scan flip-flops and joined to the
   clock, reset and scan enable nets as described below.
#. New cells are placed in free sites with every start cell locked.
#. The flip-flops are stitched into chain 1, and the chain list is traced
   from the database.
#. Hold is repaired on the new paths, the changed nets are routed
   incrementally (global route, then detailed route), antennas are
   repaired, and fill, netlist, extracted wires and GDS are written.

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``irq_status[15:12]``, ``irq_enable[15:12]``
     - new, eight scan flip-flops
   * - ``irq_status[3:0]``, ``waiting[3:0]``, ``shadow_read[3:0]``, the
       four report clock gates' enables
     - the report condition now also holds on bit 12 + c
   * - ``irq_level``
     - ORs sixteen bits instead of twelve
   * - ``core_rdata[15:12]``
     - read of the new bits, patched by hand

The statistics registers keep their D inputs; only their clock gate's
enable changes. ``irq_status[11:4]`` and ``irq_enable[11:0]`` keep
their next-state functions, so their cones are not copied. An omitted
register would fail the equivalence check of the final netlist against
the patched netlist.

Cells expected
~~~~~~~~~~~~~~

* Added: the eight flip-flops, about 100 gates of cones (report,
  aborted select, set and clear of eight IRQ_STATUS bits, the new
  enables' byte merge, the interrupt level, the write decode that the
  cones share), 15 for the read patch, two reset and scan enable
  buffers, and a few repair buffers and antenna diodes, at most 150 in
  all. The patched netlist's cones hold 129 cells, 31 of them synthesis
  buffers, which are not copied: a cone reads through them, and repair
  buffers the new nets where they need it. Of the other 98 to 103, the
  trial run found 38 in the database already (the write decode, the
  scan bypass of the core reset and others), and copied 65.
* Removed: the old cones of the same endpoints that nothing else reads,
  about 20 to 50 gates.
* Resized: none planned. Moved: none.

The goals of the ECO's sign-off are these figures: at most 150 cells
added and 50 removed, none resized and none moved. The rerouted nets'
goal is set from a trial run of the stage, since the nets that each new
sink touches are only known once they are placed. The first trial
rerouted 343 nets (231 whose pins changed, the rest neighbours that the
router moved), so the goal is at most 400.

Placement
~~~~~~~~~

The register unit's interrupt registers lie at x = 690 to 845 um and y
= 90 to 190 um of the top region. Release 1.1's fill cells there are the
free sites: 2,087 um of fill, about 4,300 sites, in the window of 200 x
120 um at x = 660 to 860 um and y = 80 to 200 um, and about 10,300 sites
in a window of 300 x 200 um around it. A cell of the ECO takes five
sites on average, so 150 cells need about 750, a sixth of the near
window. Each new cell starts at the mean position of the pins that it
connects, and the detailed placer moves only new cells.

Clock, reset and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most leaves near the register unit are gated (1,644 of its 1,962
flip-flops sit behind 64 clock gates) or are SRAM taps that run early by
design, so the nearest leaf is the wrong one. A new IRQ_STATUS bit hung
on a channel's report gate would be clocked only when that channel
reports, so a write of 1 would never clear it.

* Clock. The present bits of IRQ_STATUS sit on seven ungated leaves with
  4 to 8 sinks each (leaves 240 to 243, 251, 252 and 254 of the core
  clock). Each new flip-flop goes onto the nearest of these leaves with
  fewer than 8 sinks, the Liberty fanout limit; they have 13 free sinks
  between them. The flip-flops then arrive with the bits beside them, and
  no clock buffer is added. The script checks that no clock gate lies
  between each chosen leaf and the clock port, and stops if no leaf has
  room, since a new leaf buffer would have to be matched to the present
  bits' arrival at both corners.
* Reset and scan enable. Both trees are built at a fanout of 8, and most
  leaves near the register unit are full. The new flip-flops' RESET_B
  and SCE pins go to one new buffer each, placed beside them and driven
  from the nearest net of the same tree that has fewer than 8 sinks, so
  that no wire is drawn across the region. The script checks the fanout
  of every net that it touches.

Every flip-flop added to an existing leaf is listed under the frozen
check's exceptions.

Scan chain
~~~~~~~~~~

The register unit's interrupt registers are on core chain 1, which
holds u_chan1's core chain (11,999 flip-flops) followed by 2,319 of the
top's core flip-flops. The eight new flip-flops are stitched as one run
between two adjacent interrupt registers of that chain (never between a
synchronizer's two stages), ordered by position, so that chain 1 grows
from 14,318 to 14,326 flip-flops. The other chains keep their lengths
(14,318 for chains 0 and 2, 14,317 for chain 3). The ECO writes its
netlist and a chain list traced from its own database, and the scan
shift simulation and the chain rule run on those, with a fault run that
breaks one of the new links.

Timing
~~~~~~

In release 1.1 the endpoints of the changed logic have at least 1.04 ns
of setup slack at the slow corner (``core_rdata``, 2.22 ns at
``irq_status``) and at least 0.22 ns of hold slack at the fast corner,
read from the final database with its extracted wires. The new paths
start at the same registers and add one or two gates, so we expect more
than 0.8 ns of setup slack and positive hold slack, in both modes. The
stage repairs hold with the flow's margin and reports the new paths'
slack at both corners.

Frozen check
~~~~~~~~~~~~

The ECO's sign-off configuration of the top includes the same locked
limits and starts its frozen check from release 1.1's final top DEF. It
keeps the ports, pins, pin order, outline, placement and clock tree.
Exceptions, each with its reason:

* the new flip-flops, which join existing clock leaves (clock tree);
* the swept gates of the old cones (placement counts a removed cell).

New cells of other kinds appear in none of the kept items, and an
exception that matches no change fails the check, so the list holds
only what the trial run's check reports.

The logic and netlist are not kept, because the function changes, and
equivalence of the final netlist with the patched netlist stands in for
them.

Why not metal-only
~~~~~~~~~~~~~~~~~~

Release 1.1 holds no spare cells, and the change needs eight flip-flops
and new gates, so the base layers change at the new cells and at the
fill around them. Everything else of the base layers stays in place.

Release 1.3: a base layer with spare cells
------------------------------------------

Release 1.3 is a new base layer for both levels. The top's register unit
carries release 1.2's patch in its source, the partition keeps release
1.1's RTL, and both levels hold groups of spare cells, so that the next
change after hand-off can be made in the metal layers alone. The figures
below come from ``scripts/spare_plan.py``, run from the project's root on
release 1.1's finished layouts in ``build/`` and the slow Liberty, so
they are estimates.

Spare group
~~~~~~~~~~~

==================  =====  =====  ===========  ==========
Cell                Count  Kind   Tied inputs  Area (um2)
==================  =====  =====  ===========  ==========
sg13g2_sdfrbpq_1    2      flop   2 (D only)   127.01
sg13g2_nand2_1      4      nand2  8            29.03
sg13g2_nor2_1       4      nor2   8            29.03
sg13g2_inv_1        4      inv    4            21.77
sg13g2_inv_4        2      inv4   2            21.77
sg13g2_buf_4        2      buf4   2            29.03
sg13g2_mux2_1       2      mux2   6            36.29
sg13g2_a21oi_1      2      a21oi  6            18.14
sg13g2_o21ai_1      2      o21ai  6            18.14
sg13g2_xor2_1       2      xor2   4            29.03
sg13g2_antennanp    4      diode  none         21.77
sg13g2_tielo        6      tie                 43.55
group               36            48           424.57
==================  =====  =====  ===========  ==========

A cell is named ``spare_<row>_<column>_<kind>_<index>``, counted from 0
within its kind (``spare_2_2_nand2_1_3``). The 46 gate inputs and the two
D pins take six tie cells at the Liberty's fanout limit of 8, where the
architecture plan's revision counts 50 inputs and seven ties. The four
diode pins stay open like the gate outputs. Gates, diodes and tie cells
are dont_touch, so that repair, buffer removal and fill leave them
alone. The flip-flops are not, because the tree builder stops on a
dont_touch sink, and they are joined like the core flip-flops beside them:

* CLK is on the ungated core clock net before the tree is built, so the
  builder gives them a leaf and balances them. At the top the band's
  spares join the stall flip-flops' leaf at their partition's trunk tap,
  which then drives 6, 5, 4 and 3 sinks for u_chan0 to u_chan3.
* RESET_B is on the core reset net and SCE on scan_en before the reset
  and scan enable trees are planned, so the trees take them within the
  fanout of 8. The stall flip-flops have no reset, so the band's spares
  carry the top's core reset up to 6.7 mm east of its synchronizer, on
  the planned reset tree. Release 1.3's top has an inverter on that
  root, which feeds clock gate enables of the register unit, and the
  planner took the whole root as one of mixed polarity and left it to
  repair (44 levels, recovery missed at a band spare, review S1). An
  inverter that feeds only logic is now a plain load of the root, as
  long as every reset pin is reached without one, and the tree is
  planned again.
* D is tied low, and Q drives a net of its own, which the stitch needs.

The stitch orders each clock's flip-flops by location, so the spares join
the core chain among their neighbours and never a lane or the APB chain.
It keeps a synchronizer's stages together as one unit, and a spare with
its tied D joins no unit, so it never sits between two stages. A
metal-only change rewires D alone, so the chain lengths hold. The
partition's core chain grows to 11,999 + 56 = 12,055 with its 28
groups. The top's own core flip-flops are cut into four equal slices
behind the partitions' chains, so its 58 spares and release 1.2's eight
interrupt flip-flops add 16 or 17 to each, and top chains 0 to 3 hold
14,391, 14,390, 14,390 and 14,390 with the partition's 12,055 in front,
57,561 in all. The lane and APB chains keep 810 and 92.

Places
~~~~~~

The groups are made in the placement stage right after global placement
and before the reset and scan enable trees are planned. Each group
stands as one block, 40 um wide, on legal sites in the rows nearest its
point, and is held there through the later stages. Left to detailed
placement, groups in the SRAM channels were strung out over 150 um and
more (review S3).

The partition's die (1,765.92 x 1,644.30 um) is cut into 6 by 6 cells
with a group at the centre of each, a pitch of 294.32 by 274.05 um, with
columns 0 to 5 at x = 147.16, 441.48, 735.80, 1,030.12, 1,324.44 and
1,618.76 um. A point on an SRAM or its 10 um halo moves along y to the
middle of the nearest SRAM channel, where the read registers stand.

======  ========================  ==========================================================
Row     y (um)                    Points in SRAM channels
======  ========================  ==========================================================
0       137.03                    columns 0 to 2, between the current-block and two-back SRAMs
1       411.07                    columns 0 and 1, on prev bank 0's halo, moved to y = 443.70
2 to 4  685.12, 959.18, 1,233.22  none
5       1,507.27                  columns 0 and 1, between prev banks 2 and 3
======  ========================  ==========================================================

Only two points move, against seven in the review (R23), because rows 0
and 5 fall between the SRAMs of a pair. ``spare_1_1`` stands about 120 um
west of where release 1.1's partition left its global-route overflow. No
flip-flop needs it for the reach, so it leaves first if that spot stays
tight.

At the top the groups stand where the logic is, on five columns across
the top region (x = 0 to 1,300 um). Rows 1 and 2 are the centres of two
equal bands between the die's south edge and the SRAM stack's lowest
halo (y = 692.10 um). Rows 3 to 5 are the middles of the three SRAM
channels, with column 1 in the channel and columns 3 and 4 east of the
stack. Rows 6 to 8 put five more groups around the interrupt and
control registers of the register unit, so that six groups (12
flip-flops and 12 MUX2) lie within 150 um of (800, 170) um, enough for a
change the size of release 1.2's (review S2). Row 9 holds one group by
the write path's stores. Row 0 is the south band, with a group beside
each partition's stall flip-flops, 100 um west of its up_stall pin.

======  ==========================  ===============================================  ======
Row     y (um)                      Columns (x in um)                                Groups
======  ==========================  ===============================================  ======
0       20.00                       9 to 12 (2,516.32, 4,322.24, 6,128.16, 7,934.1)  4
1, 2    173.03, 519.08              0 to 4 (130, 390, 650, 910, 1,170)               10
3 to 5  875.88, 1,218.44, 1,546.00  1 (in the channel), 3 and 4                      9
6       110.00                      5, 6 (730, 870)                                  2
7       170.00                      7 (800)                                          1
8       240.00                      5, 6 (730, 870)                                  2
9       700.00                      8 (1,040)                                        1
======  ==========================  ===============================================  ======

Rows 1 and 2 hold the register unit (``u_regs``, centroid at 482.6, 193.8
um) and the AXI read side (``u_read_issue``, 938.7, 190.7 um), columns 3
and 4 above them the AXI write side (``u_write_path``, 998.1, 905.1 um).
Over the stack, which holds only read registers, a channel gets one
group. That makes 25 groups in the region and 4 in the band. The band
row's columns are numbered on from the region's, 9 to 12.

Reach
~~~~~

The reach is the Manhattan distance from a core flip-flop (on core_clk,
spares left out) to the nearest group's point.

========  ======  ==========  ========  =============
Level     Groups  Flip-flops  Largest   Beyond 300 um
========  ======  ==========  ========  =============
dei_chan  36      11,999      283.4 um  none
dei_top   23      9,275       408.5 um  38
========  ======  ==========  ========  =============

In the partition the largest lies at a grid cell's corner
(``u_transport.u_line_assembly.line_yc_base[3]``), and every SRAM read
register is within 200.2 um. At the top the register unit is within
298.0 um and the AXI read side within 294.1 um. Beyond 300 um lie:

* 35 SRAM read registers at the closed west ends of the channels, 300.8
  to 408.5 um out. They are ``u_vector_store.u_sram_low.rdata`` bits 0 to
  7, ``u_vector_store.u_sram_high.rdata`` bits 0 to 6 and
  ``u_read_buffer.gen_sram[k].u_sram.rdata`` bits 0 to 3 (k = 0, 1), 0 to
  5 (k = 2), and 0 to 4 and 6 (k = 3). Each takes its SRAM's read data
  with no logic between, so a change has no use for a spare there.
* ``u_write_path.gen_store[4].data[186]`` (303.2 um),
  ``u_vector_store.load_mask[29]`` (301.8 um) and
  ``u_write_path.gen_store[1].data[196]`` (301.7 um), halfway between
  grid points. Release 1.3's placement decides whether they stay out.

On release 1.3's finished layouts the spare report measures the reach
to the groups as placed: 285.1 um at most in the partition with its 28
groups, and at the top 17 flip-flops beyond 300 um (303.8 to 363.5 um),
all of them read registers of the low data bits at the closed west ends
of the SRAM channels, listed with that reason.

Area and outline
~~~~~~~~~~~~~~~~

The spare flip-flops' tree sinks are counted at release 1.1's clock,
reset and scan enable tree area per sink (5.23 and 6.89 um2 a flip-flop).

==========================  ==================  ==================
Figure                      dei_chan            dei_top
==========================  ==================  ==================
spare cells                 15,285 um2          9,765 um2
share of the level's cells  1.03% of 1.483 mm2  1.09% of 0.897 mm2
with the tree sinks         15,661 um2          10,082 um2
utilization                 62.15% to 62.81%    no target
==========================  ==================  ==================

The partition must stay at 62% within one point, so the margin below 63%
is 0.19 points, about ten groups. If the routed partition passes 63%,
groups leave the open rows where the reach has room, each giving back
0.018 points. On release 1.1's placement eight can leave with the reach
still at 284 um: ``spare_1_1``, ``4_1``, ``5_5``, ``3_4``, ``2_3``,
``3_2``, ``1_4`` and ``4_3``. With the wider window-bank channels the
routed partition stood at 63.0% with all 36 groups, so these eight leave
and 28 groups remain (``SPARE_OMIT_dei_chan``). The partition's chain 0
then grows by 56 flip-flops, not 72. No rows are added, since one more partition
row would make the die 1,712.34 um tall against release 1.2's 1,708.56
um. Both outlines stay as release 1.2's, the top keeps its pins and pin
order, and the channels stay at 40 um or less.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change can:

* build new core-domain logic from the spare gates and flip-flops of the
  groups within reach, rewiring a flip-flop at D alone;
* cure an antenna fault by connecting a spare diode, or by changing
  layer, near the gate.

It cannot change a lane or the APB domain, since every spare is on
core_clk with its clock and reset in the base layers. Nor can it add a
clock gate, a clock leaf or a reset leaf, or use more flip-flops than the
groups in reach hold. Since a spare flip-flop resets to 0 and has no
clock gate, a register that resets to 1 takes a spare inverter on each
side, and one with an enable takes a MUX2.

Equivalence
~~~~~~~~~~~

The spare flip-flops are registers that the RTL lacks, and the check of
the layout's netlist against the synthesized one ends undecided on them
(exit 2, unmatched registers). The signed-off netlist keeps them. The
check is handed a copy of the netlist without the spare flip-flops, each
spare's Q taken as constant 0, which holds because D is tied low and the
core reset clears it. With scan_en held low, as the check holds it, that
Q reaches only the next flip-flop's SCD anyway. The copy is made only if
every dropped flip-flop's D is driven by a tie-low cell and its Q reaches
nothing but scan inputs, through buffers, so a spare that a later change
uses fails it (review S4). The spare gates stay in the copy, with their
outputs open.

Global routing
~~~~~~~~~~~~~~

Global routing must end with no overflow at either level before detailed
routing starts. Release 1.1's partition left 201 tracks on 51 gcell edges
near (561.6, 460.8) um to the detailed router, edges with more wires than
free tracks. Its top had none of those, but about 1,700 tracks over the
capacity that the flow's layer adjustments leave.

The partition's overflow lay at the mouth of the channel between window
banks 0 and 1 and up the strip west of the SRAMs. The clock stage pulled
the 96 read registers of the two banks to their pins only after the
reset and scan enable trees and the scan chains had been built around
their first places, a median 490 um away, so 78 of the reset, scan
enable and scan nets at the mouth belonged to them. The registers now
stand at their pins from global placement on, and the trees and chains
form around them. What was left came from the read data and SRAM inputs
alone: 54 tracks at the mouth and 53 up the west strip, where the read
data of the channel's closed end went round. The window banks' channels
are therefore 80 um where they were 56, and Metal2 keeps 60% of its
tracks where it kept 55%.

At the top the read data of the six SRAM channels run south to the read
buffer, past the SRAM stack. A 10 um strip west of the stack carried 31
wires on 24 tracks in each gcell, and the vertical layers ran short south
of the stack. The stack now stands 60 um in from the core's west edge,
with the strip kept free of cells, and Metal2 and Metal4 keep 80% and
all of their tracks. Detailed routing takes under a minute at either
adjustment, so the tracks it gives up cost nothing.

The record of these runs, with the maps before and after, is
``runs/grt_overflow.rst``. No gcell edge at either level has more wires
than free tracks when detailed routing starts. A few single tracks over
the adjusted capacity remain, scattered over the SRAM edges, and are
listed there with their count.

Release 1.4: corrections of release 1.3
---------------------------------------

Release 1.4 is a new layout of both levels. It corrects fourteen faults
of release 1.3 that show at the ports with legal input, and adds no
function. Each correction is made at its cause, and the interface
specification states the behaviour that results.

Lane side
~~~~~~~~~

* The line assembly rotates three segment buffers, so the lane storage
  holds the 80 pixels that Lane storage and write stalls works out for
  the longest chain hold of a 96-cycle write stall (320 flip-flops).
* The no-pixel timer restarts on every pixel that the lane passes on in
  an active line of a field, kept or dropped, and on nothing else. Lines
  from Lf on count as well, while a bad TRS does not move the timer. The
  lane decode flips a pixel toggle for each such pixel, the toggle
  reaches the core through a two-stage synchronizer, and one more
  flip-flop there detects each change and restarts the timer. A lane
  clock that stops freezes the toggle, and the timer then runs out even
  when the last edge passed on a pixel.
* The lane judges the enable for a field where it samples the SAV. The
  line assembly takes every field start that the lane wrote, so a
  disable that takes effect after the SAV lets the field finish.
* A field start that meets a full FIFO while the lane drops pixels waits
  for room instead of being lost, so the field is numbered and reported.
* The delay line of the decode carries a valid mark that a lane reset
  clears, so a timing reference is matched only on words sampled from
  the fourth lane edge after the release. While the lane searches for
  its first field after an enable or a reset, no bad TRS is counted.

Parameters
~~~~~~~~~~

GEOMETRY and PENALTY are taken once for each enable. The transport loads
an enabled copy of W, H and the four penalties in the cycle in which the
core-domain enable rises. The lane decode loads W and H from that copy
when its synchronized enable rises; the copy is steady by then, so the
crossing is qualified by the enable. The line assembly and the lane
decode keep W and H from each field's start to its end. The field
control stores W, H and the penalties when a field is received and
processes the field with that set. FIELD_START carries the processed
field's W and H, and the top's vector store takes its copy for the
channel there, so the set travels with the field and a field that is
still running across a disable, a GEOMETRY write and an enable keeps
its own rows. The register file keeps no enabled copy of the geometry.

Resets
~~~~~~

The lane reset and the APB reset clear core-domain logic through a
two-stage synchronizer and act there on a core edge, so the FIFO read
side and the line assembly, and the APB handshake and the registers,
each change on one edge. The parameter sender holds its first message,
CHAN_INDEX, for four core cycles after the top's release. The
constraints bound the reset path to two core periods at a partition's
pin and one more inside it, and a partition's synchronizer that
resolves late takes messages from the fifth edge after the top's
release, the sixth with clock skew, so CHAN_INDEX reaches chan0 at the
seventh.

Field sequencing and reads of earlier fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the FIELD_END of every field the partition sends a FENCE and takes
no new field until FENCE_DONE returns. The next fields read this
field's lines as previous and two-back strips, and the top loads the
vector rows that the FIELD_END has just sent, so no line and no row is
read before its write is answered. A field that falls behind while
another waits for its FENCE_DONE is counted in a backlog and reported
as stored only and aborted, so the partition never has more than one
field end at the top. The top's write path takes each field end's
response target when its bursts are issued.

A stopped processed field drops its prepared block and its missing
vector reads. A block is counted in the statistics at the last beat of
its frame write, so every block that the statistics count is written
whole.

Block slot at the 1080i rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With four channels at the 1080i line rate the slot of release 1.3 rose
to 318 to 348 cycles. The current block's luma words reach the passes
as parked beats, and the read-return buffer served at most two reads in
four cycles, so a PULL waited 33 to 38 cycles at the top and the 22
parked beats of a block took about a whole slot. A parked beat now
leaves for the chain in the cycle in which its read from the buffer
lands, if nothing older waits, and a beat that leaves frees its credit
in the same cycle. Every parked beat is still written into the buffer
and read once. A READ waits at
the top for two free tags, the most bursts that it makes, and a Y/C
strip is read only after the previous strips that its block's passes
need, because its last rows wait for the block's own interpolation and
the parked bursts behind it hold their tags.

With every read answered 200 cycles late, the full line still reached
299 cycles. One previous strip is in flight at a time, and its round trip
from READ to the end of the fill takes about 246 cycles and up to 287. The
strip m replaces strip m-12 in the ring. The interpolation reports a
release count r: every block up to r-2 is interpolated, and block r-1
reads no further left than -64. The strip used to wait for r of m-6, and
when block m-7 decides a vector further left than -64 that comes only at
the end of its interpolation, late in the slot in which the strip is
wanted. The interpolation of a block reads no further left than its
vector, and the vector is one of the positions that the block's passes
tested (halved when the two-back field wins, zero for weave). We
therefore send the strip earlier when the blocks that are not yet
interpolated tested no position that reaches slot m-12:

=========  ====================================================
r          Strip m may go when
=========  ====================================================
m-6        always (the rule before)
m-7        block m-7 tested nothing below -64 and m-8 nothing
           below -48
m-8        as above, and block m-9 tested nothing below -32
=========  ====================================================

The pass control keeps these three facts for its last four blocks in
registers, and the fetch registers its test. The early release is used
only for a strip that the next block's passes need, so other strips keep
their place behind the parked READs. Two assertions in the engine check
the ring: every prev read of the interpolation finds both of its strips
in their slots, and so do the eleven strips in reach at the end of a
block's passes. With the release rule dropped and the fetch running
eleven strips ahead both fire, and the frames differ.

The slot in cycles from ``make slot-latency`` (read latency 200) with
``SLOT_SEED`` of 1, 2 and 3:

=========================  ===============  ===============
Case                       Before           After
=========================  ===============  ===============
full_line                  299, 298, 317    278, 278, 281
workload                   249, 254, 294    285, 287, 249
=========================  ===============  ===============

The workload's longer slots wait for the block's luma, not for a strip,
because the reads now go out in another order. At 300 cycles the slot
is 379 and the run fails, as it must.

Outline
~~~~~~~

The corrections add about 0.05 mm2 of standard cells to the partition,
most of it the third segment buffer and the copies of the parameters.
The partition's core grows to 3,771 sites by 444 rows, 1,810.08 x
1,678.32 um, to keep 62% utilization, and the block stays a strip of
about 5:1.

Release 1.5: corrections of release 1.4
---------------------------------------

Release 1.5 corrects the block slot at long read latency and at the full
line, the numbering of fields that start during a long overflow and the
reports of fields that wait, and it removes three pieces of logic that
served no function. Both levels are laid out again.

Vector row loads
~~~~~~~~~~~~~~~~

The vector store's row engine loaded one beat at a time, with at most one
more load of the same channel in flight. At a row change the four
channels need their next rows at about the same time, so chan3's load
waited behind three others, each a whole read latency long, and its lower
temporal candidate came up to 152 cycles after its pass pair wanted it.
We now issue loads apart from the engine:

* up to two loads a channel and four in all are in flight, each with one
  of four 256-bit landing registers, taken at issue;
* the read-return side passes each vector beat's channel, and a channel's
  beats land in the order of its loads;
* a channel loads its rows beat by beat from the left, the window's top
  row first, since every block needs both rows at its own beat;
* a beat whose slot is given to another row on its way is dropped
  unwritten, because a newer load of the same place can land first.

Y/C strips in two parts
~~~~~~~~~~~~~~~~~~~~~~~

At W = 120 with reads 12 to 24 cycles late the passes waited up to 85
cycles for the block's luma. Parked beats are written in order, and the
luma of block f + 2 came behind the Y/C strip of block f. That strip's
rows from ring row 6 on replace its own first rows, so they wait for the
interpolation of block f, which runs in the passes of block f + 1 and
takes most of the slot. A Y/C strip is now read in two parts split at
ring row 6, and the lower part goes one block later. The order per block
f is two-back strip f + 6, luma f + 1, the lower Y/C rows of f - 1 and
the upper Y/C rows of f, so the luma waits only for rows that the
interpolation of the block before has released. A block now has four
parked READs, so the fetch keeps five open instead of four.

The extra READ lengthened the previous strip's round trip, which set the
slot at 200 cycles of read latency: in release 1.5 strip m went when
block m - 6 started its passes and had to be filled before block m - 5
started. At the top each
channel's previous-strip READ now waits in a register of its own, and
read issue takes previous-strip READs of any channel ahead of parked
ones. At 200 cycles of latency the round trip is about 250 cycles, 221
of them to the first beat, so the full line's slot there follows it.

=====================================================  ==============  ==============
Run                                                    Release 1.4     Release 1.5
=====================================================  ==============  ==============
``make slot-cases``, 35 runs                           6 fail, up to   all pass, up
                                                       395             to 267
``make slot-latency``, workload and full line          285, 278        256, 289
Vector-plane reads 200 late, W = 4 to 6, seeds 1 to 8                  up to 267
Bench workload (FIGURE block_cycles)                   247             261
=====================================================  ==============  ==============

The slot cases play four channels at the 1080i rate with two textured
regions moving by random amounts, one region in four by up to 80 pixels
a field: every read 200 cycles late at W = 5 (case A), vector-plane reads
178 to 190 cycles late at W = 6, 5 and 4 (case B), each with content
seeds 1 to 8, and the full line with reads 12 to 24 cycles late (case C,
seeds 1 to 3). The bench's workload slot rose because more previous
strips now land within one slot at the end of a row of six blocks; it
stays well within 290.

Fields that wait
~~~~~~~~~~~~~~~~

The lane decode kept one waiting field start, so a second field start
during one overflow took the first one's place and its F. It now keeps up
to seven, each with its own F, and a field that loses a pixel while its
start waits is aborted. Within the write stalls of the fabric assumptions
the up chain holds for at most 103 cycles, less than a line, so one start
at most waits. Longer holds come only from write responses later than
the fabric assumptions allow. Seven, with the count in three bits, covers
most of a hold of 128 bursts, the limit at which the top holds a
channel's writes, over the 16 bursts of the smallest field (W = 1,
H = 1).

The field control counted the lost fields of a backlog only while field
numbers ran on, so a new enable dropped them, and it kept a closed
field's lane events in four entries and its parity in eight, indexed by
field number, so a field reported far behind took another field's. One
ring of eight records in arrival order now holds every field received
and not yet taken, with its parity, lane events, bad TRS count and
abort. A record's number is 0 for the first field of an enable and the
number of the record before plus one otherwise, so the old enable's
fields are reported in order before the new enable's. A field received
while eight records wait is counted, numbered and reported lost without
its own lane events.

Logic without function
~~~~~~~~~~~~~~~~~~~~~~

Three survivors of release 1.4's mutant draw changed nothing at any
output, because the logic they sat in served no function:

* the two-back SAD array repeated the previous-field array's control
  pipeline, clock gate and held current words from the same inputs; one
  array now holds both reference datapaths with one control pipeline;
* the up stage held its side payload between messages, which every
  reader qualifies with the side valid; it now loads in every cycle
  without an upstream message;
* the window banks kept the read enable low on writes, but both readers
  take a bank's word exactly two cycles after the read, and no fill write
  shares a cycle with a read, so the macro's write-through reaches no
  reader; the read enable is tied high.

A lockstep run of each change against the old RTL, all four partitions,
over the twelve bench runs, showed no difference at any output of dei_top.

Write responses
~~~~~~~~~~~~~~~

The top stops issuing a channel's writes at 128 bursts without response,
and the burst at the head of the AW queue then holds every channel's
writes. A channel issues at most one lane burst in 16 core cycles (two
bursts for 16 pixels at one pixel in two core cycles) and ten frame
bursts in a block slot, which is never shorter than the 192 cycles of its
eight passes. Within 900 cycles that is at most 58 lane bursts and 50
frame bursts, with a vector row burst and a 4 KB split, so 128 is not
reached, and the integration notes ask for write responses within 900
cycles. With every write response L cycles late on release 1.5's RTL
(``runs/write_responses.rst``), the bench's workload (W = 6, lines of
110 words) lost no pixel up to L = 1,300, held its writes at 1,500 (slot
696) and overflowed at 1,800, and the full line lost no pixel at 900 and
1,100 and overflowed at 1,300.

Release 1.7: write stalls and the full line at long read latency
----------------------------------------------------------------

Release 1.7 corrects the two faults that release 1.6 left open: the
block slot under the write stalls of the port budget, and the block slot
at the full 1080i line with every read 200 cycles late. The top gains a
write buffer, the partition paces its blocks and keeps two previous
strips in flight, and both levels are laid out again in a larger outline.

Write buffer at the top
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 held the whole up chain whenever the write path's skid store
held five beats, so each WREADY or AWREADY stall of the port budget (96
cycles low, at least 200 apart) stopped every partition's writes. The
engines' last pass groups then waited on their frame beats, and ``make
slot-stalls`` gave slots of 379 to 634 cycles. The chain now runs into a
buffer at the top, sized from the beats that arrive while W stands
still.

At the full line, active video brings about 74 Y/C and 37 luma beats
over four channels in every 296 cycles (a stall and the 200 cycles after
it), and the frame beats come on top: about 88 at the block pace of 268
cycles (Block pace, below). In 296 cycles under the budget AXI W takes at
most about 198 beats. The buffer must therefore hold:

* about 65 beats that arrive in a 96-cycle stall at the rate of active
  video (199 beats in 296 cycles);
* about 13 more that it can gain over the 1,920 active words of a line
  (13 stall periods at a beat each), which it gives back in the 272 words
  of blanking, when no lane beat arrives;
* the 4 beats that the chain still brings after the stall is raised.

That is about 82 beats. The buffer must take a beat and give one in the
same cycle, and the macros that the design uses are single-port, so the
entries alternate between two banks, and a write and a read in one cycle
go to different banks. An entry has 319 bits, five 64-bit macros a bank.
With the 64x64 macro, the shallowest of the design, two banks give 128
entries, about 45 more than the 82. In scan flip-flops, at the 65 um2 a
bit of Area and outlines, the 40,960 bits would take about 2.7 mm2,
against 0.51 mm2 for the ten macros.

The banks keep to a phase so that a read never waits for a write. A
schedule in which writes won each bank clash and the read waited a cycle
let AXI W take only 177 of the 200 beats that WREADY allowed in every
296 cycles, because the skid store ran low and W then waited for AW.
With the phase, W takes 198. A beat that arrives out of step costs one
cycle in the staging register, which the chain never sees.

Side messages do not pass through the buffer, so a FENCE or FIELD_END
reaches the write path ahead of bursts that still wait in it. The write
path therefore counts chain bursts where they arrive from the chain
head, and its chain counts grow from 4 to 8 bits (Write buffer). The
skid store shrinks from nine beats to seven, since only two reads of the
buffer are in flight when its stall rises.

Block pace
~~~~~~~~~~

With the write buffer alone, the full line under fixed write stalls
still gave slots of 310 and 317 cycles. Four engines with a backlog
decide a block in about 230 cycles and then bring about 100 frame beats
in every 296 cycles, which with the 111 beats of active video is more
than the 198 that W takes. The buffer filled, the chain stalled for up to
83 cycles at a time, and the blocks that met those stalls ran long.

While the top asks for it, a block's passes start no sooner than 265
cycles after the first read of the block before, so a slot is at least
268 cycles (Block slot). At that pace four channels write

  20 beats x 4 x 296 / 268 = about 88 frame beats in 296 cycles

which with active video comes to about 199 against the 198 that W takes.
What the buffer gains in a line's active video drains in its blanking
(272 of 2,200 words, 544 core cycles).

A pace that always applied cost the cases without write stalls. A start
held back meets the interpolation's window reads of the block before,
which go ahead of the passes, so the next block's first read waited up
to 23 more cycles, and the slot cases with late vector-plane reads rose
from at most 267 cycles to 288. Holding the last pass group instead
delays the decisions and their vector writes, and at W = 4 the upper
candidates' reads then came late (322 cycles). The top therefore asks
for the pace only under write stalls. The write buffer raises the
request from the first cycle in which it holds 32 beats, which a stall
of the budget brings within its first 50 cycles at full traffic and
within 85 with lane beats alone, and which the bench's runs without
write stalls never reach, and drops it once it has held
fewer for 4,096 cycles (about 14 stall periods). The register block
sends each change to every partition as parameter PACE on the down
chain.

A block that the pace holds back would meet the interpolation of the
block before, whose window reads go ahead of the passes, and its first
read could wait another 20 cycles or so. While the pace holds a block
back, and for up to eight cycles after it starts, the interpolation
therefore waits to begin, so that the first read goes first as it does
without the pace. Before this, the slot cases with late reads run under
the fixed stalls reached 290 cycles.

In eight runs of ``make slot-stalls`` with the buffer's fill counted (a
copy of the RTL with counters, not part of the tests), the pace was
asked for in 54% to 96% of the cycles and the buffer held at most 68 to
128 beats. The chain held only in the full line of two block rows, for
800 and 720 of about 627,000 cycles and at most 38 cycles at a time,
well within the lane storage. Over the 52 runs of ``make slot-stalls``
the slot is 268 to 276 cycles with no field lost.

Two previous strips in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 kept one previous strip in flight. At the full line with
every read 200 cycles late, that strip's round trip (about 245 cycles,
more when the four channels' strips return together) did not fit one
slot, and ``make slot-late-full`` gave 287 to 308 cycles over eight
contents. The fetch now sends each strip's READ one block earlier and
keeps two strips in flight in a 16-beat input FIFO, as Read-return buffer
and Stores that stay describe. The eight contents gave 250 to 282 cycles
with the new fetch alone and 254 to 256 in release 1.7. The FIFO adds
about 0.20 mm2 of routed cells to the partition. In release 1.6's
outline the partition routed 1.779 mm2 of cells, 70.3%, so the outline
grows (below).

Outline and top region
~~~~~~~~~~~~~~~~~~~~~~

The partition's core grows from 3,771 sites by 444 rows (1,810.08 x
1,678.32 um) to 3,974 by 468 (1,907.52 x 1,769.04 um). Both sides grow by
the same factor, so that the die stays a strip of about 5:1, and the
partition routes at 62.6%, 1.793 mm2 of standard cells in 2.866 mm2 of
free core.

The top region widens from 1,300 to 2,100 um. Its west part keeps the
six 256x64 SRAMs in their column with the logic east of it, and the
write buffer's ten SRAMs take a column of 800 um along the east edge
(Floorplan). The core clock pin moves to x = 5,427 um, at the same share
of the trunk between the region's root and the last partition's clock
pin, and the top's spare rows gain three columns over the new SRAM
column (x = 1,450, 1,700 and 1,950 um), ten more groups.

Extraction at the top
~~~~~~~~~~~~~~~~~~~~~

Sign-off of the first layout of release 1.7's top found the write
buffer's bank select 0.27 ns short on its way to the skid store, where
the flow read 0.41 ns to spare. The flow's extraction took every via at
the 2 ohm that the platform's RC script sets for placement estimates,
and sign-off takes the kit's LEF values (20 ohm, 4 for TopVia1): on the
path's 1,178 um Metal5 net sign-off found 2,939 ohm against the flow's
750. The top's extraction now takes the cut layers' resistance from the
LEF, so its ECO rounds repair what sign-off sees. The partition keeps
the platform's value, on which it was signed off; its hand-off SPEF
therefore understates via resistance.

The same layout had three of the vector store's SRAM read nets at up to
103 fF on pins whose limit is 64: spare groups placed in the store's SRAM
channel sent the nets round them. The groups for that channel stand
below the SRAMs instead.

==================================================  ===============  ===============
Figure                                              Release 1.6      Release 1.7
==================================================  ===============  ===============
Block slot, ``make slot-stalls``, 36 runs           373 to 658       268 to 271
Block slot, slot cases A and B under the stalls     not run          268 to 276
Fields lost, ``make slot-stalls``                   in 22 runs       none
Block slot, ``make slot-late-full``                 287 to 308       254 to 256
Block slot, ``make slot-cases``, 35 runs            up to 267        up to 263
Block slot, ``make slot-latency``, W = 6 and 120    256, 289         258, 253
Bench workload slot (FIGURE block_cycles)           261              247
Up chain under the budget's write stalls            held at every    at most 38
                                                    stall            cycles at a time
Write buffer                                        none             128 beats,
                                                                     ten 64x64
Skid store                                          9 beats          7 beats
Chain burst counts                                  4 bits           8 bits
Previous strips in flight, input FIFO               one, 8 beats     two, 16 beats
Partition core (um)                                 1,810.08 x       1,907.52 x
                                                    1,678.32         1,769.04
Top region width                                    1,300 um         2,100 um
Core clock pin                                      x = 4,470 um     x = 5,427 um
==================================================  ===============  ===============

Soft blockages at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's soft blockages keep global placement out of the SRAM channels,
the lane band and the strip east of the partitions. Legalization takes a
soft blockage as a keep-out, and would move the SRAM read registers, the
SRAM clock taps and the repair buffers of a channel to its ends, hundreds
of um from the pins that they serve. The clock tree stage therefore
removes the top's soft blockages once placement is done. The partition
keeps its own; there legalization moves no cell more than 35 um.
