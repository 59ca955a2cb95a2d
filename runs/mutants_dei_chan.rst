Surviving mutants of the partition at release 1.0
=================================================

The partition's release run (``signoff run signoff/dei_chan.toml``) leaves
seven mutants that none of the twelve bench runs catch: 6, 15, 18 and 21
of the all draw and 105, 106 and 107 of the control draw. The mutant run
changes the ``dei_chan`` module, so all four partitions of the bench carry
the mutation. We read each change in the RTL and, where it helps, ran the
bench in Verilator on a copy of the RTL in the build folder. For 6, 18,
105, 106 and 107 the copy keeps the design as it is and adds a shadow of
the mutated register next to the real one, which counts the cycles in
which the two differ and the cycles in which a reader takes the
difference. All twelve runs of the partition's bench passed with the
shadows in place.

Surviving mutants
-----------------

* 6 (``up_out_side_chan[0]`` cleared in the hold branch of the up stage's
  side register) is not observable at the ports. Bit 0 of the side lane's
  channel is cleared only in a cycle without ``up_stall`` in which
  neither ``up_in_side_valid`` nor ``es_valid`` is set, and in exactly
  those cycles ``up_out_side_valid`` is loaded low. The next partition and
  the top (chain head, read issue, vector store, write path, registers)
  use the channel field only with the side valid. In the twelve runs the
  shadow differed from the port in 4,184 to 447,794 cycles a partition,
  never while ``up_out_side_valid`` was high.
* 15 (core clock inverted at the back array's clock gate) is a timing-only
  fault. The gate then opens on the falling edge, so the datapath
  registers of ``u_back_array`` load half a cycle early, from the same
  cycle's inputs and with the same enable. Every value they compute is
  therefore unchanged. ``out_sad`` changes half a cycle ahead of
  ``out_valid``, but the minimum tree loads it only with
  ``out_valid``, and two ``out_valid`` pulses are at least a pass apart.
  In silicon the paths from the SRAM read registers and the pass control
  into the array's first stage get half a period (3.37 ns), which
  simulation without delays cannot see and static timing would. This
  rests on reading alone.
* 18 (``A_REN`` of the window bank tied high) is not observable. A write
  with ``A_REN`` high is a write-through in the macro, so the bank's read
  data changes one cycle after each write. A bank write never shares a
  cycle with a read (fill writes block both read grants), and both
  readers, the pass control and the interpolator, take the read data
  exactly two cycles after the read. A write after the read reaches
  ``rdata`` only in the third cycle. In six of the runs (workload,
  stalls, resets_alone, core_reset_axi, full_height and residues) a
  shadow macro with ``A_REN`` high differed from the real one in up to
  123,442 cycles a partition, and in none of them two cycles after a
  bank read. The few differing cycles in which the interpolator captures
  (up to 2,136) follow its current-block reads, which take
  ``cur_rdata`` and leave the window words alone.
* 21 (the lane enable stuck at 1) is observable, and a better test could
  catch it. The lane decoder then keeps following the lane while the
  channel is disabled, so it has already seen the vertical blanking when
  the enable arrives. If the enable lands after the last TRS with V = 1
  and before the first SAV of a field, the mutant takes that field as
  field 0, which the interface specification (Lane input) forbids. The
  bench's only re-enable (the disable check of psf_mixed) lands in the
  middle of a field, where both versions wait for the next V = 1
  reference. A copy of the bench that writes the enable at lane word
  5002 of channel 1 (last V = 1 reference at word 5000, first SAV of lane
  field 4 at word 5069) and expects no field after it passed on the RTL
  and failed with the mutation. That test waits for the next change that
  opens the bench.
* 105 (``s1_valid`` of the SAD arrays never reset) and 106
  (``beat_valid`` of the down stage never reset) are not observable. Each
  register is loaded in every cycle, from ``launch`` and from
  ``dn_in_valid`` with a zero hop, and both are low while the core is in
  reset. The interface specification (Resets) asks for at least 200 ns of
  reset with every clock running, and the partition's reset synchronizer
  holds the logic two more cycles, so both flops are loaded low before
  the reset ends. The registers they feed are reset by the same reset,
  and a FIFO entry written in reset is overwritten by the first push. The
  shadows never differed out of reset in the twelve runs. Inside reset
  106's shadow differed for up to 9 cycles in core_reset_axi, with
  ``dn_in_valid`` never high.
* 107 (``other_number`` keeps its value at a swap) is not observable. In
  a pair of passes the pass number then stays at the second pass from
  the second swap on, and the other registers of the pass swap as
  before. The number is read only as ``pass_number == 0``, which no pair
  contains, and in the pass tag, which is pushed at line 0 before the
  second swap. The shadow differed in up to 32,175 cycles a partition, in
  no tag push and at no step of pass 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (Verilator, ``+verilator+seed+1 +verilator+rand+reset+1``)
     - Result
     - Notes
   * - the twelve partition bench runs, RTL with the shadows of 6, 18,
       105, 106 and 107
     - BENCH PASS, 12 of 12
     - counts as given above
   * - workload, stalls, resets_alone, core_reset_axi, full_height and
       residues, with the shadow of 18 split by bank read
     - BENCH PASS, 6 of 6
     - no difference sampled two cycles after a bank read
   * - psf_mixed, bench copy with the enable in the last blanking line
     - BENCH PASS on the RTL, BENCH FAIL with 21
     - "channel 1 finished field 0; its lane brings 0 fields after the
       enable"

Mutant 15 was not simulated beyond the release run itself, and no timing
run was made with the inverted gate.

Release 1.1
-----------

The partition's mutant run on the RTL of release 1.1 (``signoff run
signoff/dei_chan.toml --only mutants``) catches 26 of 30 in the all draw
and 17 of 20 in the control draw, and leaves the same seven changes as
above under new numbers, since the draw follows the RTL: 5 (the up
stage's side channel bit, 6 above), 15, 18 and 21 of the all draw, and
106 (``s1_valid``, 105 above), 107 (``beat_valid``, 106 above) and 108
(``swap``, 107 above) of the control draw. Each makes the same change
as above in logic that the recovery left as it was (the SAD array's
``s1_valid`` keeps its reset and its load from ``launch``), so the
reasons above hold for them; they were not simulated again.

Release 1.4
-----------

The partition's mutant run of release 1.4 catches 25 of 30 in the all
draw, one short of the bar of 26, and 18 of 20 in the control draw. The
mutants are now planted in channel 0 alone. Survivors 5, 17 and 19 are
the changes 6, 15 and 18 of release 1.0 under new numbers. Survivors 21
and 24 sit in logic that release 1.4 added.

We ran each survivor in lockstep with the RTL. A copy of the RTL whose
channel 0 carries the change runs beside the unchanged RTL under the
bench, both take the same inputs, and every output of ``dei_top`` is
compared at both edges of the core and APB clocks. The bench runs
against the unchanged copy, so the comparison shows any difference at
the ports that a better check of these twelve runs could see. As a
control, mutant 6 (``bad_trs`` inverted in the lane decoder, caught by
the overflow run) gave its first output difference at 30.3 us of that
run. Probes on the internal nets show that each change does act.

* 5 (``up_out_side_chan[0]`` cleared in the hold branch) changes the
  side channel field only in cycles in which ``up_out_side_valid`` is
  low, and the chain head and every reader in the top use the field
  only with the side valid. The hold branch serves no function. Loading
  the engine's message in every free cycle (``end else begin`` in place
  of ``end else if (es_valid) begin`` in the side lane register of
  ``dei_chan_up_stage``) removes it.
