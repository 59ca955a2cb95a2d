Outline redrawn as a 5:1 strip, core clock pin at mid-strip
===========================================================

The first full pass made the die a 13,386.6 x 1,266.3 um strip (10.6:1)
with the core clock's insertion at 6.80 ns, against a strip of about 5:1
and 5.1 ns. These runs redraw the outline at the same areas, move the
core clock pin to the middle of the south edge and close both levels
again. They were made on this machine; the partition's layout is the one
built by the flow of ``cdc7b20`` and rebuilt unchanged (same stage keys
from the clock tree on) by that of ``f4de925``, and the top's is built by
``b227a6a`` (the top's ECO fixes of ``6d8e012`` and ``2e6c46d`` included). Figures are the flow's reports, the project's own checks and
``signoff run`` as named.

Partition
---------

The partition's core is now 3,952 sites by 459 rows (1,898.88 x
1,738.80 um). The SRAM stacks keep their order and channels along the
west edge, and the chain band between them widens from 290 to 831 um, so
the logic gains rows in the middle of the partition. The first layout
left 49 SRAM read registers up to 775 um from their pins (-0.67 ns), since
placement had put an inverter pair between pin and register and the
clock stage pulled registers only through buffers. The clock stage now
takes buffers and inverter pairs out of those paths, and all 320 read
registers stand at their pins.

==========================================  ===================  ===================
Partition                                   before (e9cf3d9)     after
==========================================  ===================  ===================
outline (um)                                2,846.4 x 1,202.04   1,898.88 x 1,738.80
die area (mm2), goal at most 3.35           3.42                 3.30
utilization (routed, make utilization)      59.7%                61.9%
flow finish setup / hold, slow (ns)         +0.079 / +0.109      +0.110 / +0.302
flow finish hold, fast (ns)                 +0.109               +0.104
core insertion / skew, slow (ns)            1.965 / 0.297        1.835 / 0.415
sign-off, whole run                         PASS                 PASS
sign-off setup / hold (ns)                  +0.059 / +0.096      +0.186 / +0.038
power (mW)                                  117.5                115.5
==========================================  ===================  ===================

The whole ``signoff run signoff/dei_chan.toml --record`` on this layout
ended::

  SIGNOFF PASS dei_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top region holds the six SRAMs along its west edge from the north
down, the AXI datapath in the corner below them and the chain head in the
column east of them. At 1,250 um, the revised plan's width, global routing
overflowed by 719 tracks at the SRAMs' east edge and the chain head, and
detailed routing left 105 faults around TopVia1 over the vector store's
SRAMs, where only TopMetal1 runs north to south between the straps. The
region is now 1,400 um wide, and global routing keeps a fifth of
TopMetal1's capacity over the top's SRAMs. Routing then ends with no
marker.

The core clock pin stands on the south edge at x = 4.8 mm. The trunk runs
east to chan2 and chan3 and west to chan1, chan0 and a root buffer in the
top region that feeds the top's own tree. Two faults showed in the first
layouts. The tree builder had split the region root in two and fed the
copy from a tree of its own along the south edge, 0.8 ns ahead of the
trunk (skew 1.254 ns). A coarse delay cell at chan0's branch overshot the
target by 0.33 ns, and the other partitions were not raised to it (skew
0.804 ns). Every copy of the root now hangs on the trunk, an overshooting
delay cell is taken out again and the target rises to the latest
partition. At the ECO, one SRAM's clock tap was 0.805 ns ahead of its read
registers after routing (window 0.45 to 0.75 ns); the ECO stage now sizes
such a tap again and adds a second stage where needed (0.677 ns).

==========================================  ===================  ===================
Top                                         before (6dd0adf)     after
==========================================  ===================  ===================
die (um)                                    13,386.6 x 1,266.3   9,196.32 x 1,803.06
aspect ratio                                10.6:1               5.10:1
die area (mm2), goal at most 16.7           16.95                16.58
widest channel (um)                         40.00                40.00
flow finish setup, slow (ns)                +0.279               +0.112
flow finish hold, fast (ns)                 +0.106               +0.108
core insertion, slow / fast (ns)            6.801 / 2.811        4.045 / 1.713
core skew, slow / fast (ns)                 0.457 / 0.244        0.629 / 0.329
lane insertion, slow / fast (ns)            1.320 / 0.538        0.944 / 0.394
lane spread, slow / fast (ns)               0.005 / 0.002        0.004 / 0.002
==========================================  ===================  ===================

The core figures count every core flip-flop of the block, the partitions'
by their views (``make clock-report-dei_top``); the lane figures are the
capture registers of each lane. The floorplan check (``make
check-floorplan``) passes at both levels: outline 5.10:1, five channels of
40.00 um, partition utilization 61.9% on the routed design.

Antennas and SRAM loads at the top
----------------------------------

The top's first release run (on ``ac0a2b3``) failed on two chain nets
over the antenna rule at partition inputs (ratios 845 and 311) and one
SRAM output over its load limit (67 fF against 64). Every partition input
of those nets carries about 380 fF, so placement drives it from a buffer,
and the only rows near a channel are in the north band. The buffer's
Metal4 leg down the channel breaks the rule, since the flow cannot see the
partition's gate area. The diode search had counted the north band's soft
blockage as blocked and left those drivers without diodes; it now places
them there. The SRAM output's read register stood 320 um from its pin,
east of the SRAM stack; the ECO now lets repair buffer any read net whose
register stands beyond 150 um. After both changes the electrical check
passes, while two chain nets stay over the antenna rule (ratios 848 and
855), because the router joins the new diodes above the Metal4 leg. They
stood in ``signoff/pending`` until ``fbf3580`` gave the partition's
abstract its input pins' gate areas at the pins' own layer, after which
the top's routing repaired them (``runs/release.rst``).

Not run here
------------

The top's whole sign-off run is recorded separately, in
``runs/release.rst``.
