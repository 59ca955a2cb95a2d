ChathamRise-DEI integration notes
=================================

ChathamRise-DEI (``dei_top``) is a four-channel motion-compensated
field-pairing deinterlacer in IHP SG13G2. Each channel takes a 1080i lane
(10-bit 4:2:2 at 74.25 MHz) from an off-chip SDI receiver and writes every
field, and a progressive frame made from it, into external memory through
a 256-bit AXI4 manager port. The memory fabric abuts the south edge of the
block, and a control processor sets the block up over APB. Four copies of
one hardened channel partition (``dei_chan``) stand in a row along a strip
under the north pad row. The top region at the west end of the strip holds
the AXI4 manager with its write buffer, the read-return buffer, the
vector store and the registers. The core clock is 148.5 MHz at the slow
corner (1.08 V, 125 C).

Release 1.7 is a new layout of both levels in a larger outline. It
corrects the block slot under the write stalls of the port budget and at
the full 1080i line with every read 200 cycles late, and adds no function
(plan, Release 1.7: write stalls and the full line at long read latency).
The top region is wider for the write buffer's SRAMs and the partition
is larger, so the die, the partitions' places and the lane pins moved.
Release 1.7's layouts of both levels are signed off (README, Status).
Views, Changes of release 1.7, Floorplan, Clocks, Port budgets, Lane
timing and Open items describe the layouts that the head builds. Spare cells and Scan chains give the places and chain positions
of release 1.4's layouts; ``make spare-report-LEVEL`` and ``make
trace-chains-LEVEL`` list release 1.7's. The other Changes sections are
of the releases they name.

Views
-----

``make views`` builds every view of release 1.7 into ``build/views/``
from the finished top, and ``make check-views`` reads them back. Earlier
releases are built from their own commits, as the release notes
describe.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the whole block, with the four partitions merged in
   * - LEF abstract
     - outline, signal and supply pins, obstructions, and each signal
       pin's antenna figures: partial metal, diffusion and gate areas; an
       input pin's gate area stands both at the layer where the block's
       own wiring reaches the gate and at the pin's own layer (the
       stricter of the two readings, so that the chip's check counts its
       own lower-layer wires into the pin)
   * - Liberty, slow and fast
     - timing of the block in func mode at the slow (1.08 V, 125 C) and
       fast (1.32 V, -40 C) corners
   * - Netlist
     - the final netlist of the block
   * - SPEF
     - extracted wires, one file per corner, with sign-off's scaling of
       wire capacitance (1.12 slow, 0.88 fast)
   * - SDC
     - one file per mode, ``func`` and ``shift``

There is no Liberty view of the shift mode. At the chip, the scan shift is
timed with the block's netlist, SPEF and shift SDC.

Changes of release 1.7
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - Block slot
     - within 290 cycles with four channels at the 1080i rate under the
       port budget's write stalls, with no field lost (268 to 276
       cycles; release 1.6 lost fields and reached 658), and with every
       read 200 cycles late, 258 for the workload and 254 to 256 at the
       full line (release 1.6: 289 and up to 308)
   * - Block pace
     - under write stalls the top asks the partitions for a block pace
       of 268 cycles (interface specification, Frame processing and
       parameter PACE); without stalls the workload's slot is 247 cycles
   * - Outline
     - die 9,938.40 x 1,852.20 um (5.37:1, 18.41 mm2), against 8,748.96 x
       1,746.36 um
   * - Partition
     - 1,909.44 x 1,787.94 um (3.41 mm2), against 1,812.00 x 1,682.10 um
   * - Partition places
     - x = 2,140.00, 4,089.44, 6,038.88 and 7,988.32 um, y = 40 um, with
       40 um channels between them
   * - Top region
     - 2,100 um wide (1,300 before), with the write buffer's ten 64x64
       SRAMs along its east edge
   * - Signal pins
     - all keep their names, layers and order. The lane pins move with
       their partitions, core_clk to x = 5,426.88 um and core_rst_n to the
       middle of the south edge; the AXI4, APB and test pins keep the west
       1,300 um of the south edge (pin map)
   * - Spare cells
     - 42 groups in each partition on a grid of seven columns by six
       rows, and 45 at the top
   * - Scan chains
     - top chains 0 to 3 of 17,576, 17,575, 17,575 and 17,575 flip-flops,
       lane chains of 872, APB chain of 92
   * - core_clk insertion
     - 4.545 ns at the slow corner and 1.872 ns at the fast corner, skew
       0.435 and 0.172 ns

Changes of release 1.4
----------------------

