Trial netlist: sizing, outline and first placement
==================================================

The whole RTL was synthesized at full size with the flow's synthesis
stage (slow corner, registers kept, tech LEF) and placed at both levels.

Sizing
------

.. list-table::
   :header-rows: 1

   * - Level
     - N
     - Cells without buffers
     - Registers
   * - dei_chan
     - 8
     - 94,735
     - 15,517
   * - dei_chan
     - 2
     - 79,739
     - 13,685
   * - dei_top
     - 
     - 23,405
     - 

All levels together come to 4 x 94,735 + 23,405 = 402,345 cells at N = 8
and 342,361 at N = 2, against the requirements' estimate of about 137,000.
Every N lies above the estimate, so N = 2 comes nearest, and it is also
the only value that keeps dei_chan inside the size check's 90,000 cells
(1.5 times the planned 60,000). We set N = 2. The units that carry the
partition, synthesized alone at N = 8, were the interpolator (25,130 cells,
3,576 registers), the two SAD arrays (11,033 each), the window fetch
(9,819) and the transport (24,330, of which 7,937 the eight-beat input
FIFO). The interpolator's staging and the input FIFO are the first places
to look for a smaller partition.

Outline
-------

The first placement at the planned 1,180 x 1,096 um failed at once:

::

  [ERROR GPL-0301] Utilization 223.168 % exceeds 100% in region top-level.

We widened the partition, keeping its height, so that the floorplan check
holds the placed cells to the 62% target. 2,608.8 um gave 69.0% (over the
check's 68% limit), and 2,846.4 um gives 62.4%. The width also keeps the
top's TopMetal1 strap pitch on the manufacturing grid (72.28 um). The top
region went from 1,050 to 1,350 um for the same reason (81.6% to 64.3%).
The die is therefore about 4 x 2,846 + 3 x 40 + 1,350 + 40 = 12,900 um
long, against the plan's 5,930 um: the outline is open until the
partition shrinks or the strip is allowed to grow.

Placed timing
-------------

Slow corner, ideal clocks, 5% derates and 3% uncertainty, scan flops in:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Worst path
   * - dei_chan
     - -0.45 ns
     - 
     - two-back SRAM read into its registered read data
   * - dei_top
     - -2.16 ns
     - -413.08 ns
     - READ queue head into the burst generator (u_read_issue.request_stream)

The partition's worst paths are SRAM reads, which the planned early macro
clock (0.6 ns) is meant to take back at the clock-tree stage; that stage
has not run. The top's READ queue was deepened from four to eight
messages to end an assertion failure in the testbench, and the wider
queue multiplexer now sets its worst path. Neither level meets the -0.34 ns
target yet.

Not run
-------

Scan stitching, clock trees, hold repair, global and detailed routing,
and the full sign-off.
