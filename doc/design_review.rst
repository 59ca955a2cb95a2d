ChathamRise-DEI design review
=============================

The architecture plan was reviewed before any design work, in three
independent passes that read only the requirements and the plan and worked
concrete cases through it. Their findings are R1 to R11. The rows after
them come from our own review of the interface specification, held to the
same rule: a fault is listed only with a case that fails. Each row gives
the fix in the design, or the change it needs in the specification, and
the test or run that covers it. A cover marked "not yet run" belongs to a
later stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R1
     - At the first pass of block b+1 the current SRAM must hold its luma
       (16 words) and block b's Y/C (45 words) for the interpolation, while
       block b+1's Y/C (45 words) has arrived too: 106 words in 64.
     - high
     - The lane side also writes a luma plane. A block's luma (4 beats) is
       fetched early and its Y/C (12 beats) late, and each Y/C word is
       written only after the word it replaces has been read. The SRAM
       holds 61 words and is busy 234 cycles of a 257-cycle slot.
     - RTL assertion in the engine that no current-SRAM word is
       overwritten before its last read, and the workload's block_cycles
   * - R2
     - A 23-pixel line segment spans four 64-bit words of the two-back
       window unless it starts on pixel 0 or 1 of a word, so a centred
       group needs 32 reads a pass, 8 x (32 + 9) = 328 cycles. The prev
       banks cannot read any 192 bits in one cycle either.
     - high
     - Each pass tests the N positions s = g + min(m, 9 - N) onward, which
       hold vx and span three words, so a pass is 24 reads. The arrays
       keep separate minima, and N is at most 9. The prev banks read four
       consecutive words, three reads a line.
     - Run "residues" (candidates at every residue mod 8 in both windows,
       against the model), and block_cycles
   * - R3
     - WREADY low for one cycle while the up chain runs at 0.6 beats a
       cycle: the next burst arrives with nowhere to go, and a stop that
       hops one partition a cycle lets about five more beats in (28 for a
       50-cycle refresh stall).
     - high
     - The top registers a stall that reaches every partition in the same
       cycle over the south band. The whole up chain holds, and a two-beat
       skid store at the top takes the beats in flight.
     - Run "stalls" (random and long WREADY stalls, every written byte
       against the model)
   * - R4
     - Block row 67 writes frame lines 1072 to 1087, which with 1080-line
       columns land in the next column and past the plane at column 119.
       Row 0 of a bottom field reads line -1.
     - high
     - Every column is sized for 68 block rows (1088 frame lines, 544
       field lines). Reads outside the field are never issued, and the
       edge line or pixel is repeated.
     - Runs "edges" and "full_height", and the bench's check that no AXI
       address leaves its plane
   * - R5
     - The last parked beat P of a channel is being read from the buffer
       (two cycles) when beat Q of the same channel and stream arrives. If
       "no parked beat" means occupancy, Q overtakes P at the chain head.
     - medium
     - Order holds per channel and stream, and a beat counts as parked
       until it has entered the chain. No stream both parks and bypasses:
       previous strips never park, the other streams always do.
     - RTL assertion at the chain head on per-channel, per-stream beat
       order, exercised by run "stalls"
   * - R6
     - lane0_rst_n alone resets the FIFO write pointer from 7 to 0 with the
       read pointer at 5, so the core side sees 11 entries. core_rst_n
       alone holds an APB access with PREADY low, and apb_rst_n alone
       leaves an acknowledge that ends the next transfer with old data.
     - high
     - Each reset reaches the other side of every crossing it touches. A
       lane reset flushes the core side until the next field start, the
       APB side answers PSLVERR while the core is in reset, the handshake
       is idle in reset, and the minimum reset length covers both sides.
     - Runs "resets_alone" and "resets_min"
   * - R7
     - core_rst_n alone leaves the fabric with a W burst cut after beat 0,
       which the next burst's first beat completes, and 40 read beats that
       return against an emptied share.
     - high
     - core_rst_n is the AXI interface reset, shared with the fabric's
       port. The bench's fabric model resets with it.
     - Run "core_reset_axi"
   * - R8
     - A top region of 900 x 1,140 um with six 784 x 119 um macros and
       their halos leaves 0.373 mm2, and 17,000 cells with tree and repair
       need 0.336 mm2 of it (90%).
     - high
     - The top region is 1,050 um wide for 62%, and the die is about
       5,930 x 1,140 um (6.74 mm2).
     - The floorplan check script's utilization of the placed top, and
       global route without overflow (global route not yet run)
   * - R9
     - Balancing the top's registers to the partition pins puts partition
       registers 1.0 to 1.4 ns later, and the down-chain hop into chan0
       fails hold by about 0.4 ns at the fast corner. A_DIN and A_BM need
       1.05 ns of hold against a 0.39 ns launch.
     - high
     - The top's registers are balanced to the partitions' register
       arrival. The 0.8 ns skew is shared as 0.2 ns between partition
       pins and 0.4 ns inside a partition. Macros are clocked 0.6 ns early,
       and one delay cell per data and mask bit covers the last 0.08 ns.
     - Flat timing across the hierarchy at both corners, and the clock
       script over all core flip-flops (not yet run)
   * - R10
     - A single-port buffer costs two cycles a parked beat. With 27 of 33
       beats a block parked it runs 216 of 290 cycles, 264 if all park.
     - medium
     - Previous strips go straight onto the chain into an eight-beat
       partition FIFO. Only 22 beats a block park, 176 of 290 cycles
       (61%).
     - The workload's buffer busy share
   * - R11
     - The partition SRAMs are 596 and 784 um long with pins on one long
       edge. Two end to end need 1,193 um against edges of 1,100 and
       1,180 um, and the chain pins need a clear band across.
     - medium
     - The six macros are stacked along the west edge, one to a row, in
       facing pairs and in the kit's orientations (R0, MX). A 296 um
       macro-free chain band crosses the partition.
     - The floorplan check in CI (keep-outs, macro orientation, pin
       sides), and global route of dei_chan (not yet run)
   * - S1
     - With a two-beat credit FIFO, the third beat of a 15-beat previous
       strip arrives before the banks (160 bits a cycle) have freed an
       entry. It parks, every later beat of the strip must park to stay in
       order, and 13 of 15 park: (22 + 13) x 2 x 4 = 280 of 290 buffer
       cycles (97%).
     - high
     - Strip reservation (a previous READ only into an empty FIFO), fill
       priority over every read of the banks, and an eight-beat FIFO. The
       backlog peaks at 7 beats for every start offset.
     - The workload's buffer busy share
   * - S2
     - With N below 8 a group that starts on the 8-pixel grid misses
       offsets. At N = 6 it holds m = 0 to 5, so a candidate with
       vx = 14 is never tested at its own offset.
     - high
     - s = g + min(m, 9 - N), which holds vx within three words for every
       N from 2 to 9.
     - Run "residues" and the model
   * - S3
     - A long WREADY stall overflows the lane storage. With the FIFO and
       two segment buffers in all (64 pixels), chan3, which inserts one
       burst in eight cycles, absorbs only 80 cycles of chain hold (77 of
       WREADY), short of the 96 specified.
     - high
     - The tolerated stall is specified (96 cycles, at least 200 apart).
       The storage is the 32-pixel FIFO, the segment being assembled and
       two staged segments (112 cycles of hold), and lane bursts go ahead
       of frame bursts. An overflow drops the lane until the next field
       start, sets LANE_STATUS bit 3 and aborts the field.
     - Runs "stalls" and "overflow"
   * - S4
     - FIELD_END follows the field's last write beat on the up chain, but
       the fabric answers writes later. An interrupt raised at FIELD_END
       lets software read a frame whose last bursts are still in flight.
     - high
     - The top counts write responses per channel and raises the
       field-done interrupt only after the FIELD_END and every earlier
       write of that channel are answered.
     - The bench's check at the interrupt that the whole frame is in
       memory
   * - S5
     - The architecture plan counted the interpolation's 24 prev reads as
       overlapping the passes, but every pass cycle reads the prev banks.
       The slot is 257 cycles (11% free), not 235 (19%).
     - low
     - The schedule counts the interpolation and fill stalls, and the
       two-back fill uses those stall cycles. 10% stays free up to N = 9.
     - The workload's block_cycles
   * - S6
     - The previous strip for block b+1 overwrites the window slot of
       column b-6, which the interpolation of block b-1 reads when its vx
       is -65 or less. A strip that arrives early writes over pixels the
       frame still needs.
     - medium
     - The engine sends the previous READ only after the interpolation's
       prev reads of the slot are done.
     - The engine's overwrite assertion, extended to the prev banks, in
       every run
   * - S7
     - At H = 68 a 1080i field has 540 = 8H - 4 lines and is not aborted,
       so lines 540 to 543 are never written. The clamp at 8H - 1 reads
       them for row 67, whose costs, decision and frame lines 1072 to 1079
       then depend on memory the block never wrote.
     - high
     - Specification change: a line beyond the last line that the field
       stored reads that line. The engine keeps the stored line count of
       each of its three fields.
     - Run "full_height" with a 540-line source and memory filled with a
       pattern beforehand, against the model
   * - S8
     - Field 3 is aborted at line 100 after the enable. Field 4 is then
       processed against it and reads lines 100 to 539 of field-store
       buffer 3, never written since the enable, and takes temporal
       candidates from field 3's incomplete vector plane.
     - medium
     - Specification change: field k is processed only when fields k-1
       and k-2 ended whole, else it is only stored. The temporal
       candidates are zero when field k-1 was not processed.
     - Runs "overflow" and "resets_alone", against the model
   * - S9
     - The slot counters agree only if each partition presets its counter
       correctly at CHAN_INDEX, which the specification does not give.
       With chan0 one cycle off, it sees the empty cycle before chan1's
       burst as the start of a pair and inserts into the cycle that
       chan1's first beat occupies.
     - high
     - Specification change: CHAN_INDEX carries the top's counter value
       when sent, it is sent while no write is pending, and the partition
       adds its round trip to the top.
     - Transport assertion that a local insert never meets an occupied
       cycle, in every run and in run "stalls"
   * - S10
     - If one cycle pair of the up chain carries either a burst or a side
       message, chan3 needs 26 bursts and 31 side messages (57 pairs) per
       block against the 36 pairs it is guaranteed, and its slot grows
       past 290.
     - high
     - The beat field and the side field are shared separately, each with
       the pair ownership rule (72% and 43% load).
     - The workload's block_cycles with all four channels running
   * - S11
     - CTRL bit c is cleared at line 300 of field 7. The specification
       does not say whether field 7 is aborted and reported, whether the
       processing of field 6 completes, or what becomes of its writes.
     - medium
     - Specification change: the enable is looked at only when a field
       starts, so a channel disabled during a field receives and processes
       that field to its end and then takes no new field; fields already
       being processed complete.
     - Run "psf_mixed", which disables channel 1 in the middle of field 2
       and enables it again in the next lane field
   * - S12
     - On the strip that the partitions' size gives (13.3 mm), the write
       stall and the core reset from the top region reach chan3's pins
       11.9 mm away 2.9 and 2.7 ns late at placement.
     - high
     - The stall passes a register near each partition and reaches every
       partition and the chain head 4 cycles after the write path, whose
       skid store grows from 6 to 10 beats. Each partition synchronizes
       core_rst_n from a pin halfway along the south edge.
     - Run "stalls" and the top's placed timing
   * - S13
     - Two fields of one channel finish within a few hundred nanoseconds
       (a late processed field followed by an aborted one). One field-end
       tracker and one statistics set per channel merge them, so
       software reads the second field's statistics at the first one's
       interrupt.
     - high
     - The write path keeps two field ends per channel, and the registers
       two statistics sets, and a finished field is reported only while
       its interrupt bit is clear.
     - Runs "overflow", "resets_min" and "residues"
   * - S14
     - Synthesis reads an indexed part-select on the left of an assignment
       (``row_above[64*index +: 64] <= ...``) as a write of word 0 alone,
       so the netlist writes wrong frames where the RTL simulates right.
     - high
     - Such writes decode a constant index in a loop.
     - The mutant check's run of every bench run on the RTL as synthesis
       reads it
   * - S15
     - A field that ends a few lines short (8H - 4 to 8H - 1 lines with
       H below 68) was reported complete, because the line assembly
       compared the line count with 8H - 4 instead of Lf = min(8H, 540).
       Its last lines were never written.
     - high
     - The line assembly registers Lf by the engine's rule and aborts any
       field shorter than Lf; lines from Lf on are dropped.
     - Run "lane_errors" with a field cut at line 14 of 16
   * - S16
     - A falling-behind abort that arrives while the interpolator waits
       for a block's current Y/C data let it read current-block words that
       were never refilled (long ARREADY-low periods can cause this).
     - high
     - The interpolator leaves its block on the abort, drops the block's
       queued frame beats and keeps a burst that has started whole.
     - Run "core_reset_axi", whose reads are held from the current Y/C
       read of a block row

