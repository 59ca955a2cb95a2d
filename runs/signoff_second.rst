Second sign-off of both levels
==============================

Excerpts of the whole ``signoff run`` on each level, in func and shift at
the slow, typical and fast corners, on the layouts of commit 6dd0adf
(the partition's layout is that of e9cf3d9, which the later commits do
not change). Both were rebuilt from a clean build folder on this
machine. The misses are listed in ``signoff/pending``.

dei_chan
--------

An earlier whole run on the same layout failed only its sdc check, on
port budgets in ``signoff/dei_chan.toml`` that still gave the chain the
old 2.0 ns split. With the 3.0 ns budgets of the constraints:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  placement    3 of 3 items passed, 154 s
    PASS  crossings    6 of 6 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  grid         7 of 7 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  electrical   19 of 19 items passed, 400 s
    PASS  slack        39 of 39 items passed, 404 s
    PASS  corners      12 of 12 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 880 s
    PASS  clocks       16 of 16 items passed, 882 s
    PASS  constrained  19 of 19 items passed, 882 s
    PASS  sdc          21 of 21 items passed, 884 s
    PASS  macros       15 of 15 items passed, 1431 s
    PASS  lvs          12 of 12 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  routing      6 of 6 items passed, 1757 s
    PASS  rtl          7 of 7 items passed, 2003 s
    PASS  gatesim      24 of 24 items passed, 2089 s
    PASS  power        4 of 4 items passed, 2214 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  ir           2 of 2 items passed, 2467 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dei_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

::

    bench_buffer_busy_pct=37
    bench_bypass_pct=39
    bench_block_cycles=247
    bench_passes=8
    bench_cycles=32785
    synth_cells=91231
    die_area_um2=3.4215e+06
    core_area_um2=3.3977e+06
    cell_area_um2=1.7295e+06
    wire_length_um=8.1231e+06
    power_mw=117.47
    period_ns=6.734
    setup_slack_ns=0.058633
    hold_slack_ns=0.096064
    timed_endpoints=61501
    exceptions=16
    excepted_endpoints=5528
    max_delays_ns=46.734


dei_top
-------

The whole run of commit 6dd0adf. Its antenna, mutants and levels items failed on
pending rows that had become stale, and its lvs item on the partition's pass, which
ended after the check began; runs of their own since passed antenna, mutants, lvs
(11 of 11) and levels. The front-end drc deck was ended for memory.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        20 of 20 items passed, 60 s
    PASS  placement    3 of 3 items passed, 72 s
    FAIL  antenna      1 of 2 items passed, 94 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  crossings    7 of 7 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  slack        45 of 45 items passed, 250 s
    PASS  corners      12 of 12 items passed, 254 s
    PASS  macros       11 of 11 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 492 s
    PASS  constrained  19 of 19 items passed, 492 s
    OPEN  equiv        5 of 6 items passed, 493 s
    PASS  sdc          25 of 25 items passed, 494 s
    PASS  power        8 of 8 items passed, 514 s
    PASS  routing      6 of 6 items passed, 551 s
    PASS  gatesim      24 of 24 items passed, 554 s
    OPEN  rtl          5 of 6 items passed, 812 s
    PASS  ir           2 of 2 items passed, 975 s
    ERROR lvs          11 of 12 items passed, 1126 s
    FAIL  mutants      2 of 3 items passed, 2107 s
    ERROR drc          2 of 3 items passed, 5191 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dei_top (not signed off): 23 passed; failed: mutants, antenna, drc, lvs; open: equiv, rtl, levels; not applicable: frozen, rebuilt, faults, record

