ChathamRise-DEI release notes
=============================

Release 1.7
-----------

Release 1.7's layouts of both levels are signed off: ``make signoff`` on
a clean checkout of ``48d2132`` passed (README, Status). Its RTL
corrects the two faults
that release 1.6 left open, the block slot under the write stalls of the
port budget and at the full 1080i line with every read 200 cycles late,
and adds no function (plan, Release 1.7: write stalls and the full line
at long read latency).

What will change for the chip team:

* Under WREADY or AWREADY stalls of the port budget (96 cycles at most,
  200 apart) four channels at the 1080i rate keep every field, and the
  block slot stays at 268 to 276 cycles. Release 1.6 lost whole fields
  there, reported lost as fallen behind although their lanes delivered
  them, with slots up to 658 cycles.
* With every read 200 cycles late the slot at the full line is 254 to 256
  cycles (287 to 308 at release 1.6).
* The top holds a write buffer of 128 beats in ten 64x64 SRAMs, so the
  top region is 2,100 um wide, and the partition's outline grows to
  1,907.52 x 1,784.16 um of core. The die, its pins and the partitions'
  places move (integration notes, Floorplan and Pin map).
* Under write stalls the top asks the partitions to pace their blocks at
  268 cycles or more (interface specification, Frame processing and
  parameter PACE); without stalls the slot is as before, 247 cycles in
  the bench's workload.

Release 1.6
-----------

Release 1.6 is a new layout of both levels, built by the normal flow from
the commit named in the README. It corrects one fault of release 1.5 that
shows at the ports with legal input and adds no function. Two others, the
block slot under the specified write stalls and at the full 1080i line
with every read 200 cycles late, are open.

What changed for the chip team:

* A field aborted by an overflow, or one that starts while the lane
  drops pixels, ends where the lane ends it, at its TRS with V = 1 or at
  the next field start, and only then sends its FIELD_END. A report that
  waits for IRQ_STATUS bit c is no longer forced out by such a field
  (interface specification, Lane interface).
* The interface specification gives the input that a channel keeps pace
  with (Frame processing) and five parked READs of a partition at the
  top (Down chain).
* Open: at the full 1080i line with every read 200 cycles late the block
  slot reaches 308 cycles, and with WREADY low 96 cycles and high 200
  all through a field, four channels at the 1080i rate keep every pixel
  but the slot grows to 379 to 634 cycles (integration notes, Open items).
* The pin map, the lane table and the views are made from release 1.6's
  databases.

Release 1.5
-----------

Release 1.5 is a new layout of both levels, built by the normal flow from
the commit named in the README. It corrects faults of release 1.4 that
show at the ports with legal input, removes three pieces of logic that
served no function, and adds no function (plan, Release 1.5: corrections
of release 1.4).

What changed for the chip team:

* The block slot holds 290 cycles with four channels at the 1080i rate
  and reads answered within 200 cycles, vector-plane reads included; the
  separate bound of 190 cycles on vector-plane reads is gone. With every
  read 200 cycles late the slot is 256 cycles at W = 6 and 289 at
  W = 120, which leaves one cycle there.
* Write responses must return within 900 core cycles of a burst's last W
  beat. The top holds the writes of every channel once one channel has
  128 bursts without a response, and the Lane interface counts that
  hold in a write stall (integration notes, Port budgets).
* Up to seven field starts wait for room during an overflow, each
  numbered and reported with its own parity, and up to eight fields
  received and not yet taken keep their own reports, those of an old
  enable before a new enable's fields (interface specification, Lane
  interface and Statistics and the finished field).
* The vector store keeps up to four row loads in flight, and the top
  issues a channel's previous-strip READ ahead of its parked READs, so
  the AR order differs from release 1.4's. The R channel is unchanged:
  RREADY stays high.
* The pin map, the lane table and the views are made from release 1.5's
  databases.

Release 1.4
-----------