Review of the revision at RTL freeze
------------------------------------

The plan's revision at RTL freeze, which corrects the planned size to the
measured design and redraws the outline, was read once more against the
requirements, the plan and our floorplan notes and scripts. Its findings
are R12 to R14. The covers name the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R12
     - The first layout's trunk ran at about 0.44 ns/mm. In the
       9,050 um outline a root in the top region's pin row is 7.5 mm
       from chan3's clock pin, 3.3 ns of trunk, so the insertion would
       be about 5.3 ns against 5.1 ns. A north-edge pin cannot reach the
       south band across a partition.
     - high
     - The core clock pin stands on the south edge at x = 4.8 mm. The
       trunk runs east to chan2 and chan3 and west to chan1, chan0 and a
       root buffer at the top region's south-east corner, which feeds
       the top's own tree. Delay cells at the partitions' branches and
       in front of the region root bring every partition's registers and
       the top's to one arrival.
     - The project's clock report over every core flip-flop of the
       block at both corners, on the signed-off layouts
       (``make clock-report-dei_top``, ``runs/outline_redraw.rst``)
   * - R13
     - TopMetal1 carries the supply straps north to south over the whole
       strip. An east-west trunk on it would cross about 120 of them to
       chan3 and split the partitions' supplies.
     - medium
     - The trunk's repeaters (sg13g2_buf_8, about 400 um apart) stand in
       the south band, and no wire of the trunk is drawn by hand. As
       routed, the trunk's wires stay on Metal1 to Metal5 (counted on
       the finished top).
     - Sign-off's grid and routing checks at the top, and the clock
       report
   * - R14
     - The redrawn outline is 2.5 times the block that the requirements
       give: die 16.3 mm2 against about 6.5 mm2, partition 3.3 mm2
       against about 1.3 mm2.
     - medium
     - None in this revision. The requirements give every count and area
       as an estimate, N is at its smallest value, and the planned size
       is corrected to the measured design without cutting its function.
       The flip-flop storage that carries the excess is the first job of
       an area recovery after release.
     - The area account by unit (``runs/area_account.rst``) and the
       die_area_um2 goals of both levels at sign-off
   * - R15
     - A previous-strip READ goes only into an empty input FIFO, so a
       strip's loop is about the read latency plus 35 cycles. The
       revision for the area recovery first kept only the 600 cycles
       that vector-plane reads tolerate, while the locked workload reads
       at 12 to 24 cycles, so a change that lengthened the loop would pass
       every locked run.
     - high
     - The recovery keeps both figures (about 200 cycles for a previous
       strip, about 600 for vector-plane reads) and plays the workload at
       200 cycles of read latency before and after. The run before the
       first change gave 345 cycles, not within 290: the slot falls off a
       cliff near 185 cycles because the vector store loads previous-field
       rows one beat and one latency at a time. The vector store now moves
       its window on early and keeps a second load in flight (plan, Area
       recovery for release 1.1, Read latency).
     - ``make slot-latency`` at 200 cycles, and ``make test-slot-latency``
       at 300 cycles, which must fail; both in the run records of
       release 1.1
   * - R16
     - The plan keeps 10% of the 290-cycle slot free, so the slot may
       reach 261, 14 cycles over release 1.0's 247. Dropping the
       interpolator's rows above and below costs about 35 current-SRAM
       reads a block, at least 15 cycles (slot about 262), and a scheme
       costing 30 cycles would have passed the first draft's 43.
     - medium
     - The slot stays at most 261 in the workload, re-reads are budgeted
       within the 14 free cycles on the memory that each uses, and the
       recovery reads nothing again from an SRAM. The rows above and below
       stay. The frame queue cut and the two-pixel edge gather cost time
       instead, and the slot is measured after each.
     - The workload's block_cycles after each change, in the runs table
   * - R17
     - The parked-beat buffer's five places turn over in about 30 cycles
       each (chan3's PULL round trip of about 20 cycles, and one
       current-SRAM write in three cycles during the passes), so two
       places would deliver 22 parked beats in about 330 cycles, while a
       depth assertion would never fire. The lane FIFO's 32 pixels cover
       the 96-cycle WREADY stall, and an overflow assertion on it would
       fire in the overflow run on purpose.
     - medium
     - Both stay at their depth with the input FIFO, as bounds of the
       plan. Every depth cut is measured by the slot, and an overflow
       assertion is added only where the writer can be held back.
     - The plan's derivation of the three stores (Area recovery for
       release 1.1, Stores that stay), and the slot after each cut