Both levels were synthesized, placed and routed again from corrected RTL
(plan, Release 1.4: corrections of release 1.3). The ports, their names
and their order are release 1.3's, but the outline and some pins moved,
and every view is written anew, so the chip must take all of them
together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.4
   * - Write stall
     - a run of core cycles in each of which WREADY is low or an AW waits
       with AWREADY low, the two counted together. A stall of up to 96
       cycles in active video, with at least 200 cycles between stalls,
       loses no pixel (interface specification, Lane interface). Release
       1.3 counted WREADY alone and overflowed a lane's storage in stalls
       at that bound.
   * - GEOMETRY and PENALTY
     - taken once for each enable. Every field is processed with the set
       of the enable under which it was received, also when the channel
       is disabled and enabled again with other values while the field
       still runs (interface specification, Registers).
   * - Channel base registers
     - must only be changed while the channel is disabled and its last
       field has been reported, because the top adds them to every burst
       that it issues (interface specification, Channel registers)
   * - Resets
     - a lane reset and the APB reset reach the core domain through a
       two-stage synchronizer and clear the logic there on a core edge.
       After an APB reset, a transfer whose setup phase comes at or before
       the fourth rising apb_clk edge after the release (the fifth if the
       synchronizer resolves late) ends with PSLVERR. A partition takes
       CHAN_INDEX whatever the skew of its reset release within the
       constraints.
   * - Field sequencing
     - the partition sends a FENCE after the FIELD_END of every field,
       stored only or processed (release 1.3: processed fields only), and
       takes no new field until FENCE_DONE returns. No line or vector row
       is read before its write is answered, at any write-response
       latency. A field that falls behind meanwhile is reported aborted.
   * - Lane
     - the no-pixel timer runs from the last pixel that the lane passed
       on, kept or dropped, so a source with more lines than Lf is no
       longer aborted. A field that starts during an overflow is numbered
       and reported. A disable after the SAV lets the field finish. After
       a lane reset no word sampled before the fourth lane edge is used,
       and no bad TRS is counted while the lane searches.
   * - Statistics
     - a block is counted at the last beat of its frame write, so every
       counted block is written whole. A stopped field sends no vector
       read.
   * - FIELD_START (up chain, inside the block)
     - bits [24:18] and [31:25] carry the W and H with which the field is
       processed (0 when bit 17 is clear), and the top takes a channel's
       vector-row geometry from there
   * - Block slot
     - within 290 cycles with four channels at the 1080i rate and every
       read 200 cycles late: 285 for the workload (W = 6) and 278 for the
       full line (W = 120), against 318 to 348 at release 1.3
   * - Outline
     - die 8,748.96 x 1,746.36 um (5.01:1), against 8,564.64 x 1,708.56 um
   * - Partition
     - 1,812.00 x 1,682.10 um, against 1,765.92 x 1,644.30 um. Window
       bank 1 stays at y = 495.70 um and bank 2 moves to y = 1,360.76 um
       (1,322.96 at release 1.3), with 80 um channels as before.
   * - Partition places
     - x = 1,340, 3,192, 5,044 and 6,896 um, y = 40 um (release 1.3:
       x = 1,340, 3,145.92, 4,951.84 and 6,757.76), with 40 um channels
       between them
   * - Signal pins
     - all 856 keep their names, order, layers and shapes. Each lane's 22
       pins move east with its partition, lane0 by 23.04 um, lane1 by
       69.12 um, lane2 by 115.20 um and lane3 by 161.28 um, and
       core_rst_n moves from x = 4,282.08 to 4,374.24 um, halfway along
       the south edge. Every other pin keeps its place (compared on the
       pin maps of the two releases' final DEFs).
   * - Supply pins
     - TopMetal1 straps at a pitch of 74.08 um for each net over the whole
       outline, and VDD pieces west of the SRAM stack at x = 27.88 um
       (see Supplies and IR drop)
   * - Top SRAM stack
     - x = 60.96 um as before, y = 739.90 to 1,742.58 um (702.10 to
       1,704.78 at release 1.3)
   * - Spare cells
     - 28 groups in each partition and 29 at the top, as at release 1.3.
       The partition's groups and the top's row 0, ``spare_4_1`` and
       ``spare_5_1`` stand at new places, and every spare flip-flop has a
       new chain position (see Spare cells).
   * - Scan chains
     - partition chains 12,628 and 849 flip-flops (12,055 and 810), top
       chains 0 to 3 14,989 each, lane chains 849 each, APB chain 92 (see
       Scan chains)
   * - core_clk insertion
     - 4.739 ns at the slow corner and 1.854 ns at the fast corner
       (3.707 and 1.469 ns at release 1.3). The port of the fabric must
       be clocked with the new figures (see Clocks).

Changes of release 1.3
----------------------

Both levels were synthesized, placed and routed again (plan, Release
1.3: a base layer with spare cells). The function at the ports is
release 1.2's, and the pins and outline stay as they were. Every view is
written anew, so the chip must take all of them together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.3
   * - Register unit
     - IRQ_STATUS and IRQ_ENABLE bits [15:12], which release 1.2 added by
       an ECO, are now part of the top's RTL and synthesized with the
       rest of the unit
   * - Partition
     - release 1.1's RTL, laid out again with spare cells and wider
       window-bank channels
   * - Spare cells
     - 28 groups of 36 cells in each partition and 29 at the top (see
       Spare cells)
   * - Top SRAM stack
     - the six SRAMs stand at x = 60.96 um, 60 um in from the core's west
       edge (10 um at release 1.2), and the 50 um strip between that
       edge and the stack's halo holds no cells
   * - Window banks of the partition
     - the channels between banks 0 and 1 and between banks 2 and 3 are
       80 um (56 um at release 1.2), with bank 1 at y = 495.70 um and
       bank 2 at y = 1,322.96 um
   * - Signal pins
     - all 856 keep release 1.2's names, order, places, layers and
       shapes, compared on the two releases' final DEFs
   * - Supply pins
     - every shape of release 1.2 is kept. Each net gains four TopMetal1
       pieces west of the SRAM stack (VDD centred at x = 11.48 um, VSS at
       x = 41.00 um, between y = 687 and 1,705 um), and the LEF's
       TopMetal1 obstruction is cut back around them.
   * - Outline
     - the die (8,564.64 x 1,708.56 um) and the four partition places are
       release 1.2's
   * - LEF of dei_top
     - pins as above, with new antenna figures on 842 of the 858 pins
   * - LEF of dei_chan
     - outline, all 1,399 pins and the obstructions are release 1.2's,
       and only the antenna figures of 1,386 pins change
   * - Scan chains
     - partition chain 0 holds 12,055 flip-flops (11,999 at release 1.2)
       and top chains 0 to 3 hold 14,391 and 14,390 (see Scan chains)

Two points that the interface specification left open at release 1.2 are
now specified. Neither changes the design.

* The delay from a write of CTRL to the partition and to the lane, with
  what the lane does with a field that starts inside that window
  (ChathamRise-DEI interface specification, Registers, Channel enable).
* When a lane reset aborts the field that the partition is receiving,
  when that field is reported, and from which lane-clock edge after the
  release an enabled lane looks at its words again (interface
  specification, Resets, Lane reset in a field).

Spare cells
-----------

Every spare group holds the same 36 cells, placed together as one block
of about 39 x 11 um on the rows nearest the group's point and fixed
there. Gates, diodes and tie cells are dont_touch. The spare flip-flops
are not, because the clock tree builder stops at a dont_touch sink, so
they take a clock leaf, the core reset and scan_en like the core
flip-flops around them.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Cell
     - Count
     - Connections
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D tied low, Q to the next scan cell, CLK on a core_clk leaf,
       RESET_B on the core reset, SCE on scan_en
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4 each
     - inputs tied low, output open
   * - ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_antennanp``
     - 4
     - pin open
   * - ``sg13g2_tielo``
     - 6
     - drive the 46 gate inputs and two D pins, at most 8 each

A group is named ``spare_<row>_<column>``. Its cells are
``spare_<row>_<column>_<cell>_<index>``, where ``<cell>`` is the library
name without ``sg13g2_`` and the index counts from 0 within that cell
(``spare_2_2_nand2_1_3``). The tie cells are
``spare_<row>_<column>_tie_<index>`` and drive the nets
``spare_<row>_<column>_tied_<index>``, and the Q net of a spare
flip-flop is its name followed by ``_q``.

The partition's groups stand on a grid of 6 by 6 points, 302.00 um apart
in x and 280.35 um in y. Eight points are left out to keep the routed
partition below 63% utilization (1_1, 1_4, 2_3, 3_2, 3_4, 4_1, 4_3 and
5_5), and it stands at 61.7% with the other 28. ``spare_1_0`` stands in
the channel between window banks 0 and 1, and ``spare_5_0`` and
``spare_5_1`` in the one between banks 2 and 3. Every core flip-flop of
the partition lies within 290.8 um (Manhattan) of a group.

At the top, rows 1 and 2 cross the top region, rows 3 to 5 stand in the
SRAM channels (column 1) and east of the stack (columns 3 and 4), and
rows 6 to 8 surround the interrupt and control registers, so that six
groups (12 flip-flops and 12 MUX2) lie within 150 um of (800, 170) um.
``spare_9_8`` stands by the write path's stores. Columns 9 to 11 (x =
1,450, 1,700 and 1,950 um) stand in the write buffer's SRAM column, all
three in rows 1 and 4 and columns 9 and 11 in rows 2 and 5. Row 0 lies in
the south band, one group 100 um west of each partition's ``up_stall``
pin, on the stall flip-flops' clock leaf, and its columns are numbered
on from the region's, 12 to 15. Every core flip-flop of the top lies
within 300 um of a group except 27. Of these, 23 are SRAM read registers
at the closed west ends of the channels (300.5 to 380.1 um), which take
the SRAM's read data with no logic between, and four are vector-store
registers 301.7 to 306.9 um from ``spare_3_1`` or ``spare_2_2``.

