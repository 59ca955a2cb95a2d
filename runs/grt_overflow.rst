Global routing overflow at the window banks' channel
====================================================

The partition stacks its six SRAMs along the west edge. Window banks 0
and 1 (``u_engine.g_prev_bank[0]``, MX at y 296.92 um, and
``g_prev_bank[1]``, R0 at y 471.70 um) face each other across a 56 um
channel that runs 596 um from the die's west edge to its mouth at
x 607.44 um. Each has its 266 signal pins, all on Metal2, along the
channel's edge. The SRAMs block Metal1 to Metal4, so a net that leaves
the channel runs east on Metal3 or Metal5 through the mouth, or north or
south on Metal2 and Metal4 in the 10 um halo between the die edge and
the SRAMs.

In release 1.1 the first global route of the partition ended with an
overflow of 368, 29 edges had more wires than free tracks, and after
repair the incremental route left 51 such edges near (561.6, 460.8) um
for detailed routing to clear. These runs were made from release 1.1's
build of the partition, with the flow at commit a39fafb and then 87a65f8.

Where the overflow lies
-----------------------

The counts below come from a rerun of the first global route on each
clock tree database, which gave the stage's figures exactly. The maps
are in the last section.

=============================================  ===========  ===========
Overflow by area, first global route           Release 1.1  Registers
                                                            at pins
=============================================  ===========  ===========
Channel mouth (x 540 to 640 um)                193          31
West end and the halo beside banks 0 and 1     120          68
Rest of the channel                            20           0
Elsewhere                                      35           17
Total                                          368          116
=============================================  ===========  ===========

Cause
-----

The clock stage pulls the register behind each SRAM output to its pin.
By then placement had planned the reset and scan enable trees around the
registers' first places, and the scan chains had been stitched by those
places. Of the 96 read registers of banks 0 and 1, one stood in the
channel when the chains were stitched, and the pull moved them a median
of 490 um (up to 575 um). In the channel they kept their old
neighbours. Their 39 reset and 40 scan enable nets, 74 of which also
reached registers outside, came with them, and so did their scan inputs
from flops along the engine.

We counted the nets whose routing guides cross the mouth, and those
that run north or south in the halo beside the two banks. The read
data, the SRAM inputs and the clock have to cross in any case. The
reset, scan enable and scan nets of the read registers were 78 of the
267 nets at the mouth and 42 of the 94 in the halo.

The mouth has 133 tracks on each of Metal3 and Metal5. After the flow's
adjustments of 15% and 5% that leaves about 113 and 126, and the
router's own capacities on the mouth's column add up to 225 to 241,
less where the via stacks of the TopMetal1 strap at x 601.5 um meet the
rails. The halo carries about 11 tracks on Metal2 and 18 on Metal4,
where 47 nets pass beside bank 0 and 47 beside bank 1.

=======================================  ===========  ===========
Nets across the mouth (x 604.8 um)       Release 1.1  Registers
                                                      at pins
=======================================  ===========  ===========
Metal3 (about 113 tracks)                129          105
Metal5 (about 126 tracks)                138          129
Reset, scan enable and scan nets         78           7
=======================================  ===========  ===========

We ruled out the other suspects. The Metal5 straps of the SRAM grid
stay over the SRAMs, and the TopMetal1 straps cost the mouth a few
tracks, as they do every 28 um across the partition. The soft blockage
already keeps other logic out of the channel's rows, which hold the read
registers, the buffers of the SRAM inputs and 43 tie cells. The pin
edges themselves show only 21 scattered vertical edges, each one track
over.

Fix
---

Placement now puts each register behind an SRAM output at its pin and
holds it there during global placement (``flow/place.tcl``, block
SRAM READ REGISTERS), at both levels. The reset and scan enable trees and
the scan chains are then built around the pins. All 96 read registers
stand in the channel when the chains are stitched, and chain 0 runs
through them in one stretch. Only 2 reset and 2 scan enable nets of the
channel's registers reach outside it, and 7 such nets cross the mouth.
The clock stage finds the registers at their pins and removes 324
buffers and inverters between the SRAMs and the registers, where it
removed 422.

Results
-------

============================================  ====================  ====================
Partition                                     Release 1.1           Registers at pins
============================================  ====================  ====================
First global route, overflow                  368                   116
Metal2, Metal3, Metal4, Metal5                118, 150, 50, 50      74, 17, 17, 8
Edges with more wires than free tracks        29                    0
Tightest area (um)                            (561.6, 403.2) to     (576.0, 432.0) to
                                              (590.4, 432.0), 133%  (604.8, 460.8), 121%
After repair, edges beyond the free tracks    51                    0
Global route wire length (um)                 8,140,775             7,886,047
Worst setup slack at global route, slow (ns)  0.235                 0.358
Worst hold slack at global route, fast (ns)   0.105                 0.085
Cells after global route                      87,552                87,757
Detailed routing, first pass markers          6,183                 5,226
Detailed routing, markers at the end          0                     0
Worst setup slack after routing, slow (ns)    -0.288                -0.060
============================================  ====================  ====================

