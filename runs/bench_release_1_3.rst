Bench of release 1.3
====================

Release 1.2 left two points of the interface specification open: the
delay from a write of CTRL to the lane, and when a field aborted by a
lane reset is reported. The specification now gives both (Registers,
Channel enable, and Resets, Lane reset in a field), together with when an
enabled lane looks at its words again after a lane reset. The bench tests
them, and the driver hazard of row E3 of the design review, in two of its
twelve runs, psf_mixed and edges. The RTL is unchanged: release 1.2's
register unit and release 1.1's partition.

Enable at the bounds of its delay
---------------------------------

psf_mixed gains a third episode on channel 1, after the enable in the
last blanking line. The lane plays from the end of lane field 1 with the
channel disabled, and CTRL is written twice, each write placed against
the last TRS with V = 1 before a field's first SAV.

* The first write starts so late that this reference of lane field 2 is
  sampled before the earliest time of the Channel enable table (t0 + 9 Tc
  + Tl for channel 1). Lane field 2 must not be taken, nor lane field 3,
  which starts only because its F differs, and no beat of the channel's
  buffers may be written before the second write.
* The channel is disabled again in lane field 2. The second write ends so
  early that the reference of lane field 4 comes after the latest time
  (t1 + 6 Tc + 3 Tl - 3 Ta). Lane field 4 must be written by the time its
  line 2 arrives and must become field 0, checked against the model like
  every other field.

The bench places the references by delaying the lane's start by whole
words and by inserting blanking words into the horizontal blanking of
lane field 2, which the channel does not take. Of the placements that
keep each reference outside its bound, it takes the one for which the
partition's enable would have to change least to turn the result, taking
the first core edge that the table allows. The sign-off run printed:

.. code-block:: text

   channel 1: reference of lane field 2 sampled 71.850 ns after the first write's setup phase,
     2.238 ns before the earliest enable; the partition would have to change 4.863 ns early for it
     to see the enable
   channel 1: reference of lane field 4 sampled 22.750 ns after the second write ended, 1.900 ns
     after the latest enable; the partition would have to change 42.905 ns late for it to miss
     the enable

The first reference therefore catches a partition enable one core cycle
early, or a lane synchronizer one stage short. The second catches only a
delay of more than 43 ns. The latest time has to allow for the APB
handshake (here the write ends four APB cycles after the register
changes, where the bound counts three), for the lane clock's phase and
for one cycle in which the synchronizer resolves, and the RTL without
delays uses none of that. Seeds 1 to 9 gave 4.5 to 5.2 ns and 42.5 to
43.3 ns.

Lane reset and an aborted bit left set
--------------------------------------

The edges run gains an episode after its W1C sweep. Every lane brings
five fields of 16 lines (W = 2, H = 2), and all four lanes are reset
together in line 8 of field 1, 0.3 ns after a core edge.

* Field 1 is only stored and no report waits, so IRQ_STATUS must read
  0000f00f by 62 core cycles after the reset falls: 43 + c for channel 3,
  and 16 for the write responses, which the memory model gives one cycle
  after the last beat. The read starts an APB cycle early, because the
  register is sampled after its setup phase has ended. STAT_FIELD must
  read 80030001 on every channel, with the lanes still in reset.
* Each lane is released between two of its edges, so that the last TRS
  with V = 1 before lane field 2 is sampled at its third edge after the
  release, which the lane must ignore. No channel may write its field
  store before lane field 3, and lane fields 3 and 4 become fields 2 and
  3.
* From here the bench clears only bits [11:0] of IRQ_STATUS, as a driver
  of release 1.1 that enables all 16 bits would (row E3 of the design
  review).
  apb_irq must stay high in every APB cycle until bits [15:12] are
  cleared. Field 2 finishes early in lane field 4 but must wait: in the
  middle of lane field 4 IRQ_STATUS reads 0000f000 and STAT_FIELD still
  shows field 1, and two lines before the end IRQ_STATUS is unchanged.
  1 us after every lane has sampled the TRS that ends field 3, field 2
  must have been forced out (0000f00f, STAT_FIELD 80010002).
* After the W1C of bits [3:0], field 3 must wait (0000f000 and
  80010002 after 150 core cycles). The W1C of bits [15:12] must let it
  out at once (0000000f, 80000003), and apb_irq falls after the W1C of
  bits [3:0].

