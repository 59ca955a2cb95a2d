Metal5 partition, sign-off extraction and the top's port fixes
===============================================================

The first full sign-off left the partition with signals on TopMetal1,
above the specification's top signal layer (Metal5), setup misses inside
and at the up-chain outputs, and SRAM pins over their load limits. At
the top it left shift-mode hold misses at the lane data, unbuffered lane
ports and antenna faults at partition pins. These runs were made on this
machine from the commits named below; the figures are the flow's own
reports and ``signoff run --only`` on the layouts they name.

Partition on Metal5
-------------------

With ``ROUTE_MAX_LAYER`` at Metal5, global routing of the old floorplan
found 339 nets for 233 tracks across a window-bank pair's 36 um channel.
The two window-bank channels are now 56 um and the partition 41.58 um
taller (2,846.4 x 1,202.04 um). Global routing left 6 edges over
capacity at the mouth of the south pair, which the detailed router
absorbed with no marker. The wider channels also left the SRAM read
registers rows beside their pins, and the SRAM output loads fell from up
to 269 fF to 15 fF.

The flow had extracted nominal wires at every corner, while sign-off
scales the wire capacitance by 1.12 at the slow corner and 0.88 at the
fast one, so the flow read the partition 0.27 to 0.63 ns better than
sign-off did. Routing, the ECO and the finish now write each corner's
parasitics with sign-off's factor.

The chain's port budgets gave each side of a hop 2.0 ns inside the
partition and 2.7 ns to the 40 um channel. A hop crosses the whole
partition, 2.85 mm, from one partition's output registers to the next
one's, so the 4.0 ns inside were short and the channel's share far too
large. Each side now keeps 3.0 ns, and the channel, the skew between
partitions and the uncertainty share 0.73 ns. The top times the real
hops through the partition's views.

=====================================  ==========  ==========  ===========
Partition, slow corner                 TopMetal1   Metal5      Metal5,
                                       (63bfb6a)   (trial)     3.0 ns sides
=====================================  ==========  ==========  ===========
flow finish WNS (ns)                   -0.239      -0.184      +0.037
sign-off setup inside (ns)             -0.512      -0.298      met
sign-off output setup (ns)             -0.870      -0.649      met
sign-off electrical                    fail        pass        pass
signal nets on TopMetal1               792         0           0
router markers                         0           0           0
=====================================  ==========  ==========  ===========

The trial column reads nominal wires in the flow. The last column reads
sign-off's factors, so its flow figure is the stricter one.

A trial that placed every chain port's register and buffer beside its
pin, with 1.2 ns for the outputs and 4.8 ns for the inputs, was not
taken. The far edges' clocks arrived up to 0.49 ns off the mean, the
long input wires were repaired with small buffers, and the flow's slow
corner stood at -0.63 ns, then -0.80 ns with a 400 um wire limit.

Top
---

- Shift-mode hold: only the partitions hold lane registers, so the
  limits' budget from the mean arrival counts from the partitions' clock
  pins and leaves out their trees (-0.82 ns at 83 lane data endpoints).
  Timing the lane data from the lane clock pin instead passed, but broke
  the limits' shift-mode window of 0 to 10 ns against the mean arrival,
  which sign-off's sdc check holds. Two delay cells now follow each lane
  data port's buffer, kept from repair.
- A chain that starts at the top's registers missed shift-mode hold by
  0.29 ns at its first register, which clocks after the mean arrival.
  A delay cell stands behind each such scan input's port buffer, kept
  from repair, which sees no shift mode and had sized the first one down
  to a buffer (-0.16 ns left).
- The 84 lane data and reset ports had no buffer, because the partitions
  reached the die's north edge. A 20 um north band now holds them. Left
  to the placer, one buffer landed 2.3 mm from its pin in the south band
  and the lane data missed setup by 0.24 ns, so each such buffer is held
  by its pin during global placement.
- Three chain inputs of u_chan0, driven from the chain head across the
  blocked channel, broke the antenna rule (up to 353 against 200). Their
  diodes now stand by the driver where no row lies by the pin, and go in
  after repair, whose buffers had parted two diodes from their pins.
- Improving the placement after the clock tree drew SRAM read registers
  and clock taps up to 360 um from their pins (82.8 fF on an output,
  0.65 ns on a clock pin). They are held while it runs.