After repair the incremental route leaves 117 tracks over the adjusted
capacity on 90 edges, all of them within the free tracks. The fast
corner's hold slack at this stage is 20 ps lower but still 35 ps above
the margin that repair keeps (0.05 ns). Detailed routing took 43 s for
its passes, where it took 2 min 29 s. The scan shift simulation of the
stitched partition passes on both chains.

Of what remains, 68 lies at the channel's closed west end and in the
halo beside it, all vertical. The halo still takes 44 and 45 nets past
the two banks, now the read data of the westernmost registers and the
SRAM input nets whose other ends lie north or south of the pair. The
mouth keeps 31.

Top
---

The top has the same pattern. Its SRAMs stand in facing pairs along the
west edge of the top region, and the clock stage pulls 384 read
registers. In the channel of the first pair, 74 of them stood there only
after the pull, and 52 of their 53 reset and scan enable nets reached
registers outside. We ran the top from release 1.1's power grid through
global routing with the same change, with release 1.1's netlist and
partition views. A run of the unchanged flow from the same start gave
release 1.1's figures exactly.

==========================================  ===================  ===================
Top                                         Release 1.1          Registers at pins
==========================================  ===================  ===================
First global route, overflow                1,471                836
Metal2, Metal3, Metal4, Metal5, TopMetal1   809, 244, 202,       552, 51, 184,
                                            123, 93              34, 15
Channel mouths (x 700 to 830 um)            355                  84
West halo beside the SRAMs                  567                  257
Rest of the channels                        177                  86
South of the SRAM stack                     75                   107
Top region east of the SRAMs                297                  302
After repair, over adjusted capacity        1,702 on 1,371       1,412 on 1,118
                                            edges, within the    edges, within the
                                            free tracks          free tracks
Worst setup slack at global route, slow     -0.061 ns            +0.153 ns
Worst hold slack at global route, fast      0.064 ns             0.055 ns
Cells after global route                    38,522               38,276
==========================================  ===================  ===================

With the spares: channels and strips
------------------------------------

The fix above left 116 tracks over at the partition's first global route
and, at the top, about 1,400 over the adjusted capacity after repair.
The spare groups then went in (28 in the partition, 29 at the top), and
the rest was read from the maps of the first routes and the nets named
in them.

- Partition: 54 tracks remained at the mouth of window banks 0 and 1 and
  53 up the strip west of the SRAMs, whose nets were read data of the
  channel's closed west end (``u_cur.rdata``, ``u_back.rdata`` and the
  two banks' ``rdata`` low bits) going round the congested mouth. The
  window banks' channels grew from 56 to 80 um (``CHANNEL_UM``), which
  left 13 single tracks, and Metal2's adjustment went from 0.45 to 0.4.
- Top: 395 tracks in the gcell column next to the die edge, x 0 to
  7.2 um, beside the lowest SRAM of the stack (capacity 24, usage 31 in
  each), from ``u_read_buffer.r_data``, ``u_vector_store.u_sram_low.rdata``
  and the other channels' read data going south. The stack now stands
  60 um in (``TOP_SRAM_WEST_UM``) with the strip kept free of cells. At
  30 um the strip still took 369 over. Metal2 and Metal4 went from 0.45
  and 0.1 to 0.2 and none at the top; detailed routing takes under a
  minute either way, and ended with no marker.

We tried and dropped two more steps. A region adjustment of 0 over the
cell-free strips lowered the capacity instead of raising it (the command
only cuts capacity), and TopMetal1 at 0.7 over the SRAMs in place of 0.8
changed little and brings back the risk of faults around TopVia1.

.. image:: ../doc/grt_overflow_dei_chan.png
   :width: 600

.. image:: ../doc/grt_overflow_dei_top.png
   :width: 600

The two maps show release 1.1 (left) and release 1.3 (right) when
detailed routing starts, after repair, the partition pin diodes and
antenna repair, drawn by ``scripts/congestion_map.py`` from the stage's
congestion report. Red edges are horizontal, blue vertical, darker for
more tracks over.

====================================================  ===========  ===========
When detailed routing starts                          Release 1.1  Release 1.3
====================================================  ===========  ===========
Partition, edges with more wires than free tracks     51           0
Partition, tracks over the adjusted capacity          545          4
Top, edges with more wires than free tracks           0            0
Top, tracks over the adjusted capacity                1,702        74
====================================================  ===========  ===========

The 4 and 74 are single tracks on as many gcell edges, over SRAM edges
and over the SRAMs, where TopMetal1 keeps a fifth of its tracks. The
requirement of no overflow is met against the tracks, not against the
adjusted capacity, and the latter is listed as open.

Not checked
-----------

- The partition went through detailed routing once and stopped there.
  The ECO, the finish, the views and sign-off were not run, and neither
  was the equivalence check of the new netlist.
- The top was not routed in detail. Its release 1.3 netlist, with
  release 1.2's register patch, was not placed.
- The spare cells are not yet in the layouts. The held registers are
  released before the step after global placement that adds them.
- The fast corner's hold slack at global route fell by 20 ps in the
  partition and 9 ps at the top.
