Release 1.0 sign-off runs
=========================

These are the sign-off runs of release 1.0, made on this machine on the
layouts that ``fbf3580`` builds from a clean build folder. ``6c5b907``,
which changes a comment of the global-route script, builds both levels'
final DEFs byte for byte the same (SHA-256 ``97f6c632dcc98eeb`` for
``dei_chan``, ``745ab8e0fffa22a8`` for ``dei_top``). The partition's
layout is the one first built by ``cdc7b20``: its finish-stage key and
its flow figures are unchanged since.

What changed for the release
----------------------------

The last release candidate (``b227a6a``) failed only the top's antenna
check, on two chain nets into partitions (``u_chan2`` and ``u_chan3``,
``dn_in_side_data[14]``, ratios 848 and 855 against 200). Those inputs
carry 0.23 pF inside the partition, so repair drives each from a buffer
in the north band, whose Metal4 leg runs down the 40 um channel to the
pin.

The abstract writer states an input pin's gate area only at the layer
where the partition's own wiring reaches the gate (Metal5 for these pins,
which stand on Metal3), so the top's routing and ECO, reading the
partition's LEF, left the Metal4 leg out of that gate's ratio. With
``fbf3580`` each input pin of an abstract also carries its gate area at
the pin's own layer. The top's antenna repair then saw 431 nets at global
route and bridged or rerouted them; sign-off's antenna check, which reads
the same abstract for the partitions, passes the rebuilt top, and the
pending row went. The figure at the pin's layer is the stricter reading:
the router's own check, which also counts the partition's inner Metal3
wire from the abstract's partial areas at that layer, still lists 33
partition-input nets at Metal3 and Metal4 in the finish stage's report
(cumulative ratios 261 to 542), which the ECO's repair rounds did not
clear. Sign-off's check lists none.

A first rebuild, whose abstract also repeated each pin's diffusion area,
had passed ``signoff run --only antenna`` as well; that copy was dropped,
since the writer already gives the diffusion area.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --release`` (on ``fbf3580``)
     - SIGNOFF PASS, 30 passed
     - whole run with the release bars; the record it compares with is
       the partition's recording run on the same layout (``cdc7b20``)
   * - ``signoff run signoff/dei_top.toml --only antenna`` (first rebuild)
     - SIGNOFF FAIL (partial)
     - the antenna check passed its nets; it failed only on the pending
       row, which nothing failed under any more
   * - ``signoff run signoff/dei_top.toml --only antenna`` (on ``fbf3580``)
     - SIGNOFF PARTIAL, 1 passed
     - antenna passes with ``signoff/pending`` empty
   * - ``signoff run signoff/dei_top.toml --only size,bench,placement,routing,power,slack,constrained,exceptions --record``
       (on ``fbf3580``)
     - SIGNOFF PARTIAL, 8 passed
     - wrote the top's figures to ``runs/signoff.csv`` (setup +0.174 ns,
       hold +0.099 ns, 504.8 mW, as on ``b227a6a``)
   * - ``signoff run signoff/dei_top.toml --release`` (on ``fbf3580``)
     - SIGNOFF PASS, 31 passed
     - the whole run of the top, after the partition's; the drc
       front-end deck ran to its end

The partition's last line of its release run::

  SIGNOFF PASS dei_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's::

  SIGNOFF PASS dei_top: 31 passed; not applicable: frozen, rebuilt, faults

The tool does not let one run both record and release, so each level
has a recording run of its own ahead of its release run. The top's
recording run held only the checks that make the recorded figures; its
release run is the top's whole run. The excerpts of the release runs are
in ``runs/release_dei_chan.txt`` and ``runs/release_dei_top.txt``.

Earlier runs
------------

