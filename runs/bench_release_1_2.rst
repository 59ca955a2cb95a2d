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
