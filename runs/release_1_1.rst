Release 1.1 sign-off runs
=========================

These are the sign-off runs of release 1.1, made on this machine on the
layouts that ``ea39c87`` builds (and ``59175e1``, which changes only the
constraints' comments, byte for byte the same, as a rebuild from an empty
build folder showed): final DEFs with SHA-256
``4fba284ec82c1d59`` (``dei_chan``) and ``41dab23aaaa599ce``
(``dei_top``). The area recovery that led to them is recorded in
``runs/area_recovery.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record --only
       bench,size,placement,exceptions,slack,power,routing,constrained``
     - SIGNOFF PARTIAL, 8 passed
     - wrote the partition's 18 figures to ``runs/signoff.csv``: setup
       +0.186 ns, hold +0.033 ns, 106.8 mW, 75,834 synthesized cells,
       cell area 1.483 mm2 in a die of 2.904 mm2
   * - ``signoff run signoff/dei_top.toml --record --only
       bench,size,placement,exceptions,slack,power,routing,constrained``
     - SIGNOFF PARTIAL, 8 passed
     - wrote the top's figures; its power, 40.5 mW, left the partitions
       out, because no whole run of the partition stood in its default
       folder yet, so it was recorded again below
   * - ``signoff run signoff/dei_chan.toml --release``
     - SIGNOFF PASS, 30 passed
     - excerpt in ``runs/release_1_1_dei_chan.txt``: drc 0 violations,
       lvs, antenna, IR drop 0.731 mV (2% allowed, 24 mV), mutants 26 of
       30 and 17 of 20, coverage 99.0% of lines and 97.7% of branches,
       gate-level runs 24 of 24, equiv and rtl; the own rows of
       ``signoff/pending`` did not stop it
   * - ``signoff run signoff/dei_top.toml --record --only power``
     - SIGNOFF PARTIAL, 1 passed
     - 467.9 mW with each partition at the 106.8 mW of its whole run
   * - ``signoff run signoff/dei_top.toml --release`` (first)
     - SIGNOFF FAIL, 30 passed
     - failed only the structure check: the top now drives 20 AXI address
       and length bits as the constants that the interface specification
       makes them, and the configuration did not list them; every other
       check passed (drc 0 violations, lvs, antenna, IR drop 0.842 mV,
       mutants 28 of 30 and 18 of 20, coverage 98.7% and 97.5%, gate
       level, equiv, rtl, record)
   * - ``signoff run signoff/dei_top.toml --only structure`` (after
       ``b55d3e7``)
     - SIGNOFF PARTIAL, 1 passed
     - the 20 bits listed under ``[[allow]]`` with their reason
   * - ``signoff run signoff/dei_top.toml --release`` (second)
     - SIGNOFF PASS, 31 passed
     - excerpt in ``runs/release_1_1_dei_top.txt``

The project's own checks
------------------------

All were run on the same layouts:

=======================================  =========  ==========================================
Check                                    Verdict    Figure
=======================================  =========  ==========================================
``make clock-report-dei_chan``           pass       core insertion 2.060 / 0.904 ns, skew 0.500 / 0.266 ns, SRAM offsets in their window
``make clock-report-dei_top``            pass       core insertion 3.851 / 1.657 ns, skew 0.624 / 0.333 ns; lanes 0.775 / 0.337 ns, spread 0.006 / 0.003 ns
``make utilization-dei_chan``            pass       62.2% (1,482,880 um2 of cells in 2,385,852 um2)
``make check-floorplan``                 pass       die 8,564.64 x 1,708.56 um, 5.01:1; every rule at both levels
``make channels-dei_top``                pass       every channel at most 40 um
``make input-wire-dei_chan``             pass       largest 0.0068 pF (dn_in_data[217]), limit 0.1 pF
``make flat-timing``                     pass       func: setup +0.095 ns (slow), hold +0.067 ns (fast); shift: hold +0.083 ns (fast)
``make slot-latency``                    pass       256 cycles at 200 cycles of read latency
``make check-views``                     pass       0 failures, the supply straps over the whole outline
``make lane-timing-dei_top``             pass       lowest lane capture setup +0.148 ns (lane1, slow), hold +1.865 ns
``make distribution-dei_chan``           report     core reset 7 levels, 1.83 ns; scan enable 8 levels, 4.97 ns
=======================================  =========  ==========================================

CI on a clean clone of ``ea39c87`` (``.ci/run`` with an empty home)
passed 38 of 38 checks and rebuilt both final DEFs byte for byte the
same: the bench and the mutants at both levels (dei_chan 26 of 30 and 17
of 20, dei_top 28 of 30 and 18 of 20), the slot at 200 cycles and its
fault run, both layouts through routing, the floorplan, utilization,
channel, input-wire and view checks with their fault runs, the scan
shift simulations, the four-state simulations, equivalence of both
levels, and the early and routed sign-off checks.