Release 1.4 is a new layout of both levels, built by the normal flow from
the commit named in the README. It corrects faults of release 1.3 that
show at the ports with legal input, and adds no function (plan, Release
1.4: corrections of release 1.3).

What changed for the chip team:

* The lane keeps the pixels of a write stall of 96 core cycles, 200
  cycles apart. A write stall now counts every cycle in which WREADY is
  low or an AW waits with AWREADY low (interface specification, Lane
  interface).
* The no-pixel timer times the pixels that the lane delivers, kept or
  dropped. Sources with more lines than Lf (a 1080i source at any H below
  68) are no longer aborted, and a lane that stops delivering pixels is.
* GEOMETRY and PENALTY are taken once for each enable, and every field
  is processed with the set of the enable under which it was received.
  FIELD_START carries W and H on the up chain.
* Lane and APB resets clear core-domain logic on a core edge. A
  partition takes CHAN_INDEX whatever the skew of its reset release
  within the constraints.
* After every field's FIELD_END the partition waits for FENCE_DONE before
  it takes the next field, so no line or vector row is read before its
  write is answered, at any write-response latency. A field that falls
  behind meanwhile is reported as lost.
* A field that starts during an overflow is numbered and reported. A
  disable takes effect no earlier than the Channel enable table allows.
  After a lane reset the lane uses no word sampled before its fourth
  edge and counts no bad TRS while it searches.
* Every block that the statistics count is written whole, and a stopped
  field sends no vector read.
* The block slot holds 290 cycles with four channels at the 1080i rate,
  with reads answered in 12 to 24 cycles (247) and with every read 200
  cycles late (285 at W = 6, 278 at W = 120). Vector-plane reads must
  return within 190 cycles, since with only those late the slot at W = 6
  reached 288 to 310 cycles at 200.
* The partition's outline is larger (plan, Release 1.4, Outline), so the
  die, the partitions' places and the top's pins moved. The pin map,
  the lane table and the views are made from release 1.4's databases.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (``01c646c``) laid out both levels again. These are its
figures, from ``runs/release_1_4.rst``, as the README gave them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
   * - Block slot (FIGURE block_cycles)
     - 290 cycles (261 kept)
     - 247 cycles (four channels, W = 6, lines of 110 words)
   * - Block slot, every read 200 cycles late
     - 290 cycles
     - 285 cycles (W = 6), 278 cycles (W = 120, lines of 2,200 words)
   * - Passes per reference field (FIGURE passes)
     - at least 8
     - 8
   * - Read-return buffer busy share
     - 61% planned
     - 43%
   * - Setup / hold slack at sign-off, every mode and corner
     - 0 ns
     - dei_chan +0.145 / +0.050 ns; dei_top +0.154 / +0.092 ns
   * - Flat timing, both levels, every mode and corner
     - 0 ns
     - setup +0.143 ns, hold +0.086 ns
   * - Spare groups, spare flip-flops
     - none given (plan: about 36 and 20)
     - the same
   * - Largest distance from a core flip-flop to a spare group
     - about 300 um, or listed with a reason
     - dei_chan 290.8 um; dei_top 380.1 um, 23 SRAM read registers and 4
       vector-store registers listed beyond 300 um
   * - Global routing when detailed routing starts
     - no overflow
     - no edge short of tracks; 9 (dei_chan) and 12 (dei_top) single
       tracks over the adjusted capacity (open)
   * - Outline, die
     - about 5:1, at most 16.7 mm2
     - 8,748.96 x 1,746.36 um, 5.01:1, 15.28 mm2
   * - Outline, partition
     - at most 3.35 mm2, 62% within one point
     - 1,812.00 x 1,682.10 um, 3.05 mm2, 61.7% with the spares
   * - Partition standard cells, routed
     - 1.40 mm2 (release 1.1)
     - 1.561 mm2, of which spares 0.012 mm2 (missed, pending)
   * - Partition repair and port buffers, routed
     - 0.10 mm2 (release 1.1)
     - 0.089 mm2
   * - Top region standard cells, routed
     - 0.87 mm2 (release 1.1)
     - 0.931 mm2, of which spares 0.012 mm2 (missed, pending)
   * - Partition input wire before its buffer
     - about 0.1 pF
     - 0.007 pF
   * - Channel widths
     - 40 um
     - 40.00 um (five channels)
   * - Core insertion and skew, every core flip-flop (slow / fast)
     - 5.1 ns / 0.8 ns
     - 4.739 / 1.854 ns; skew 0.551 / 0.099 ns (spare flip-flops
       counted)
   * - Lane insertion and spread (each lane, slow / fast)
     - 1.5 ns / 0.3 ns
     - 0.793 / 0.337 ns; spread 0.006 / 0.002 ns
   * - Lane capture against the window (2.2 ns before, 1.6 ns after)
     - 0 ns
     - see ``doc/lane_timing.rst`` (lowest setup +0.200 ns, lane0, slow)
   * - Scan chains, length (core 0 to 3, lane 4 to 7, APB 8)
     - the plan's chains
     - 14,989 each; 849 each; 92
   * - Power (workload), block
     - none given
     - 506.8 mW, the partitions at 115.4 mW each
   * - IR drop
     - 3% per rail
     - dei_chan 1.03 mV, dei_top 2.59 mV; the ir check passes at both
       levels
   * - Cells, all levels (synthesized, without buffers)
     - about 137,000 planned, corrected to 90,000 a partition
     - 4 x 73,997 + 26,755
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - dei_chan 25 / 18 (all draw one short, pending); dei_top 29 / 17
   * - Bench time, twelve runs
     - 40 s
     - 43 to 45 s in the sign-off runs of release 1.4's layouts, over
       the 40 s