Review of the area recovery
---------------------------

The plan of the area recovery for release 1.1 (plan, Area recovery for
release 1.1) was reviewed before any of its RTL reached the main line, in
two passes by engineers who had no part in the plan or the changes. One
took the partition's changes, the other the top's, the read-latency fix
and the outline. Both worked concrete cases on the trial RTL, in copies
of the bench and the RTL in their own build folders, and each row says
whether its case was shown by simulation or rests on reading.

Cases worked and found safe, with the runs and assertions that cover
them:

* The frame queue's bookkeeping at an abort and a field start, the
  gather from the aligned words, the 4-bit offset steps, the first-row
  copy meeting a capture, and the median, which a script compared with
  the model's over every ordering of its inputs.
* The largest parked read against the 4-bit descriptor (12 beats for a
  bottom-field Y/C strip), the window fetch's line placement table and
  its queue write, and the SAD arrays' shared current words, which both
  arrays take under the same control.
* Every register removed as constant or equal, at the limits of width and
  height and after aborts and resets.
* No more than five READs of a channel at the top, the skid store at
  nine beats with the chain delivering a beat every cycle, the chain
  burst counts and the translated page, the parked beat held in the SRAM
  wrapper's read register, the statistics at the interface limits, and
  the vector store's early window move and second load, including a
  discarded first load and fields one block wide or one block row high.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - P1
     - Edge spans gathered two pixels a cycle instead of four, to save
       8,600 um2: played with every read answered after 200 cycles
       (``make slot-latency``), the merged trial RTL gave a block slot of
       300 cycles, against 290, where the vector store's fix alone gave
       248. Swapping the interpolator's changes in one by one, the
       two-pixel gather is the first to give 300. Shown by simulation.
     - high
     - The two-pixel gather is left out. The gather takes four pixels a
       cycle as at release 1.0, and the merged RTL without it plays the
       workload at 200 cycles of latency in 256 cycles.
     - ``make slot-latency`` at 200 cycles, on every merge of the RTL
   * - P2
     - A WREADY stall of 96 cycles broken by single high cycles keeps the
       nine-beat skid store at five beats or more, and after WREADY
       returns five more pops are needed, so the chain holds for up to
       101 cycles, not 99. In the bench's stalls run the longest hold was
       94 cycles (98 before the change). 101 cycles stay within the 112
       cycles that the lane storage covers. Shown by simulation; does
       not fail.
     - low
     - The plan (Lane storage and write stalls) gives 101 cycles, and
       notes that the bound assumes AWREADY is not held low beyond
       WREADY. The interface specification gives the skid store's nine
       beats and bounds the READs waiting at the top as four parked READs
       and one previous-strip READ.
     - The stalls run, and the write path's overflow assertions
   * - P3
     - The plan's outline used 1.45 mm2 of cells, its targets 1.40, and
       the trial syntheses scaled by release 1.0's finished-to-synthesized
       ratio (1.246) give about 1.48 mm2, which breaks 62% in an outline
       of 1,750 x 1,620 um. The SRAM stack with its channels needs about
       1.2 mm of height, not 0.9. The top region of 1,350 um has no
       routing trial behind it, and a region of about that area
       overflowed global routing at release 1.0. Shown by reading.
     - medium
     - The outline is set from the placed and routed cell area of the
       merged design, not from the plan's estimate, and the top region's
       width from a global-routing trial (runs of release 1.1). The
       plan's Outline gives the method and the figures of those runs.
     - The floorplan and utilization checks, and the top's global
       routing in the run records
   * - P4
     - Edge blocks at two pixels a cycle were quoted at about 235 cycles
       from start to last pair, and the frame queue cut at a slot of 250.
       Measured: edge blocks take 286 to 288 cycles from start to last
       pair (about 118 of them waiting for the current SRAM behind the
       passes), and the frame queue cut gives 248. The slot did not move
       in either case. Shown by simulation.
     - low
     - The two-pixel gather is left out (P1). The plan quotes the
       measured 248 for the frame queue.
     - The workload's block_cycles
   * - P5
     - The frame queue of 8 qwords under back-to-back specified stalls
       (WREADY low 96 cycles, then high 200, repeated): the slot is 381
       cycles, against 409 at release 1.0, because only 68% of the cycles
       can write against a W load of 0.61 to 0.65. Both exceed 290, a
       limit the design already had; the cut is not worse. With the
       bench's random stalls the slot is 263 (293 before). Shown by
       simulation.
     - low
     - The cut stays. The plan states that the 261-cycle slot holds
       without write stalls, and the slot under the specified stalls
       stays a property of release 1.0 as well.
     - The stalls run (lane side and written bytes); the frame queue's
       overflow assertion, which fired in the workload when the queue was
       let take a pair at 8 qwords
   * - P6
     - Not checked by the review: timing at the slow corner of the SAD
       arrays' stage 1 (byte selection and the 8-bit absolute difference
       in one cycle) and of the gather (the 340-bit shift and the
       17-to-1 pick in one cycle), and the sequential equivalence of the
       removed registers.
     - medium
     - The partition's layout of release 1.1 is timed at both corners,
       and the units' equivalence checks are run where they can decide.
     - The flow's figures and sign-off's timing, equiv and rtl checks on
       release 1.1

