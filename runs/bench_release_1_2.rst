Bench of release 1.2
====================

Release 1.1 left two mutants that the locked bench could not catch, the
top's 14 (bit 11 of the longest block slot in STAT_PASSES) and the
partition's 21 (the lane enable stuck at 1). Their reasons are in
``runs/release_1_1.rst`` and ``runs/mutants_dei_chan.rst`` (Surviving
mutants). Release 1.2 opens the bench, so both now have a test in
``tb/dei_tb.sv``, and release 1.1's RTL passes them.

Longest block slot after a stall
--------------------------------

The stalls run held the memory for 5,000 cycles in field 2 and again in
field 3, and both slots (5,008 cycles) have bit 11 clear. The second
stall now lasts 3,000 cycles, so that channel 1's slot in field 3 lands
between 2,048 and 4,095 cycles. Channel 0 keeps the 5,000-cycle stall in
field 2, whose slot has bit 12 set. The floor stays at three quarters of
the stall.

Enable in the last blanking line
--------------------------------

The psf_mixed run gains a second episode. Channel 1 plays its lane from
the end of lane field 1 while the channel is disabled, and is enabled
after the last TRS with V = 1 before lane field 2 and ahead of that
field's first SAV. Lane field 2 must not be taken. Lane field 3 of this
lane starts only because its F differs, with no V = 1 reference before
it, so it is not taken either, and lane field 4 must become field 0. The
run fails if the write of CTRL ends less than 16 lane words before the
SAV, because the enable still has to cross into the lane domain, and if
the channel writes to memory before the enable. Channel 0 stays off in
this episode to keep the run short.

Runs
----