Surviving mutants
-----------------

The top's mutant run leaves two survivors in each draw: 14 and 28 of
the all draw, 91 and 95 of the control draw. The draw follows the RTL, so
the numbers differ from release 1.0's.

* 14 (bit 15 of ``shadow_passes`` for channel 1's second entry stuck at
  0) is new. The bit is bit 11 of the longest block slot in STAT_PASSES,
  and the recovery changed the logic around it (the fewest passes now
  keep four bits beside the slot's sixteen). No run reads it as 1. The
  workload's slots are under 2,048 cycles, and the only long ones, 5,008
  cycles in the stalls run on channels 0 and 1, have bit 11 clear, so the
  stuck bit changes no value that is read. The bench checks the slot
  after a stall only against a floor of three quarters of the stall. A
  stall whose slot lands between 2,048 and 4,095 cycles catches it. With
  the simulator, on a copy of the bench in a scratch folder whose stalls
  run holds the memory for 3,000 cycles instead of 5,000, the stalls run
  (``+test=stalls +seed=3 +rotate=3``) passed on the RTL (slots of 3,010
  and 3,012 cycles) and failed with the mutation ("channel 1 field 3
  STAT_PASSES 03c40008: longest block slot below 2250 cycles after a
  stall", 964 cycles read). With the bench's own 5,000 cycles the mutated
  RTL passed. That test waits for the next change that opens the bench.
* 28 (chan2's lane enable synchronizer, first stage never reset) and 91
  (``back_left`` never reset) make the same changes as at release 1.0,
  in logic that the recovery left as it was, and the reasons of
  ``runs/release.rst`` (Surviving mutants) hold for them.
* 95 (``skip[2]`` stuck at 0 where it chooses between skipping a tag and
  counting a served beat) is release 1.0's 96, in logic that the
  recovery changed (the parked count is now the pointers' difference).
  The reason still holds: a channel is served only when its serve flag,
  registered from the cycle before, is set, which needs the tag at its
  depart pointer to be parked, and that pointer cannot move in between,
  because a channel just served or skipped sits out a cycle. A served
  channel therefore never skips in the same cycle. This rests on reading
  the RTL.

The partition's seven survivors, and their reasons, are in
``runs/mutants_dei_chan.rst``.

``make signoff`` from a clean checkout
--------------------------------------

We ran ``make signoff`` once as one command, in a fresh clone of
``46692d1`` with an empty build folder, on this machine. It ended with
status 0 after 1 h 07 min 28 s of wall clock. It rebuilt both final DEFs
byte for byte the same as above (SHA-256 ``4fba284ec82c1d59`` and
``41dab23aaaa599ce``), and its figures equal those recorded above and in
``runs/signoff.csv``.

=====================================  ==========================================================
Step                                   Result
=====================================  ==========================================================
``signoff run signoff/dei_chan.toml``  SIGNOFF PASS, 30 passed; setup +0.186 ns, hold +0.033 ns, IR 0.731 mV, 106.8 mW, mutants 26 of 30 and 17 of 20, record 20 of 20
``signoff run signoff/dei_top.toml``   SIGNOFF PASS, 31 passed; setup +0.144 ns, hold +0.085 ns, IR 0.842 mV, 467.9 mW, mutants 28 of 30 and 18 of 20, record 20 of 20
clock reports                          pass, the figures of the table above
utilization, channels, floorplan       pass, and the two bad floorplans fail as expected
lane timing, flat timing               pass; flat func +0.095 ns setup (slow), +0.067 ns hold (fast); shift hold +0.083 ns
scan shift, four-state simulation      pass; 2 and 9 chains, 0 signals unknown after reset
input wire, slot at 200 cycles         pass; 0.0068 pF; 256 cycles, 8 passes
=====================================  ==========================================================

The top's bench check noted 49 s for its twelve runs (35 s in the
``--release`` run above), because a 50-minute layout check of our own,
below, ran on the machine at the same time. The excerpt of the log is in
``runs/release_1_1_make_signoff.txt``.

Antenna check with a stricter deck
----------------------------------

The kit's antenna deck passes a net as soon as any diode joins it. We
also ran, once and outside ``make``, a copy of that deck made at run time
in a scratch folder in which a diode no longer excuses a net, so that
every net's cumulative metal ratio is judged against 200. On the top's
final GDS of release 1.1 (partitions merged) it reported no marker, in
52 minutes. On a small bad layout (one inverter whose input carries
about 110 um2 of Metal1) the same copy reported 14 markers, Ant.b on
Metal1 among them, so it can fail. This check is not part of ``make
signoff`` or CI.
