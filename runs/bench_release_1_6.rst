Bench of release 1.6
====================

Release 1.5 broke three rules at the ports of ``dei_top``: the block slot
under write stalls within the fabric assumptions, the block slot at the
full 1080i line with every read 200 cycles late, and the end of a field
that starts while the lane drops pixels. Release 1.6 corrects the third.
The first two stay open, and their tests stay as listed misses outside
CI. Each test was run on release 1.5's RTL (``46aacb4``) and on release
1.6's.

Tests and results
-----------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Test
     - Release 1.5
     - Release 1.6
   * - A field that starts while the lane drops pixels ends at its TRS
       with V = 1, and a waiting report is not lost
     - overflow_report_order (one channel, W = 3, H = 1, seven fields,
       lines of 82 words, AWREADY and WREADY low from the middle of field
       1 until field 3 has two lines, a driver that reads every report
       and clears bit c), run overflow
     - ``STAT_FIELD 80030003 read at 334757.2 ns, before the lane has
       sent the TRS with V = 1 that ends field 3``; ``report 1:
       STAT_FIELD 80020002, expected field 1, so a report was lost``
     - passes
   * - One block per 290 core cycles at the full 1080i line with every
       read 200 cycles late
     - ``make slot-late-full`` (case D of the slot cases): four channels,
       W = 120, H = 2, lines of 2,200 words, four fields, two textured
       regions moving by random amounts on three or four channels and
       noise on the others, every read answered 200 cycles after its AR,
       content seeds 1 to 8
     - 6 of 8 fail: 302, 308, 300, 301, 292, 288, 292 and 287 cycles
     - the same: 302, 308, 300, 301, 292, 288, 292 and 287 cycles;
       open
   * - One block per 290 core cycles with four channels at the 1080i rate
       under write stalls of 96 cycles, 200 cycles apart
     - ``make slot-stalls``: W = 6, 5 and 4 with H = 2 and the full line
       with H = 1, WREADY low 96 cycles and high 200 (fixed) or 200 to 600
       (random), content seeds 1 and 2
     - 16 of 16 fail: 505 to 567 (fixed) and 379 to 531 (random) at W = 4
       to 6, 578 to 634 at the full line
     - the same 16 fail with the same slots; open

The 35 slot cases of ``make slot-cases`` pass on release 1.6 at up to
267 cycles, and ``make slot-latency`` at 200 cycles of read latency
gives 256 cycles for the workload (W = 6) and 289 for the full line
case of the bench (W = 120, H = 2).

Full line at 200 cycles of read latency
---------------------------------------

A block waits before its first pass for the previous strip five columns
to its right. That strip's READ goes once the block two before has
finished its passes and the interpolation no longer reads the ring slot
that the strip replaces, and one strip is in flight at a time. At 200
cycles of read latency the strip's round trip from READ to its last
line in the window banks was 239 to 260 core cycles, most often 243 to
247, and more when the four channels' strips returned together on AXI R
(case D seed 3 with the second change below and temporary prints).
The slot then follows the round trip and the READ's wait for the slot to
be released. Four changes were laid out or simulated on the way:

.. list-table::
   :header-rows: 1

   * - Change
     - Case D, seeds 1 to 8
     - Cost
   * - 16-beat input FIFO; the READ goes one block earlier and the FIFO
       holds the whole strip until its ring slot is free; a second strip
       may be sent while the first drains (``a410aac``)
     - all pass, 250 to 281 cycles; the other 35 slot cases at most 259
     - 0.204 mm2 more routed cells in the partition, 1.779 mm2, 70.3%
       utilization in the unchanged outline against the requirements'
       62% (68.8% at placement against the flow's 68%); at 62% the
       outline would need about 3.45 mm2 against the 3.35 mm2 die goal
   * - 16-beat FIFO, two strips in flight, the second sent once the
       first has its first beat in; the READ goes when the ring slot is
       free, as in release 1.5
     - all pass on seeds 1 to 4, 284 to 287 cycles
     - as above; the FIFO never held more than six beats in these runs,
       but two strips whose beats meet need about twelve
   * - Eight-beat FIFO, two strips in flight, the second sent once every
       beat of the first has been taken from the FIFO
     - all fail, 291 to 307 cycles
     - none
   * - As above, and each pass waits only for the strips that its own
       candidate reads
     - 283 to 308 cycles on seeds 1, 4, 6 and 8; case A at W = 5 reached
       577 cycles, not analysed
     - none

Release 1.6 keeps release 1.5's fetch. The correction needs about one
strip of storage in every partition, which the partition's utilization
and die goals do not leave room for.

Write stalls
------------

Under the specified write stalls the up chain holds while the top's
skid store is full, and four channels need more of it than the stalls
leave. In active video a channel sends a Y/C burst of two beats and a
luma burst of one beat every 32 core cycles and about ten frame bursts of
two beats in a block slot. Each burst takes a cycle pair of the chain,
so the four channels need about 230 chain cycles in every 296 (a stall
and its 200 free cycles), against the 193 to 195 in which the chain
moves. The lane bursts go first, so the frame bursts fall behind, the
interpolation holds on its frame beats, and the passes wait on the held
decision. Even without the pair that a luma burst wastes, the four
channels need 193 beats in 296 cycles, every beat that AXI W can take
in its free cycles. The rule can be met only if the chain keeps moving
through a stall into a write buffer at the top of about 64 beats, nine
or ten 64x64 SRAMs beside the top's six, or with fewer write beats.

Checks that stay loose
----------------------

* overflow_report_order runs one block row (H = 1) to keep the overflow
  run short; H = 2 fails the same way on release 1.5.
* It requires LANE_STATUS bit 3 by the first report of fields 1 to 3,
  not in field 3's own report, because lane events can reach LANE_STATUS
  with an earlier field's report.
* Which report release 1.5 lost depends on the driver's speed; the check
  that no report of field 3 comes before its ending TRS does not.
* ``make slot-stalls`` also fails a run on any field reported aborted.
  No run aborted a field, on either release, so that check has not been
  seen to fire.

Run times
---------

The overflow run takes 387 us of simulated time with the new test
against 288 us before it. ``make slot-late-full`` takes 52 to 62 s a
run, and ``make slot-stalls`` 4 to 7 s a run at W = 4 to 6 and 28 to 32 s
at the full line.