Release 1.3
-----------

Release 1.3 is a new base layer of both levels, built by the normal flow
from the commit named in the README (plan, Release 1.3: a base layer
with spare cells). It carries release 1.2's function in its RTL and holds
spare cells at both levels, so that the next change after hand-off can
be made in the metal layers alone.

What changed for the chip team:

* The function is release 1.2's: IRQ_STATUS and IRQ_ENABLE bits [15:12]
  are part of the register unit's RTL. The interface specification now
  gives the delay from a CTRL write to the lane's enable (Registers,
  Channel enable) and when a field aborted by a lane reset is reported
  (Resets, Lane reset in a field). Nothing else in the RTL changed, and
  the partition's RTL is release 1.1's.
* Each partition holds 28 spare groups and the top 29. A group has two
  scan flip-flops with reset, 24 gates, four antenna diodes and six tie
  cells (424.6 um2). The spare flip-flops are clocked, reset and
  scan-enabled like the core flip-flops beside them and sit in the core
  scan chains, so the chains are longer: partition chain 0 holds 12,055
  flip-flops and top chains 0 to 3 hold 14,391, 14,390, 14,390 and
  14,390 with the partition's chain in front. Lane and APB chains keep
  810 and 92. Every group, its place and its flip-flops' chain positions
  are in the integration notes.
* A metal-only change can use the spare gates, flip-flops and diodes in
  the core domain, rewiring only D of a spare flip-flop. A change in a
  lane or the APB domain cannot be made metal-only.
* The outlines, the top's pins and pin order and the partition's pins are
  release 1.2's. Inside, the partition's window-bank channels are 80 um
  (56 before) and the top's SRAM stack stands 60 um in from the core's
  west edge (10 before), with a cell-free strip beside it; the top gains
  TopMetal1 supply pieces there. The partition's LEF keeps its outline,
  pins and obstructions.
* The hand-off views are made from release 1.3's databases.