The tables give each group's centre and the positions of its flip-flops
``_sdfrbpq_1_0`` (flop 0) and ``_sdfrbpq_1_1`` (flop 1), counted from
the chain's scan_in pin at that level as under Scan chains. Both
flip-flops of a group are on one chain. A partition spare of
``u_chan<c>`` stands at the same position counted from the top's
``scan_in[<c>]``. The tables are printed by ``scripts/spare_tables.py``
from each level's spare report and the stitch's chain list.

Spare groups of dei_chan:

=============  =======  =======  =====  ======  ======
Group          x (um)   y (um)   Chain  Flop 0  Flop 1
=============  =======  =======  =====  ======  ======
``spare_0_0``  150.2    141.8    0      859     858
``spare_0_1``  452.6    141.8    0      850     849
``spare_0_2``  754.6    141.8    0      838     836
``spare_0_3``  1,056.5  141.8    0      787     784
``spare_0_4``  1,358.4  141.8    0      731     729
``spare_0_5``  1,660.3  141.8    0      671     669
``spare_1_0``  150.2    444.1    0      2,775   2,776
``spare_1_2``  754.6    421.5    0      2,814   2,819
``spare_1_3``  1,056.5  421.5    0      2,874   2,876
``spare_1_5``  1,660.3  421.5    0      2,983   2,988
``spare_2_0``  150.2    701.2    0      5,098   5,101
``spare_2_1``  452.6    701.2    0      5,159   5,162
``spare_2_2``  754.6    701.2    0      5,199   5,202
``spare_2_4``  1,358.4  701.2    0      5,293   5,297
``spare_2_5``  1,660.3  701.2    0      5,358   5,362
``spare_3_0``  150.2    980.9    0      7,536   7,538
``spare_3_1``  452.6    980.9    0      7,568   7,572
``spare_3_3``  1,056.5  980.9    0      7,630   7,635
``spare_3_5``  1,660.3  980.9    0      7,719   7,723
``spare_4_0``  150.2    1,260.6  0      10,396  10,393
``spare_4_2``  754.6    1,260.6  0      10,291  10,286
``spare_4_4``  1,358.4  1,260.6  0      10,188  10,185
``spare_4_5``  1,660.3  1,260.6  0      10,133  10,131
``spare_5_0``  150.2    1,540.3  0      12,188  12,186
``spare_5_1``  452.6    1,540.3  0      12,172  12,170
``spare_5_2``  754.6    1,540.3  0      12,142  12,138
``spare_5_3``  1,056.5  1,540.3  0      12,108  12,104
``spare_5_4``  1,358.4  1,540.3  0      12,069  12,068
=============  =======  =======  =====  ======  ======

