Area account of the partition by unit
=====================================

The plan (Area and outlines) gave the partition an outline of 1.294 mm2 (1,180.3 x 1,096.2 um)
with 0.427 mm2 of SRAM macros and 0.488 mm2 of standard cells at 62%
utilization. The finished partition is 2,846.4 x 1,202.04 um, or 3.421 mm2,
2.64 times that. This record shows where the cells and their area go,
unit by unit, as the first input to an area recovery after release. No
RTL change for area is part of it.

The account is ``scripts/area_account.py``, run by ``make area-account``
(``flow/area.mk``) on four netlists. Areas come from the typical Liberty
of the kit, with the SRAM macros apart from the standard cells.

==========================  ==============================  ==========================
Netlist                     Built from                      RTL last changed
==========================  ==============================  ==========================
dei_chan synthesized        the synthesis of e9cf3d9        13aed08
dei_chan finished           e9cf3d9                         13aed08
dei_top synthesized         the synthesis of 6dd0adf        66f5f97
dei_top finished            6dd0adf                         66f5f97
==========================  ==============================  ==========================

The synthesis key of both levels at 0994394 equals that of these
netlists, so the synthesized netlists stand for the present RTL. The
partition now synthesizes to 84,048 cells without buffers (91,231 with
them). The 84,168 recorded at 9a7bd0e predate the abort handling of
13aed08.

How cells are assigned
----------------------

Synthesis names only the registers, the clock gates and the SRAMs by
their path (``\u_transport.u_down_stage.dn_out_side_addr[0]$_DFF_P_``), and every other
cell ``_N_``. A unit is the first two levels of that path. A cell without
a path goes to the unit whose registers it feeds nearest, counted in
cells of logic and by a vote where several units meet at the same depth.
Cells that feed no register go to the unit whose registers feed them.
Flow cells on the way pass the vote through but keep rows of their own,
which are made from their names (``clkbuf_``, ``rebuffer``, ``hold``,
``ANTENNA_``) and from the Liberty (fill, antenna diodes, tie cells).
The 736 cells that repair rebuilt (``remap``) count with their unit.
Register counts are exact, while the logic of a unit is an estimate.

We checked the estimate by synthesizing two units alone with the flow's
synthesis script, with every port free and timed at 2.7 ns.

=============================  ==========  =========  ==========  ==========
Unit                           Alone       Alone      Partition   Partition
                               cells       um2        cells       um2
=============================  ==========  =========  ==========  ==========
u_engine.u_interp              32,649      442,785    28,580      400,068
u_transport.u_input_fifo       7,826       157,207    7,394       143,808
=============================  ==========  =========  ==========  ==========

Both hold the same registers alone and in the partition (3,606 and 2,058).
Alone they are 9 to 10% larger, as a unit should be that sees no
constants from its neighbours and keeps all its outputs.

Partition
---------

From ``build/reports/area_account_dei_chan_final.txt``, the 15 largest
units and the flow's rows:

::

  unit                                   cells  registers     bits     area_um2  registers_um2   share
  u_engine.u_interp                      25426       3606     3606     425853.9       229340.2   24.6%
  u_transport.u_input_fifo                6478       2058     2058     166800.1       130818.2    9.6%
  u_engine.u_fetch                        8470       1304     1304     150188.0        82872.7    8.7%
  u_transport.u_up_stage                  9395        712      712     126071.4        45840.8    7.3%
  u_transport.u_parked_buffer             4014       1289     1289     104197.2        81947.4    6.0%
  u_transport.u_line_assembly             3462        916      916      80334.6        58196.9    4.6%
  u_engine.u_prev_array                   4036        664      664      73753.4        42175.7    4.3%
  u_engine.u_back_array                   4059        664      664      73691.9        42230.2    4.3%
  u_transport.u_lane_fifo                 2915        742      742      66410.4        47265.1    3.8%
  u_engine.u_pass                         3594        486      486      59074.6        30990.0    3.4%
  u_engine.u_decision                     1977        314      314      34869.2        19958.4    2.0%
  u_engine.u_field                        1714        320      320      33127.6        20375.7    1.9%
  u_transport.u_down_stage                 533        371      371      25852.9        24503.5    1.5%
  u_engine.u_back                         1122         64       64      14920.3         4073.3    0.9%
  u_engine.g_prev_bank[0]                 1178         48       48      13596.7         3229.6    0.8%
  clock tree                              2161          0        0      36102.9            0.0    2.1%
  buffers and repair                     22365          0        0     167293.1            0.0    9.7%
  hold delay cells                         326          0        0       3813.9            0.0    0.2%
  antenna diodes                           390          0        0       2122.8            0.0    0.1%
  tie cells                                852          0        0       6183.5            0.0    0.4%
  standard cells                        108087      14166    14166    1731445.9       902990.6  100.0%
  fill and tap                          331276          0        0    1156055.8