Releases 1.1 and 1.2 are still built from their own commits: check out
``ea39c87`` or ``8434a41`` in a worktree of its own, give it an empty
build folder and run ``make signoff`` there. Release 1.2's commit builds
release 1.1's layouts byte for byte and its ECO on them.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (``997db84``) built a new base layer of both levels. These are
its figures, from ``runs/release_1_3.rst``, as the README gave them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
   * - Block slot (FIGURE block_cycles)
     - 290 cycles (261 kept)
     - 250 cycles (lines of 88 words at W = 4)
   * - Block slot, every read 200 cycles late
     - 290 cycles
     - 249 cycles (the same slower workload)
   * - Passes per reference field (FIGURE passes)
     - at least 8
     - 8
   * - Read-return buffer busy share
     - 61% planned
     - 37%
   * - Setup / hold slack at sign-off, every mode and corner
     - 0 ns
     - dei_chan +0.123 / +0.055 ns; dei_top +0.221 / +0.082 ns
   * - Flat timing, both levels, every mode and corner
     - 0 ns
     - setup +0.119 ns, hold +0.043 ns
   * - Spare groups, spare flip-flops
     - none given (plan: about 36 and 20)
     - dei_chan 28 groups, 56 flip-flops; dei_top 29 groups, 58 flip-
       flops
   * - Largest distance from a core flip-flop to a spare group
     - about 300 um, or listed with a reason
     - dei_chan 285.1 um; dei_top 363.5 um, 17 SRAM read registers
       listed beyond 300 um
   * - Global routing when detailed routing starts
     - no overflow
     - no edge short of tracks; 4 (dei_chan) and 74 (dei_top) single
       tracks over the adjusted capacity (open)
   * - Outline, die
     - about 5:1, at most 16.7 mm2
     - 8,564.64 x 1,708.56 um, 5.01:1, 14.63 mm2
   * - Outline, partition
     - at most 3.35 mm2, 62% within one point
     - 1,765.92 x 1,644.30 um, 2.90 mm2, 62.8% with the spares
   * - Partition standard cells, routed
     - 1.40 mm2 (release 1.1)
     - 1.500 mm2, of which spares 0.012 mm2 (missed, pending)
   * - Partition repair and port buffers, routed
     - 0.10 mm2 (release 1.1)
     - 0.085 mm2
   * - Top region standard cells, routed
     - 0.87 mm2 (release 1.1)
     - 0.910 mm2, of which spares 0.012 mm2 (missed, pending)
   * - Partition input wire before its buffer
     - about 0.1 pF
     - 0.007 pF
   * - Channel widths
     - 40 um
     - 40.00 um (five channels)
   * - Core insertion and skew, every core flip-flop (slow / fast)
     - 5.1 ns / 0.8 ns
     - 3.707 / 1.469 ns; skew 0.463 / 0.139 ns (spare flip-flops
       counted)
   * - Lane insertion and spread (each lane, slow / fast)
     - 1.5 ns / 0.3 ns
     - 0.843 / 0.347 ns; spread 0.006 / 0.003 ns
   * - Lane capture against the window (2.2 ns before, 1.6 ns after)
     - 0 ns
     - lowest setup +0.296 ns (lane1, slow)
   * - Scan chains, length (core 0 to 3, lane 4 to 7, APB 8)
     - the plan's chains
     - 14,391 / 14,390 / 14,390 / 14,390; 810 each; 92
   * - Power (workload), block
     - none given
     - 471.1 mW, the partitions at 107.5 mW each
   * - IR drop
     - 3% per rail
     - dei_top 0.863 mV; the ir check passes at both levels
   * - Cells, all levels (synthesized, without buffers)
     - about 137,000 planned, corrected to 90,000 a partition
     - 4 x 70,463 + 26,270
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - dei_chan 27 / 17; dei_top 30 / 18
   * - Bench time, twelve runs
     - 40 s
     - 30.9 s (dei_top) and 34.3 s (dei_chan) in the release runs, 35.9
       to 41.4 s in paired runs under load

Release 1.2
-----------