Spare groups of dei_top:

==============  =======  =======  =====  ======  ======
Group           x (um)   y (um)   Chain  Flop 0  Flop 1
==============  =======  =======  =====  ======  ======
``spare_0_9``   2,538.7  20.8     3      12,646  12,645
``spare_0_10``  4,391.0  20.8     3      12,640  12,639
``spare_0_11``  6,242.9  20.8     3      12,635  12,634
``spare_0_12``  8,094.7  20.8     3      12,631  12,630
``spare_1_0``   129.6    172.0    0      13,140  13,136
``spare_1_1``   389.3    172.0    0      13,081  13,075
``spare_1_2``   649.4    172.0    1      13,041  13,039
``spare_1_3``   909.6    172.0    1      13,020  13,019
``spare_1_4``   1,169.3  172.0    3      12,871  12,859
``spare_2_0``   129.6    519.8    0      14,132  14,137
``spare_2_1``   389.3    519.8    0      14,178  14,183
``spare_2_2``   649.4    519.8    1      13,983  13,980
``spare_2_3``   909.6    519.8    1      13,958  13,957
``spare_2_4``   1,169.3  519.8    3      13,374  13,366
``spare_3_1``   389.3    875.1    0      14,779  14,777
``spare_3_3``   909.6    875.1    1      14,569  14,570
``spare_3_4``   1,169.3  875.1    3      13,879  13,869
``spare_4_1``   389.3    1,245.5  0      14,870  14,872
``spare_4_3``   909.6    1,219.0  1      14,717  14,718
``spare_4_4``   1,169.3  1,219.0  3      14,432  14,431
``spare_5_1``   389.3    1,574.4  0      14,943  14,946
``spare_5_3``   909.6    1,544.1  1      14,887  14,888
``spare_5_4``   1,169.3  1,544.1  3      14,832  14,843
``spare_6_5``   729.6    111.5    1      12,867  12,866
``spare_6_6``   869.3    111.5    1      12,852  12,851
``spare_7_7``   799.7    168.2    1      13,028  13,027
``spare_8_5``   729.6    240.0    1      13,226  13,227
``spare_8_6``   869.3    240.0    1      13,240  13,241
``spare_9_8``   1,039.7  701.2    2      13,631  13,929
==============  =======  =======  =====  ======  ======