Review of the release 1.2 ECO
-----------------------------

The revision for release 1.2 (plan, Release 1.2: the aborted-field
interrupt as an ECO) was reviewed in two steps. The architecture's own
revision was reviewed with findings R18 to R21. The plan's section was
then reviewed before the ECO script was written, by an engineer who had
no part in it and read only the requirements, the section, the change of
the interface specification and the RTL patch. That review recomputed
the figures from release 1.1's routed database, its chain list and the
patched netlist, and its findings are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R18
     - IRQ_ENABLE holds only bits [15:12]. Channel c falls behind on
       field k, which is reported aborted (bits c and 12 + c). Field k + 1
       is only stored, its input has already ended, and it is reported a
       few hundred cycles later. The handler, a few APB cycles behind
       apb_irq and a four-phase crossing per read, finds STAT_FIELD
       showing a field that was not lost.
     - medium
     - The hold rule covers bit 12 + c as it covers bit c (interface
       specification, Statistics and the finished field), so STAT_FIELD
       stays on the aborted field until the bit is cleared or the next
       field's end forces the waiting report out.
     - The patched bench's run of a field that falls behind with
       field-done masked, which reads STAT_FIELD after the interrupt
   * - R19
     - 1,644 of the register unit's 1,962 flip-flops sit behind 64 clock
       gates, and SRAM taps run early by design. A new bit hung on a
       channel's report gate is clocked only when that channel reports,
       so a write of 1 never clears it. Reset, scan enable and clock
       leaves are built at a fanout of 8, so a ninth sink breaks the
       fanout limit.
     - medium
     - The new flip-flops go onto the ungated leaves of IRQ_STATUS's
       present bits that have room, and the script checks every leaf's
       path to the clock port for a gate. The reset and scan enable pins
       go to one new buffer each, driven from a net of the same tree
       with room. The script checks the fanout of every net it touches.
     - Equivalence and gate-level runs of the ECO's netlist, the
       sign-off's electrical and frozen checks, and the clock report over
       every core flip-flop
   * - R20
     - A new flip-flop is stitched between A and B but B's scan input
       stays on A. The new flip-flop hangs on a fork, the chain keeps its
       length, and every check that reads release 1.1's netlist or holds
       scan_en low passes. The specification also put the top's core
       registers in front of each partition's chain.
     - high
     - The ECO writes its netlist and a chain list traced from its own
       database. The scan shift simulation and the chain rule run on
       them, with a fault run that breaks a new link. No new flip-flop
       sits between a synchronizer's stages. The specification's scan
       ports now put the top's registers behind each partition's chain.
     - Scan shift through every chain of release 1.2 and its fault run,
       in CI and in make signoff
   * - R21
     - Copying the fan-in cone of the read data's bits [15:12] brings the
       read multiplexer of those bits (136 inputs, about 140 cells), and
       the old cone stays because it also feeds the write merge, so the
       ECO would exceed its cell cap.
     - medium
     - The read path is patched by hand (15 gates), and IRQ_ENABLE's new
       bits get their own byte merge. The RTL reads the new bits beside
       the multiplexer in the same way.
     - Equivalence of the ECO's netlist with the patched netlist, and the
       frozen check's cells_added against its goal
   * - E1
     - The plan listed the new reset and scan enable buffers under the
       frozen check's exceptions, but an added cell appears in none of
       the kept items, and an exception that matches no change fails the
       check. The plan also said that the reset and scan enable leaves
       near the register unit were full, while four reset leaves within
       70 um have 14 free sinks between them.
     - medium
     - The exceptions hold only the new flip-flops and the swept gates,
       as the trial run's check reports them. The new buffers are driven
       from the nearest net of the same tree with room.
     - The frozen check of the ECO's sign-off
   * - E2
     - With the new bits ORed into core_rdata's D inputs behind an
       address decode alone, the D input reads Q OR the new bit outside
       an access. A report after a read of IRQ_STATUS would change the
       held read data to a value that IRQ_STATUS never holds, inside the
       window in which the crossing needs it steady.
     - medium
     - The decode takes the access state and the read as well, so the D
       input keeps Q outside the access cycle.
     - Equivalence of the ECO's netlist with the patched netlist, which
       compares core_rdata[15:12] register by register
   * - E3
     - Release 1.1's specification lets software write ones to reserved
       bits. A driver that enables with 0xFFFF_FFFF and clears only bits
       [11:0] keeps an aborted field's bit 12 + c set on release 1.2, so
       apb_irq stays high and every later report of that channel waits
       for the next field's end.
     - medium
     - The specification now says that reserved bits must be written as
       0 and what happens to a release 1.1 driver that sets bits [15:12],
       and the release note repeats it.
     - Reading only; no bench run keeps bit 12 + c enabled and uncleared
   * - E4
     - A field aborted while it is processed reports STAT_FIELD with
       bits 18 and 17 set. The specification said that bit 17 sets bit
       12 + c and also that a processed field leaves it as it was.
     - low
     - The sentence now reads that a field that ends without an abort,
       processed or only stored, leaves bit 12 + c as it was.
     - The patched bench's aborted fields, which include processed ones
   * - E5
     - The plan estimated 60 to 90 copied gates, while the patched
       netlist's cones hold 129 cells, 31 of them synthesis buffers, for
       about 160 in all. Goals fitted to the trial run they judge could
       not fail.
     - low
     - Synthesis buffers are not copied (98 to 103 gates remain, of
       which gates that the database already forms from the same nets
       are taken over, 38 in the run of record), and the goals for
       added, removed, resized and moved cells are the plan's figures.
     - The frozen check's figures against the ECO configuration's goals

