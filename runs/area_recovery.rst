Area recovery for release 1.1
=============================

Release 1.1 keeps release 1.0's function at every port and its speed, in
fewer cells and a smaller outline. The plan (Area recovery for release
1.1) gives the changes and their bounds, and the design review (Review
of the area recovery) the cases worked on them before they were merged.
This record gives the measured figures. Areas are from the area account
(``make area-account``, typical Liberty); the synthesized figures are
what the RTL decides, and the finished ones what the routed layouts
hold.

RTL changes
-----------

The RTL changes were made and measured one by one on their own branches,
each with the locked bench's twelve runs and the workload's slot, and
merged together. In the partition: the interpolator (seven changes, one
of them, the two-pixel edge gather, taken out again after the review),
the window fetch (three), the SAD arrays, the up stage, the line
assembly, the pass control (two), the decision unit (two), the field
control (two) and the engine. At the top: the read issue (three), the
read-return buffer (four), the write path (five), the registers and the
chain head, and the vector store's read-latency fix. Every commit message
gives its unit's bits, cells and area before and after, and its slot.

Where a change was meant to keep the logic equal, the unit's equivalence
check was run with the old RTL against the new unit's netlist. It proved
16 of them: the interpolator's frame queue pointers, offset steps and
median, the window fetch's line placement, descriptors and queue write,
the removed registers of the pass control, decision unit, field control,
line assembly and engine, and at the top the bypass flag, the translated
page and the constant AXI bits. Fourteen could not be shown that way,
because their invariants hold only from reset or come from neighbouring
units, and the check starts from free states and free inputs: the
interpolator's gather from the aligned words, its first-row copy and its
Cb gather bound, the SAD arrays, the up stage, the decision's statistics
counts, and at the top the held parked beat, the bypass decode, the
chain burst counts, the READ queue heads and fields, the statistics
widths, the address bits and the parked and outstanding counts. They
rest on the locked bench, the gate-level runs, the mutants and their
RTL assertions, none of which fired. The depth cuts (frame queue, READ
queues, skid store) and the vector store's change are not logic-equal
and rest on their bounds (plan, Area recovery for release 1.1). The
partition's whole RTL against its synthesized netlist is equivalent
(``make equivalence-synth-dei_chan``).

Slot and read latency
---------------------

The workload's slot after the merge is 248 cycles with 8 passes and a
read-return buffer busy 36% of the time (release 1.0: 247, 8, 37%). No
change re-reads an SRAM. The cuts that cost time are the frame queue
(247 to 248) and the vector store's second load (none in the workload).

``make slot-latency`` plays the workload with every read answered after
a fixed latency:

=======================  ============  ============
Read latency (cycles)    Release 1.0   Release 1.1
=======================  ============  ============
24                       249           249
150                      259           270
185                      315           260
200                      345           256
250                      --            284
300                      --            296
=======================  ============  ============

Release 1.0 failed the run at 200 cycles, before any change: the vector
store loaded previous-field rows one beat and one latency at a time, and
chan3's lower temporal candidate waited up to four latencies at a row
change or a field start. Release 1.1 is within 290 up to at least 250
cycles. The slot is not monotonic in the latency (270 at 150 against 256
at 200), because the strip fills and the passes meet at different points
of the slot. ``make test-slot-latency`` still fails at 300 cycles.

Area
----

Every table compares release 1.0 (before) with release 1.1 (after), unit
by unit, from ``make area-account`` on the netlists that each release
builds; ``scripts/area_compare.py`` writes the tables from the two
accounts. Units under 20,000 um2 in the partition and 5,000 um2 at the
top are summed as other units.

The partition, synthesized:

===========================  ======  ======  =========  ======  ==========  =========  ======
Unit                         Cells           Registers          Area (um2)             Change
                             before  after   before     after   before      after
===========================  ======  ======  =========  ======  ==========  =========  ======
u_engine.u_interp            28,580  20,085  3,606      2,729   400,068     290,683    -27.3%
u_transport.u_input_fifo     7,394   7,421   2,058      2,058   143,808     144,198    +0.3%
u_engine.u_fetch             9,385   8,676   1,304      1,285   139,182     131,176    -5.8%
u_transport.u_up_stage       10,619  6,689   712        670     124,382     87,251     -29.9%
u_transport.u_parked_buffer  4,561   4,559   1,289      1,289   89,796      89,771     -0.0%
u_transport.u_line_assembly  3,677   3,628   916        904     68,292      67,402     -1.3%
u_engine.u_prev_array        4,376   4,028   664        568     67,002      59,905     -10.6%
u_engine.u_back_array        4,377   3,665   664        440     66,854      51,336     -23.2%
u_transport.u_lane_fifo      3,334   3,322   742        742     58,799      58,796     -0.0%
u_engine.u_pass              3,833   3,751   486        467     53,898      52,686     -2.2%
u_engine.u_decision          2,059   1,788   314        259     30,878      26,408     -14.5%
u_engine.u_field             1,857   1,733   320        309     29,570      27,898     -5.7%
tie cells                    2       2       0          0       14          14         +0.0%
other units                  7,177   6,487   1,091      1,089   110,325     103,367    -6.3%
standard cells               91,231  75,834  14,166     12,809  1,382,867   1,190,890  -13.9%
===========================  ======  ======  =========  ======  ==========  =========  ======

