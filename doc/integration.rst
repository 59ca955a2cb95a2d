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
the AXI4 manager, the read-return buffer, the vector store and the
registers. The core clock is 148.5 MHz at the slow corner (1.08 V, 125 C).

Release 1.3 is a new base layer for both levels. The top's register unit
carries release 1.2's field-aborted interrupt in its RTL, the partition
keeps release 1.1's RTL, and both levels hold spare cells, so that the
next change after hand-off can be made in the metal layers alone. The
sections from Changes of release 1.3 to Scan chains, the floorplan, the
pin map and the open items come from release 1.3's finished layouts. The
measured figures of the partition's input wire, the clock tree, power
and IR drop, and lane timing have not been renewed and are release
1.1's, recorded in Release 1.1 sign-off runs.

Views
-----

``make views`` builds every view of release 1.3 into ``build/views/``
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

The partition's groups stand on a grid of 6 by 6 points, 294.32 um apart
in x and 274.05 um in y. Eight points are left out to keep the routed
partition below 63% utilization (1_1, 1_4, 2_3, 3_2, 3_4, 4_1, 4_3 and
5_5), and it stands at 62.8% with the other 28. ``spare_1_0`` stands in
the channel between window banks 0 and 1, and ``spare_5_0`` and
``spare_5_1`` in the one between banks 2 and 3. Every core flip-flop of
the partition lies within 285.1 um (Manhattan) of a group.

At the top, rows 1 and 2 cross the top region, rows 3 to 5 stand in the
SRAM channels (column 1) and east of the stack (columns 3 and 4), and
rows 6 to 8 surround the interrupt and control registers, so that six
groups (12 flip-flops and 12 MUX2) lie within 150 um of (800, 170) um.
``spare_9_8`` stands by the write path's stores. Row 0 lies in the south
band, one group 100 um west of each partition's ``up_stall`` pin, on the
stall flip-flops' clock leaf. Every core flip-flop of the top lies
within 300 um of a group except 17 SRAM read registers at the closed
west ends of the channels (303.8 to 363.5 um), which take the SRAM's read
data with no logic between.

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
``spare_0_0``  146.4    138.0    0      11,442  11,441
``spare_0_1``  441.1    138.0    0      11,440  11,439
``spare_0_2``  735.4    138.0    0      11,438  11,437
``spare_0_3``  1,029.6  138.0    0      11,405  11,403
``spare_0_4``  1,323.8  138.0    0      11,352  11,349
``spare_0_5``  1,618.1  138.0    0      11,300  11,297
``spare_1_0``  146.4    444.1    0      9,284   9,283
``spare_1_2``  735.4    410.1    0      9,700   9,695
``spare_1_3``  1,029.6  410.1    0      9,674   9,671
``spare_1_5``  1,618.1  410.1    0      9,554   9,549
``spare_2_0``  146.4    686.1    0      7,059   7,060
``spare_2_1``  441.1    686.1    0      7,084   7,089
``spare_2_2``  735.4    686.1    0      7,122   7,125
``spare_2_4``  1,323.8  686.1    0      7,221   7,224
``spare_2_5``  1,618.1  686.1    0      7,278   7,281
``spare_3_0``  146.4    958.2    0      4,392   4,393
``spare_3_1``  441.1    958.2    0      4,425   4,427
``spare_3_3``  1,029.6  958.2    0      4,522   4,524
``spare_3_5``  1,618.1  958.2    0      4,633   4,637
``spare_4_0``  146.4    1,234.2  0      2,219   2,221
``spare_4_2``  735.4    1,234.2  0      2,298   2,299
``spare_4_4``  1,323.8  1,234.2  0      2,390   2,394
``spare_4_5``  1,618.1  1,234.2  0      2,434   2,436
``spare_5_0``  146.4    1,502.5  0      499     498
``spare_5_1``  441.1    1,502.5  0      486     485
``spare_5_2``  735.4    1,506.3  0      470     466
``spare_5_3``  1,029.6  1,506.3  0      419     415
``spare_5_4``  1,323.8  1,506.3  0      368     367
=============  =======  =======  =====  ======  ======

Spare groups of dei_top:

==============  =======  =======  =====  ======  ======
Group           x (um)   y (um)   Chain  Flop 0  Flop 1
==============  =======  =======  =====  ======  ======
``spare_0_9``   2,515.7  20.8     3      12,073  12,072
``spare_0_10``  4,321.9  20.8     3      12,067  12,066
``spare_0_11``  6,127.7  20.8     3      12,062  12,061
``spare_0_12``  7,933.4  20.8     3      12,058  12,057
``spare_1_0``   129.6    172.0    0      13,746  13,748
``spare_1_1``   389.3    172.0    0      13,775  13,776
``spare_1_2``   649.4    172.0    1      13,921  13,920
``spare_1_3``   909.6    172.0    1      13,906  13,904
``spare_1_4``   1,169.3  172.0    3      12,282  12,276
``spare_2_0``   129.6    519.8    0      12,587  12,586
``spare_2_1``   389.3    519.8    0      12,560  12,558
``spare_2_2``   649.4    519.8    1      12,988  12,990
``spare_2_3``   909.6    519.8    1      13,026  13,028
``spare_2_4``   1,169.3  519.8    3      12,736  12,724
``spare_3_1``   389.3    875.1    0      12,177  12,178
``spare_3_3``   909.6    875.1    1      12,469  12,468
``spare_3_4``   1,169.3  875.1    3      13,262  13,255
``spare_4_1``   389.3    1,219.0  0      12,116  12,114
``spare_4_3``   909.6    1,219.0  1      12,308  12,309
``spare_4_4``   1,169.3  1,219.0  3      13,842  13,833
``spare_5_1``   389.3    1,544.1  0      12,076  12,077
``spare_5_3``   909.6    1,544.1  1      12,126  12,125
``spare_5_4``   1,169.3  1,544.1  3      14,206  14,218
``spare_6_5``   729.6    111.5    1      14,061  14,059
``spare_6_6``   869.3    111.5    1      14,046  14,045
``spare_7_7``   799.7    168.2    1      13,914  13,913
``spare_8_5``   729.6    240.0    1      13,725  13,726
``spare_8_6``   869.3    240.0    1      13,739  13,741
``spare_9_8``   1,039.7  701.2    2      13,194  12,995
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
     - Release 1.3
     - Release 1.2
   * - 0
     - core_clk
     - 12,055
     - 11,999
   * - 1
     - lane_clk
     - 810
     - 810

On top chains 0 to 7 a partition's chain comes first from
``scan_in[n]``, as the table gives, and the top's own flip-flops follow
it.
The top's 9,341 core flip-flops (9,283 of the RTL and 58 spares) are cut
into four slices of 2,336 and 2,335.

.. list-table::
   :header-rows: 1

   * - dei_top chain
     - Clock
     - In front
     - Top flip-flops
     - Release 1.3
     - Release 1.2
   * - 0
     - core_clk
     - u_chan0 chain 0 (12,055)
     - 2,336
     - 14,391
     - 14,318
   * - 1
     - core_clk
     - u_chan1 chain 0
     - 2,335
     - 14,390
     - 14,326
   * - 2
     - core_clk
     - u_chan2 chain 0
     - 2,335
     - 14,390
     - 14,318
   * - 3
     - core_clk
     - u_chan3 chain 0
     - 2,335
     - 14,390
     - 14,317
   * - 4 to 7
     - lane0_clk to lane3_clk
     - u_chan0 to u_chan3 chain 1 (810)
     - 0
     - 810
     - 810
   * - 8
     - apb_clk
     - none
     - 92
     - 92
     - 92

The flip-flops of IRQ_STATUS and IRQ_ENABLE bits [15:12], which release
1.2 stitched together behind ``irq_status[3]``, now stand among the
register unit's other flip-flops on chain 1, at positions 13,915 to
14,033 from ``scan_in[1]``.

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
     - 8,564.64 x 1,708.56 (5.01:1)
   * - core_clk pin
     - south edge, x = 4,470.24, Metal4
   * - AXI4 and APB pins
     - south edge, x = 10.08 to about 1,112, on Metal2 and Metal4 at a
       1.44 um pitch
   * - core_rst_n pin
     - south edge, x = 4,282.08 (halfway), Metal2
   * - Lane pins
     - north edge on Metal4 at a 4.8 um pitch, each lane over its own
       partition
   * - Top region
     - x = 0 to 1,300
   * - Top SRAM stack
     - six SRAMs at x = 60.96, y = 702.10 to 1,704.78
   * - Partitions (1,765.92 x 1,644.30 each)
     - x = 1,340, 3,145.92, 4,951.84 and 6,757.76, y = 40
   * - Supply pins
     - TopMetal1 straps over the whole outline, each net at a pitch of
       about 56 to 60 um (see Supplies and IR drop)

The block routes up to TopMetal1 (the partitions up to Metal5), so
TopMetal2 is free for the chip over the whole outline.

