Release 1.2 ECO runs
====================

The ECO of release 1.2 (plan, Release 1.2: the aborted-field interrupt as
an ECO) runs as ``make eco-dei_top`` on release 1.1's final top database
(DEF SHA-256 ``41dab23aaaa599ce``), with the partition of release 1.1
unchanged. Each trial below ran the whole stage, from the cones to fill
and GDS, in under a minute on 8 threads, because the router only
routes the nets that changed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Added / removed
     - Rerouted nets
     - Result
   * - First, read decode on address bits [5:2] of 0010 taken as bit 2
       clear and bit 3 clear
     - 128 / 40
     - 225
     - the netlist check against the patched netlist failed on
       ``core_rdata[15:12]`` and on the base registers' data
   * - Second, RTL reading the new bits beside the read multiplexer
     - 133 / 40
     - 230
     - failed on ``core_rdata[15:12]`` alone: word 2 is address bit 3 set
       and bit 2 clear, not both clear
   * - Third, decode mended
     - 135 / 40
     - 231 (343 by the sign-off's count)
     - equivalent; frozen, macros, grid, routing and slack passed once
       the new flip-flops and swept gates were listed
   * - Fourth, cone gates that the database already forms taken over
     - 91 / 37
     - 177 (298)
     - equivalent; frozen, macros, grid, routing and slack passed

The first two trials are the equivalence check seen failing on a wrong
patch. In the first, the RTL patch put the new bits into the read
multiplexer, whose byte merge of partial writes also feeds the base
registers, so their next state differed from the ECO's, which leaves
them alone. The RTL now reads the new bits beside the multiplexer, as the
ECO does, which changes nothing at a port. The decode itself had bit 3
of the address wrong.

The third trial copied the core reset's scan bypass (a multiplexer of the
reset pin, the synchronized reset and the scan mode pin) into the
register unit. Its inputs came from the pins near x = 1,100 to 4,100 um,
so repair added two slew buffers on 3 mm of new wire and the router a
diode. The stage now takes over a cone gate that the database already
forms from the same nets (buffers counted as wire), which found 38 of
the 103 gates, that multiplexer among them.

Run of record
-------------

``make eco-dei_top`` with the stage of ``1f30962``:

.. code-block:: text

   functional eco: 8 new flip-flops
   functional eco: 65 cone gates, 38 found in the database, 17 endpoints moved
   functional eco: 37 gates of the old cones removed
   functional eco: 15 gates in the read path
   functional eco: RESET_B of the new flip-flops on eco_distribution_reset, driven from distribution_net_5481 (5 sinks), 35.1 um away
   functional eco: SCE of the new flip-flops on eco_distribution_scan_enable, driven from distribution_net_5337 (8 sinks), 53.3 um away
   functional eco: 8 flip-flops stitched between u_regs.irq_status\[3\]$_DFF_PP0_ and u_regs.irq_status\[2\]$_DFF_PP0_
   functional eco round 0: 0 markers, 0 nets over the antenna rules
   figures: functional_eco added 91 removed 37 resized 0 moved 0 nets_rerouted 177 drc 0 antennas 0

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - Scan flip-flops of IRQ_STATUS and IRQ_ENABLE bits [15:12]
     - 8
   * - Copied cone gates
     - 65
   * - Read path, by hand
     - 15
   * - Reset and scan enable buffers
     - 2
   * - Repair buffer (the core reset's net to the register unit)
     - 1
   * - In all (sign-off's cells_added, goal at most 150)
     - 91

No cell of the start moved or changed size (cells_moved 0,
cells_resized 0). The 37 removed cells are gates of the old report,
interrupt and level cones and one fanout buffer of them (goal at most
50). The new flip-flops sit on the ungated leaves 243 (four), 252 (two),
251 and 240 (one each) of IRQ_STATUS's present bits, each at 8 sinks or
fewer.

New paths
---------

``make eco-paths``: every path through an added cell, on the ECO's
extracted wires.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (endpoints)
     - Hold worst (endpoints)
   * - func, slow
     - +0.948 ns (62), ``request_addr[3]`` to ``core_rdata[13]``
     - +0.621 ns (46), scan link into ``irq_status[14]``
   * - func, fast
     - +4.578 ns
     - +0.210 ns, the same link
   * - shift, slow
     - +30.700 ns (66), reset pin to ``irq_status[12]``
     - +0.621 ns (38)
   * - shift, fast
     - +36.490 ns
     - +0.210 ns

The whole top's worst slack is that of release 1.1 in both modes
(sign-off's slack check: setup +0.144 ns, hold +0.085 ns).

Area of the register unit
-------------------------

``make eco-area-account`` (cells attributed to units by connection):

.. list-table::
   :header-rows: 1

   * - Netlist
     - u_regs cells
     - u_regs flip-flops
     - u_regs area
     - Top region, standard cells
   * - Release 1.1 final
     - 5,426
     - 1,962
     - 157,757.5 um2
     - 901,486.5 um2
   * - Release 1.2 final
     - 5,478
     - 1,970
     - 158,644.4 um2
     - 902,395.2 um2
