Release 1.7 sign-off runs
=========================

These are the layouts and sign-off runs of release 1.7 on this machine.
The bench's tests and their failures on release 1.6 are in
``runs/bench_release_1_7.rst``.

Layouts on the way
------------------

Each row is a layout of both levels from the RTL and flow of the commit
named, with the check that found what the next one fixed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Fix that followed
   * - ``64102c2`` (two-strip fetch, write buffer, block pace always on;
       partition core 3,974 sites by 468 rows, top region 2,100 um)
     - partition 62.6% routed, flow +0.106 / +0.114 ns; top flow -0.319
       ns at ``axi_wdata[224]``, with the AXI pins spread over the whole
       region
     - the south pins keep the west 1,300 um (``ea44df0``)
   * - ``ea44df0``
     - top flow +0.001 / +0.103 ns
     - the block pace changed twice before the RTL settled (``f60beba``,
       ``500f110``)
   * - ``500f110`` (final RTL)
     - partition 62.8%, flow +0.124 / +0.109 ns; top flow -0.031 ns; the
       partition's spare report found 256 flip-flops up to 306 um from a
       group, the top's 300; flat timing in shift mode found
       ``scan_out[2]`` 0.036 ns short of hold
     - a spare grid of seven by six in a partition four rows taller, a
       new spare row at the top and the write buffer's read registers
       listed, and the scan outputs' hold margin (``b0cd9ca``); a second
       ECO round at the top (``c6f778d``)
   * - ``c6f778d``
     - partition 62.1%, spare reach 283.0 um, flow +0.092 / +0.104 ns,
       sign-off PASS (below); top flow +0.063 / +0.096 ns, flat timing
       +0.092 / +0.096 ns; the top's sign-off failed slack (-0.266 ns at
       ``u_write_buffer.read_bank[1]`` to the skid store) and electrical
       (three vector-store SRAM read nets at up to 102.5 fF against 64)
     - the top's extraction takes the cut layers' resistance from the
       kit's LEF, and the vector store's channel loses its spare groups
       (``43f7991``)
   * - ``43f7991`` (the head's layouts; partition final DEF SHA-256
       ``77f5b294d08f3e21`` as before, top ``b618ed10f2f15785``)
     - top flow -0.670 / +0.060 ns on the kit's via resistance; sign-off
       ``--only slack,electrical``: slack passed (+0.026 / +0.066 ns),
       electrical failed (eight SRAM read pins up to 88.9 fF against 64,
       three SRAM clock pins at a slew up to 0.83 ns against 0.60); flat
       timing -0.529 ns at ``axi_wdata[29]``, 85 AXI W endpoints short;
       core insertion 5.309 ns against 5.1; spare reports passed
     - the clock tree stage removes the top's soft blockages, which
       legalization had taken as keep-outs, moving every cell out of the
       SRAM channels (``27611e7``)
   * - ``43f7991`` with one ECO round at the top (by hand, not kept)
     - top flow -0.611 / -0.022 ns; sign-off ``--only slack,electrical``
       failed both: -0.048 ns at ``axi_awready`` to
       ``u_write_path.all_issued[23]``, hold -0.021 ns at the vector
       store's SRAM input, and the same eight SRAM read pins
     - none
   * - ``27611e7`` (the head's layouts; partition final DEF SHA-256
       ``77f5b294d08f3e21`` as before, top ``dac4daeb5c098020``)
     - top flow +0.080 / +0.105 ns; SRAM read pins at most about 10 fF;
       flat timing +0.092 / +0.020 ns; core insertion 4.545 ns, skew
       0.435 ns; the project's checks of the top's layout passed (clock
       reports, lane timing, floorplan, channels, spare report, chain
       trace, area account, scan shift, equivalence); sign-off runs
       below
     - none

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record`` on the partition of
       ``c6f778d`` (final DEF SHA-256 ``77f5b294d08f3e21``)
     - SIGNOFF PASS, 29 passed
     - setup +0.167 ns, hold +0.045 ns; IR 0.97 mV; 134 mW; coverage
       99.2% and 97.8%; mutants 29 of 30 (survivor 21) and 19 of 20
       (survivor 104); bench 41.3 s; wrote the partition's figures to
       ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --record`` on the top of
       ``c6f778d``
     - SIGNOFF FAIL
     - slack and electrical, as above; stopped before its end and not
       recorded
   * - ``signoff run signoff/dei_top.toml --only slack,electrical`` on the
       top of ``43f7991``
     - SIGNOFF FAIL
     - slack passed, electrical failed, as above
   * - ``signoff run signoff/dei_top.toml --only slack,electrical,clocks``
       on the top of ``27611e7``
     - SIGNOFF PARTIAL, 3 passed
     - setup +0.172 ns, hold +0.081 ns
   * - ``signoff run signoff/dei_top.toml --record`` on the top of
       ``27611e7`` (final DEF SHA-256 ``dac4daeb5c098020``), beside a CI
       run
     - SIGNOFF FAIL, 27 passed
     - setup +0.172 ns, hold +0.081 ns; electrical 19 of 19, clocks 16 of
       16; IR 0.92 mV; mutants 28 of 30 (survivors 7 and 8) and 15 of 20
       (survivors 91, 95, 96, 99 and 109); bench 61.5 s with CI beside
       it. The DRC run was ended by the out-of-memory killer (two KLayout
       runs of 15 and 18 GB beside CI); LVS and levels found no run of
       the partition's own under ``build/signoff``. Wrote the top's
       figures to ``runs/signoff.csv``, its power without the
       partitions' (83.0 mW)
   * - ``signoff run signoff/dei_chan.toml`` on the partition of
       ``27611e7`` (the same layout as above)
     - SIGNOFF PASS, 30 passed
     - the partition's own run for the top's levels check
   * - ``signoff run signoff/dei_top.toml --only levels,power --record``
       on the top of ``27611e7``
     - SIGNOFF PARTIAL, 2 passed
     - 619.0 mW for the block, the partitions' included; wrote the
       power figure to ``runs/signoff.csv``