Release 1.2 adds a field-aborted interrupt per channel, IRQ_STATUS and
IRQ_ENABLE bits [15:12], as a functional ECO of release 1.1's routed top
(plan, Release 1.2: the aborted-field interrupt as an ECO). The
partitions are release 1.1's, database and views unchanged. Release 1.2
is built by ``make eco-dei_top`` from the commit given in the README,
which also builds release 1.1 byte for byte; ``make eco-views`` makes its
hand-off views in ``build/views_1_2/``.

What changed for the chip team:

* IRQ_STATUS bit 12 + c is set, with bit c, when channel c's field is
  reported aborted (STAT_FIELD bit 17), and IRQ_ENABLE bit 12 + c enables
  it onto apb_irq. A finished field's report waits while either bit of
  its channel is set and enabled, so with only bits [15:12] enabled
  STAT_FIELD keeps showing a lost field until its bit is cleared. Release
  1.1 read these bits as 0.
* A driver written for release 1.1 that writes ones to reserved bits
  must not set IRQ_ENABLE bits [15:12], or must clear IRQ_STATUS bits
  [15:12] as well; otherwise an aborted field keeps apb_irq high.
* Scan chain 1 is 14,326 flip-flops long (14,318 before). The eight new
  flip-flops' positions are in the integration notes; the other chains
  keep their lengths.
* The pins, pin order, outline, placement of every other cell and the
  clock tree are release 1.1's. 91 cells were added in the top region
  (eight scan flip-flops, 80 gates, two reset and scan enable buffers and
  one repair buffer) and 37 gates removed; no cell moved or changed size.
  The base layers change only at those cells and the fill around them,
  and the router rewired 298 nets. The LEF abstract is byte for byte
  release 1.1's and the pin map is unchanged; the Liberty views and the
  plain SDC are written anew from the ECO's layout, and the view check
  holds the Liberty model's timing to the netlist's within 0.02 ns.

Releases 1.0 and 1.1 are still built from their own commits: check out
``fbf3580`` or ``ea39c87`` in a worktree of its own, give it an empty
build folder and run ``make signoff`` there. From the release 1.2 commit,
``make finish-dei_chan finish-dei_top`` builds release 1.1's layouts
(the same final DEFs, SHA-256 ``4fba284ec82c1d59`` and
``41dab23aaaa599ce``), which the ECO starts from.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (``8434a41``) built release 1.1's layouts and its ECO on the top.
These are its figures, from ``runs/release_1_2.rst``, as the README gave them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
   * - Block slot (FIGURE block_cycles)
     - 290 cycles (261 kept)
     - 250 cycles
   * - Block slot, every read 200 cycles late
     - 290 cycles
     - 249 cycles
   * - Passes per reference field (FIGURE passes)
     - at least 8
     - 8
   * - Read-return buffer busy share
     - 61% planned
     - 37%
   * - Setup / hold slack at sign-off, every mode and corner
     - 0 ns
     - dei_chan +0.186 / +0.033 ns; dei_top +0.144 / +0.085 ns
   * - Flat timing, both levels, every mode and corner
     - 0 ns
     - setup +0.094 ns, hold +0.099 ns
   * - Spare groups, spare flip-flops
     - none given (plan: about 36 and 20)
     - none
   * - Global routing when detailed routing starts
     - no overflow
     - dei_chan 51 edges short of tracks (release 1.1)
   * - ECO cells added / removed / resized / moved
     - at most 150 / 50 / 0 / 0 (the ECO plan)
     - 91 / 37 / 0 / 0
   * - Outline, die
     - about 5:1, at most 16.7 mm2
     - 8,564.64 x 1,708.56 um, 5.01:1, 14.63 mm2
   * - Outline, partition
     - at most 3.35 mm2, 62% within one point
     - 1,765.92 x 1,644.30 um, 2.90 mm2, 62.2%
   * - Partition standard cells, routed
     - 1.40 mm2 (release 1.1)
     - 1.484 mm2 (missed, pending)
   * - Partition repair and port buffers, routed
     - 0.10 mm2 (release 1.1)
     - 0.087 mm2
   * - Top region standard cells, routed
     - 0.87 mm2 (release 1.1)
     - 0.902 mm2 (missed, pending)
   * - Partition input wire before its buffer
     - about 0.1 pF
     - 0.007 pF
   * - Channel widths
     - 40 um
     - 40.00 um (five channels)
   * - Core insertion and skew, every core flip-flop (slow / fast)
     - 5.1 ns / 0.8 ns
     - 3.851 / 1.657 ns; skew 0.624 / 0.333 ns
   * - Lane insertion and spread (each lane, slow / fast)
     - 1.5 ns / 0.3 ns
     - 0.775 / 0.337 ns; spread 0.006 / 0.003 ns
   * - Lane capture against the window (2.2 ns before, 1.6 ns after)
     - 0 ns
     - lowest setup +0.148 ns (lane1, slow)
   * - Scan chains, length (core 0 to 3, lane 4 to 7, APB 8)
     - the plan's chains
     - 14,318 / 14,326 / 14,318 / 14,317; 810 each; 92
   * - Power (workload), block
     - none given
     - 467.8 mW
   * - IR drop
     - 3% per rail
     - dei_chan 0.731 mV, dei_top 0.842 mV
   * - Cells, all levels (synthesized, without buffers)
     - about 137,000 planned, corrected to 90,000 a partition
     - 4 x 70,463 + 26,319
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - dei_chan 27 / 17; dei_top 29 / 18
   * - Bench time, twelve runs
     - 40 s
     - 43 to 50 s on a loaded machine; over the 40 s