Metal-only changes
------------------

A change made in the metal layers alone can use the following.

* The spare gates and flip-flops of the groups within 300 um (Manhattan)
  of the logic that the change touches, to build new core-domain logic.
* A spare flip-flop, rewired at its D pin alone. Q keeps its link to the
  next scan cell and can drive the new logic as well, and CLK, RESET_B
  and SCE stay as they are, so every chain keeps its length and order.
* A spare diode, or a change of layer near the gate, to cure an antenna
  fault.

It cannot change a lane or the APB domain, because every spare
flip-flop is on core_clk, with its clock and reset in the base layers.
Nor can it add a clock gate, a clock leaf or a reset leaf, or use more
flip-flops than the groups in reach hold.

A spare flip-flop resets to 0 and has no clock gate. A register that
resets to 1 therefore takes a spare inverter on each side, and a register
with an enable takes a MUX2. A change in ``dei_chan`` applies to all four
channels, since they are copies of one layout. The equivalence check
drops a spare flip-flop only while its D is tied low and its Q reaches
scan inputs alone, so a change that uses one must map it to its RTL
register.

Scan chains
-----------

Positions are counted from the chain's scan_in pin, position 1 being the
first flip-flop after the pin. Counted from scan_out, the flip-flop at
position p stands at the chain's length + 1 - p. In the partition the
56 spare flip-flops are all on chain 0.

.. list-table::
   :header-rows: 1

   * - dei_chan chain
     - Clock
     - Release 1.4
     - Release 1.3
   * - 0
     - core_clk
     - 12,628
     - 12,055
   * - 1
     - lane_clk
     - 849
     - 810

On top chains 0 to 7 a partition's chain comes first from
``scan_in[n]``, as the table gives, and the top's own flip-flops follow
it.
The top's 9,444 core flip-flops (9,386 of the RTL and 58 spares) are cut
into four slices of 2,361.

.. list-table::
   :header-rows: 1

   * - dei_top chain
     - Clock
     - In front
     - Top flip-flops
     - Release 1.4
     - Release 1.3
   * - 0
     - core_clk
     - u_chan0 chain 0 (12,628)
     - 2,361
     - 14,989
     - 14,391
   * - 1
     - core_clk
     - u_chan1 chain 0
     - 2,361
     - 14,989
     - 14,390
   * - 2
     - core_clk
     - u_chan2 chain 0
     - 2,361
     - 14,989
     - 14,390
   * - 3
     - core_clk
     - u_chan3 chain 0
     - 2,361
     - 14,989
     - 14,390
   * - 4 to 7
     - lane0_clk to lane3_clk
     - u_chan0 to u_chan3 chain 1 (849)
     - 0
     - 849
     - 810
   * - 8
     - apb_clk
     - none
     - 92
     - 92
     - 92

The flip-flops of IRQ_STATUS and IRQ_ENABLE bits [15:12] stand among the
register unit's other flip-flops on chain 2, at positions 13,061 to
13,527 from ``scan_in[2]``.

The chain lists of the stitch are ``build/dei_chan/4_1_stitch_chains.tsv``
and ``build/dei_top/4_1_stitch_chains.tsv``, where the top counts a
partition's chain as one element at position 1. The chains of both final
netlists, traced from pin to pin, follow these lists exactly, and the
scan shift simulation (``make scan-sim-dei_chan scan-sim-dei_top``)
passes on every chain with the lengths above.

Changes of release 1.2
----------------------

Only the register unit of the top changed. The pins, the LEF abstract
(byte for byte), the memory traffic, the statistics and the block slot
stayed as they were.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.2
   * - IRQ_STATUS (0x008)
     - bits [15:12] new: field aborted, per channel, write 1 to clear;
       set with bit c when channel c's field is reported with STAT_FIELD
       bit 17
   * - IRQ_ENABLE (0x00C)
     - bits [15:12] new, enable of the bits above; apb_irq covers them
   * - Report hold
     - a finished field waits while bit c or bit 12 + c is set and
       enabled (interface specification, Statistics and the finished
       field)
   * - Scan chain 1
     - eight flip-flops longer than at release 1.1, while the other
       chains kept their lengths
   * - Layout
     - 91 cells added and 37 removed in the top region, and no other
       cell moved or changed size. The base layers changed only at the
       new cells and the fill around them.