Review of the release 1.3 base layer
------------------------------------

The revision for release 1.3 (plan, Release 1.3: a base layer with spare
cells) was reviewed in two steps. The architecture's own revision was
reviewed with findings R22 to R25. The plan's section was then reviewed
before the flow took the spares, by an engineer who had no part in it and
read the requirements, the section with the script that computed its
figures, release 1.1's finished layouts and a first trial layout with
spares. Its findings are S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R22
     - Spare flip-flops are scan cells. Added after the stitch, or left
       with Q open, they stop the stitch or stand on no chain, and the
       chain trace fails in CI and in every metal-only change that leaves
       a spare unused. The chain nearest the register unit can be the APB
       chain, where a core flip-flop is a clock mix.
     - high
     - The spares are made after global placement, before the reset and
       scan enable trees and the stitch. Their Q drives a net of its own,
       and the stitch, which splits each clock's flip-flops by place, puts
       them into the core chains among their neighbours. They are on
       core_clk only, and a spare with a tied D joins no synchronizer
       unit.
     - The stitch's own chain check, the chain trace and scan shift at
       both levels, the spare report's chain column
   * - R23
     - A reach of 200 um fails by construction: the top's stall flip-flops
       sit up to 6.7 mm from the top region, and in the partition seven
       grid points were expected on SRAMs.
     - medium
     - The partition's points that fall on an SRAM move into the SRAM
       channel beside them (two of 36 do), the top has a group in the
       south band beside each partition's stall flip-flops, and the reach
       is 300 um of Manhattan distance, with every flip-flop beyond it
       listed by name and reason.
     - The spare report's largest distance and its list at both levels
   * - R24
     - Without spare diodes a metal-only change cannot cure an antenna
       fault, since a new diode is an added cell under the frozen check.
     - medium
     - Four sg13g2_antennanp in every group, dont_touch, pins open.
     - The spare report's group table; the antenna check of the metal-only
       change that follows
   * - R25
     - One more partition row would make the die 1,712.34 um tall against
       the kept 1,708.56 um, and a wider partition lengthens the top's
       strip fourfold.
     - medium
     - Both outlines stay as release 1.2's. If the routed partition passes
       63%, groups leave the open rows where the reach has room.
     - make utilization-dei_chan on the routed partition, the floorplan
       check of both levels
   * - S1
     - The trial connected the south band's spares to the top's core
       reset. Release 1.3's synthesized top puts an inverter on that root
       (it feeds clock gate enables of the register unit), so placement
       left the whole reset tree to repair: 463 repeaters up to 44 levels
       deep, and sign-off found recovery at a band spare 17 ps short at
       the slow corner.
     - high
     - Placement now takes an inverter that feeds only logic as a plain
       load of the root, as long as every reset pin is then reached
       without one, so the top's core reset tree is planned again. The
       band's spares stay on the core reset.
     - Sign-off's recovery and removal checks in both modes at both
       corners, and the placement log's tree lines
   * - S2
     - Rows 1 and 2 of the top give one group for about 90,000 um2, no
       denser than the partition. A change the size of release 1.2's
       (8 flip-flops, 4 of them with an enable) finds two groups, 4
       flip-flops and 4 MUX2, within 300 um of its registers.
     - high
     - Five more groups stand around the interrupt and control registers
       at (800, 170) um, so that six groups, 12 flip-flops and 12 MUX2,
       lie within 150 um of that point.
     - The spare report's places; release 1.2's cell list was not
       replayed onto the spares
   * - S3
     - Left to detailed placement, groups in the SRAM channels were strung
       out over 125 to 210 um, one of them out of its channel, and later
       stages moved them again, while the reach was measured to the
       planned points.
     - medium
     - Each group is placed as one block on legal sites in the rows
       nearest its point and held there. The reach is measured to the
       placed flip-flops' group, and the cause of the partition's
       global-route overflow and its fix are written into the plan.
     - The spare report's group table (centre and span) and reach
   * - S4
     - The equivalence step dropped every register named spare_ and took
       its Q as 0 without looking at D, so a wrongly wired spare, or a
       spare that a later change uses, would be hidden.
     - medium
     - The netlist edit drops a spare only if its D is driven by a tie-low
       cell and its Q reaches nothing but scan inputs, through buffers,
       and fails otherwise. A change that uses a spare must map it to its
       RTL register.
     - The edit seen failing on two copies, one with a spare's D rewired
       and one with its Q on a NAND input
   * - S5
     - Three write-path and vector-store registers 301.7 to 303.2 um from
       a group were listed with no reason.
     - low
     - A group stands at (1040, 700) um by the write path's stores.
     - The spare report's list of flip-flops beyond the reach