Release 1.1
-----------

Release 1.1 is the design at commit ``ea39c87``. It keeps release
1.0's function at every port and its speed in fewer cells and a smaller
outline: the die is 8,564.64 x 1,708.56 um and 14.63 mm2, against
9,196.32 x 1,803.06 um and 16.58 mm2 at release 1.0. Its layouts are the ones that ``make`` builds
from that commit in a clean build folder; the commits that record the
release build the same final DEFs.

Both levels end their ``signoff run --release`` in SIGNOFF PASS (30 and
31 checks passed), and ``make signoff``, run once from a clean checkout,
rebuilt the same layouts and gave SIGNOFF PASS at both levels with every
one of the project's own checks passing. ``signoff/pending`` holds only
the two area targets that the release missed, which are the project's
own rows.

=============  ==================================  ==========================
Level          ``signoff run --release``           Open items
=============  ==================================  ==========================
dei_chan       SIGNOFF PASS, 30 passed             routed cells 1.484 mm2
                                                   against 1.40
dei_top        SIGNOFF PASS, 31 passed             routed cells 0.901 mm2
                                                   against 0.87
=============  ==================================  ==========================

What changed for the chip team:

* The LEF abstract offers the partitions' TopMetal1 straps as supply
  pins over the whole outline, not only in the south and north bands, so
  the chip's TopMetal2 can land on the supply anywhere along them.
* Every partition input is buffered at its pin, and no input carries more
  than 0.1 pF of wire inside the partition.
* With every read answered after 200 core cycles, the block slot stays
  within 290 cycles (256); release 1.0 took 345.
* The block's pins, registers, modes and timing views keep their names
  and meaning. The skid store of the write path holds nine beats and the
  statistics registers read as before.

