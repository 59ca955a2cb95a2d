ChathamRise-DEI interface specification
=======================================

ChathamRise-DEI takes four 1080i lanes and writes, for every field, a
progressive frame into external memory over a 256-bit AXI4 manager port.
A control processor sets it up and reads its statistics over APB. This
note gives everything that is seen at the ports, in the registers and in
external memory, fully enough to build a reference model and a testbench
from it. The floorplan, clocking and budgets are in the ChathamRise-DEI
plan.

We use these terms throughout:

* *field k* of a channel is the k-th field that the channel has received
  since it was enabled (k = 0, 1, 2, ...);
* *parity* p of a field is its F bit (0 top, 1 bottom);
* W is the width in blocks and H the height in block rows (register
  GEOMETRY); a field has 16W pixels by Lf = min(8H, 540) lines in use;
* a *block* (r, b) covers field lines 8r to 8r+7 and pixels 16b to
  16b+15 (r = 0 .. H-1, b = 0 .. W-1);
* N is the parameter ``N`` of ``dei_chan`` (SAD positions per pass).

Ports of dei_top
----------------

All core-side ports are synchronous to ``core_clk``. Inputs are sampled
and outputs launched on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - core clock, 148.5 MHz
   * - core_rst_n
     - in
     - 1
     - core and AXI interface reset, active low, asynchronous assert
   * - lane0_clk .. lane3_clk
     - in
     - 1
     - lane clock, 74.25 MHz or 74.25/1.001 MHz, one per lane
   * - lane0_rst_n .. lane3_rst_n
     - in
     - 1
     - lane reset, active low
   * - lane0_data .. lane3_data
     - in
     - 20
     - bits 9:0 luma (Y), bits 19:10 chroma (Cb at even, Cr at odd pixels)
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - 
     - 
     - AXI4 manager, see below
   * - apb_clk
     - in
     - 1
     - APB clock, 50 MHz
   * - apb_rst_n
     - in
     - 1
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - APB4 subordinate controls
   * - apb_paddr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - write data
   * - apb_pstrb
     - in
     - 4
     - byte strobes of a write
   * - apb_prdata
     - out
     - 32
     - read data
   * - apb_pready, apb_pslverr
     - out
     - 1
     - transfer end and error
   * - apb_irq
     - out
     - 1
     - level interrupt, synchronous to apb_clk
   * - scan_en
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - scan_mode
     - in
     - 1
     - test mode: reset synchronizers bypassed
   * - scan_in, scan_out
     - in/out
     - 9
     - chains 0-3 core (chan0 to chan3, each partition's core chain
       followed by a share of the top's core registers), 4-7 lane0 to
       lane3, 8 APB

The scan outputs are defined only while ``scan_en`` is high; in
functional mode they show the last flip-flop of each chain and may be
unknown until it is written.

AXI4 manager
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Width
   * - axi_awid, axi_bid, axi_arid, axi_rid
     - 2
   * - axi_awaddr, axi_araddr
     - 32
   * - axi_awlen, axi_arlen
     - 8
   * - axi_awsize, axi_arsize
     - 3, always 3'b101 (32 bytes)
   * - axi_awburst, axi_arburst
     - 2, always INCR (2'b01)
   * - axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast,
       axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid,
       axi_rready, axi_rlast
     - 1
   * - axi_wdata, axi_rdata
     - 256
   * - axi_wstrb
     - 32
   * - axi_bresp, axi_rresp
     - 2

* The ID is the channel number. Reads of one channel return in order,
  and so do its write responses.
* Every burst is INCR of full 32-byte beats, aligned to 32 bytes, and no
  burst crosses a 4 KB boundary. Write bursts are one or two beats long.
  Read bursts are at most 16 beats.
* Byte strobes select the bytes of a partial beat. A beat with no strobe
  set is never sent.
* ``axi_bready`` is always high outside reset. ``axi_rready`` is high
  outside reset; a read is issued only when there is room for all its
  beats, so RREADY never falls for lack of room.
* An error response (RRESP or BRESP not OKAY) sets IRQ_STATUS bit 8 + c
  of its channel. The data is used as returned.
* ``core_rst_n`` is also the reset of the fabric's port, so both ends of
  the interface are reset together. Nothing issued before a core reset
  is completed or used after it.
* The AW channel never runs more than four bursts ahead of the W
  channel, and W data of a burst is sent only after its AW has been
  sent or in the same cycle.
* Every VALID and READY output is low in reset and known from then on.
  As AXI allows, the payload of a channel, with AxID, AxLEN and WLAST,
  is defined only while its VALID is high, and may be unknown in
  simulation before the first transfer.

Registers
---------

The registers are 32 bits wide at word addresses. Reads of an address
not listed return 0, and writes to it are ignored; neither sets
PSLVERR. Reserved bits read as 0.

An APB transfer crosses into the core domain by a four-phase request and
acknowledge handshake, so PREADY stays low for several APB cycles. While
the core domain is in reset (or its reset indication has not yet been
seen released), the APB side completes every transfer in its access
phase with PSLVERR high and, for a read, PRDATA of 0; a write then has
no effect.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44454901
     - design identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [3:0] channel enable
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [3:0] field done, [7:4] lane error, [11:8] AXI error, [15:12]
       field aborted, per channel
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [15:0] as IRQ_STATUS
   * - 0x010
     - GEOMETRY
     - RW
     - 0x0044_0078
     - [6:0] W, width in blocks (1 to 120); [22:16] H, height in block
       rows (1 to 68)
   * - 0x014
     - PENALTY_A
     - RW
     - 0x0010_0000
     - [11:0] zero-vector penalty; [27:16] spatial penalty
   * - 0x018
     - PENALTY_B
     - RW
     - 0x0040_0020
     - [11:0] temporal penalty; [27:16] update penalty
   * - 0x020
     - PERF_CYCLES
     - RO
     - 0
     - core cycles counted since PERF_CLEAR
   * - 0x024
     - PERF_BUFFER_BUSY
     - RO
     - 0
     - cycles in which the read-return buffer was written or read. Every
       parked beat is written once as it arrives and read once for its
       PULL, also when it leaves for the chain in the cycle in which its
       read lands.
   * - 0x028
     - PERF_BYPASS
     - RO
     - 0
     - previous-strip beats taken from AXI R, which go straight onto the
       down chain
   * - 0x02C
     - PERF_PARKED
     - RO
     - 0
     - current luma, current Y/C and two-back beats taken from AXI R, each
       written into the read-return buffer. Vector-row beats count in
       neither PERF_BYPASS nor PERF_PARKED.
   * - 0x030
     - PERF_CLEAR
     - WO
     - 
     - any write clears the four PERF counters, whatever its value and
       strobes, and a read returns 0. The counters otherwise wrap at
       2^32.

apb_irq is high while (IRQ_STATUS & IRQ_ENABLE) is not zero. The level
is formed in the core domain and reaches the pin through a synchronizer
in the APB domain, so it follows the register by two to three APB
cycles.

IRQ_STATUS bit 12 + c is set together with bit c when a field of
channel c is reported aborted (see Statistics and the finished field).
A driver that only needs to see lost fields can enable bits [15:12]
alone and leave the field-done bits masked. Every enabled bit must be
cleared once it has been handled. An enabled bit 12 + c that stays set
keeps apb_irq high and holds every later report of channel c until the
next field's end forces it out. Reserved bits must be written as 0.
Bits [15:12] were added in release 1.2, and release 1.1 reads them as 0.

GEOMETRY and PENALTY are copied into every partition. They must only be
changed while all channels are disabled, and a value outside the ranges
given gives undefined results. A channel reads its parameters when it is
enabled, and every field is processed with the values that its channel
read for the enable under which the field was received. A field that is
still being processed when the channel is disabled and enabled again
with other values keeps its own. The top takes W and H for a channel's
vector rows from the FIELD_START of each processed field (see Up chain).

Channel enable
~~~~~~~~~~~~~~

A write of CTRL reaches partition c as an ENABLE parameter message on
the down chain, and the lane side takes the partition's enable through a
two-stage synchronizer. In the table below Tc, Tl and Ta are the core,
lane and APB clock periods, t0 is the rising APB edge that ends the
write's setup phase and t1 is the edge at which the write completes
(PREADY sampled high). The latest times allow one cycle for each
synchronizer to resolve.

.. list-table::
   :header-rows: 1

   * - Bit c takes effect
     - Later than
     - At the latest
   * - in partition c (core domain)
     - t0 + (7 + 2c) Tc
     - t1 + (4 + 2c) Tc - 3 Ta
   * - in lane c, from the first lane word sampled
     - t0 + (7 + 2c) Tc + Tl
     - t1 + (4 + 2c) Tc + 3 Tl - 3 Ta

With the clocks of the port table, the lane times are 60.6, 74.0, 87.5
and 101.0 ns after t0 and 7.4, 20.9, 34.4 and 47.8 ns after t1 for
channels 0 to 3. The latest times hold while the top has nothing else to
send on the down chain. Each VREPLY or FENCE_DONE that the top sends in
the meantime delays the enable by one more core cycle, and so does each
parameter message that a core reset or an earlier write of GEOMETRY,
PENALTY_A or PENALTY_B still has waiting.

A lane word sampled between the two times may see either value, and once
a word has seen the new value every later word does. The lane looks at
the enable only where a field starts, so the window matters only ahead
of a field's first SAV. That field is taken when the enable has reached
the lane by the last TRS with V = 1 before the SAV (its fourth word),
because no field starts without such a TRS seen while enabled. If the
window covers that TRS, the field may or may not be taken, and field 0
is either that field or the next one that follows a TRS with V = 1.
Pixels of a field that has already started in the lane are never taken.

Clearing bit c travels the same way. The field that the channel is
receiving goes on to its end, and no field whose first SAV is sampled
after the latest time is taken.

Channel registers
~~~~~~~~~~~~~~~~~

Channel c has its registers at 0x100 + 0x40 * c. The top adds a base
register to every burst that it issues, so a channel's base registers
must only be changed while it is disabled and its last field has been
reported.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - FIELD_BASE
     - RW
     - 0
     - base of the Y/C field store, 4 KB aligned (bits 11:0 read as 0)
   * - 0x04
     - LUMA_BASE
     - RW
     - 0
     - base of the luma planes, 4 KB aligned
   * - 0x08
     - FRAME_BASE
     - RW
     - 0
     - base of the frames, 4 KB aligned
   * - 0x0C
     - VECTOR_BASE
     - RW
     - 0
     - base of the vector planes, 4 KB aligned
   * - 0x10
     - STAT_FIELD
     - RO
     - 0
     - [15:0] field number k of the last finished field; [16] its
       parity; [17] aborted; [18] processed (0 for k < 2); [31] valid
   * - 0x14
     - STAT_WEAVE
     - RO
     - 0
     - blocks of that field in weave mode
   * - 0x18
     - STAT_PAIRED
     - RO
     - 0
     - blocks of that field in compensated pairing mode
   * - 0x1C
     - STAT_COST
     - RO
     - 0
     - sum of the chosen costs, saturating at 0xFFFF_FFFF
   * - 0x20
     - STAT_PASSES
     - RO
     - 0
     - [7:0] fewest passes per reference field of any block; [31:16]
       longest block slot in core cycles
   * - 0x24
     - LANE_STATUS
     - W1C
     - 0
     - [0] bad timing reference, [1] short line, [2] lane stopped,
       [3] lane overflow; [31:16] count of bad timing references
       (saturating; cleared with bit 0)

The four planes of a channel are laid out from their base registers as
follows, with a fixed stride. Every plane is column-major: each column of
16 pixels is stored line after line, sized for 68 block rows.

.. list-table::
   :header-rows: 1

   * - Plane
     - Buffers
     - Buffer stride
     - Column stride
     - Line segment
     - Segment of (column c, line l) at
   * - field store (Y/C)
     - 4, field k in buffer k mod 4
     - 0x0027_E000
     - 544 x 40 bytes
     - 40 bytes
     - base + buffer * stride + (c * 544 + l) * 40
   * - luma plane
     - 4, field k in buffer k mod 4
     - 0x000F_F000
     - 544 x 16 bytes
     - 16 bytes
     - base + buffer * stride + (c * 544 + l) * 16
   * - frame
     - 2, field k in buffer k mod 2
     - 0x004F_B000
     - 1088 x 40 bytes
     - 40 bytes
     - base + buffer * stride + (c * 1088 + l) * 40
   * - vector plane
     - 2, field k in buffer k mod 2
     - 0x0000_5000
     - (row-major)
     - 2 bytes
     - base + buffer * stride + r * 256 + b * 2

The strides are the sizes of a full-width plane (120 columns) rounded up
to 4 KB, so the four planes of all buffers fit in a channel's address
range for any geometry. A Y/C segment holds 16 pixels, pixel i in bits
20i+19 to 20i, with Y in the low ten bits and C in the high ten. A luma
segment holds 16 bytes, pixel i in byte i, equal to Y[9:2]. A vector is
16 bits as below, and the entries of blocks W and above in a row are
never written. Bytes are little-endian within a beat: byte j of a beat
at address A is the byte at A + j.

Vector format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - vx, horizontal offset in pixels, signed, -80 to +80
   * - 9:8
     - vy, vertical offset in field lines, signed, -1 to +1
   * - 10
     - mode: 1 compensated pairing, 0 weave
   * - 11
     - source: 1 the two-back field gave the chosen cost, 0 the previous
       field
   * - 15:12
     - 0

Lane interface
--------------

Each lane carries one 10-bit 4:2:2 sample pair per rising lane-clock
edge. A timing reference (TRS) is four consecutive words whose luma
(bits 9:0) are 0x3FF, 0x000, 0x000 and XYZ. Chroma is not examined during
a TRS. XYZ has bit 9 set, F in bit 8, V in bit 7, H in bit 6, the
protection bits P3 to P0 in bits 5 to 2, and bits 1:0 clear, with
P3 = V xor H, P2 = F xor H, P1 = F xor V and P0 = F xor V xor H. A TRS
whose XYZ breaks any of these rules is bad: it is ignored, and it sets
LANE_STATUS bit 0 and counts. H = 1 marks EAV and H = 0 marks SAV.

* The words after an SAV with V = 0, up to the next TRS, are the active
  pixels of one line, pixel 0 first.
* A field starts at the first SAV with V = 0 that follows a TRS with
  V = 1, or whose F differs from the current field's. Its first active
  line is field line 0, and its parity is that SAV's F. After the channel
  is enabled, or after a lane reset, no field starts until a good TRS
  with V = 1 has been seen.
* A field ends at the first good TRS with V = 1 after its start, or at
  the next field start.
* The four words of a bad TRS are dropped from the pixel stream, and the
  line goes on after them. Any good TRS, an SAV included, ends an active
  line.
* Pixels from 16W on are dropped. A line that ends at any good TRS with
  fewer than 16W pixels is a short line: its missing pixels are written
  as black (Y = 0x040, C = 0x200), and LANE_STATUS bit 1 is set.
* Lines from Lf on are dropped. A field that ends with fewer than Lf
  lines is aborted (see below).
* Data is taken only while the channel is enabled (CTRL bit c). The
  first field that starts after the enable is field 0. The enable is
  looked at only when a field starts: a channel that is disabled during a
  field receives and processes that field to its end and then takes no
  new field. Enabling it again starts the field numbering at 0. The
  time that a write of CTRL takes to reach the lane is given under
  Channel enable.

Each field line l is written to the field store (buffer k mod 4) and to
the luma plane as it arrives, 16 pixels at a time. Lines Lf to 8H - 1
(lines 540 to 543 when H = 68) are never written; the block logic reads
them as copies of line Lf - 1.

The lane FIFO between the lane clock and the core clock holds 32 pixels.
Behind it each partition holds the segment being assembled and two
finished segments waiting for the up chain, and it inserts lane-side
bursts ahead of frame bursts. A write stall is a run of core cycles in
each of which AXI WREADY is low, an AW waits with AWREADY low, or the top
holds the writes because the channel at the head of its AW queue has 128
bursts without a write response, all counted together, so AWREADY low
for 48 cycles and then WREADY low for 48 is a stall of 96. A write stall of up to 96 cycles in active video,
with at least 200 cycles between stalls, loses no pixel. If a lane's storage overflows, the partition drops that
lane's pixels until the next field start, sets LANE_STATUS bit 3, and
aborts the field. That next field is still taken and numbered, and is
aborted in the same way if its storage has no room by its first pixel.
Up to seven field starts wait for room in this way, each with its own
F. A field that starts while seven wait is not taken, and its pixels are
dropped with those of the field before it. An aborted field still ends
where the lane ends it, at its TRS with V = 1 or at the next field
start, and only then sends its FIELD_END.

A lane that delivers no pixel for 8192 core cycles while a field is
active sets bit 2 and aborts the field. The cycles run from the last
pixel that the lane passed on, kept or dropped, and start up to four
core cycles after the lane-clock edge that passes it on, because the
pixel reaches the core clock through a synchronizer. A pixel is passed
on at the lane-clock edge after the three words that follow it have been
sampled, and a TRS at the edge after the one that samples its XYZ word.
A lane clock that stops therefore holds back the pixels among the last
four words sampled, and a TRS whose XYZ is the last word sampled, until
it runs again. A field whose ending TRS with V = 1 is held back is
aborted with bit 2 if its 8192 cycles run out before the clock runs
again, and a field whose first SAV is held back starts only when the
clock runs again.

Any of bits 1 to 3, and bit 0, raise the channel's lane-error bit in
IRQ_STATUS. Lane events reach LANE_STATUS and IRQ_STATUS bit 4 + c when
the STAT messages of their field reach the top, which can be before an
earlier field of the channel is reported. LANE_STATUS is not held with
the report. An event between a field's end and the next field start goes
with the next field. Until the first field starts after an enable or a
reset the lane is only searched for a good TRS with V = 1, and nothing
there is counted; after the last field of a disabled channel nothing is
counted either.

Frame processing
----------------

Fields 0 and 1 are only stored. From field k = 2 on, the channel
processes field k against field k-1 (the previous field, opposite
parity) and field k-2 (the two-back field, same parity), provided that
none of fields k, k-1 and k-2 has been aborted when field k's processing
starts. Otherwise field k is only stored, like fields 0 and 1. The
channel processes field k block by block, in raster order, and writes
frame k into frame buffer k mod 2. The processing of block row r waits
until field line 8r + 16 has been written (or the field has ended). A
processed field is finished when all its frame writes have received
their write responses and its vector rows are in memory. The channel
then updates its statistics registers, STAT_FIELD bit 31, and IRQ_STATUS
bit c.

While the top asks for a block pace (PACE, under Down chain), a block's
first pass starts no sooner than 265 core cycles after the first read of
the block before it in the same field. A block's first read comes three
cycles after its first pass starts, so every block slot is then at
least 268 cycles. The top asks for it from the first cycle in which its
write buffer holds 32 beats or more until the buffer has held fewer for
4,096 cycles, which only write stalls bring about. Besides its blocks, every field
takes a fixed time for its FIELD_START, its first previous and two-back
strips, its STAT messages and FIELD_END, and a FENCE round trip before
each block row and after the field. A channel keeps pace with its input
when its lines last at least 4,400 core cycles (2,200 lane clocks, the
1080i line), at least one line with V = 1 comes between fields, and
every block slot stays within 290 core cycles. This holds for every W
and H: a block row takes at most 34,800 cycles against the 35,200 of
its eight lines, and the line with V = 1 leaves 4,400 cycles a field for
the fixed time. Smaller or faster fields, for example fields of one
block in lines of 16 pixels, can take longer to process than to arrive. The channel's reports then fall
further behind with each field until a field is lost as described under
Statistics and the finished field.

Coordinates outside the field are clamped: a pixel x < 0 reads pixel 0
and x > 16W-1 reads pixel 16W-1; a line l < 0 reads line 0 and l > Lf-1
reads line Lf-1. This holds in all three fields, for luma and Y/C alike,
except that chroma keeps its sample type: a chroma read for an even
(Cb) pixel is clamped to 0 .. 16W-2 and for an odd (Cr) pixel to
1 .. 16W-1.

Candidate vectors
~~~~~~~~~~~~~~~~~

For block (r, b) of field k the channel tests eight candidate vectors in
this order, against each reference field:

1. zero: (0, 0)
2. left: the vector chosen for (r, b-1) of field k, or zero if b = 0
3. upper: the vector chosen for (r-1, b) of field k, or zero if r = 0
4. temporal: the vector of field k-1 at (r, b)
5. temporal below: field k-1 at (r+1, b), or zero if r = H-1
6. temporal right: field k-1 at (r, b+1), or zero if b = W-1
7. left update: the left candidate plus (+N, 0) if r + b is even, else
   plus (-N, 0)
8. upper update: the upper candidate plus (0, +1) if r + b is even, else
   plus (0, -1)

The temporal candidates are zero when field k-1 was not processed
(always so for field 2), because it has no vectors. After an addition, vx is clamped to -80 .. +80 and vy to
-1 .. +1. The penalties are, in candidate order: zero penalty; spatial
(2, 3); temporal (4, 5, 6); update (7, 8).

Passes
~~~~~~

A pass tests one candidate (vx, vy) at N horizontally adjacent positions
in one reference field. With m = vx mod 8 (0 to 7) and g = vx - m, the
positions are s, s+1 .. s+N-1 with s = g + min(m, 9 - N). The group always
holds vx and spans three 8-pixel words. Positions outside -80 .. +80 are
not tested.

The cost of position h in the previous field is

  SADp = sum over l = 0..7 and i = 0..15 of
  | Yc(8r+l, 16b+i) - Yp(8r+l+vy+p, 16b+i+h) |

and in the two-back field

  SADt = sum over l = 0..7 and i = 0..15 of
  | Yc(8r+l, 16b+i) - Yt(8r+l+vy, 16b+i+h) |

where Yc, Yp and Yt are the 8-bit luma (Y[9:2]) of fields k, k-1 and k-2,
and p is the parity of field k. The cost is SAD plus the candidate's
penalty. Each reference field keeps its own running minimum over its
eight passes, taken in candidate order and, within a pass, in order of
increasing h; a cost replaces the minimum only when strictly lower. The
result of each is a cost, h and vy.

Decision
~~~~~~~~

* The previous field's result wins if its cost is lower than or equal to
  the two-back field's. Its (h, vy) is the block's vector, its cost the
  chosen cost, and the source bit says which field won.
* Mode is weave when the previous field's result is h = 0 with vy = 0 or
  vy = -1 (zero motion, the half line below or above), whichever field
  gave the chosen cost, and compensated pairing otherwise. A
  segmented-frame pair therefore weaves, and so does still content.
* The vector is written to the vector plane of field k and is the left
  candidate of the next block.
* STAT_WEAVE or STAT_PAIRED counts the block, and STAT_COST adds the
  chosen cost, once the block's frame write has been sent in full.

Interpolation and frame write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block (r, b) gives frame lines 16r to 16r+15 of column b. For j = 0..7
with L = 8r + j:

* parity 0: frame line 16r + 2j is field k line L, and frame line
  16r + 2j + 1 is the missing line M(L), between field k lines L and L+1;
* parity 1: frame line 16r + 2j + 1 is field k line L, and frame line
  16r + 2j is M(L), between field k lines L-1 and L.

M(L) at pixel x, for Y and C separately, is

* weave: field k-1 line L, pixel x;
* compensated pairing: the median of field k-1 at line L + vy, pixel
  x + vx (for C, pixel x + (vx with bit 0 cleared), so that Cb stays
  Cb), and field k at the lines above and below M(L), pixel x. The
  vector used is the chosen one if the previous field won, and (vx
  shifted right arithmetically by one, vy) if the two-back field won.

Every line keeps its 10-bit values. The frame block is written as 20
beats in ten two-beat bursts.

Statistics and the finished field
---------------------------------

A field that is not processed (k < 2), or that is aborted, still ends:
STAT_FIELD is updated with bit 18 or bit 17, the counters hold what was
counted, and IRQ_STATUS bit c is set. When the field is reported with
STAT_FIELD bit 17 set, IRQ_STATUS bit 12 + c is set in the same cycle as
bit c. A field that ends without an abort, processed or only stored,
leaves bit 12 + c as it was.

A finished field is reported (statistics, STAT_FIELD and IRQ_STATUS bits
c and 12 + c) only while IRQ_STATUS bit c is clear or IRQ_ENABLE bit c
is 0, and IRQ_STATUS bit 12 + c is clear or IRQ_ENABLE bit 12 + c is 0.
At most one more finished field waits, and it is reported at once when
the field after it ends (its FIELD_END message reaches the top) or
finishes, so that the statistics of two fields never mix.
A field that waits sets its bits when it is reported, not when it ends.
With only bit 12 + c enabled, STAT_FIELD therefore keeps showing an
aborted field until bit 12 + c is cleared or the next field's end forces
the waiting report out. After the
FIELD_END of every field the partition sends a FENCE and starts no new
field until FENCE_DONE has returned, so that the next field never reads
vector rows that are still on their way to memory and the top never holds
more than two field ends of a channel.

A field k that falls behind its input is lost: it is aborted (bit 17)
when the lines written of field k+2, the line in progress included,
reach line 8r - 1 for its lowest unfinished block row r, or when field
k+3 starts. Fields k+2 and k+3 are the second and third fields that
start after field k, so the rule holds across a disable and a new
enable, whose numbering starts at 0. A field n of the new enable writes
buffer n mod 4 and can therefore reach field k's buffers sooner. One
that writes buffer (k-2) mod 4 is then taken as field k+2, and one that
writes buffer k mod 4 or (k-1) mod 4 as field k+3. A field that is lost
before it starts is only stored. Up to eight fields that have been
received and not yet taken keep their own parity, lane events and
abort, and are reported in order, those of an old enable before the
fields of a new one. A field received while eight wait, and every later
one until they have been taken, is numbered and reported lost with
LANE_STATUS 0, no bad TRS and the parity opposite to the field before
it. Its
finished blocks are written in full and counted, and the block in
progress may be partly written and is not counted. STAT_PASSES gives the fewest
passes per reference field of any processed block (8 when every pass
ran, 0 when the field has no processed block) and the longest block slot, which is the number of core cycles from
the start of one block's first pass to the start of the next block's
first pass in the same block row. The first block of a row is measured
from the start of its own first pass to the start of the second block.

Internal ports of dei_chan
--------------------------

The partition is hardened once and placed four times. Its chain ports
sit at the same height on the west and east edges, so that the copies
connect with straight wires. chan3's down-chain outputs are unconnected,
and its up-chain inputs are tied to 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk, core_rst_n
     - in
     - 1
     - core clock and reset
   * - lane_clk, lane_rst_n, lane_data
     - in
     - 1, 1, 20
     - the channel's lane
   * - dn_in_valid, dn_in_hop, dn_in_stream, dn_in_data
     - in
     - 1, 2, 2, 256
     - down-chain beat from the west
   * - dn_in_side_valid, dn_in_side_hop, dn_in_side_kind,
       dn_in_side_addr, dn_in_side_data
     - in
     - 1, 2, 2, 6, 32
     - down-chain side message from the west
   * - dn_out_*
     - out
     - as dn_in_*
     - down chain to the east
   * - up_in_valid, up_in_chan, up_in_first, up_in_last, up_in_addr,
       up_in_strb, up_in_data
     - in
     - 1, 2, 1, 1, 32, 32, 256
     - up-chain write beat from the east
   * - up_in_side_valid, up_in_side_chan, up_in_side_kind,
       up_in_side_data
     - in
     - 1, 2, 3, 48
     - up-chain side message from the east
   * - up_out_*
     - out
     - as up_in_*
     - up chain to the west
   * - up_stall
     - in
     - 1
     - the up-chain stall, in the same cycle at every partition and at
       the chain head
   * - scan_en, scan_mode
     - in
     - 1
     - as at the top
   * - scan_in, scan_out
     - in/out
     - 2
     - chain 0 core, chain 1 lane

Down chain
~~~~~~~~~~

Each partition registers the down chain once. A beat or side message
whose hop count is zero is taken by this partition and not passed on;
any other is passed on with its hop count less one. The top sends a
message for channel c with hop c.

Streams of a beat: 0 current luma, 1 current Y/C, 2 previous strip,
3 two-back strip. Previous-strip beats go straight from AXI R onto the
chain; the others are parked in the read-return buffer and sent one for
each PULL.

Side message kinds (down):

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - addr
     - data
   * - 0
     - PARAM
     - parameter number (below)
     - value
   * - 1
     - VREPLY
     - [1:0] tag of the VREAD
     - [15:0] vector
   * - 2
     - FENCE_DONE
     - 0
     - 0

Parameters: 0 CHAN_INDEX (c in bits 1:0 and, in bits 4:2, the top's
up-chain slot counter in the cycle in which the message is on chan0's
dn_in; sent once after each core reset, before any other message to that
partition); 1 ENABLE (bit 0); 2 GEOMETRY; 3
PENALTY_A; 4 PENALTY_B. The top sends every parameter to every partition
after a core reset and again on each write of the register. Parameter 5
PACE (bit 0) asks for the block pace of Frame processing; the top sends
it to every partition after a core reset and whenever its request
changes.

Up chain
~~~~~~~~

Each partition registers the up chain once. It forwards every beat and
side message from the east and inserts its own into cycles that arrive
empty. The whole up chain, in every partition and in the chain head at
the top, holds its state in each cycle in which up_stall is high, and no
partition inserts then.

The chain head writes every beat into a write buffer of 128 beats at the
top, which feeds the AXI write path and goes on draining while the chain
holds, and it passes every side message on at once. The write path
counts a channel's write bursts as they leave the chain head, in the
same cycle as the side messages beside them, so a FENCE or FIELD_END
covers every burst inserted before it, also one that still waits in the
buffer. The buffer raises the stall in the cycles in which it holds 124
beats or more, counting a beat from its arrival until the buffer issues
its read. The stall runs east along the south band through a register
beside each partition, and the nearer partitions and the chain head take
extra registers, so that every one of them sees it 4 cycles after the
buffer. The chain brings at most one beat in each of those cycles, so
the buffer never holds more than 128 beats. The partitions take
core_rst_n from the pin, not from the top's synchronizer, and each
releases it through its own.

Write beats: ``first`` marks a burst's first beat, which carries the
burst's byte address in ``addr`` (32-byte aligned); ``last`` marks its
last beat. A burst is one or two beats, and its beats travel in
consecutive cycles. The partition computes addresses from the base
registers' offsets: ``addr`` holds the offset of the beat within the
plane buffer in bits 27:0, the buffer number in bits 29:28 and the plane
in bits 31:30 (0 field store, 1 luma, 2 frame). The top adds the plane's
base register and the buffer times the buffer stride.

Side message kinds (up), with ``data`` fields:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - data
   * - 0
     - READ
     - [1:0] stream, [3:2] plane (0 field store, 1 luma), [5:4] buffer,
       [12:6] column, [22:13] first line (0 to 543), [27:23] lines (1 to
       16)
   * - 1
     - PULL
     - none; asks for the channel's next parked beat
   * - 2
     - VREAD
     - [1:0] tag, [2] field (0 current, 1 previous), [9:3] row, [16:10]
       block
   * - 3
     - VWRITE
     - [6:0] row, [13:7] block, [29:14] vector
   * - 4
     - STAT
     - [2:0] index, [34:3] value: 0 STAT_FIELD (bit 31 set, which the
       top ignores), 1 STAT_WEAVE, 2 STAT_PAIRED, 3 STAT_COST, 4
       STAT_PASSES, 5 LANE_STATUS bits to set, 6 bad timing reference
       count to add
   * - 5
     - FIELD_END
     - [15:0] field number; sent after the field's last write beat and
       STAT messages
   * - 6
     - FIELD_START
     - [15:0] field number, [16] parity, [17] processed, [24:18] W and
       [31:25] H with which the field is processed (0 when bit 17 is
       clear)
   * - 7
     - FENCE
     - none; FENCE_DONE returns when every write burst that the
       partition inserted before the FENCE, and every vector row that its
       VWRITEs filled, has its write response. A processed field sends a
       FENCE before each block row r, once field line 8r + 16 has been
       written or the field has ended, and one after its FIELD_END. No
       line of fields k, k-1 and k-2 is read before the FENCE_DONE of a
       FENCE sent after that line's write.

A READ returns the beats that cover bytes (c * S + first) * B to
(c * S + first + lines) * B - 1 of the plane (S = 544, B = 40 or 16), in
order, all with the READ's stream. The partition sends READ for a
parked stream only with room for its beats; the top issues it to AXI
only with room in that channel's 64-beat share. The partition has at
most two previous strips in flight, in a 16-beat input FIFO that holds a
whole strip until its window slot is free. It sends a previous-strip
READ with the FIFO empty, or while the one strip in flight drains into
the window banks and its first beat has arrived, so that the FIFO can
take both strips at one beat a cycle. A previous strip's first beat
reaches the partition no sooner than 7 core cycles after its READ
leaves it; the top's path takes at least 14. VREAD returns one VREPLY, which
the top may delay as the vector store needs (below). A partition has at most five
parked READs and one previous-strip READ waiting at the top, and at most
four VREADs without reply. FIELD_START of a field is sent
only after FIELD_END of the field before it.

The vector store keeps, for each channel, the current field's rows r-1
and r and the previous field's rows r and r+1. At FIELD_START of a
processed field whose previous field was processed, the top loads rows 0
and 1 of vector buffer (k-1) mod 2. The previous-field window moves on
by a row when a VREAD asks for row r+2, or when the VWRITE of (r, W-1)
has arrived and no VREAD of the channel waits; the freed row is loaded
with row r+2 if r+2 < H. A current-field row is written out when the
first VWRITE of a later row arrives, or at FIELD_END. A previous-field
VREAD is answered with 0 when the previous field was not processed, or
the row or block lies outside the field, and otherwise once its entry has
been loaded from memory.

Row r+1 of the current field takes the place of row r-1 in the vector
store. A current-field VREAD of row r is therefore answered only after
row r-1 has been read out for its store. Every block of row r+1 reads its
upper candidate before its VWRITE, so no row is overwritten before it
has left, whatever the latency of the vector-plane loads that the store
waits behind.

Slot sharing: the top counts, with a three-bit counter that advances in
every cycle without up_stall, the slot of the beat on chan0's up_out.
Each partition keeps a counter of its own that runs exactly 1 + c
cycles ahead of the top's; it loads it from CHAN_INDEX, allowing for the
stalls during the message's flight. Cycle pair q (counter bits 2:1)
belongs to channel q. The beat lane and the side-message lane of the up
chain are shared separately. A write burst starts only in the first
cycle of a pair whose beat lane is empty where the partition stands, and
takes the whole pair; a side message takes any empty side cycle. Either
only in a pair that belongs to the partition itself or to a channel east
of it. This gives every channel at least a quarter of each lane. A
partition never sends a burst across a 4 KB boundary: such a two-beat
burst is split into two one-beat bursts in the same pair.

Memory wrappers and cells
-------------------------

Every SRAM is reached through a wrapper of its own with a registered read
data output. Read data appears two cycles after the cycle that presents
``enable`` with ``write`` low. The wrapper ties A_DLY high and the BIST
port inactive.

.. list-table::
   :header-rows: 1

   * - Module
     - Macro
     - Ports
   * - dei_sram_256x48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - clk, enable, write, addr[7:0], wdata[47:0], wmask[47:0], rdata[47:0]
   * - dei_sram_256x64
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - clk, enable, write, addr[7:0], wdata[63:0], wmask[63:0], rdata[63:0]
   * - dei_sram_64x64
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - clk, enable, write, addr[5:0], wdata[63:0], wmask[63:0], rdata[63:0]
   * - dei_clock_gate
     - sg13g2_slgcp_1
     - clk, enable, test_enable, gated_clk
   * - dei_sync
     - two flip-flops
     - clk, rst_n, d, q (parameter WIDTH, each bit independent)
   * - dei_reset_sync
     - two flip-flops
     - clk, rst_n, scan_mode, rst_n_out (asynchronous assert, synchronous
       release, bypassed while scan_mode is high)

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously
in its own domain and released through a reset synchronizer there. A
lane reset and the APB reset reach the core domain through a two-stage
synchronizer and are asserted there synchronously. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears alone
   * - core_rst_n
     - all core-domain logic of the top and the partitions, the AXI
       interface, the registers (to their reset values, IRQ_STATUS and
       IRQ_ENABLE to 0 in all 16 bits), the lane FIFOs' write sides
       (every lane then drops pixels until its next field start) and the
       core side of the APB handshake
   * - laneN_rst_n
     - that lane's capture and FIFO write side, and in the core domain its
       FIFO read side and line assembly; the channel drops pixels until
       the next field start and aborts the field in progress, whose
       report then sets IRQ_STATUS bits c and 12 + c (see Lane reset in
       a field)
   * - apb_rst_n
     - the APB side and, in the core domain, the pending request; an APB
       access in progress is lost or made in full. IRQ_STATUS and
       IRQ_ENABLE keep their bits, and apb_irq is low in reset and follows
       them again after it. A transfer whose setup phase comes at or before
       the fourth rising apb_clk edge after apb_rst_n rises (the fifth if
       the APB reset synchronizer resolves late) ends with PSLVERR,
       because the APB side has not yet seen the core running again

Each reset must be held asserted for at least 200 ns, with every clock
running. That covers four cycles of the slowest clock (APB, 20 ns) on
both sides of every crossing. The first access after a reset ends may
come in the first cycle after its release: the APB side answers with
PSLVERR until it has seen the core out of reset, and the lane side takes
data from the next field start.

Lane reset in a field
~~~~~~~~~~~~~~~~~~~~~

The partition sees a lane reset two core cycles after laneN_rst_n falls
(three if its synchronizer resolves late) and in the next cycle ends the
field that it is receiving, as aborted. This does not wait for the
release. A field is being received from the cycle in which the partition
takes its start from the lane FIFO until it takes its end. A lane reset
while no field is being received, in vertical blanking or before the
first field after an enable, aborts nothing and is not reported.

The aborted field is then finished like any other. Once the channel has
finished the fields before it, and a processed field has stopped its
block in progress, the partition sends the field's STAT messages and FIELD_END.
The top reports the field when the write bursts that the channel sent
before the FIELD_END, and a processed field's vector rows, have their
responses. The report sets STAT_FIELD bit 17 and IRQ_STATUS bits c and
12 + c in the same cycle.

A field that is only stored, with no earlier field of the channel still
being finished and no report waiting, is therefore reported at most
43 + c core cycles after laneN_rst_n falls, plus every cycle of up_stall
and the time those write bursts take to be issued and answered. With a
reset of the minimum length the report can come before or after the
release. A report that the hold rule keeps waiting is sent when the next
field ends (its FIELD_END reaches the top) or finishes, and that field
starts only after the release and a TRS with V = 1.

After laneN_rst_n rises, an enabled lane ignores the words sampled at its
first three lane-clock edges and looks at every word from the fifth edge
on. A word sampled at the fourth edge may be ignored, depending on when
the lane's reset synchronizer resolves. The first field taken is the
first one with a TRS with V = 1 that is looked at and comes before its
first SAV.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - up chain cycle
     - east traffic and a local insert
     - east traffic always passes; the local insert waits
   * - down chain at the top
     - a previous-strip beat from AXI R and a parked beat
     - the R beat goes; the parked beat waits in the buffer's hold store
   * - read-return buffer
     - a parked beat to store and a PULL to serve
     - the store goes first; the read waits a cycle
   * - vector store
     - a VREAD or VWRITE and an AXI vector row load or store
     - the chain access goes first
   * - vector store entry
     - VWRITE and VREAD of the same entry in one cycle
     - cannot happen: a block reads only entries that earlier blocks or
       the previous field wrote
   * - register file
     - an APB write and a core-side update (statistics, IRQ_STATUS)
     - in one cycle to IRQ_STATUS: the bits that the core side sets are
       set after the W1C clears, so a bit that a report sets while a
       write of 1 clears it ends set; in other registers the core update
       wins
   * - up-chain stall
     - up_stall high while a burst is half inserted
     - the burst holds in place; its beats stay consecutive
   * - current-block SRAM
     - a Y/C write and the interpolation read of the word it replaces
     - the read goes first; the write waits
   * - window banks
     - a previous-strip fill and a pass read
     - the fill goes first; the pass stalls
