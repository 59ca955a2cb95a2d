Bench of release 1.7
====================

Release 1.6 broke two rules of requirement 2 at the ports of ``dei_top``:
one block per 290 core cycles under the write stalls that the integration
notes allow, with whole fields lost, and the same at the full 1080i line
with every read 200 cycles late. Release 1.7 corrects both. Each test was
run on release 1.6's RTL (``913077c``) and on release 1.7's.

Tests and results
-----------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Test
     - Release 1.6
     - Release 1.7
   * - One block per 290 core cycles, and no field lost, with four
       channels at the 1080i rate under write stalls of 96 cycles, 200
       apart
     - ``make slot-stalls``: W = 6, 5 and 4 with H = 2, the full line with
       H = 1 (five fields, case e) and the same with seven fields (case f),
       the full line with H = 2 and seven fields (slot_f), content seeds 1
       and 2, WREADY low 96 cycles and high 200 (fixed) or 200 to 600
       (random); a run fails on a slot over 290, a field lost or aborted,
       or fewer fields reported than delivered
     - 36 of 36 fail, slots 373 to 658 cycles; every fixed-stall run of
       seven fields loses fields, for example fixed-slot_f_s1 loses field 3
       of all four channels (STAT_FIELD 0x80070003), and two random ones
       lose one; 5 min 02 s at -j4
     - 36 of 36 pass, 268 to 271 cycles, no field lost
   * - The same with late reads
     - ``make slot-stalls``, late and vlate runs: slot case A (every read
       200 cycles late) and the three B cases (vector-plane reads 178 to
       190 cycles late), content seeds 1 to 4, under the fixed stalls
     - not run
     - 16 of 16 pass, 268 to 276 cycles
   * - One block per 290 core cycles at the full 1080i line with every read
       200 cycles late
     - ``make slot-late-full`` (case D of the slot cases): four channels,
       W = 120, H = 2, lines of 2,200 words, four fields, content seeds 1
       to 8
     - 6 of 8 fail: 302, 308, 300, 301, 292, 288, 292 and 287 cycles
     - 8 of 8 pass, 254 to 256 cycles
   * - The fault run of the stall runs
     - ``make test-slot-stalls``: WREADY low 600 cycles in 800 on slot_f4_s1
     - not run
     - fails as it must: the lanes overflow and 24 fields are reported
       aborted

The other slot runs on release 1.7's RTL: ``make slot-cases`` 35 of 35
pass, at most 263 cycles (267 at release 1.6); ``make slot-latency`` at
200 cycles of read latency, 258 cycles for the workload (W = 6) and 253
for the bench's full line; the bench's workload 247 cycles (261 at
release 1.6). Both benches pass all their runs.

On the way
----------

* The write buffer alone (``5e6f7d7``) met the slot at W = 4 to 6 but not
  at the full line under fixed stalls (310 and 317 cycles). With writes
  winning each bank clash, AXI W took only 177 of the 200 beats that
  WREADY allowed in 296 cycles, because the skid store ran low and W
  waited for AW; the bank phase raised it to 198.
* A block pace that always applied (``309e02d``) met the stall runs at 270
  to 285 cycles but raised the slot cases with late vector-plane reads
  from at most 267 to 288, because a held block start met the
  interpolation's window reads. Holding the last pass group instead gave
  322 at slot_b4_s5, and a pace counted from start to start 287.
* With the pace asked only under write stalls (``f60beba``) the runs
  without stalls came back to their old slots. An independent review then
  found that a held start could still meet the interpolation (design
  review, R33); the slot cases with late reads under the fixed stalls
  gave up to 290 cycles, three runs at 290. Holding the interpolation
  while the pace holds a block (``500f110``) brought them to at most 276.
* The bench's lane-overflow episodes no longer overflowed once the write
  buffer took 128 beats of a write hold (``overflow_at_field_start``,
  ``overflow_two_starts`` and ``overflow_report_order``: 19 errors); they
  now play fields of three block rows and hold the writes for the last 18
  lines of field 1, with every expectation kept.

Not run
-------

The stall runs with random gaps use one distribution (200 to 600 cycles);
stalls of AWREADY alone and B-channel stalls under the budget are not in
the stall runs. The buffer's fill, the pace request and the chain's holds
were counted only in a copy of the RTL with counters (plan, Release 1.7,
Block pace).
