Release 1.2 sign-off runs
=========================

These are the sign-off runs of release 1.2 on this machine: release 1.1's
partition (final DEF SHA-256 ``4fba284ec82c1d59``) and the ECO's top
built by ``make eco-dei_top`` on release 1.1's final top (``41dab23aaaa599ce``),
whose final DEF has SHA-256 ``9a74bb3f0701866a`` with 4 and with 8
threads alike. The ECO's own runs are in ``runs/eco_release_1_2.rst`` and
the bench's in ``runs/bench_release_1_2.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_top_eco.toml --record --only
       bench,size,placement,exceptions,slack,power,routing,constrained,frozen``
     - SIGNOFF PARTIAL, 9 passed
     - wrote the ECO top's 18 figures to ``runs/signoff.csv``: block slot
       250, setup +0.144 ns, hold +0.085 ns, 467.8 mW with each partition
       at the 106.8 mW of its release 1.1 run
   * - ``signoff run signoff/dei_chan.toml --release``, with the bench
       that now holds the two tests that waited for it
     - SIGNOFF PASS, 30 passed
     - excerpt in ``runs/release_1_2_dei_chan.txt``: the figures of
       release 1.1 again (record 20 of 20), mutants 27 of 30 and 17 of 20
       (21, the lane enable stuck at 1, is now caught), coverage 99.0%
       and 97.7%, drc, lvs, IR 0.731 mV
   * - ``signoff run signoff/dei_top_eco.toml --release``
     - SIGNOFF PASS, 32 passed
     - excerpt in ``runs/release_1_2_dei_top_eco.txt``: frozen 7 of 7
       (91 added, 37 removed, none resized or moved, 298 nets rerouted;
       goals 8 of 8), equiv and rtl against the patched netlist and RTL,
       bench and gate-level runs of the patched bench on both netlists,
       coverage 98.7% and 97.5%, mutants 29 of 30 and 18 of 20, drc 0
       violations, lvs, antenna, IR 0.842 mV, 467.8 mW, record 20 of 20

   * - ``signoff run signoff/dei_top.toml --only gatesim``, release
       1.1's top with the bench that now holds the two waiting tests
     - SIGNOFF PARTIAL, 1 passed
     - 24 of 24 gate-level runs on release 1.1's synthesized and final
       netlists

The release run of the top noted 50 s for the bench's twelve runs (43 s
in the record run), over the 40 s that keeps gate-level runs and mutants
quick, because ``make signoff`` in a clean clone ran beside it.

Surviving mutants
-----------------

The ECO top's draw leaves 28 and 91 of release 1.1 and 95 (release 1.0's
96), with the reasons of ``runs/release_1_1.rst``. The top's 14 of
release 1.1 (bit 11 of the longest block slot) is caught by the stalls
run's 3,000-cycle stall. The one mutant drawn in the changed logic, 105
(``irq_level`` stuck at 0), is caught: the overflow run hangs. The
partition's draw leaves 5, 15, 18, 106, 107 and 108, whose reasons are in
``runs/mutants_dei_chan.rst``; its 21 is now caught by the enable in the
last blanking line.

``make signoff`` from a clean checkout
--------------------------------------

We ran ``make signoff`` once as one command, in a fresh clone of
``8434a41`` with an empty build folder, on this machine. It ended with
status 0 after 4,194 s (1 h 09 min 54 s) of wall clock, with our CI run
of a later commit beside it for its last 50 minutes. It rebuilt release
1.1's final DEFs byte for byte (``4fba284ec82c1d59`` and
``41dab23aaaa599ce``) and the ECO's (``9a74bb3f0701866a``), and its
figures equal those recorded above and in ``runs/signoff.csv``. The
excerpt of its log is in ``runs/release_1_2_make_signoff.txt``.

==========================================  ==========================================================
Step                                        Result
==========================================  ==========================================================
``make eco-dei_top eco-equivalence``        91 added, 37 removed, 177 nets with changed pins; rtl and netlist checks equivalent
``signoff run signoff/dei_chan.toml``       SIGNOFF PASS, 30 passed; record 20 of 20
``signoff run signoff/dei_top_eco.toml``    SIGNOFF PASS, 32 passed; frozen, goals and record 20 of 20
partition checks                            clock report (2.060 / 0.904 ns, skew 0.500 / 0.266 ns), utilization 62.2%, lane timing, scan shift of 2 chains, input wire 0.0068 pF, floorplan
``make eco-checks``                         all 10 passed: chains traced (9, 9,375 scan flip-flops) equal to the ECO's planned list; scan shift of 9 chains, and chain 1 alone failing with the link into ``irq_enable[12]`` broken; floorplan and chain rule; channels; clock report (3.851 / 1.657 ns, skew 0.624 / 0.333 ns; lanes 0.775 / 0.337 ns); flat timing func +0.094 ns setup (slow), +0.099 ns hold (fast), shift +0.099 ns hold; lane table as release 1.1's; four-state; slot 249 cycles at 200 cycles of read latency
``make eco-paths eco-area-account``         new paths +0.948 ns setup, +0.210 ns hold; u_regs 158,644.4 um2
``make eco-check-views``                    0 failures on the views of release 1.2
==========================================  ==========================================================

CI on a clean clone of ``6edc474`` (``.ci/run`` with an empty home,
partly beside the run above) passed 50 of 50 checks in 62 min: the
release 1.1 checks as before, with the bench and mutants of both levels
on the changed bench (dei_chan 27 of 30 and 17 of 20, release 1.1's
dei_top 29 of 30 and 18 of 20, its 14 now caught), and release 1.2's
patched bench and mutants (29 of 30 and 18 of 20), the ECO through
routing, its equivalence, chain trace and the trace's fault run,
floorplan check, scan shift with a broken new link, view check and the
routed frozen, macros, grid, routing and slack checks.