A driver written for release 1.1 that writes ones to reserved bits must
not set IRQ_ENABLE bits [15:12], or must clear IRQ_STATUS bits [15:12] as
well (interface specification, Registers).

Floorplan
---------

The block is a strip along the north pad row, with the memory fabric to
the south. All figures are in um, with x from west to east and y from
south to north, and come from the pin map below and the finished DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Position
   * - Die
     - 9,938.40 x 1,852.20 (5.37:1)
   * - core_clk pin
     - south edge, x = 5,426.88, Metal4
   * - AXI4 and APB pins
     - south edge, x = 10.08 to about 1,112, on Metal2 and Metal4 at a
       1.44 um pitch
   * - core_rst_n pin
     - south edge, x = 4,968.96 (halfway), Metal2
   * - Lane pins
     - north edge on Metal4 at a 4.8 um pitch, each lane over its own
       partition
   * - Top region
     - x = 0 to 2,100
   * - Top SRAM stack
     - six SRAMs at x = 60.96, y = 845.74 to 1,848.42
   * - Write buffer SRAMs
     - ten 64x64 macros at x = 1,305 to 2,090 along the top region's east
       edge, in five facing pairs, two above and three below u_chan0's
       chain pins (y = 935.34 to 1,225.34) and 40 um clear of them
   * - Partitions (1,909.44 x 1,787.94 each)
     - x = 2,140.00, 4,089.44, 6,038.88 and 7,988.32, y = 40, with 40 um channels
       between them and east of ``u_chan3``
   * - Supply pins
     - TopMetal1 straps over the whole outline, each net at a pitch of
       74.08 um (see Supplies and IR drop)

The block routes up to TopMetal1 (the partitions up to Metal5), so
TopMetal2 is free for the chip over the whole outline.

Every input of a partition is buffered in the row nearest its pin. On the
partition's extracted wires at the slow corner, the largest wire that an
input carries inside the partition before its buffer is 0.0074 pF
(``up_in_data[114]``), against a limit of 0.1 pF
(``make input-wire-dei_chan``; 0.322 pF at release 1.0).

.. include:: pin_map.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core_clk
     - 148.5 MHz (6.734 ns)
     - the chip's clock pad, at twice the video reference
   * - lane0_clk to lane3_clk
     - 74.25 MHz or 74.25/1.001 MHz (13.468 ns constrained)
     - the receiver of each lane, forwarded with its data
   * - apb_clk
     - 50 MHz (20 ns)
     - the control processor

The clocks are asynchronous to each other. In the shift mode every clock
runs at 25 MHz.

The AXI4 budgets count from the mean arrival of ``core_clk`` at the
registers of the block, so the port of the fabric must be clocked with
the insertion of the block at each corner. The figures cover every core
flip-flop of the block, those inside the partitions through the
partition's timing model, and come from ``make clock-report-dei_top`` on
the finished layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival (ns)
     - Insertion, latest arrival (ns)
     - Skew (ns)
     - Target
   * - slow (1.08 V, 125 C)
     - 4.188
     - 4.739
     - 0.551
     - 5.1 ns insertion, 0.8 ns skew
   * - fast (1.32 V, -40 C)
     - 1.755
     - 1.854
     - 0.099
     - 5.1 ns insertion, 0.8 ns skew

Inside a partition, counted from its own ``core_clk`` pin, the tree
reaches the 12,628 core flip-flops as ``make clock-report-dei_chan``
gives below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival (ns)
     - Insertion, latest arrival (ns)
     - Skew (ns)
   * - slow
     - 1.364
     - 1.584
     - 0.220
   * - fast
     - 0.580
     - 0.651
     - 0.072

The lane clocks need no balancing at the chip. Their data window is
counted from the lane clock pin, and the tree inside the block reaches the
capture registers within 1.5 ns of insertion and 0.3 ns of spread.

.. list-table::
   :header-rows: 1

   * - Lane clock, capture registers
     - Insertion, slow / fast (ns)
     - Spread, slow / fast (ns)
   * - lane0_clk to lane3_clk at the block's pins
     - 0.789 to 0.793 / 0.335 to 0.337
     - 0.006 / 0.002
   * - lane_clk at the partition's pin
     - 0.663 / 0.282
     - 0.006 / 0.002

Resets
------