The area recovery is recorded in ``runs/area_recovery.rst`` and the
release's sign-off runs in ``runs/release_1_1.rst``.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.1 (commit ``ea39c87``), from the layouts that
its commit builds in a clean build folder, through the runs named in the
last column and recorded in ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Run
   * - Block slot (FIGURE block_cycles)
     - 290 cycles (261 kept)
     - 248 cycles
     - bench, workload
   * - Block slot, every read 200 cycles late
     - 290 cycles
     - 256 cycles
     - make slot-latency, make eco-slot-latency
   * - Passes per reference field (FIGURE passes)
     - at least 8
     - 8
     - bench, workload
   * - Read-return buffer busy share
     - 61% planned
     - 36%
     - bench, workload
   * - Setup / hold slack at sign-off, every mode and corner
     - 0 ns
     - dei_chan +0.186 / +0.033 ns; dei_top +0.144 / +0.085 ns
     - signoff, runs/signoff.csv
   * - Flat timing, both levels, every mode and corner
     - 0 ns
     - setup +0.095 ns, hold +0.067 ns
     - make flat-timing, make eco-flat-timing
   * - Outline, die
     - about 5:1, at most 16.7 mm2
     - 8,564.64 x 1,708.56 um, 5.01:1, 14.63 mm2
     - make check-floorplan, signoff goals
   * - Outline, partition
     - at most 3.35 mm2, 62% within one point
     - 1,765.92 x 1,644.30 um, 2.90 mm2, 62.2%
     - make utilization-dei_chan (routed)
   * - Partition standard cells, routed
     - 1.40 mm2 (release 1.1)
     - 1.484 mm2 (missed, pending)
     - make area-account
   * - Partition repair and port buffers, routed
     - 0.10 mm2 (release 1.1)
     - 0.087 mm2
     - make area-account
   * - Top region standard cells, routed
     - 0.87 mm2 (release 1.1)
     - 0.901 mm2 (missed, pending)
     - make area-account, make eco-area-account
   * - Partition input wire before its buffer
     - about 0.1 pF
     - 0.007 pF
     - make input-wire-dei_chan
   * - Channel widths
     - 40 um
     - 40.00 um (five channels)
     - make channels-dei_top, make eco-channels
   * - Core insertion and skew, every core flip-flop (slow / fast)
     - 5.1 ns / 0.8 ns
     - 3.851 / 1.657 ns; skew 0.624 / 0.333 ns
     - make clock-report-dei_top, make eco-clock-report
   * - Lane insertion and spread (each lane, slow / fast)
     - 1.5 ns / 0.3 ns
     - 0.775 / 0.337 ns; spread 0.006 / 0.003 ns
     - make clock-report-dei_top, make eco-clock-report
   * - Lane capture against the window (2.2 ns before, 1.6 ns after)
     - 0 ns
     - see ``doc/lane_timing.rst``
     - make lane-table, make eco-lane-timing
   * - Scan chains, length (core 0 to 3, lane 4 to 7, APB 8)
     - the plan's chains
     - 14,318 / 14,318 / 14,318 / 14,317; 810 each; 92
     - make scan-sim-dei_top, make eco-scan-sim
   * - Power (workload), block
     - none given
     - 467.9 mW, the partitions at 106.8 mW each
     - signoff power, dei_top and dei_top_eco
   * - IR drop
     - 3% per rail
     - dei_chan 0.731 mV, dei_top 0.842 mV; the ir check passes at both levels
     - signoff ir
   * - Cells, all levels (synthesized, without buffers)
     - about 137,000 planned, corrected to 90,000 a partition
     - 4 x 70,463 + 26,175
     - synthesis, runs/area_recovery.rst
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - dei_chan 26 / 17; dei_top 28 / 18
     - signoff mutants
   * - Bench time, twelve runs
     - 40 s
     - 35 s in sign-off's bench check (49 s in the top's run of ``make signoff``, with a 50-minute layout check loading the machine)
     - signoff bench

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's routed cells (1.484 mm2) and the top region's
  (0.901 mm2) miss the release's area targets of 1.40 and 0.87 mm2, and
  stand in ``signoff/pending`` with the attempts made on them.
* Four mutants of the top and seven of the partition survive the bench.
* The block slot was measured at long read latency only in the workload,
  with every read late: 284 cycles at 250 and 296 at 300.
* The block is 14.63 mm2, 2.25 times the requirements' estimate.

Release 1.0
-----------

Release 1.0 is the design at commit ``fbf3580``. Its
layouts are the ones that ``make`` builds from that commit in a clean
build folder; ``6c5b907`` and the commits that record the release build
the same final DEFs byte for byte. Both levels end their
``signoff run --release`` in SIGNOFF PASS, and ``signoff/pending`` is
empty.