The sign-off run printed:

.. code-block:: text

   lane reset from 342582.4 ns in line 8 of field 1: IRQ_STATUS 0000f00f read 531.7 ns after it fell
   lanes released 5184.9 ns after the reset fell
   field 2 waited behind bits [15:12] until field 3 ended, and field 3 until their W1C

A copy of the bench in the build folder that also prints the register
unit's reports and each lane's enable showed field 1 reported 255.6 to
289.3 ns after the fall. Channel 1 came last, 42.96 core cycles after it,
because all four channels' STAT messages were on the up chain at once;
its bound is 44. Each lane's enable rose at its fourth edge after the
release (47.1 ns).

Four-state run
--------------

``tb/xprop/dei_top_xprop_tb.sv`` already reads IRQ_STATUS and IRQ_ENABLE
400 core cycles after reset and fails on any unknown bit of the 32 and
on any value but 0, so it needed no change. It was run on two copies of
the RTL (below).

Planted faults
--------------

Each fault is a copy of ``rtl/`` in the build folder with one change.
The bench faults ran through ``signoff run CONFIG --only design,bench
-j 4 --out DIR``, where CONFIG is a copy of ``signoff/dei_top.toml``
pointing at a copy of ``design.json`` whose files are the faulty copy's
and whose only run is the affected one. The same configuration on
``rtl/`` passed both runs. The four-state faults ran through ``make
xprop-sim-dei_top XPROP_DIR=DIR XPROP_RTL_dei_top="FILES"`` with the
copy's files.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - Result and first error
   * - lane enable taken straight from the partition, no synchronizer
     - psf_mixed
     - BENCH FAIL, "channel 1 took a field whose reference came before
       the earliest enable: 84 beats written"
   * - lane enable synchronizer of one stage
     - psf_mixed
     - BENCH FAIL, the same error
   * - partition enable loaded from the down chain's input, one core
       cycle early
     - psf_mixed
     - BENCH FAIL, the same error
   * - lane enable synchronizer of three stages (one lane cycle late)
     - psf_mixed
     - BENCH PASS, within the latest time
   * - lane enable synchronizer of four stages (two lane cycles late)
     - psf_mixed
     - BENCH PASS, within the latest time
   * - partition enable delayed five core cycles before the synchronizer
     - psf_mixed
     - BENCH PASS, within the latest time
   * - partition enable delayed seven core cycles
     - psf_mixed
     - BENCH FAIL, "channel 1 did not take lane field 4, whose reference
       came after the latest enable"
   * - ENABLE messages queued only when the APB handshake ends
     - psf_mixed
     - BENCH FAIL, the same error
   * - lane reset aborts the field at its release, not when it is seen
     - edges
     - BENCH FAIL, "IRQ_STATUS 00000000 531.7 ns into a lane reset in
       field 1, expected 0000f00f"
   * - lane enable synchronizer's first stage never reset (the change of
       the top's mutant 28)
     - edges
     - BENCH FAIL, "channel 0 took lane field 2, whose reference came at
       the third lane edge after the release", on all four channels
   * - hold rule without the term of bit 12 + c
     - edges
     - BENCH FAIL, "IRQ_STATUS while field 2 waits behind bits [15:12]
       (008) reads 0000f00f, expected 0000f000"
   * - a waiting report never forced out by the next field's end or
       finish
     - edges
     - BENCH FAIL, "IRQ_STATUS 1000.0 ns after field 3 ended (008) reads
       0000f000, expected 0000f00f"
   * - bits [15:12] left out of ``irq_level``
     - edges
     - BENCH FAIL, "apb_irq 0 four APB cycles after a W1C of bits [11:0]
       with bits [15:12] set and enabled"
   * - reset clears only IRQ_STATUS bits [11:0]
     - four-state run of dei_top
     - FAIL, "bad apb_prdata of 0x008", read 0000x000
   * - reset clears only IRQ_ENABLE bits [11:0]
     - four-state run of dei_top
     - FAIL, "bad apb_prdata of 0x00c", read 0000x000

