Bench of release 1.5
====================

Release 1.4 broke three rules of the interface specification and the
requirements at the ports and missed the partition's mutant bar. Release
1.5 corrects them (plan, Release 1.5: corrections of release 1.4). The
block slot is tested by a set of slot cases outside the bench, which its
40 s do not hold; the other rules by tests that join existing bench
runs, which stay twelve. Each test was run on release 1.4's RTL
(``a2102b7``) and failed, and passes on release 1.5's RTL.

Tests and the runs that hold them
---------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Test, run
     - Release 1.4 (first failing lines)
   * - One block per 290 core cycles with four channels at the 1080i
       rate, reads within 200 cycles
     - ``make slot-cases``: 35 runs of four channels at the 1080i line
       rate with two textured regions moving by random amounts; every read
       200 cycles late at W = 5 (A), vector-plane reads 178 to 190 cycles
       late at W = 6, 5 and 4 (B), each with content seeds 1 to 8, and the
       full line with reads 12 to 24 cycles late (C, seeds 1 to 3)
     - 6 of 35 fail: A seed 2, 310 cycles (channel 1, field 3); B at
       W = 5, 329 and 293; B at W = 4, 375 and 395; C seed 2, 306
       (``ERROR ... longest block slot 310 core cycles, the limit is 290``)
   * - A field that starts during an overflow is taken and numbered, with
       its own parity, and aborted where it had no room
     - overflow_two_starts (W = 3, H = 1, seven fields; AWREADY and
       WREADY low from line 4 of field 1 until field 3 has two lines),
       run overflow
     - ``report 2 (field 2): STAT_FIELD 80030002, expected 80020002``;
       ``report 3 (field 3): STAT_FIELD 80000003, expected 80030003``;
       ``no report of field 6 around an overflow over two field starts``
   * - Every field of an old enable is reported, lost ones with bit 17,
       before the new enable's fields
     - lost_fields_across_enable (W = 2, H = 1, 8 blanking words, one
       V = 1 line between fields, write responses 1,500 to 3,000 cycles
       late, CTRL cleared in field 6, 7 or 8 and set in the next), run
       lane_errors
     - reports ``80000000 80030001 80020002`` and then ``80020000``, the
       new enable's field 0; ``report 3 (old enable): STAT_FIELD 80020000,
       expected 80010003``
   * - A field reports its own lane events and parity however far behind
     - lost_field_lane_events (as above without the disable; field j
       carries j mod 4 bad TRS), run lane_errors
     - field 1 reported lost with LANE_STATUS 0; ``1 bad TRS counted by
       the report of field 2 (STAT_FIELD 80020002), 3 sent up to it``;
       ``counted 1 bad TRS in all, the lane sent 12``

The slot cases' fault run, ``make test-slot-cases``, answers every read
of case A seed 1 after 600 cycles and must fail on its slot; it fails at
641 cycles.

Checks that stay loose
----------------------

* In overflow_two_starts the reports of fields 1 to 3 come within a few
  cycles once writes are accepted, and the third forces out the second
  before an APB read sees the first, as the specification allows, so the
  test accepts one of fields 1 and 2 unread. LANE_STATUS bit 3 cannot be
  tied to field 2 or 3 alone.
* In the two lane_errors tests the lane keeps playing fields with write
  responses 300 to 400 cycles late until the reports catch up, so that
  the waiting reports do not force each other out. The bad TRS of each
  report are checked as a lower bound of those sent up to it, and all of
  them by the end, because lane events can reach LANE_STATUS before an
  earlier field's report. Whether a field is lost (bit 17) is not
  compared, since it follows the response times, and a field eight
  behind, whose parity the old RTL took from another field, does not
  occur in these inputs.

Mutants
-------

Release 1.4's partition draw caught 25 of 30 against 26. Lockstep runs
of each survivor in channel 0 beside the unchanged RTL, comparing every
output of dei_top in both clocks over the twelve runs, found no
difference for any of them (``runs/mutants_dei_chan.rst``). Three sat in
logic that served no function, which release 1.5 removes (plan, Logic
without function); the draw then catches 28 of 30, with 21 and 24 left.

Run times
---------

The twelve runs took 48 s in all in the sign-off runs of release 1.5,
against 43 to 45 s for release 1.4, over the 40 s guide. The tests above
add about 1.5 s (overflow and lane_errors).
