First flow on the trial netlist
===============================

The flow ran from synthesis to placement on both levels with a trial
netlist that has the real ports of ``dei_chan`` and ``dei_top``, the six
SRAMs of each level behind the project's wrappers, and filler logic (3,801
registers in the partition, 2,118 at the top). Its figures tell nothing of
the design's timing or size, only that every stage runs at full size and
148.5 MHz. The whole flow took 18 s on four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Placed cells
     - Utilization
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - dei_chan
     - 20,478
     - 26,491
     - 58.8%
     - -0.30 / -1.94
     - -0.69
   * - dei_top
     - 6,497
     - 12,202
     - 28.4%
     - -0.01 / -0.01
     - -0.22

Utilization is the floorplan check's figure (standard cells over the core
outside macros and halos). Slacks are at the slow corner with ideal clocks
and placement parasitics, so hold is not yet repaired. The worst setup
paths in both levels are SRAM reads (``u_twoback.rdata[16]`` in the
partition), which the early macro clocks of the clock tree stage are to
mend.

Causes and fixes
----------------

- Legalization moved cells up to 362 um and took the partition from -0.22
  ns after repair to -1.27 ns. Global placement had spread cells into the
  macro halos, whose rows had been cut. A hard blockage over each macro
  and its halo mended it. The trial netlist was made smaller at the same
  time (26,272 to 21,158 cells), so the two changes are not told apart:
  the final run ends at -0.30 ns with a largest move of 301 um.
- At the top, input buffers on the lane ports had no rows near their pins,
  which stand over the partitions, and landed up to 1,111 um away (lane 1
  at -1.69 ns). Such inputs now keep no buffer at the top (92 left out),
  since the partition buffers them at its own pins. The lanes then met.
- The floorplan check found no SRAM standing inside the core with its halo
  free all round: the macros stood one halo from the die edge, and the
  halo reached past the core. They now stand one halo from the core edge,
  and four of six pass.

Not yet done or checked
-----------------------

- No clock tree, routing, hold repair or scan stitching.
- The SRAM inputs ``A_DIN`` and ``A_ADDR`` of ``u_current`` and ``u_twoback``
  miss their 0.6 ns slew limit by up to 0.61 ns, and the SRAM outputs show
  a capacitance limit of 0.00 pF in the kit's views
  (``reports/place_electrical.txt``).
- Only the slow corner was loaded.