Review of release 1.4's corrections
-----------------------------------

The corrections of release 1.4 (plan, Release 1.4: corrections of release
1.3), the plan's sections that they change and the interface
specification's sentences on the same topics were reviewed against the
requirements, the plan and the specification alone. The cases were worked
by hand from the documents, and chan3's lane storage also with a short
cycle model of the lane FIFO, its pointer synchronizers, the three segment
buffers and chan3's cycle pairs. No RTL or testbench run stands behind the
rows, so each cover names the test that should show its case, or none yet.
The findings are R26 to R32.

Cases worked and found safe:

* chan3's storage under WREADY stalls of 96 cycles, 200 cycles apart. The
  plan's count gives 24 + 51 = 75 of 80 pixels and 24 pixels again before
  the next hold, and the cycle model 74 to 76 pixels at a hold of 101
  cycles, repeated four times.
* CHAN_INDEX after a core reset. With the top's synchronizer resolving
  early, a reset path of three core periods, the partition's synchronizer
  resolving late and one edge of skew, chan0 takes messages from the sixth
  edge after the top's release and CHAN_INDEX arrives at the seventh.
* The lane and APB resets' core-side latencies (two core cycles, three if
  late). The STAT messages and FIELD_END of a field that chan3's lane reset
  ends reach the top in about 42 cycles, within the 46 that 43 + c allows,
  and the 200 ns minimum length covers the 160 ns that the crossings need.
* The FENCE after every field with one line of vertical blanking, and with
  a field that starts by a change of F alone. The next field's lines are
  written meanwhile, its FIELD_START waits only for the FENCE's round trip,
  and a field is lost only by the specification's rule.
* The tags. Four open parked READs hold at most six tags (a split Y/C strip,
  one split two-back strip and two luma strips), which leaves two for the
  previous READ. Two-back strips of neighbouring columns start 512 bytes
  apart in a 4 KB page, so only one of them can be split.
