Top placement: stall, reset and the top region
==============================================

The first placement of dei_top with the partitions' placed views missed
by 2.92 ns (TNS -280.62 ns). Three causes showed in the paths and in the
cell positions.

- The write stall left the write path in the top region and had to reach
  chan3's pin 11.9 mm east within 3.0 ns. The core reset took the same
  road from the top's synchronizer (-2.66 ns against the one-period
  bound).
- 1,017 cells of the READ queue and 862 of the registers stood east of the
  top region, up to 8.6 mm away, because the core clock and scan enable
  nets, which reach every partition, pulled their clock gates and
  registers along the strip.
- The top region was full: 0.88 mm2 of cells for about 0.88 mm2 of free
  rows at 1,350 um, so the placer spilled logic into the south band.

Fixes, all in one run:

- The stall goes through one register near each partition, and every
  partition and the chain head see it 4 cycles after the write path. The
  skid store grows from 6 to 10 beats and raises the stall at 5.
- Each partition takes core_rst_n from a pin halfway along the south
  edge.
- Placement takes the partitions' pins off nets of more than 64 pins
  while it spreads the cells, and puts them back before repair.
- The top region is 1,800 um wide.

==========================  =========  ==========  =========
Run                         WNS (ns)   TNS (ns)    cells east of the region
==========================  =========  ==========  =========
before                      -2.92      -280.62     read issue 1,017, registers 862
stall, reset, wide nets     -2.26      -450.45     read issue 1,110, read buffer 454
and region of 1,800 um      +0.14      0.00        registers 412, none of the rest
==========================  =========  ==========  =========

The slow corner with ideal clocks, the SRAM clocks 0.6 ns early, scan
flops, clock gates, 5% OCV and 3% setup uncertainty. The floorplan check
reads 49.6% for the top, because it counts the south band's rows; the
top region's own rows are about 61% full. Hold, the tree and routing have
not run on this floorplan.
