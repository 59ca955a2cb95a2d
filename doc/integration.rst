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
Release 1.2 is release 1.1 with a functional ECO of the top's register
unit, which adds a field-aborted interrupt per channel. The partitions
and their views are release 1.1's. The figures below come from the
layouts and sign-off runs of release 1.1, recorded in
``runs/release_1_1.rst``, except where a section names release 1.2,
whose runs are in ``runs/release_1_2.rst``.

Views
-----

``make eco-views`` builds every view of release 1.2 into
``build/views_1_2/``, from the ECO's layout of the top and the finished
partition, and ``make eco-check-views`` reads them back. ``make views``
still builds release 1.1's into ``build/views/``.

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

Changes of release 1.2
----------------------

Only the register unit of the top changes. The pins, the LEF abstract
(byte for byte), the memory traffic, the statistics and the block slot
stay as they are.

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
     - 14,326 flip-flops (14,318 at release 1.1); chains 0 and 2 keep
       14,318, chain 3 14,317, chains 4 to 7 810 and chain 8 92
   * - Layout
     - 135 cells added and 40 removed in the top region; no other cell
       moved or changed size; the base layers change only at the new
       cells and the fill around them

A driver written for release 1.1 that writes ones to reserved bits must
not set IRQ_ENABLE bits [15:12], or must clear IRQ_STATUS bits [15:12] as
well (interface specification, Registers).

The eight new flip-flops stand in chain 1 behind ``irq_status[3]``. The
partition's core chain (11,999 flip-flops of u_chan1) comes first from
``scan_in[1]``, then the top's flip-flops, so counted from ``scan_in[1]``
(position 1 is the first flip-flop after the pin) and from
``scan_out[1]`` (position 1 is the flip-flop that drives the pin):

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - From scan_in[1]
     - From scan_out[1]
   * - ``u_regs.irq_status[13]``
     - 13,150
     - 1,177
   * - ``u_regs.irq_status[12]``
     - 13,151
     - 1,176
   * - ``u_regs.irq_enable[12]``
     - 13,152
     - 1,175
   * - ``u_regs.irq_status[14]``
     - 13,153
     - 1,174
   * - ``u_regs.irq_enable[14]``
     - 13,154
     - 1,173
   * - ``u_regs.irq_status[15]``
     - 13,155
     - 1,172
   * - ``u_regs.irq_enable[13]``
     - 13,156
     - 1,171
   * - ``u_regs.irq_enable[15]``
     - 13,157
     - 1,170

The list of every chain, traced from the ECO's database, is
``build/dei_top_eco/reports/trace_chains.tsv`` (``make
eco-trace-chains``); the scan shift simulation runs on it.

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
     - 3.227
     - 3.851
     - 0.624
     - 5.1 ns insertion, 0.8 ns skew
   * - fast (1.32 V, -40 C)
     - 1.324
     - 1.657
     - 0.333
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
side answers with PSLVERR until the core domain is out of reset, and a lane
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
     - 0.551 mV
   * - dei_top, its own grid and the path to the partitions' pins
     - 1%
     - 12
     - 0.707 mV
   * - block
     - 3%
     - 36
     - 

The workload of sign-off gives 115.5 mW for each partition and 504.8 mW
for the block, which counts every partition at that figure. Activity comes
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

* WREADY stays low for at most 96 core cycles in active video, with at
  least 200 cycles between such stalls. Longer stalls lose lane pixels
  (the ChathamRise-DEI interface specification, Lane interface).
* Read data returns within about 200 core cycles (1.3 us) of the request.
  With every read 200 cycles late the block slot is 256 cycles, within
  its 290, and at 250 cycles 284; longer latency lengthens the slot
  further (the ChathamRise-DEI plan, Area recovery for release 1.1). The
  results stay correct at any latency, but with vector-plane reads beyond
  about 600 cycles the block slot is missed and lane fields are dropped.

Lane timing
-----------

The lane timing table below is generated from the signed-off database. It
gives the capture setup and hold slack and the arrival spread of each lane
at both corners.

.. include:: lane_timing.rst

Open items
----------

The items below are open against the requirements' estimates, the area
targets of release 1.1 or the bench; the release runs in
``runs/release_1_1.rst`` and ``runs/release_1_2.rst`` give the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure
     - Cause
   * - Partition standard cells, routed
     - 1.484 mm2 against the release's 1.40 mm2 (in ``signoff/pending``)
     - the stores that the plan keeps and scan flip-flops
       (``runs/area_recovery.rst``)
   * - Top region standard cells, routed
     - 0.901 mm2 against the release's 0.87 mm2 (in ``signoff/pending``)
     - the vector store's second row load and scan flip-flops
   * - Surviving mutants
     - release 1.2: top 3 (28, 91, 95), partition 6 (5, 15, 18, 106,
       107, 108)
     - see ``runs/release_1_2.rst``, ``runs/release.rst`` and
       ``runs/mutants_dei_chan.rst``
   * - Bench time
     - 43 to 50 s for the twelve runs on a loaded machine, against 40 s
     - the bench of release 1.2 simulates 4% more cycles than release
       1.1's, which took 35 s
   * - Block area
     - 14.63 mm2 against the requirements' estimate of about 6.5 mm2
     - the partition synthesizes to about 70,000 cells at N = 2
       (``runs/area_recovery.rst``)