* The outline. Release 1.3's routed cells with 0.05 mm2 more come to about
  62.2% of the new core, and the strip of about 8.75 x 1.72 mm stays at
  5.1:1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R26
     - The lane clock stops after the edge that samples the XYZ of a
       field's ending TRS, the specification's own case for bit 2. That
       edge passes on the line's last pixel and raises the pixel-activity
       level, no later lane edge lowers it, and the core restarts the
       no-pixel timer in every cycle. Bit 2 is never set, and the field
       stays open until the clock returns. A stop in mid-line does the
       same. A restart on the level's rising edge instead would abort a
       lane that sends more than 4,096 pixels without a TRS. The plan also
       says that dropped lines no longer move the timer, while the
       specification counts every pixel passed on, lines from Lf on
       included.
     - high
     - The lane toggles a bit for every pixel that it passes on, kept or
       dropped, and the core restarts the timer whenever the synchronized
       bit changes, so a stopped clock freezes the bit and the timer runs
       out. The restart lags the pixel by up to four core cycles, which the
       specification states.
     - Run "lane_errors": the lane clock stopped for 8,400 core cycles
       after an ending reference's XYZ and in mid-line (fails without the
       toggle)
   * - R27
     - R6's case returns. lane0_rst_n falls with the read pointer at 5 and
       the write pointer at 7, and the write side clears its Gray pointer
       at once. The core's pointer synchronizer shows the cleared pointer
       after two core edges, the synchronized lane reset may show after
       three, and the read side is cleared one edge later, so the running
       read side sees the FIFO far from empty and reads stale words with
       their line and field marks into the line assembly. A stale field
       start reaches the engine, which the lane reset does not clear.
     - medium
     - The RTL already orders the two. The write pointer reaches the read
       side through a third register stage (write_gray_seen), three or
       four core edges after the fall, and the synchronized lane reset
       (read_flush) two or three. The read side loads no word in a cycle
       in which it sees the reset and is cleared on the next edge. The
       cleared pointer, or a mix of old and cleared bits, therefore meets
       only a read side that is held, and no stale word is read. The plan
       states it under Resets and modes.
     - Structure only. The order rests on the stage counts and on the
       reset's path to its synchronizer being bounded to one core period,
       while the pointer's passes the lane reset synchronizer first. No
       RTL simulation can show it, because the simulator never resolves a
       synchronizer late.
   * - R28
     - Channel 0 runs W = 120, H = 68 and processes rows 65 to 67 of field
       5 after its input has ended. The driver clears CTRL bit 0, writes
       GEOMETRY with W = 60, H = 34 and sets bit 0 again, all legal with
       the other channels disabled. The vector store takes the new W and
       H with the enable while field 5
       keeps the old, so every previous-field VREAD of row 34 or more or
       block 60 or more is answered 0, the window moves at the VWRITE of
       block 59, and frame 5 differs from the model. The field control's
       set has the same hazard if it is taken when a waiting field is
       taken, after the FENCE_DONE, and not at the lane's field start.
     - medium
     - FIELD_START carries the processed field's W and H (data bits 24:18
       and 31:25), which the vector store takes there. The release before
       it already took W and H at the new enable's first FIELD_START, after
       the old field's FIELD_END, so the case did not fail as written. Its
       test found that the new enable's field 0 aborted the old field,
       because the field control judged lag by field numbers that the
       enable restarts. Lag is now counted from the field starts after a
       field.
     - Run "psf_mixed": GEOMETRY rewritten and the channel enabled again
       while its last field waits for reads (fails on the abort without
       the count)
   * - R29
     - The hold of 101 cycles counts only the skid store's five pops. A
       vector-row write-out (one 8-beat burst) whose AW went out before
       WREADY fell sends its beats ahead of the store's when WREADY
       returns, so the hold is 109 cycles. The cycle model, with the write
       pointer seen 2 to 4 core cycles late and reads seen 2 to 3 lane
       cycles late, overflows chan3 from a hold of 105 to 109 cycles, not
       112. Two channels' rows at once, as genlocked sources give, make
       117 cycles and 24 + 59 = 83 of 80 pixels by the plan's own count.
     - medium
     - Not as found: vector rows go out as one-beat bursts, one at a time
       over all channels, so at most one row beat precedes the store's and
       the longest hold is 103 cycles, with an AWREADY hold counted (plan,
       Lane storage and write stalls). In simulation with longer stalls,
       runs whose holds reached 104 and 106 cycles lost nothing and a run
       with holds of 103 to 105 overflowed, so the storage lasts 103 to
       106 cycles by phase and the margin is 0 to 3 cycles. No fourth segment
       buffer was added; the thin margin is listed as a weakness.
     - Run "stalls" at the 96/200 bound; the sweep with longer stalls was
       a scratch run, not part of the bench
   * - R30
     - AWREADY is low for 96 cycles and WREADY for the 96 cycles after
       them. The specification promises no loss for a WREADY stall of 96
       cycles, and AWREADY is not low for longer than WREADY, as the plan
       assumes, yet no W beat leaves for 192 cycles, the chain holds for
       about 190 and chan3 needs 24 + 95 = 119 of its 80 pixels.
     - medium
     - Specification change. The interface specification, Lane
       interface, defines a write stall as every cycle in which WREADY is
       low or an AW waits with AWREADY low, counted together, and the 96
       and 200 cycles apply to that.
     - Run "stalls" (WREADY and AWREADY low together for exactly 96
       cycles, 200 apart)
   * - R31
     - A PULL waits and a current-luma beat lands with nothing older
       waiting, so it leaves in that cycle and the SRAM is neither written
       nor read. By the register table PERF_BYPASS counts it as passed
       straight onto the chain, while the plan's workload expects 22 of 37
       beats parked and a busy share near 0.60. The counters cannot be
       modelled from either.
     - low
     - Specification change to what the RTL counts. Every parked-stream
       beat from R is written into the buffer and read once for its PULL,
       and only a beat whose read lands with nothing older waiting leaves
       in that cycle, so no beat passes the SRAM by. The register table
       now says that PERF_PARKED counts the current luma, current Y/C and
       two-back beats from R, PERF_BYPASS the previous-strip beats from R
       (vector-row beats in neither), and PERF_BUFFER_BUSY the cycles that
       write or read the buffer, twice PERF_PARKED once every beat is
       pulled. The plan expects a busy share near 0.61.
     - Run "workload" (PERF_BUFFER_BUSY exactly twice PERF_PARKED, and
       PERF_BYPASS plus PERF_PARKED equal to the plane beats read)
   * - R32
     - The changed sections contradict the specification and each other.
       Lane storage and write stalls still gives a two-beat skid store and
       a stall that reaches chan3 in the same cycle over 3.5 ns of wire,
       now about 6.9 mm, against nine beats and a four-cycle registered
       path. Inside the partition gives a two-beat parked-beat buffer,
       against five in Stores that stay. Read-return buffer puts the share
       about three blocks (nine parked READs) ahead, while the tag budget
       holds only for four open parked READs.
     - low
     - The sentences state what the RTL holds: a skid store of nine
       beats behind a stall that every partition and the chain head see
       four registered cycles after the write path (the specification's
       Up chain, and Lane storage and write stalls), a five-beat
       parked-beat buffer with at most five pulls open (Inside the
       partition), and at most four parked READs open, which hold at most
       40 beats of the share. Read-return buffer states that the tag
       budget rests on the four open READs.
     - Reading only

