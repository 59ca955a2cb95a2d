First layout: clock trees, routing and GDS at both levels
=========================================================

The first pass took the partition and then the top from the stitched
placement through the clock tree, global and detailed routing, an ECO
round on the extracted wires, fill and the GDS merge. Each level was
rerun from the stage that a fix touched; the figures below are from the
flow's own reports at the slow (1.08 V, 125 C) and fast corners.

Partition
---------

- The detailed router left 1,340 markers after three rounds, most of them
  TopMetal1 spacing. The technology LEF gives TopMetal1 a pitch of
  2.28 um for a width and spacing of 1.64 um each, so neighbouring tracks
  could not both be used. Its tracks now have a pitch of 3.28 um.
- With the true pitch, global routing overflowed at the mouths of the
  SRAM channels (563 nets for 472 tracks at the south pair, then 671 for
  397 at a window-bank pair after an RTL change). The placer had filled
  the channels with unrelated logic. Soft blockages over every channel
  between facing SRAMs brought the overflow from 1,534 to 275 edges, and
  the router then finished with no marker in one round.
- The south pair's channel is 100 um and the partition 64 um taller
  (2,846.4 x 1,160.46 um). TopMetal1 takes a global-route adjustment of
  0.25, which cleared 188 TopMetal1 shorts over the SRAMs.
- Repair at global route had put buffers across an SRAM on its read
  nets (1.5 ns). The nets from the SRAM outputs to their read registers
  are now held from repair. Fixing the registers in place instead filled
  a channel and overflowed it.
- The clock stage had moved every SRAM pin marked as a clock onto the
  early clock taps, the BIST clock included, which sign-off's
  equivalence check found. Only pins that carry a clock move now.

Top
---

- The tree builder could place buffers only in the top region, the
  south band and the channels, and built a core tree with 8.6 to 10.6 ns
  of latency and 13 ns slews. The partitions' clock pins, and ten
  registers beside them, now hang on a trunk of repeaters along the south
  band (31 repeaters, a branch at each partition pin), and the builder
  makes the tree of the top region's registers only. Delay cells (44)
  even out the arrivals against the partitions' own mean register arrival
  (1.404 ns slow, 0.607 ns fast, written by the partition's finish stage).
  The lane clocks run from their ports straight into the partitions.
- The top's reset inputs took their input delay from the registers' mean
  clock arrival, so 6.9 ns of tree latency entered a bound that ignores
  clock latency. They now count from the clock edge, and the bound is
  two core periods: the reset pin halfway along the strip is 5 mm from
  the top region's synchronizers.
- The synchronized reset reached the stall stage beside chan3 2.5 ns
  late. Those stages have no reset now (RTL), and are flushed by the low
  write stall during the 30 or more cycles of a core reset.
- Global routing overflowed at the vector store's SRAM channel (937 nets
  for 641 tracks at 50 um), then at the south-west corner under the SRAM
  stack, where the AXI pins stood one track apart and the AXI datapath
  sat (1,178 nets for 1,049 tracks). The SRAM channels are now 80 um
  (110 um at the vector store) with soft blockages, the corner is kept
  free, and the south pins are spread over the top region. chan3's open
  chain pins had no row near them for their tie cells (548% at the die's
  east edge); a 40 um channel east of chan3 takes them.

Results
-------

==========  =======  ==========  ==========  ========  ===========  =======
Level       Stage    Setup slow  TNS slow    Hold fast  GRT overflow  Router
                     (ns)        (ns)        (ns)      (edges)      markers
==========  =======  ==========  ==========  ========  ===========  =======
dei_chan    tree     -0.441      -234.43     -0.029    -            -
dei_chan    grt      -0.220      -25.14      0.041     275          -
dei_chan    route    -0.762      -136.48     0.102     -            0
dei_chan    finish   -0.239      -76.27      0.116     -            0
dei_top     tree     0.232       0.00        0.060     -            -
dei_top     grt      0.609       0.00        0.057     -            -
dei_top     route    0.575       0.00        -0.037    -            0
dei_top     finish   0.573       0.00        0.103     -            0
==========  =======  ==========  ==========  ========  ===========  =======

The partition's rows are from the layout of commit 63bfb6a and the top's
from f81970d. The partition's finish has no antenna fault. The top's has
three nets into partition inputs over the ratio in the flow's check, and
one in sign-off's (dn_in_data[47] of chan0, 247 against 200), where the
40 um channels have no rows for a diode.

Not yet done or not met
-----------------------

- The flow's slack is from nominal extraction. Sign-off's slow corner
  takes 1.12 times the capacitance and reads the partition's port paths
  against their budgets, which the flow does not.
- The partition's core insertion is 1.58 ns (slow) and the top's trunk
  brings the partitions' registers to 5.8 to 5.9 ns, against the plan's
  5.1 ns; the top's own registers arrive 0.35 ns after them at the slow
  corner.
- The partition's signals use TopMetal1, above the specification's top
  layer (Metal5). A trial on Metal2 to Metal5 alone, with the channel
  blockages in place, found 339 nets for 233 tracks across a window-bank
  pair's 36 um channel at global route: the channels need about 56 um.