The synthesized netlist gives the same order for the first five units,
at 400,068, 143,808, 139,182, 124,382 and 89,796 um2 of 1,382,867 um2.
Every register holds one bit, since the kit has no multi-bit cells.

=====================================  ===========  ============  ===========
Partition (mm2)                        Plan         Synthesized   Finished
=====================================  ===========  ============  ===========
standard cells                         0.488        1.383         1.731
of them flip-flops                     0.31         0.694         0.903
SRAM macros                            0.427        0.427         0.427
standard cells and macros              0.915        1.810         2.159
outline                                1.294                      3.421
cells                                  30,000       91,231        108,087
=====================================  ===========  ============  ===========

The plan's flip-flop figure is its estimate of 4,800 bits of storage as
scan flip-flops. The synthesized cells and macros alone take 1.40 times
the planned outline before any free space, and the finished ones 1.67
times. The mean cell is 16.0 um2 as the plan allowed, so the excess lies
in the count, 3.6 times the estimate.

Where the excess lies
---------------------

- The interpolator (``u_engine.u_interp``) takes 0.426 mm2, nearly the
  plan's whole cell budget, and the plan's list of storage left it out.
  Its 3,606 flip-flops take 0.229 mm2. Most of them hold data, listed in
  the table below.
- The input FIFO (``u_transport.u_input_fifo``) takes 0.167 mm2. Its
  2,058 flip-flops (eight entries of 256 bits, pointers and count) take
  0.131 mm2. The plan counted the same 2,048 bits of entries.
- The parked-beat buffer holds 1,289 bits (1,280 in entries) against the
  plan's 512, and the lane FIFO 742 against 640.
- The interpolator and the input FIFO together hold 5,664 bits in
  0.360 mm2 of flip-flops, the first place for a recovery to look.
- Repair and port buffers take another 0.167 mm2, as much as the input
  FIFO.

=====================================  ======
Interpolator register (RTL name)       Bits
=====================================  ======
frame_queue                            1,024
pair                                   640
prev_words                             384
source                                 340
gathered                               330
row_above                              320
row_below                              320
others                                 248
=====================================  ======

Top region
----------

The top is counted by its first level. Its finished netlist holds 43,138
standard cells in 1.017 mm2 (29,832 and 0.712 mm2 synthesized) and six
256x64 SRAMs of 0.559 mm2, against the plan's 17,000 cells and 0.34 mm2.
The write path (0.287 mm2, 3,721 bits), the registers (0.194 mm2, 2,442
bits) and the read buffer (0.139 mm2, 1,792 bits) carry most of it, again
as flip-flops (0.695 mm2 of the 1.017).

Cross-checks
------------

- The finished partition's 108,087 standard cells equal the count of the
  flow's utilization check. Its area there, taken from the LEF, is
  1,938 um2 less, because the LEF and the Liberty disagree on
  sg13g2_a22oi_1 (10.8864 and 10.8486 um2) and sg13g2_sdfrbpq_2 (65.3184
  and 72.576 um2).
- The flip-flops (14,166), clock buffers (2,161, 36,102.9 um2) and
  antenna diodes (390, 2,122.85 um2) equal the flow's cell type report.
- The synthesized totals equal synthesis's own cell report (91,237 cells
  with the six macros, 1,809,936.5 um2).
- ``make test-area-account`` fails on a netlist with an unknown cell type
  and on one with a line that is no netlist statement, and passes the
  same netlist without either:

::

  Error: area_account: instance _4_: unknown cell type sg13g2_inv_3
  Error: area_account: line 10: cannot parse '@(posedge clk) q <= _2_;'
  area account failed on an unknown cell type and on an unparsed line, as expected

Not checked
-----------

- The logic of a unit is assigned by connection, so the unit figures
  other than registers are estimates. Only two units were synthesized
  alone to compare.
- The partition's timing view gives it an area of 3,314,571 um2, which is
  not its outline (3,421,487 um2). The top's macro line shows the view's
  figure.
- The top region's outline was not measured, so its utilization is not
  given here.