Review of release 1.7's changes
-------------------------------

The changes of release 1.7 (plan, Release 1.7: write stalls and the full
line at long read latency, and the sections it names) were reviewed
against the requirements and the plan alone, with the interface
specification's Up chain, Down chain and Frame processing for reference.
The reviewed text had the block pace counted from the block before's
first read and always held at the block's start. The findings are R33 to
R38; the covers name runs of release 1.7's RTL.

Cases worked and found safe:

* The buffer entry (319 of 320 bits, five 64x64 macros a bank, 128
  entries) and the stall at 124 entries with the chain's four cycles of
  delay, which keep the buffer at 128 or fewer with the staged beat
  counted.
* The bank phase. Entry n goes to bank n mod 2, a write stream that
  starts out of step stays one cycle behind in the staging register, and
  a read never meets a write in one bank.
* The skid store after a stall: it drains from 7 to 4 beats before the
  buffer's reads, two cycles long, refill it, so W keeps a beat a cycle.
* FENCE and FIELD_END with bursts still in the buffer: the bursts are
  counted at the chain head in the cycle of the side message, and at most
  128 + 1 + 7 = 136 bursts lie between the pushed and issued counts,
  under the 256 that 8 bits tell apart.
* The pace request turning on late, with engines at their own pace: the
  first stall brings about 71 beats and each later one gains about one
  at mean rates, under 124. Turning off in blanking or after short stalls
  only toggles PACE.
* A block row at the pace of 268 cycles takes 32,160 cycles against the
  35,200 of eight 1080i lines, and the strips' round trips with two in
  flight fit about two slots.
* The partition's routed utilization of 62.6% in the grown outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R33
     - A block that the pace holds back meets the interpolation of the
       block before, whose window reads go ahead of the passes, so its
       first read waits up to about 23 more cycles: the slot is 265 plus
       up to 28, which passes 290. The plan's own figures showed it (288
       with late vector-plane reads and the pace always on, 285 under
       stalls), and no run had the pace on together with late reads.
     - high
     - The top asks for the pace only under write stalls, and while the
       pace holds a block back, and for up to eight cycles after it
       starts, the interpolation waits to begin, so the first read goes
       first. Slot case runs with late reads under the fixed stalls had
       given up to 290 cycles before this, three runs at 290.
     - ``make slot-stalls``: its late and vlate runs (slot cases A and B
       under the fixed stalls) give 268 to 276 cycles; 36 further runs
       268 to 271
   * - R34
     - At the pace of 268 cycles, active video brings about 111 lane and
       88 frame beats in every 296 cycles against the 198 that W takes,
       so the buffer gains while lines are active and can fill. If it
       holds 124 beats when a stall begins, the chain holds for about
       103 cycles, the lane storage's measured reach.
     - medium
     - No change. In the full line of two block rows under the fixed
       stalls (fixed-slot_f_s1 and s2) the buffer reached 128 and the
       chain held for 800 and 720 of about 627,000 cycles, at most 38
       cycles at a time, counted in a copy of the RTL with counters that
       is not part of the tests. No field lost a pixel in any stall run.
       The thin margin of W is listed as a weakness in the README.
     - ``make slot-stalls`` (no field lost); the hold lengths from the
       counted copy only
   * - R35
     - A strip that waited whole in the 16-beat input FIFO (up to 15
       beats) starts to drain, the second strip's READ goes at once, and
       its beats arrive within about 6 cycles: the FIFO would need up to
       21 beats, and the top never stalls the bypass.
     - medium
     - No change. With every read answered one cycle after its AR (slot
       cases A of seeds 1 and 2 and the full line of seed 1) no beat was
       written into a full FIFO, which the FIFO's assertion reports. The
       worst offset was not reached there, so the case stays a weakness
       listed in the README.
     - The three runs at one cycle of read latency (by hand)
   * - R36
     - A burst can now wait about 231 cycles between the chain head and
       AXI (the buffer's 135 beats and one stall), so the write response
       bound counts bursts of 1,131 cycles: 72 lane, 50 to 60 frame, 2
       others and up to 10 after a chain hold, 124 to 134 against the
       128 at which the top holds a channel's writes.
     - low
     - No change. At 128 the top holds the writes, which the Lane
       interface counts as a write stall; the integration notes keep the
       900-cycle response bound, and the case is listed as a weakness.
     - None
   * - R37
     - The plan's floorplan table still placed the partitions as in
       release 1.0, so chan0 overlapped the write buffer's column, and
       the die figures were missing.
     - low
     - The table and the die figures follow the layout of release 1.7.
     - ``make check-floorplan``
   * - R38
     - Two figures were wrong: a stall brings 32 beats within 50 cycles
       only at full traffic (85 cycles with lane beats alone), and the
       lane storage falls from 80 to 24 pixels in 112 cycles, not 102.
     - low
     - Both sentences are corrected.
     - Reading only
