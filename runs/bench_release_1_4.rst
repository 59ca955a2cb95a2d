Bench of release 1.4
====================

Release 1.3 broke fourteen rules of the interface specification and the
requirements at the ports. Release 1.4 corrects them (plan, Release 1.4:
corrections of release 1.3), and the bench gained a test for each rule
that can be seen at the ports in a simulation without delays. The bench
still has twelve runs, so every new test joins an existing run. Each
test was run on release 1.3's RTL (``399e9b5``, whose ``rtl/`` equals
``997db84``'s) and failed, and passes on release 1.4's RTL.

Tests and the runs that hold them
---------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Test, run
     - Release 1.3 (first failing lines)
   * - A WREADY stall of 96 cycles, 200 apart, loses no pixel
     - stalls at the bound from field 0's first SAV to the end of field
       2 on all four channels (WREADY and AWREADY low exactly 96 core
       cycles, high exactly 200, checked at the ports), run stalls
     - ``channel 0 LANE_STATUS 00000008, only bits 0000 may be set``;
       ``channel 0 field 0 aborted (STAT_FIELD 80020000)``
   * - Lines from Lf on are dropped and do not stop the no-pixel timer;
       a lane without pixels for 8192 cycles aborts the field
     - no_pixel_timer (71 lines beyond Lf; then about 12,000 cycles of
       bad TRS without a pixel), run lane_errors
     - ``report 0 (field 0 with 71 lines beyond Lf): STAT_FIELD 80020000,
       expected 80000000``; ``report 1 (field 1 without a pixel for
       12,000 cycles): STAT_FIELD 80010001, expected 80030001``
   * - Parameters are read when a channel is enabled
     - parameters_after_disable (CTRL cleared in line 12 of field 3, then
       W = 1, H = 1 and new penalties, with field 2 processing and field 3
       queued), run resets_alone
     - ``channel 0 field 2 STAT_COST 15078, expected 15270``;
       ``field store of field 3 column 0 line 13 pixel 0: Y 000 C 000,
       expected Y 1c2 C 15c``
   * - A lane reset at any moment aborts the field in progress
     - reset_sweep (lane resets swept over 31 of 32 core-edge phases of a
       segment), run resets_min
     - passes: a simulation without delays cannot tear the edge (below)
   * - A field that starts during an overflow is numbered and reported
     - overflow_at_field_start, run overflow
     - ``report 2 (field 2, started while dropping): STAT_FIELD 80010002,
       expected 80000002``, then ``no report 3 (field 3)``
   * - Previous and two-back strips are read only after their writes
       are answered
     - slow_fabric (B held 1,500 to 2,500 cycles at a time, writes seen
       by reads only with their response), run penalties
     - ``axi: read of 4027e0a0 issued while a write to it awaits its
       response``; ``channel 0 field 2 STAT_COST 11244, expected 9216``
   * - Fields are reported once, after their responses, at any B latency
     - late_responses (every B 3,000 to 4,000 cycles late), run
       lane_errors
     - ``field start with two fields already pending`` and ``a third
       field end in flight`` (RTL assertions)
   * - A disable takes effect no earlier than the Channel enable table
       allows
     - disable_before_start (the next field's SAV sampled 0.92 ns before
       the disable's earliest effect), run psf_mixed
     - ``channel 0: no report 2 (field 2, started ahead of the disable)``
   * - After a lane reset, words from before it and from its first three
       edges are not used
     - release_edges (the V = 1 reference at lane edge 1, 2 or 3 after
       the release on channels 0 to 2, at edge 5 on channel 3), run edges
     - ``report 2 ... STAT_FIELD 80000002, expected 80010002``; ``made 4
       reports ... expected 3``
   * - A stopped processed field sends no vector read
     - stopped_vector_reads with an RTL assertion that a current-field
       VREAD asks for a decided block, run residues
     - ``vector read of block (0, 0), which the field has not decided``
       (the assertion added to release 1.3's RTL)
   * - Every block that the statistics count is written whole
     - stopped_block_writes, run resets_alone
     - ``STAT_WEAVE 1 and STAT_PAIRED 0 count 1 blocks, but 18 of their
       frame beats were not written``
   * - Nothing is counted while the lane searches after a reset
     - search_after_reset, run lane_errors
     - ``report 2 (field 2, after bad TRS in the search): LANE_STATUS
       00080001, expected 00000000``
   * - The block slot holds 290 cycles at the 1080i rate
     - the workload at W = 6 with lines of 110 words, run workload; the
       full 1080i line (W = 120) in ``make slot-latency``
     - ``longest block slot 307 core cycles, the limit is 290``;
       ``tests/cases/full_line ... longest block slot 327``

Tests from the review of release 1.4
------------------------------------

The review of release 1.4's corrections (design review, rows R26 to R32)
found faults in the corrected RTL before its layout. Two more tests came
from it, each seen failing on the RTL before its fix:

* stopped_lane_clock, run lane_errors: the lane clock stops for 8,400
  core cycles after the edge that samples the XYZ of field 1's ending
  reference, and again in mid-line of field 2. Before the pixel toggle,
  ``report 1 (field 1, clock stopped after its ending TRS): STAT_FIELD
  80010001, expected 80030001`` and ``LANE_STATUS 00000000, expected
  00000004``.
* geometry_behind_field, run psf_mixed: CTRL cleared, GEOMETRY written as
  3 x 1 and CTRL set again while field 3 waits for its reads. Before the
  lag count, ``channel 0 field 3 aborted (STAT_FIELD 80070003), but the
  testbench cut no field there``. It checks field 3's frame and vectors
  for the old W and H, which differ from those for the new ones.

Not shown at the ports
----------------------

* A lane reset or an APB reset that falls in the setup or hold window of
  a core edge. Without delays every flip-flop of a clock samples the same
  value, so the sweep passes on release 1.3 too. The sweep was seen to
  fail on a copy of the line assembly whose write index flips without
  its buffer flag at the first sight of a lane reset, as a torn edge
  leaves it. The correction rests on the structure: the reset reaches the
  core-domain logic through a two-stage synchronizer only.
* A lane reset asserted inside a TRS. The lane clock runs through the
  200 ns minimum reset, so by the release the delay line holds only words
  sampled during the reset, and release 1.3 counted nothing extra. The
  test asserts its resets inside an EAV and passes on both releases.
* CHAN_INDEX and a partition that leaves reset late. In RTL every
  partition releases on the same edge. The sender's hold of four cycles
  rests on the reset constraints (plan, Release 1.4, Resets).
* The partition alone with up_stall held 101 cycles: the bench drives the
  top's ports only, and the stall run at the bound stands for it.

Mutants
-------

The partition's whole sign-off run of release 1.4 caught 25 of the 30
mutants of its all draw, one short of the bar, and 18 of 20 of the
control draw; the top's caught 29 of 30 and 17 of 20. Two of the
partition's survivors are new logic of release 1.4. Survivor 21 inverts
the first stage of the pixel toggle's synchronizer, which the change
detection sees only as one restart of the no-pixel timer after a reset,
while no field is open. Survivor 24 inverts the test that lets the
window fetch free a previous strip early when the last blocks tested no
candidate below vx = -64. A case of 72 blocks by 1 with a ramp panning
70 pixels a field, whose candidates reach vx = -72 by the model, was
built and run by hand: the RTL passed, and so did copies with the term
inverted and with the early release removed, while a copy that frees
strips early without the candidate test failed with frame mismatches.
Probes showed that the inverted term acts only when the interpolation
falls two blocks behind the passes, which that case never reached at
read latencies of 4 to 300 cycles, with write stalls or with gaps in R.
The case took about 13 s of simulation, so it is in no run. The miss
stands in ``signoff/pending``.

Run times
---------

The twelve runs took 34.8 s on release 1.3's bench and RTL and 36 to 39 s
with every new test on release 1.4's RTL, near the 40 s guide. The times
of the release runs are in ``runs/release_1_4.rst``.