Every clock domain has its own active-low reset pin. A reset is asserted
asynchronously in its own domain and released through a two-stage
reset synchronizer there, so its release needs no timing from the chip.
A lane reset and the APB reset reach the core domain through a two-stage
synchronizer and clear the logic there on a core edge. While ``scan_mode`` is high the reset synchronizers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Clears
     - Minimum assertion
   * - core_rst_n
     - all core logic of the top and the partitions, the AXI4 interface and
       the registers. It is also the reset of the fabric's port, so both
       ends of the interface are reset together.
     - 200 ns, every clock running
   * - lane0_rst_n to lane3_rst_n
     - that lane's capture and FIFO, and its line assembly in the core
       domain
     - 200 ns, every clock running
   * - apb_rst_n
     - the APB side and the pending request in the core domain
     - 200 ns, every clock running

The 200 ns cover four cycles of the slowest clock (APB, 20 ns) on both
sides of every crossing (the ChathamRise-DEI interface specification,
Resets). An access may come in the first cycle after a release. The APB
side answers with PSLVERR until it has seen the core domain out of reset.
After an APB reset alone, a transfer whose setup phase comes at or before
the fourth rising apb_clk edge after the release (the fifth if the
synchronizer resolves late) ends with PSLVERR. A lane delivers data from
its next field start, and uses no word sampled before the fourth lane
clock edge after its release.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins
are TopMetal1 straps 4 um wide, running north to south over the whole
outline, and the straps of the two nets alternate. The block's LEF gives
118 full-height straps of each net, each net every 74.08 um, a pitch that
divides a partition's width and one channel, so the top's straps and the
partitions' lie on one grid. Neighbouring straps are at most 33.0 um
apart (edge to edge):

* Over the top region (x = 0 to 2,100) the block's own straps, 17 of VDD
  and 18 of VSS.
* Over each partition the partition's own straps, 24 of VDD and 25 of
  VSS. The partition's LEF offers them as its supply pins, and the block
  draws its own strap over each and joins it to the straps of the south
  and north bands at both edges of the partition, so they are pins of
  the block from edge to edge.
* In the channel east of each partition one full-height VDD strap and a
  VSS strap from y = 25.83 to 1,735.65.
* West of the SRAM stack four VDD pieces at x = 27.88, between y = 725.13
  and 1,742.80.

TopMetal2 of the chip runs east to west and can land on the supply
wherever it crosses a strap, over the top region, the channels and the
partitions alike. The sign-off IR check feeds the grid at these pin
shapes. At release 1.0 the partitions' straps were obstructions, so the
chip met the supply over a partition only in the two bands.

The requirements allow a static IR drop of 3% per rail (the requirements,
Targets). Because the drops of the levels add, the block shares it out as
follows, counted from where TopMetal2 lands.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop (mV of 1.2 V)
     - Sign-off figure
   * - dei_chan, each partition
     - 2%
     - 24
     - 1.03 mV (VDD), 0.644 mV (VSS)
   * - dei_top, its own grid and the path to the partitions' pins
     - 1%
     - 12
     - 0.845 mV (VDD), 2.59 mV (VSS)
   * - block
     - 3%
     - 36
     - 

The workload of sign-off gives 115.4 mW for each partition and 506.8 mW
for the block, which counts every partition at that figure (107.5 and
471.1 mW at release 1.3). Activity comes from a run without cell delays,
so glitch power is left out.

Port budgets
------------

The budgets below are those of the top's constraints and sign-off
configuration. Inputs are driven by ``sg13g2_buf_4``. Outputs see 20 fF,
and the AXI4 outputs 10 fF. Setup uncertainty is 3% of each period, hold
uncertainty 50 ps, and timing takes 5% OCV at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 16 16 20

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Counted from
   * - AXI4 manager
     - ``axi_*``
     - core_clk
     - 2.7 / 0.0
     - 2.7 / 0.0
     - mean clock arrival at the registers
   * - APB4 subordinate
     - ``apb_p*``, ``apb_irq``
     - apb_clk
     - 8.0 / 0.0
     - 8.0 / 0.0
     - mean clock arrival at the registers
   * - Lane data
     - ``laneN_data``
     - laneN_clk
     - 11.268 / 1.6
     - 
     - the lane clock pin
   * - Resets
     - ``*_rst_n``
     - own domain
     - 0.0, and at most 13.468 ns (two core periods) to every synchronizer
     - 
     - the clock edge
   * - Scan, shift mode
     - every data port
     - each port's own clock at 25 MHz
     - 10.0 / 0.0
     - 10.0 / 0.0
     - mean clock arrival at the registers

At the lane pins, data is valid from 2.2 ns before to 1.6 ns after each
rising edge of its lane clock at both corners, with board, pads and chip
routing included. The routing of each lane's data and clock on the chip
must keep to that window. In func mode the scan ports are false paths, because
``scan_en`` is held at 0.