``make signoff`` on a clean checkout of ``48d2132`` (a new clone, empty
build folder) built both levels to the final DEFs above, gave SIGNOFF
PASS for ``dei_chan`` (30 passed) and ``dei_top`` (31 passed; its
record check compared the figures of ``runs/signoff.csv``), and passed
all 26 of the project's checks, in 107 minutes. Not run on the
head: ``signoff run --release``. The
partition's record run read the bench of ``5c0d070`` for its bench and
mutants checks partly while that bench was committed.

The check lines and verdicts of that ``make signoff`` run, as it printed
them (an excerpt of its log):

::

   == signoff run signoff/dei_chan.toml
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   19 of 19 items passed, 333 s
   PASS  corners      12 of 12 items passed, 338 s
   PASS  slack        39 of 39 items passed, 338 s
   PASS  macros       15 of 15 items passed, 789 s
   PASS  constrained  19 of 19 items passed, 818 s
   PASS  clocks       16 of 16 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 818 s
   PASS  sdc          21 of 21 items passed, 819 s
   PASS  routing      6 of 6 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  lvs          12 of 12 items passed, 1310 s
   PASS  power        4 of 4 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 1596 s
   PASS  rtl          7 of 7 items passed, 1709 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff run signoff/dei_top.toml
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        20 of 20 items passed, 76 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  placement    3 of 3 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        45 of 45 items passed, 217 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  rtl          6 of 6 items passed, 285 s
   PASS  power        8 of 8 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 451 s
   PASS  constrained  19 of 19 items passed, 451 s
   PASS  exceptions   3 of 3 items passed, 452 s
   PASS  sdc          25 of 25 items passed, 454 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  macros       15 of 15 items passed, 690 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  lvs          12 of 12 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top: 31 passed; not applicable: frozen, rebuilt, faults
   release sign-off: both sign-off runs and all 26 checks passed

Memory of make signoff
----------------------

``python3 scripts/memwatch.py --log LOG -- make signoff`` on a clean
checkout of ``92803e2`` (a new clone, empty build folder), with the
default ``SIGNOFF_JOBS=8``, on a machine of 15 cores and 48 GB. It built
both levels to the same final DEFs as above (``77f5b294d08f3e21`` and
``dac4daeb5c098020``) and gave SIGNOFF PASS for ``dei_chan`` (30 passed)
and ``dei_top`` (31 passed), and passed all 26 of the project's checks,
in 117 minutes. The script sums the resident sets of the
run's processes every 5 seconds: shared pages count once for each
process, which overstates, and a peak shorter than the interval can be
missed. A CI run shared the machine from the 74th minute, after the top's
DRC; the tree's figures leave it out, the machine's include it.

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Minutes
     - Peak of its processes
     - Largest processes
   * - both levels to GDS, views
     - 0 to 15
     - 2.9 GB
     - the router, under 3 GB
   * - sign-off run of ``dei_chan``
     - 15 to 49
     - 23.8 GB (the machine 24.2 GB)
     - the sign-off process 10.7 GB, runs of its routing check up to
       6.9 GB each, several at once, DRC 5.2 GB
   * - sign-off run of ``dei_top``
     - 49 to 83
     - 19.7 GB
     - the sign-off process 9.1 GB, an equivalence proof 5.4 GB, runs of
       its routing check up to 5.2 GB, DRC 4.0 GB

The project's own checks that follow peaked at 2.0 GB (flat timing).