* 17 (core clock inverted at the back array's clock gate) moves every
  datapath register of ``u_back_array`` half a cycle earlier, with the
  same inputs and the same latched enable, so every value is unchanged.
  ``out_sad`` then changes half a cycle before ``out_valid``, but the
  minimum tree loads it only with ``out_valid``, and two of those are at
  least three cycles apart. This is a timing fault that only static
  timing can see. The back array's control pipeline, clock gate and
  current-word path repeat the previous-field array's exactly, since
  both take the same pass control signals. One array with two reference
  datapaths that share them removes eleven flip-flops, a clock gate and
  this mutant's site, though the shared gate can take the same fault
  unseen.
* 19 (``A_REN`` of window bank 0 held high) turns each bank write into
  a write-through. A fill write never shares a cycle with a bank read,
  and both readers take the read data exactly two cycles after the
  read, before a later write reaches the read data register. The
  inverter on ``A_REN`` serves no function, and tying the pin high
  removes it.
* 21 (the first stage of the pixel toggle's synchronizer inverted)
  inverts both the synchronized toggle and its delayed copy from the
  second cycle after a core reset on, so the change detector sees the
  same changes. The one extra change falls in the first cycle after
  the reset, while no field is open and the no-pixel timer is held at
  zero. No input can show it, and no logic can be removed for it.
* 24 (``within_64[0]`` inverted in the release test two blocks behind)
  changes ``reach_clear_2`` in six of the twelve runs, for up to 468
  cycles, but never the registered ``prev_clear``. The interpolation
  never falls two blocks behind the passes in these runs, which the
  term needs.

With the three removals the draw moves to other logic at those places,
among it the shared array's clock pin stuck at 1 and the load of its
current words, and the bench catches the new mutants. Both bars are then
met with 21 and 24 still surviving. The draw follows the text of the RTL,
so any other change to the partition's RTL calls for a new run.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run (the simulator, seed 1, the partition's twelve plusargs)
     - Result
     - Notes
   * - lockstep with each of 5, 17, 19, 21 and 24 in channel 0
     - BENCH PASS, 12 of 12 each
     - no output difference in any run
   * - lockstep with mutant 6 in channel 0, overflow run
     - BENCH PASS
     - outputs differ from 30.3 us (``axi_wdata``)
   * - lockstep with 5, 21 and 24, probes on the changed nets
     - BENCH PASS
     - 5: the side channel differs at chain head input in 4,455 to
       114,279 cycles (workload, overflow, core_reset_axi). 21:
       ``pixel_seen`` differs in one cycle per core reset (workload,
       resets_alone, resets_min, core_reset_axi). 24: as above
   * - lockstep with the removals for 5, 17 and 19 in all four
       partitions
     - BENCH PASS, 12 of 12 each
     - no output difference in any run
   * - ``signoff run signoff/dei_chan.toml --only design,bench``, RTL
       with the three removals
     - PASS, 12 of 12
     - 41 s for the twelve runs
   * - ``signoff run signoff/dei_chan.toml --only mutants``, RTL with
       the three removals
     - 28 of 30 caught, 18 of 20 in the control draw
     - survivors 21 and 24, and 102 and 110 of the control draw
   * - ``signoff run signoff/dei_top.toml --only mutants``, RTL with
       the three removals
     - PASS, 29 of 30 and 17 of 20
     - the same counts and survivors as release 1.4
   * - four-state runs of both levels, RTL with the three removals
     - PASS at both levels
     - none
   * - workload, resets_alone and stalls with a probe on the window
       fetch
     - BENCH PASS
     - while the fetch waits at its limit, the interpolation has
       released six or seven strips fewer than the fetch has sent,
       never eight