What the chip team receives is built by ``make views`` (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF at each corner, SDC
for each mode) and described in the integration notes
(``doc/integration.rst``), with the pin map and the lane timing table.

Sign-off
~~~~~~~~

=============  ==================================  ==========================
Level          ``signoff run --release``           Open items
=============  ==================================  ==========================
dei_chan       SIGNOFF PASS, 30 passed             none
dei_top        SIGNOFF PASS, 31 passed             none
=============  ==================================  ==========================

The runs are recorded in ``runs/release.rst``, with the partition's report
excerpt in ``runs/release_dei_chan.txt`` and the top's in
``runs/release_dei_top.txt``.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.0 (``fbf3580``), from the runs recorded in
``runs/release.rst``, which the README showed until release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Block slot (FIGURE block_cycles)
     - 290 cycles (261 kept)
     - 247 cycles
   * - Block slot, every read 200 cycles late
     - 290 cycles
     - 345 cycles
   * - Passes per reference field (FIGURE passes)
     - at least 8
     - 8
   * - Read-return buffer busy share
     - 61% planned
     - 37%
   * - Setup / hold slack at sign-off, every mode and corner
     - 0 ns
     - dei_chan +0.186 / +0.038 ns; dei_top +0.174 / +0.099 ns
   * - Flat timing, both levels, every mode and corner
     - 0 ns
     - not judged (whole-design summary -0.440 / -2.341 ns)
   * - Outline, die
     - about 5:1, at most 16.7 mm2
     - 9,196.32 x 1,803.06 um, 5.10:1, 16.58 mm2
   * - Outline, partition
     - at most 3.35 mm2, 62% within one point
     - 1,898.88 x 1,738.80 um, 3.30 mm2, 61.9%
   * - Partition standard cells, routed
     - 1.40 mm2 (release 1.1)
     - 1.723 mm2
   * - Partition repair and port buffers, routed
     - 0.10 mm2 (release 1.1)
     - 0.159 mm2
   * - Top region standard cells, routed
     - 0.87 mm2 (release 1.1)
     - 1.013 mm2
   * - Partition input wire before its buffer
     - about 0.1 pF
     - 0.322 pF
   * - Channel widths
     - 40 um
     - 40.00 um (five channels)
   * - Core insertion and skew, every core flip-flop (slow / fast)
     - 5.1 ns / 0.8 ns
     - 4.045 / 1.713 ns; skew 0.629 / 0.329 ns
   * - Lane insertion and spread (each lane, slow / fast)
     - 1.5 ns / 0.3 ns
     - 0.962 / 0.399 ns; spread 0.004 / 0.002 ns
   * - Lane capture against the window (2.2 ns before, 1.6 ns after)
     - 0 ns
     - see ``doc/lane_timing.rst``
   * - Power (workload), block
     - none given
     - 504.8 mW, the partitions at 115.5 mW each
   * - IR drop
     - 3% per rail
     - dei_chan 0.551 mV, dei_top 0.707 mV
   * - Cells, all levels (synthesized, without buffers)
     - about 137,000 planned, corrected to 90,000 a partition
     - 4 x 84,048 + 28,593
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - dei_chan 26 / 17; dei_top 29 / 18
   * - Bench time, twelve runs
     - 40 s
     - 44 s in sign-off's bench check

Known limits
~~~~~~~~~~~~

* The block LEF gives each input pin's gate area at the pin's own layer
  as well as at the layer where the block's wiring reaches the gate: a
  chip-level antenna check with it is stricter than the layout needs.
* Four mutants of the top and seven of the partition survive the bench.
* In the workload the block slot holds its 290 cycles only up to about
  180 cycles of read latency.
* The block is 16.58 mm2, 2.5 times the requirements' estimate.
* The bench's twelve runs take 44 s in sign-off, over the 40 s that keeps
  gate-level runs and mutants quick.