The partition, finished:

===========================  =======  ======  =========  ======  ==========  =========  ======
Unit                         Cells            Registers          Area (um2)             Change
                             before   after   before     after   before      after
===========================  =======  ======  =========  ======  ==========  =========  ======
u_engine.u_interp            25,605   19,254  3,606      2,729   427,079     321,958    -24.6%
u_transport.u_input_fifo     6,412    7,028   2,058      2,058   166,127     170,418    +2.6%
u_engine.u_fetch             8,507    8,215   1,304      1,285   150,442     145,306    -3.4%
u_transport.u_up_stage       9,716    6,387   712        670     128,493     95,850     -25.4%
u_transport.u_parked_buffer  3,992    4,231   1,289      1,289   103,894     105,728    +1.8%
u_transport.u_line_assembly  3,515    3,450   916        904     80,554      79,540     -1.3%
u_engine.u_prev_array        4,053    3,904   664        568     73,924      67,112     -9.2%
u_engine.u_back_array        4,059    3,533   664        440     73,676      56,875     -22.8%
u_transport.u_lane_fifo      2,922    3,088   742        742     66,398      67,783     +2.1%
u_engine.u_pass              3,610    3,519   486        467     59,328      57,512     -3.1%
u_engine.u_decision          2,002    1,738   314        259     35,034      29,782     -15.0%
u_engine.u_field             1,711    1,673   320        309     33,070      31,897     -3.5%
u_transport.u_down_stage     531      549     371        371     25,298      25,412     +0.5%
clock tree                   2,144    1,934   0          0       33,917      32,804     -3.3%
buffers and repair           21,367   11,304  0          0       158,765     86,846     -45.3%
hold delay cells             384      436     0          0       3,353       5,267      +57.1%
antenna diodes               479      1       0          0       2,607       5          -99.8%
tie cells                    852      1,655   0          0       6,184       12,011     +94.2%
other units                  5,909    5,666   720        718     95,133      91,958     -3.3%
standard cells               107,770  87,565  14,166     12,809  1,723,276   1,484,066  -13.9%
===========================  =======  ======  =========  ======  ==========  =========  ======

The top, synthesized (the partitions counted as blocks):

==============  ======  ======  =========  =====  ==========  =======  ======
Unit            Cells           Registers         Area (um2)           Change
                before  after   before     after  before      after
==============  ======  ======  =========  =====  ==========  =======  ======
u_write_path    8,490   7,305   3,721      3,236  229,526     198,886  -13.3%
u_regs          6,797   5,810   2,442      1,962  160,246     132,011  -17.6%
u_read_buffer   4,593   4,092   1,792      1,467  113,488     95,626   -15.7%
u_vector_store  5,645   6,443   1,098      1,375  94,607      113,149  +19.6%
u_read_issue    3,565   2,807   1,299      813    86,317      59,245   -31.4%
u_head          509     501     412        404    21,055      20,665   -1.9%
u_apb_port      254     256     86         86     5,645       5,648    +0.1%
tie cells       2       2       0          0      14          14       +0.0%
other units     25      25      24         24     1,185       1,185    +0.0%
standard cells  29,880  27,241  10,874     9,367  712,084     626,430  -12.0%
==============  ======  ======  =========  =====  ==========  =======  ======

The top, finished:

==================  ======  ======  =========  =====  ==========  =======  ======
Unit                Cells           Registers         Area (um2)           Change
                    before  after   before     after  before      after
==================  ======  ======  =========  =====  ==========  =======  ======
u_write_path        8,583   7,365   3,721      3,236  286,105     252,160  -11.9%
u_regs              6,328   5,426   2,442      1,962  192,054     157,758  -17.9%
u_read_buffer       4,452   3,933   1,792      1,467  139,260     116,577  -16.3%
u_vector_store      5,445   6,170   1,098      1,375  109,314     132,440  +21.2%
u_read_issue        3,326   2,704   1,299      813    103,144     70,356   -31.8%
u_head              498     494     412        404    27,255      26,548   -2.6%
u_apb_port          234     236     86         86     6,739       6,748    +0.1%
clock tree          2,117   1,867   0          0      44,353      36,172   -18.4%
buffers and repair  9,563   7,696   0          0      80,059      78,335   -2.2%
hold delay cells    685     867     0          0      8,096       9,475    +17.0%
antenna diodes      772     756     0          0      4,202       4,115    -2.1%
tie cells           1,489   1,247   0          0      10,807      9,050    -16.3%
other units         25      51      24         24     1,551       1,753    +13.0%
standard cells      43,517  38,812  10,874     9,367  1,012,939   901,486  -11.0%
==================  ======  ======  =========  =====  ==========  =======  ======

