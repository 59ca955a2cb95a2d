Release 1.0 sign-off runs
=========================

These are the sign-off runs of release 1.0, made on this machine on the
layouts that ``b227a6a`` builds. The partition's layout is the one built
by ``cdc7b20``, which every later flow rebuilds bit for bit (same stage
keys, or the same databases where a stage's script changed). The
configurations, pending list and record are those of ``b227a6a``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record``
     - SIGNOFF PASS, 29 passed
     - whole run; wrote the partition's figures to ``runs/signoff.csv``
   * - ``signoff run signoff/dei_chan.toml --release``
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
     - SIGNOFF PARTIAL, 8 passed
     - wrote the top's figures to ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --release`` (on ``b227a6a``)
     - SIGNOFF FAIL, 30 passed
     - the whole run of the top; only antenna fails, on the two chain nets
       that ``signoff/pending`` lists (ratios 848 and 855 against 200)

The partition's last line of its release run::

  SIGNOFF PASS dei_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's::

  SIGNOFF FAIL dei_top (not signed off): 30 passed; failed: antenna; not applicable: frozen, rebuilt, faults

The tool does not let one run both record and release, so each level
has a recording run of its own ahead of its release run. The top's
recording runs held only the checks that make the recorded figures; its
release run is the top's whole run. The excerpts of the release runs are
in ``runs/release_dei_chan.txt`` and ``runs/release_dei_top.txt``.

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

The top's draw leaves four survivors; the partition's leaves four of the
all draw (6, 15, 18, 21) and three of the control draw (105, 106, 107).

* 7 (``cur_have[0]`` inverted in chan1's decision unit) changes the result
  only when the upper vector's reply arrives after the candidate's pass
  has started, which takes a field two blocks wide and vector-plane reads
  about 400 cycles late. A scratch run of that kind caught it; the bench
  has no free run for it, since it holds the twelve runs that sign-off
  allows.
* 28 (the lane enable synchronizer's first stage never reset) makes a
  lane's enable rise one lane cycle earlier after a lane reset, which the
  specification does not bound.
* 91 (``back_left`` never reset) and 96 (``skip[2]`` stuck at 0 in the
  depart count) are not observable: ``back_left`` is read only while
  ``back_full`` is set, which loads it in the same cycle, and a channel
  served in one cycle is blocked in the next, so the two conditions of 96
  never meet.