The runs that led to the release candidate ``b227a6a`` and its failed
release run, on the layouts of the commits named.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record`` (on ``cdc7b20``)
     - SIGNOFF PASS, 29 passed
     - whole run; wrote the partition's figures to ``runs/signoff.csv``
   * - ``signoff run signoff/dei_chan.toml --release`` (on ``a33ff49``)
     - SIGNOFF PASS, 30 passed
     - whole run with the release bars, figures compared with the record
   * - ``signoff run signoff/dei_top.toml --only rtl,equiv,size,bench,placement,routing,power,slack,constrained,exceptions --record``
       (on ``a33ff49``'s layout)
     - SIGNOFF FAIL (partial)
     - rtl and equiv failed only on pending rows that had become stale
       (the partitions' scan inputs now pass), which were then removed
   * - ``signoff run signoff/dei_top.toml --release`` (on ``ac0a2b3``)
     - SIGNOFF FAIL, 29 passed
     - failed on antenna (two chain nets) and electrical (one SRAM
       output), both listed; the drc front-end deck ran to its end alone
       on the machine; led to ``6d8e012`` and ``2e6c46d``
   * - ``signoff run signoff/dei_top.toml --only size,bench,placement,routing,power,slack,constrained,exceptions --record``
       (on ``b227a6a``)
     - SIGNOFF PARTIAL, 8 passed
     - wrote the top's figures to ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --release`` (on ``b227a6a``)
     - SIGNOFF FAIL, 30 passed
     - only antenna failed, on the two chain nets then listed in
       ``signoff/pending`` (ratios 848 and 855 against 200)

Figures
-------

==========================================  ==============  ==============
Figure                                      dei_chan        dei_top
==========================================  ==============  ==============
setup slack, worst mode and corner (ns)     +0.186          +0.174
hold slack, worst mode and corner (ns)      +0.038          +0.099
power, workload (mW)                        115.5           504.8      
IR drop (mV)                                0.551           0.707 
coverage, lines / branches                  99.2% / 98.0%   98.9% / 97.7%
mutants caught, all / control               26 / 17         28 / 18
drc violations (front end and back end)     0               0     
die area (mm2)                              3.30            16.58
==========================================  ==============  ==============

Surviving mutants
-----------------

The top's release run leaves four survivors; the partition's leaves four
of the all draw (6, 15, 18, 21) and three of the control draw (105, 106,
107).

* 7 (``cur_have[0]`` inverted in chan1's decision unit) changes the result
  only when the upper vector's reply arrives after the candidate's pass
  has started. With the register's output inverted, the candidate's ready
  flag toggles each cycle, so the pass can take a stale upper vector. A
  field one block wide (full_height) with vector-plane reads 400 cycles
  late shows it; run with the simulator on the RTL, with a copy of the
  decision unit inverted in chan1 alone, the full_height run failed with
  its case rotated onto channel 1 and passed without the rotation. The
  bench's full_height run now does that (see below), and catches it.
* 28 (the lane enable synchronizer's first stage never reset) makes a
  lane's enable rise one lane cycle earlier after a lane reset, which the
  specification does not bound.
* 91 (``back_left`` never reset) and 96 (``skip[2]`` stuck at 0 in the
  depart count) are not observable: ``back_left`` is read only while
  ``back_full`` is set, which loads it in the same cycle, and a channel
  served in one cycle is blocked in the next, so the two conditions of 96
  never meet.

After the release
-----------------

The bench's full_height run became ``+test=full_height +then=long_field
+rotate=3 +then_rotate=0 +vector_latency=400``: its one-block-wide case
runs on channel 1 with vector-plane reads answered after 400 cycles, and
the long_field case that follows keeps channel 2, by a new ``then_rotate``
plusarg of the testbench (a value outside 0 to 3 fails the run, as a run
with ``+then_rotate=5`` showed). The design is unchanged. A first try
rotated the whole run, which caught mutant 7 but moved long_field off
channel 2, whose block count past 256 (mutant 97) then survived.

.. list-table::
   :header-rows: 1

   * - Run (on ``68b96de``, the design of ``fbf3580`` with the new bench)
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_top.toml --only bench,coverage``
     - SIGNOFF PARTIAL, 2 passed
     - twelve runs in 43 s; coverage 98.9% of lines and 97.7% of
       branches, as at the release
   * - ``signoff run signoff/dei_top.toml --only gatesim``
     - SIGNOFF PARTIAL, 1 passed
     - 24 of 24 items
   * - ``signoff run signoff/dei_top.toml --only mutants``
     - SIGNOFF PARTIAL, 1 passed
     - 29 of 30 caught in the all draw and 18 of 20 in the control draw;
       7 and 97 caught by the full_height run; survivors 28, 91 and 96

The partition's bench reads the same testbench without the new plusarg,
so its runs are unchanged; CI's partition bench and mutant runs cover it.