We made two mutated copies of release 1.1's RTL in the build folder. In
the first, ``dei_regs.sv`` loads bit 15 of channel 1's second shadow set
of STAT_PASSES into the visible register as 0 (the top's 14). In the
second, ``dei_chan_transport.sv`` drives the lane enable from a constant
1 instead of its synchronizer (the partition's 21, which all four
partitions then carry). Each copy ran through ``signoff run CONFIG
--only design,bench -j 4``, where CONFIG is ``signoff/dei_top.toml``
pointing at a scratch copy of ``design.json`` whose files are those of
the mutated copy and whose only run is the affected one. The same run
on ``rtl/`` gives the RTL column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Mutated copy
   * - ``+test=stalls +seed=3 +rotate=3``
     - BENCH PASS, "channel 0 field 2: longest block slot 5008 core
       cycles", "channel 1 field 3: longest block slot 3039 core cycles"
     - BENCH FAIL, "channel 1 field 3 STAT_PASSES 03df0008: longest
       block slot below 2250 cycles after a stall" (991 cycles read)
   * - ``+test=psf_mixed``
     - BENCH PASS, "channel 1 enabled from lane word 2555 to 2565, after
       the V = 1 reference at 2549 and before the SAV at 2621"
     - BENCH FAIL, 10 errors, the first "channel 1 finished field 1; its
       lane brings 1 fields after the enable"

With the changed bench, ``signoff run signoff/dei_top.toml --only
lock,design,bench -j 4`` passed all 20 items and the same run of
``signoff/dei_chan.toml`` all 16. The psf_mixed run now simulates 33,329
core cycles instead of 21,621, and the stalls run 44,621 instead of
46,533. Neither mutated copy was put through the mutant check itself,
whose draw follows the RTL.

Tests of the aborted-field interrupt
------------------------------------

The bench of release 1.2 is ``eco/dei_tb.patch``, which ``make
eco-sources`` applies to the copies of ``tb/dei_tb.sv`` and
``tb/dei_tb_lane.sv`` after the register unit's patch.
``designs/dei_top_eco.json`` runs it on the patched RTL with release
1.1's twelve plusargs. Every report of a finished field checks IRQ_STATUS
bit 12 + c, read with bit c, against STAT_FIELD bit 17, and the service
clears the two together. The runs add these checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Aborted-field checks
   * - every run
     - IRQ_ENABLE reads 16 bits and takes byte 1 by its strobe, IRQ_STATUS
       bits [31:16] read 0, and bit 12 + c never stands without bit c
   * - overflow
     - lane overflow on channels 0 and 2
   * - lane_errors
     - lane stopped and too few lines on channel 3. The short field
       waits behind bit 3 with bit 15 clear, and its report sets both
       only when the W1C of bit 3 lets it out
   * - core_reset_axi
     - falling behind on channel 0, first with every bit enabled, then
       with only bits [15:12]. STAT_FIELD still shows the lost field
       1,000 cycles after apb_irq rises, the W1C of bit 12 lets field 3
       out at once, and apb_irq falls while bit 0 stays set and masked
   * - resets_alone
     - a release 1.1 driver (bits [11:0] enabled and cleared). The lane
       resets abort field 2 on all four channels, and bits [15:12] stay
       set through the later reports. In the last field each of them
       raises apb_irq only while enabled, an APB reset keeps both
       registers and holds apb_irq low until it rises again after the
       release, a W1C of bits 12 and 13 drops it, and the core reset
       clears bits 14 and 15. IRQ_STATUS is read in the first APB cycle
       after each lane reset, the APB reset and the core reset
   * - resets_min
     - lane resets of the minimum length on channels 0 and 1
   * - edges
     - a W1C that meets a report, on all four channels (below)

W1C meeting a report
--------------------

After its case, the edges run plays 56 fields of one active line on all
four lanes. Each field ends with too few lines, and with IRQ_ENABLE clear
it is reported as soon as it finishes. After the end of field j the
bench writes a W1C of bits [3:0] and [15:12], starting 130 ns plus j
steps later. The write lands on an APB clock edge, so the bench chooses
the line length (63 words, four lines a field) that leaves the field
period 6.064 ns short of a whole number of APB cycles. Each attempt then
moves the write by less than a core cycle against the reports, and no
landing cycle is skipped. A report sets bits c and 12 + c and the write
clears both, so after every attempt the two must agree, and STAT_FIELD
must show field j as aborted. Each channel must also see the write land
both before and after its report, so that the attempts are known to
cross it.

The run printed "channel 0: W1C at or before the report in 5 of 54
short fields", and 33, 43 and 46 for channels 1 to 3. The bench cannot
see the cycle in which the two meet. A copy of it in the build folder
that prints the cycles in which the register unit reports and takes a
write of IRQ_STATUS showed exactly one attempt for each channel in which
both fall in the same core cycle (cycles 22,269, 36,406, 41,455 and
42,970 of the run).

Sign-off runs
-------------

CONFIG is a copy of ``signoff/dei_top.toml`` in the build folder with
``design = "designs/dei_top_eco.json"``, because the layout part of
``signoff/dei_top_eco.toml`` is still to come. Each run had its own
``--out`` folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run CONFIG --only lock,design,bench,coverage -j 4``
     - SIGNOFF PARTIAL, all four checks pass: bench 20 of 20 items, lines
       98.735% (3,123 of 3,163), branches 97.5% (1,443 of 1,480)
   * - ``signoff run CONFIG --only mutants -j 4``
     - SIGNOFF PARTIAL, mutants pass: all draw 29 of 30 (one proved
       equivalent, one set aside), control draw 18 of 20 (one proved
       equivalent), 935 s
   * - ``signoff run signoff/dei_top.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL, all three pass, bench 20 of 20 items
   * - ``signoff run signoff/dei_chan.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL, all three pass, bench 16 of 16 items

The new lines of the register unit are all covered, and none of the
branches left uncovered is in the new logic.

Mutants
-------

The survivors are 28 of the all draw and 91 and 95 of the control draw,
the same changes as release 1.1's survivors of those numbers, in logic
that release 1.2 leaves as it was. Their reasons are in
``runs/release_1_1.rst``. The top's 14 is now caught by the stalls run.
The draw holds only one mutant in the changed logic, 105 (``irq_level``
stuck at 0), which hangs the overflow run. We therefore made nine changes
of the patched ``dei_regs.sv`` by hand, each in a copy in the build
folder, and ran the twelve runs on each in Verilator with the flags of
the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing runs
     - First error of one of them
   * - ``report_aborted`` always 0
     - 6
     - overflow: "channel 0 IRQ_STATUS bit 12 is 0 at the report of
       STAT_FIELD 80030003"
   * - hold rule without the term of bit 12 + c
     - core_reset_axi
     - "channel 0 IRQ_STATUS bit 12 is 1 at the report of STAT_FIELD
       80010003"
   * - writes to IRQ_ENABLE bits [15:12] ignored
     - all 12
     - "IRQ_ENABLE (00c) reads 00000fff, expected 0000ffff"
   * - W1C of bits [15:12] ignored
     - 6
     - overflow: "IRQ_STATUS 00005004: bit 12 without bit 0"
   * - clear wins over set in bits [15:12]
     - edges
     - "IRQ_STATUS 0000e00f after a W1C of bits 0 and 12 near the report
       of channel 0 field 4"
   * - bit 12 + c set when a waiting aborted field finishes
     - lane_errors, overflow, resets_min
     - lane_errors: "IRQ_STATUS 00008008 while channel 3 field 4 waits,
       expected bit 3 set and bit 15 clear"
   * - bits [15:12] not cleared by the core reset
     - resets_alone
     - "IRQ_STATUS (008) reads 0000c000, expected 00000000"
   * - bits [15:12] left out of ``irq_level``
     - core_reset_axi, resets_alone
     - "no interrupt for lost field 2 of channel 0 with bits [15:12]
       enabled"
   * - hold rule on bit 12 + c whether enabled or not
     - resets_alone
     - "IRQ_STATUS after the W1C (008) reads 0000c003, expected
       0000c000"

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Core cycles, twelve runs
     - Sign-off's bench check
     - One run at a time, best of two
   * - release 1.1 bench, release 1.1 RTL
     - 967,953
     - 43.7 s
     - 38.6 s
   * - changed release bench, release 1.1 RTL
     - 977,749
     - 33.7 s
     - 36.8 s
   * - release 1.2 bench, release 1.2 RTL
     - 1,009,720
     - 33.8 s
     - 39.4 s

Other work loaded the machine, and the same run took up to twice as
long from one try to the next, so only the cycle counts compare exactly.
The release 1.2 bench simulates 4.3% more core cycles than release
1.1's, about 1.5 s on the 35 s of the release record. Of the additions, the short fields
of the edges run take 28,849 cycles and the second episode of psf_mixed
11,708.

Not checked
-----------

* The start of the sweep, 130 ns, fits this RTL's report latency. A
  change of that latency would move the crossing, and the run then fails
  on a channel that sees only one outcome rather than passing.
* The IRQ_STATUS read after a lane reset comes in the first APB cycle
  only when no other lane's read holds the bus. The four lanes are
  reset about a line apart, and the read checks only that no other
  channel's aborted bit appears.
* The hand-made changes ran outside sign-off's mutant check, and the
  partition's mutant check was not repeated with the changed release
  bench.
* The release 1.2 bench is not part of ``make ci`` yet, and gate-level
  and layout checks of release 1.2 wait for its layout.
