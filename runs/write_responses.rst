Write-response latency and lane storage
=======================================

The top stops issuing a channel's writes once 128 of its bursts have no
response, and the burst at the head of the AW queue then holds the writes
of every channel. Late write responses therefore stall the writes like
WREADY low, which the fabric assumptions did not bound. The integration
notes now ask for write responses within 900 core cycles, from the count
in the plan (Release 1.5, Write responses): within 900 cycles a channel
issues at most 58 lane bursts and 50 frame bursts, with a vector row
burst and a 4 KB split, fewer than 128.

Runs
----

The bench's workload test, with every write response exactly L core
cycles after the last W beat (``b_latency_min`` and ``b_latency_max`` set
to L in a copy of the bench outside the tree), reads 12 to 24 cycles,
seed 1, release 1.5's RTL (the RTL of ``9162f74``):

.. list-table::
   :header-rows: 1

   * - L (core cycles)
     - Workload (W = 6, lines of 110 words, four channels)
     - Full line (W = 120, lines of 2,200 words, four channels)
   * - 900
     - pass, slot 264
     - pass, slot 259
   * - 1,100
     - not run
     - pass, slot 260
   * - 1,300
     - pass, slot 260
     - fail: LANE_STATUS 00000008 on two channels, slot 697
   * - 1,500
     - fail: slot 696 (writes held), no pixel lost
     - not run
   * - 1,800
     - fail: LANE_STATUS 00000008 on three channels, slot 538
     - not run

The same runs on release 1.4's RTL gave the same limits for the workload
(pass to 1,300, slot 620 at 1,500, overflow from 1,800) and held the full
line's writes at 1,300 (slot 648) without an overflow. The bound of 900
cycles leaves 400 cycles to the first failing run. Not run: lines shorter
than the 1080i rate, where the lane bursts come closer together; the
count in the plan covers them, the runs do not.
