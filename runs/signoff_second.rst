Second sign-off of both levels
==============================

Excerpts of the whole ``signoff run`` on each level, in func and shift at
the slow, typical and fast corners, on the layouts of the Metal5
partition (runs, Metal5 partition). Both were rebuilt from a clean build
folder on this machine. The misses are listed in ``signoff/pending``.

dei_chan
--------

The sdc check failed only because ``signoff/dei_chan.toml`` still gave
the chain ports the old 2.0 ns budgets; with the 3.0 ns split of the
constraints it passed in a run of its own (21 of 21 items).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  placement    3 of 3 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  electrical   19 of 19 items passed, 346 s
    PASS  slack        39 of 39 items passed, 352 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  corners      12 of 12 items passed, 353 s
    PASS  antenna      1 of 1 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 606 s
    PASS  constrained  19 of 19 items passed, 911 s
    PASS  clocks       16 of 16 items passed, 911 s
    PASS  exceptions   3 of 3 items passed, 912 s
    FAIL  sdc          19 of 21 items passed, 913 s
    PASS  lvs          12 of 12 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1466 s
    PASS  power        4 of 4 items passed, 1482 s
    PASS  macros       15 of 15 items passed, 1520 s
    PASS  gatesim      24 of 24 items passed, 1666 s
    PASS  routing      6 of 6 items passed, 1770 s
    PASS  ir           2 of 2 items passed, 1836 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  rtl          7 of 7 items passed, 1927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

::

    fail input_delay/func: dn_in_data[0], dn_in_data[100], dn_in_data[101] and 680 more: [0, 3.734] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.734)
    fail output_delay/func: dn_out_data[0], dn_out_data[100], dn_out_data[101] and 680 more: [0, 3.734] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.734)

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