The three changes that pass make the enable later by 13.5 to 34 ns, which
the latest time still allows in this run's clock phases (see Enable at
the bounds of its delay).

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Bench
     - Core cycles, twelve runs
     - psf_mixed
     - edges
     - Sign-off's bench check, runs only
   * - release 1.2 (``a39fafb``)
     - 1,009,720
     - 33,554
     - 47,426
     - 31.9 s at a load of 1; 36.9, 38.2, 39.7 and 32.6 s at 11 to 15
   * - release 1.3
     - 1,031,600
     - 45,443
     - 57,417
     - 34.5 s (top) and 32.6 s (partition) in the sign-off runs below;
       35.9 and 41.4 s at 11 to 15

The new bench simulates 2.2% more core cycles. The paired runs, each
bench's run right after the other's at a load of 11 to 15, differ by
more from one try to the next than the benches differ, so only the cycle
counts compare exactly. Either bench's runs took 32.6 to 41.4 s on this
day, against the 43 to 50 s seen before on a more heavily loaded machine,
so the new bench can still pass the 40 s guide or miss it with the load.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Command (each with its own ``--out`` in the build folder)
     - Result
   * - ``signoff run signoff/dei_top.toml --only lock,design,bench,coverage -j 4``
     - SIGNOFF PARTIAL, all four pass: bench 20 of 20 items, lines
       98.738% (3,129 of 3,169), branches 97.507% (1,447 of 1,484)
   * - ``signoff run signoff/dei_chan.toml --only lock,design,bench,coverage -j 4``
     - SIGNOFF PARTIAL, all four pass: bench 16 of 16 items, lines
       99.032% (1,943 of 1,962), branches 97.695% (890 of 911)
   * - ``signoff run signoff/dei_top.toml --only mutants -j 4``
     - SIGNOFF PARTIAL, mutants pass: all draw 30 of 30 (one proved
       equivalent, one set aside), control draw 18 of 20 (one proved
       equivalent), 798 s
   * - ``signoff run signoff/dei_chan.toml --only mutants -j 4``
     - SIGNOFF PARTIAL, mutants pass: all draw 27 of 30, control draw 17
       of 20 (one proved equivalent), 423 s
   * - ``make xprop-sim``
     - PASS for dei_chan and dei_top
   * - ``make test-xprop``
     - the run without a core reset fails as expected

Coverage is as at release 1.2 (98.735% of lines and 97.5% of branches at
the top). No line or branch of the logic of bits [15:12] is left
uncovered.

Mutants
-------

The top's draw is release 1.2's. Mutant 28 (``meta`` of chan2's lane
enable synchronizer never reset), a survivor since release 1.0, is now
caught by the edges run. It makes the lane look at its words one lane
edge early after a lane reset, which the specification did not bound
until this release (Lane reset in a field). A first mutant run with the
bench of ``3239897``, before the release placement, still left it. The
survivors are 91 and 95 of the control draw, in logic that this release
leaves as it was. Their changes and reasons are those given in Release
1.1 sign-off runs, under Surviving mutants.

The partition's survivors are 5, 15, 18, 106, 107 and 108, the same six
changes as at release 1.1, with the reasons given in Surviving mutants of
the partition at release 1.0. None is in the logic that the new tests target. 107 (``beat_valid`` of
the down stage never reset) sits in the stage that holds the partition's
enable, but it changes only the beat take-off, and the enable register
keeps its reset.

Not checked
-----------

* The latest time of Channel enable is checked only for delays of more
  than about 43 ns, which leaves a synchronizer one or two stages longer,
  or a partition enable up to five core cycles late, uncaught. The
  bound has to allow for the clock phases and one resolving cycle, and
  the RTL without delays never needs them.
* The enable is tested on channel 1 alone, with nothing else on the down
  chain. The cycle that each VREPLY, FENCE_DONE or waiting parameter
  message adds rests on reading the RTL. The bounds of all four channels
  were checked only by a sweep of 1,600 random writes in a copy of the
  bench with idle lanes, which found no change outside them.
* Clearing CTRL bit c is specified but not tested at its bounds.
* The report bound of a lane reset (43 + c core cycles) is tested with
  every channel only storing and the memory answering at once. A
  processed field, a report behind an earlier field and up_stall cycles
  are covered by the text alone. A lane reset in vertical blanking,
  which the specification says aborts nothing, has no run.
* The fourth lane edge after a lane reset's release, where the
  specification lets a word be looked at or not, is not placed by any
  run.
* The faults of the table ran outside the mutant check, and the bench
  runs of each were made once, with the sign-off seed.
