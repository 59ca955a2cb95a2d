Release 1.4 sign-off runs
=========================

These are the sign-off runs of release 1.4 on this machine, on the
layouts that commit ``01c646c`` builds. The bench's tests and their
failures on release 1.3 are in ``runs/bench_release_1_4.rst``.

Layouts on the way
------------------

The corrections added about 0.05 mm2 of cells to the partition, and a
trial layout in release 1.3's outline gave 65.2% utilization against the
62% target. The utilization check's outline rule gave a core of about
1,801 x 1,675 um at 62%; the partition's core became 3,771 sites by 444
rows (1,810.08 x 1,678.32 um), for 61.7% routed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Fix that followed
   * - Partition, first signoff run in the new outline
     - electrical: ``up_out_data[233]`` drove 300.7 fF against 300;
       clocks: one leaf pin 159.9 ps against 150 at the typical corner
     - repair of capacitance to 95% of the limit in the ECO stage; the
       clock leaf did not recur in the next layout
   * - Top, flow figures (before the early strip release)
     - setup +0.114 ns, hold +0.287 ns; signoff slack +0.112 / +0.078
       ns on the layout before it
     - none
   * - Top, flat timing of the next layout
     - FAIL: hold -0.047 ns at the fast corner, ``u_write_path.aw_address``
       to ``axi_awaddr`` (50 endpoints), with the block's mean clock
       arrival 0.2 ns after the write path's registers
     - the top's repair holds the AXI outputs 0.2 ns past the top
       region's mean clock arrival (``OUTPUT_MARGIN_dei_top``)
   * - Both levels at ``c994525``
     - flat timing PASS, setup +0.143 ns, hold +0.086 ns; the partition's
       DEF equal, byte for byte, in two builds
     - none; these are the release's layouts

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record`` on the layouts of
       ``c994525``
     - SIGNOFF FAIL, 27 passed
     - every check passed but mutants: 25 of 30 in the all draw, one
       short of 26, and 18 of 20 in the control draw; setup +0.145 ns,
       hold +0.050 ns; IR 1.03 mV; 115.4 mW; coverage 99.3% and 97.7%;
       wrote release 1.4's figures to ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --record``
     - SIGNOFF FAIL, 28 passed
     - every check passed but levels, which takes the partition's
       verdict; setup +0.154 ns, hold +0.092 ns; IR 2.59 mV; 506.8 mW;
       mutants 29 of 30 and 17 of 20; coverage 99.0% and 97.5%
   * - ``make signoff`` in a clean clone of ``01c646c``, both levels
     - SIGNOFF OPEN (partition, 28 passed; open: mutants) and SIGNOFF
       OPEN (top, 29 passed; open: levels)
     - the same final DEFs as the runs above (SHA-256
       ``d3811789e4c3d5a1`` for the partition and ``7999ce73b0022cf8``
       for the top); record 20 of 20 at both levels; the partition's
       mutants 25 of 30 and 18 of 20, listed in ``signoff/pending``; the
       top's 29 of 30 and 17 of 20; bench 43 s and 45 s; excerpt in
       ``runs/release_1_4_make_signoff.txt``

``make signoff``, run once as one command in a clean clone of
``01c646c`` with an empty build folder, took 66 min and ended "release
sign-off: both sign-off runs and all 23 checks passed". Its make target
counts a SIGNOFF OPEN as no failure; neither level is signed off.
``make ci`` on a clean clone of ``0bbf58b``, whose only difference from
``01c646c`` is the text of one pending row, passed 44 of 44 checks in
22 min.

Project's own checks
--------------------

Each ran by its make target within that ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare report, partition
     - PASS: 28 groups, largest distance from a core flip-flop 290.8 um
   * - Spare report, top
     - PASS: 29 groups, largest distance 380.1 um; 27 flip-flops beyond
       300 um, 23 SRAM read registers at the channels' closed ends and 4
       vector-store registers 1.7 to 6.9 um beyond, each listed with its
       reason
   * - Utilization, routed partition
     - PASS, 61.7% (1,560,123 um2 in 2,529,694 um2)
   * - Floorplan with the chain rule, both levels; channels
     - PASS; die 8,748.96 x 1,746.36 um (5.01:1); five channels of 40.00
       um
   * - Clock reports
     - PASS; top core insertion 4.739 / 1.854 ns, skew 0.551 / 0.099 ns
       (slow / fast); lanes 0.793 / 0.337 ns, spread 0.006 / 0.002 ns;
       partition core 1.584 / 0.651 ns, skew 0.220 / 0.072 ns
   * - Flat timing, both modes and corners (``FLAT_TOP_STAGE=final``)
     - PASS, setup +0.143 ns, hold +0.086 ns
   * - Lane timing and table
     - PASS; lowest setup +0.200 ns (lane0, slow)
   * - Scan shift, every chain of both levels; chain trace
     - PASS; partition chains 12,628 and 849, top chains 14,989 (0 to
       3), 849 (4 to 7) and 92; the traced chains equal the stitch's
       lists
   * - Four-state run; slot at 200 cycles of read latency
     - PASS; 285 cycles (workload, W = 6) and 278 (full 1080i line,
       W = 120)
   * - Input wire of the partition
     - PASS, 0.007 pF
   * - Equivalence, both levels
     - PASS (synthesis and layout netlists; 56 and 58 spare flip-flops
       dropped from a copy as before)
   * - Area account
     - partition 1.561 mm2 of routed cells (spares 0.012 mm2), top region
       0.931 mm2 (spares 0.012 mm2)
   * - Hand-off views and their check
     - PASS

Not run or open
---------------

- The partition's mutant draw, 25 of 30, and with it the verdict of both
  levels (``signoff/pending``, ``runs/bench_release_1_4.rst``).
- Global routing ends with no edge short of free tracks, but with 9
  tracks on 7 edges (partition) and 12 on 12 (top) over the capacity
  that the layer adjustments leave (``signoff/pending``).
- The area targets of release 1.1 stay missed (``signoff/pending``).
- ``signoff run --release`` was not run on release 1.4.
- The slot with only vector-plane reads late was measured by hand on the
  RTL of ``01c646c`` (the integration notes, fabric assumptions): at
  W = 6, 248 to 277 cycles up to 190 cycles of their latency and 288 to
  310 at 200 (seeds 1 to 3); at W = 120, 263 to 266 up to 400.
