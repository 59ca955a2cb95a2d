Release 1.6 sign-off runs
=========================

These are the sign-off runs of release 1.6 on this machine, on the
layouts that commit ``ae7b5ec`` builds. The bench's tests and their
failures on release 1.5 are in ``runs/bench_release_1_6.rst``.

Layouts on the way
------------------

The outline and the floorplan stay as release 1.5's. Each row is a
layout of both levels from the RTL and flow of the commit named, with
the check that found what the next one fixed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Fix that followed
   * - ``a5e408b`` (16-beat input FIFO, two previous strips in flight)
     - partition flow +0.102 / +0.114 ns, top +0.103 / +0.111 ns; the
       slot at the full line with reads 200 cycles late met (at most
       281); the partition's routed cells 1.779 mm2, utilization 70.3%
       routed against 61 to 63% (floorplan check) and 68.8% at placement
       against 68%
     - release 1.5's fetch again (``a52994e``); the full line's slot
       stays open
   * - ``a52994e``
     - partition flow +0.109 / +0.104 ns, utilization 62.1%; top flow
       -0.304 ns after two ECO rounds, the second of which repaired 4,535
       nets; flat timing -0.137 ns at ``axi_wdata[12]``, while sign-off's
       slack check read +0.083 ns; the top's spare report listed seven
       registers beyond the reach
     - one ECO round at the top (``ae7b5ec``), and the seven registers
       listed (``e1d571d``)
   * - ``ae7b5ec``
     - the release's layouts: partition as before (final DEF SHA-256
       ``02f650256a13dac0``), top flow -0.177 ns by the flow's reading of
       the AXI W outputs, flat timing +0.002 / +0.101 ns, sign-off slack
       and electrical passed (final DEF ``619cfab0e63ad1e3``)
     - none

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record`` on the layouts of
       ``ae7b5ec``
     - SIGNOFF PASS, 29 passed
     - setup +0.164 ns, hold +0.071 ns; IR 0.738 mV; 117.1 mW; coverage
       99.1% and 97.3%; mutants 28 of 30 (survivors 21 and 24) and 19 of
       20 (survivor 103); bench 47.2 s; wrote the partition's figures to
       ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --record``
     - SIGNOFF PASS, 30 passed
     - setup +0.066 ns, hold +0.079 ns; IR 0.717 mV; 517.6 mW; coverage
       98.9% and 97.4%; mutants 28 of 30 (survivors 7 and 8) and 15 of
       20 (survivors 91, 95, 96, 100 and 106); bench 48.7 s
   * - ``make signoff`` in a clean clone of ``913077c``, both levels
     - SIGNOFF PASS (partition, 30 passed) and SIGNOFF PASS (top, 31
       passed)
     - the same final DEFs as the runs above (SHA-256 ``02f650256a13dac0``
       for the partition and ``619cfab0e63ad1e3`` for the top); lock and
       record passed at both levels; all 24 of the project's own checks
       passed, with flat timing setup +0.002 ns and hold +0.101 ns, the
       slot at 200 cycles 256 (W = 6) and 289 (the bench's full line) and
       the 35 slot cases; excerpt in ``runs/release_1_6_make_signoff.txt``

``make signoff``, run once as one command in a clean clone of
``913077c`` with an empty build folder, took 75 min and ended "release
sign-off: both sign-off runs and all 24 checks passed". ``make ci`` on
another clean clone of ``913077c`` passed 46 of 46 checks in 30 min.
Not run on release 1.6: ``signoff run --release``. ``make
slot-late-full`` and ``make slot-stalls`` fail, as the bench's record
gives.
