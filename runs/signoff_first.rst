First sign-off of both levels
=============================

Excerpts of the whole ``signoff run`` on each level, in func and shift at
the slow, typical and fast corners. The partition's run read the layout
of commit 63bfb6a, the top's that of f81970d. The misses are listed in
``signoff/pending``.

dei_chan
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  placement    3 of 3 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  bench        16 of 16 items passed, 165 s
    PASS  crossings    6 of 6 items passed, 172 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 417 s
    FAIL  electrical   7 of 19 items passed, 417 s
    FAIL  slack        36 of 39 items passed, 422 s
    PASS  corners      12 of 12 items passed, 422 s
    FAIL  clocks       14 of 16 items passed, 954 s
    PASS  exceptions   3 of 3 items passed, 954 s
    PASS  constrained  19 of 19 items passed, 954 s
    PASS  sdc          21 of 21 items passed, 955 s
    PASS  macros       15 of 15 items passed, 1321 s
    PASS  power        4 of 4 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  lvs          12 of 12 items passed, 1747 s
    FAIL  routing      5 of 6 items passed, 1849 s
    FAIL  gatesim      0 of 24 items passed, 1861 s
    PASS  rtl          7 of 7 items passed, 2005 s
    PASS  ir           2 of 2 items passed, 2018 s
    PASS  mutants      2 of 2 items passed, 2167 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

::

    synth_cells=91269
    die_area_um2=3.3031e+06
    cell_area_um2=1.7606e+06
    power_mw=119.34
    period_ns=6.734
    setup_slack_ns=-0.86982
    hold_slack_ns=0.087528

::

    fail setup/func/slow_1p08V_125C: -0.51175 ns (at least 0), u_transport.u_parked_buffer.read_pointer[0]$_DFFE_PP0P_/Q to u_engine.u_back.u_macro/A_DIN[24]; 1220 of 28905 endpoints miss, by 126.
    fail output_setup/func/slow_1p08V_125C: -0.86982 ns (at least 0), u_transport.u_up_stage.up_out_data[38]$_DFFE_PP_/Q to up_out_data[38]; 496 of 685 endpoints miss, by 119.3 ns in all

dei_top
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    FAIL  structure    4 of 6 items passed, 28 s
    ERROR rtl          0 of 1 items passed, 67 s
    PASS  placement    3 of 3 items passed, 147 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  bench        20 of 20 items passed, 178 s
    FAIL  antenna      0 of 1 items passed, 179 s
    PASS  crossings    7 of 7 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 221 s
    FAIL  electrical   18 of 19 items passed, 225 s
    FAIL  slack        41 of 45 items passed, 240 s
    PASS  corners      12 of 12 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 377 s
    PASS  macros       11 of 11 items passed, 383 s
    FAIL  equiv        5 of 6 items passed, 433 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  clocks       16 of 16 items passed, 670 s
    PASS  constrained  19 of 19 items passed, 671 s
    PASS  exceptions   3 of 3 items passed, 672 s
    PASS  sdc          25 of 25 items passed, 690 s
    FAIL  gatesim      0 of 24 items passed, 693 s
    PASS  power        8 of 8 items passed, 746 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  lvs          11 of 11 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1168 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

The structure check passed in a run of its own after the allowed constant
outputs and unread inputs were listed (14 s).