Against the targets:

==================================  ============  ============  ===========
Target                              Release 1.0   Release 1.1   Limit
==================================  ============  ============  ===========
partition standard cells, routed    1.723 mm2     1.484 mm2     1.40 mm2
partition repair and port buffers   0.159 mm2     0.087 mm2     0.10 mm2
top region standard cells, routed   1.013 mm2     0.901 mm2     0.87 mm2
==================================  ============  ============  ===========

The repair and port buffers meet their target. The two cell targets are
missed and stand in ``signoff/pending`` with these figures, after three
attempts each:

* The RTL. In the partition it took the synthesized cells from 1.383 to
  1.191 mm2 (14%), and at the top from 0.712 to 0.626 mm2 (12%), with
  every change measured by the slot. Two more partition changes were
  measured and left out because they spend the slot: the interpolator's
  two-pixel edge gather (8,600 um2, slot 300 at 200 cycles of latency)
  and writing half of each window line straight from the fetch's qword
  queue (9,900 um2, slot 259 of 261).
* The flow. Planned reset and scan enable trees, tie cells shared in
  groups of eight, repair on spread cells instead of the placer's own,
  and input buffers at their pins took the partition's buffers and
  repair from 0.159 to 0.087 mm2. Repair spent part of it again on larger
  cells: with repair on spread cells the units held 1 to 3% more area at
  placement than with the placer's own repair. At the top, repair on spread cells left two nets over the
  0.3 pF limit and was not kept.
* Synthesis. Before the RTL changes, synthesis without the register keep
  policy gave 6% less area, because it drops registers that are constant
  or equal from reset and the logic that reads them. On the merged RTL it
  gives 1.2% less (1.176 against 1.191 mm2), so the RTL changes took most
  of that gain by hand, where the equivalence and rtl checks can follow
  it. Clock gates inferred on the merged RTL gave 1% more, since
  kept registers keep their enable multiplexers (424 gates for 2,113 bits,
  each keeping its multiplexer). Neither was kept.

What limits the partition is storage that the plan keeps: the input FIFO,
the parked-beat buffer and the lane FIFO hold 4,089 flip-flops, 0.344 mm2
finished, and scan costs 14.5 um2 on each of the 12,809 flip-flops
(0.186 mm2), since the kit has no scan flip-flop without a reset. At the
top the vector store's second row load, which the slot at 200 cycles of
read latency needs, adds 0.023 mm2, and scan 0.136 mm2.

Layout
------

* Planned trees. The partition's core reset now reaches its 1,003 pins
  in 7 levels and 1.83 ns at the slow corner (21 levels and 4.78 ns at
  release 1.0), with recovery slack +3.79 ns against +0.74, and scan
  enable its 12,811 pins through 1,974 buffers in 8 levels (2,549
  buffers in 35). The tied reset pins take shared tie cells instead of
  2,355 buffers (``make distribution-dei_chan``).
* Input buffers at their pins. Repair in the clock stage drew 618 input
  buffers more than 20 um from their pins (one 381 um, whose port then
  carried 0.109 pF); they are returned to their pins after repair. The
  largest input wire inside the partition is 0.0068 pF
  (``make input-wire-dei_chan``; 0.322 pF at release 1.0).
* Supply pins. The LEF abstracts offer the TopMetal1 straps as supply
  pins: the partition's has 63 full-height straps, and the block's 302
  with gaps of at most 55.4 um, where release 1.0 left 1,935 um over each
  partition.
* SRAM clock taps. Routing made the read registers of two window banks
  arrive 0.17 ns later than at the clock stage, past the 0.75 ns window of
  the SRAM offset. The ECO now chains delay stages behind a tap until the
  offset is back in its window.
* AXI outputs. Flat timing found axi_wdata up to 0.174 ns short: the
  top's own timing takes the outputs' budget from the top region's mean
  clock arrival, 0.1 to 0.3 ns after the whole block's. The top's repair
  now times those outputs with 3.2 ns instead of 2.7, and legalization
  after the partition-pin diodes holds the clock tree in place. A trial
  that scaled the wire estimates by corner moved the top's balance the
  wrong way (skew 1.252 ns) and was taken back.

The outline is set from the routed cell area at 62%:

==================  ==================================  ==================================
Figure              Release 1.0                         Release 1.1
==================  ==================================  ==================================
partition           1,898.88 x 1,738.80 um, 3.30 mm2    1,765.92 x 1,644.30 um, 2.90 mm2
utilization         61.9%                               62.2%
top region          1,400 um                            1,300 um
die                 9,196.32 x 1,803.06 um, 5.10:1      8,564.64 x 1,708.56 um, 5.01:1
die area            16.58 mm2                           14.63 mm2
core clock pin      x = 4,800 um                        x = 4,470 um
==================  ==================================  ==================================