Every input of a partition is buffered in the row nearest its pin. On the
partition's extracted wires at the slow corner, the largest wire that an
input carries inside the partition before its buffer is 0.0068 pF
(``dn_in_data[217]``), against a limit of 0.1 pF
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
flip-flop of the block, those inside the partitions included, and come
from ``make clock-report-dei_top`` on the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival (ns)
     - Insertion, latest arrival (ns)
     - Skew (ns)
     - Target
   * - slow (1.08 V, 125 C)
     - 3.244
     - 3.707
     - 0.463
     - 5.1 ns insertion, 0.8 ns skew
   * - fast (1.32 V, -40 C)
     - 1.330
     - 1.469
     - 0.139
     - 5.1 ns insertion, 0.8 ns skew

The lane clocks need no balancing at the chip. Their data window is
counted from the lane clock pin, and the tree inside the block reaches the
capture registers within 1.5 ns of insertion and 0.3 ns of spread.

Resets
------

Every clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer in each
domain that it clears, so its release needs no timing from the chip. While
``scan_mode`` is high the synchronizers are bypassed.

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
side answers with PSLVERR until it has seen the core domain out of reset,
which takes a few APB cycles even after an APB reset alone, and a lane
delivers data from its next field start.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins
are TopMetal1 straps 4 um wide, running north to south over the whole
outline, and the straps of the two nets alternate. The block's LEF gives
151 full-height straps of each net, no two of one net more than 56.5 um
apart:

* Over the top region (x = 0 to 1,300) the block's own straps, each net
  every 60.59 um.
* Over each partition the partition's own straps, each net every
  56.44 um. The partition's LEF offers them as its supply pins, and the
  block draws its own strap over each and joins it to the straps of the
  south and north bands at both edges of the partition, so they are pins
  of the block from edge to edge.
* In the channel east of each partition one strap of each net.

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
     - 0.644 mV
   * - dei_top, its own grid and the path to the partitions' pins
     - 1%
     - 12
     - 0.863 mV
   * - block
     - 3%
     - 36
     - 

The workload of sign-off gives 107.5 mW for each partition and 471.1 mW
for the block at release 1.3, which counts every partition at that figure. Activity comes
from a run without cell delays, so glitch power is left out.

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

The fabric must also meet two assumptions of the design:

* WREADY stays low, or an AW waits with AWREADY low, for at most 96 core
  cycles together in active video, with at least 200 cycles between such
  stalls. Longer stalls lose lane pixels (the ChathamRise-DEI interface
  specification, Lane interface).
* Read data returns within 200 core cycles (1.3 us) of the request. Up
  to that latency every block slot stays within its 290 cycles with all
  four channels at the 1080i rate. Longer latency lengthens the slot, and
  a channel that falls behind its input loses fields (the
  ChathamRise-DEI interface specification, Frame processing).

Lane timing
-----------

The lane timing table below is generated from the signed-off database. It
gives the capture setup and hold slack and the arrival spread of each lane
at both corners.

.. include:: lane_timing.rst

Open items
----------

The items below are open against the requirements' estimates, the area
targets of release 1.1, the bench or the plan of release 1.3. The cell
areas are those of the area account of each finished layout
(``build/reports/area_account_<level>_final.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure
     - Cause
   * - Partition standard cells, routed
     - 1.500 mm2 against the release's 1.40 mm2 (in ``signoff/pending``),
       1.484 mm2 at release 1.1
     - the stores that the plan keeps, scan flip-flops
       (Area recovery for release 1.1) and the spare groups (0.012 mm2)
   * - Top region standard cells, routed
     - 0.910 mm2 against the release's 0.87 mm2 (in ``signoff/pending``),
       0.901 mm2 at release 1.1
     - the vector store's second row load, scan flip-flops and the spare
       groups (0.012 mm2)
   * - Global routing, tracks over the adjusted capacity
     - 4 tracks on 4 gcell edges in the partition and 74 on 73 at the
       top, at SRAM edges and over the SRAMs. No gcell edge has more
       wires than free tracks.
     - see Global routing overflow at the window banks' channel
   * - Surviving mutants
     - release 1.3: top 2 (91, 95), partition 6 (5, 15, 18, 106, 107,
       108)
     - see Bench of release 1.3, Mutants, and the reasons given in
       Release 1.1 sign-off runs and Surviving mutants of the partition
       at release 1.0
   * - Bench time
     - 32.6 to 41.4 s for the twelve runs, depending on the machine's
       load, against 40 s
     - the bench of release 1.3 simulates 2.2% more core cycles than
       release 1.2's
   * - Block area
     - 14.63 mm2 against the requirements' estimate of about 6.5 mm2
     - the partition synthesizes to about 70,000 cells at N = 2 (Area
       recovery for release 1.1)