The fabric must also meet three assumptions of the design:

* WREADY stays low, or an AW waits with AWREADY low, for at most 96 core
  cycles together in active video, with at least 200 cycles between such
  stalls. A write buffer of 128 beats at the top takes the up chain's
  writes through each stall, so the chain keeps moving, and the
  partitions then pace their blocks at 268 cycles or more. Such stalls
  all through a field keep every pixel and every field, and the longest
  block slot of four channels at the 1080i rate is 268 to 276 cycles at
  W = 4 to 6 and at the full line (``make slot-stalls``, 36 runs of five
  and seven fields and 16 runs of the slot cases with late reads). A longer stall, or a WREADY that lets fewer beats
  through, can fill the buffer and then hold the up chain, and a hold of
  more than 103 cycles can lose lane pixels (plan, Lane storage and write
  stalls).
* Every write response returns within 900 core cycles (6.1 us) of the
  last W beat of its burst. A channel issues at most one lane burst in
  16 core cycles and ten frame bursts in a block slot, which is never
  shorter than the 192 cycles of its passes, so it then has fewer than 128 bursts without
  a response at any geometry and line length. At 128 the top holds the
  writes, which the Lane interface counts as a write stall.
* Read data returns within 200 core cycles (1.3 us) of the request.
  With every read 200 cycles late the longest block slot of four
  channels at the 1080i rate is at most 263 cycles at W = 5, 258 at W = 6
  and 256 at the full line (W = 120), and with only the vector-plane
  reads 178 to 190 cycles late at most 252 at W = 4 to 6 (``make
  slot-cases``, ``make slot-latency`` and ``make slot-late-full``). A longer slot makes
  a channel fall behind its input and lose fields (the ChathamRise-DEI
  interface specification, Frame processing).

Lane timing
-----------

The lane timing table below is generated from the signed-off database. It
gives the capture setup and hold slack and the arrival spread of each lane
at both corners.

.. include:: lane_timing.rst

Open items
----------

The items below are open against the requirements' estimates, the area
targets of release 1.1, the bench or the plan of release 1.7. The cell
areas are those of the area account of each finished layout
(``build/reports/area_account_<level>_final.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure
     - Cause
   * - Partition standard cells, routed
     - 1.799 mm2 against the release's 1.40 mm2 (in ``signoff/pending``),
       1.573 mm2 at release 1.6
     - the stores that the plan keeps, among them release 1.7's 16-beat
       input FIFO (about 0.20 mm2), scan flip-flops (Area recovery for
       release 1.1), the spare groups (0.018 mm2), release 1.4's third
       segment buffer and copies of the parameters, and release 1.5's
       records of waiting fields
   * - Top region standard cells, routed
     - 1.108 mm2 against the release's 0.87 mm2 (in ``signoff/pending``),
       1.040 mm2 at release 1.6
     - the write buffer's logic of release 1.7 (0.076 mm2), buffers and
       repair over the wider region (0.120 mm2 against 0.093), the vector
       store's four landing registers of release 1.5 (0.060 mm2), scan
       flip-flops and the spare groups (0.019 mm2)
   * - Global routing, tracks over the adjusted capacity
     - 3 tracks on 3 gcell edges in the partition and 175 on 145 at the
       top. No gcell edge has more wires than free tracks.
     - see Global routing overflow at the window banks' channel
   * - Surviving mutants
     - dei_chan 29 of 30 caught and 19 of 20 control mutants, survivors
       21 and 104 of the control set. dei_top 28 of 30 and 15 of 20,
       survivors 7 and 8, and 91, 95, 96, 99 and 109 of the control set.
     - In the partition's draw, 21 inverts the pixel toggle's
       synchronizer, which shows only as one restart of the no-pixel
       timer after a reset (``runs/mutants_dei_chan.rst``), and 104 loads
       the enabled parameters in every cycle, which the sets that each
       field keeps hide. The top's 7 sets the field-end flag of every
       waiting field start at a push; by reasoning no input shows it,
       which was not proved. 99 drops the block pace request after 2,048
       instead of 4,096 calm cycles, and 109 captures the queued strip's
       column out of turn, which only moves when a queued strip may
       drain. The top's other survivors were not analysed.
   * - Bench time
     - 41.3 s for the partition's twelve runs in its sign-off run, against
       40 s
     - the benches of releases 1.4 to 1.7 run the new tests of their
       corrections
   * - Block area
     - 18.41 mm2 against the requirements' estimate of about 6.5 mm2,
       within the specification's die limit of 18.5 mm2
     - the partition synthesizes to 83,866 cells without buffers at
       N = 2 (Area recovery for release 1.1), and the top holds the write
       buffer's ten SRAMs
