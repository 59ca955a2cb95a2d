Release 1.5 sign-off runs
=========================

These are the sign-off runs of release 1.5 on this machine, on the
layouts that commit ``0ea71ad`` builds. The bench's tests and their
failures on release 1.4 are in ``runs/bench_release_1_5.rst``, and the
runs on write-response latency in ``runs/write_responses.rst``.

Layouts on the way
------------------

The outline stays as release 1.4's. Each row is a layout of both levels
from the RTL and flow of the commit named, with the check that found
what the next one fixed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Fix that followed
   * - RTL of ``0ffe117`` (before the ECO rounds)
     - partition flow slack -0.016 ns: an interpolator gate 0.24 ns
       slower after the ECO rerouted its net on 20% more wire, and the
       partition's timing view then gave the top a minimum period 0.016
       ns over the clock's (sign-off slack at the top); a read-return
       buffer at 0.33 pF against 0.30 at the top
     - a second round of ECO repair on the extracted wires
   * - ``845bc74``
     - partition flow +0.107 ns, top +0.099 ns; sign-off slack and
       electrical passed at both levels; the top's clock report: core
       insertion 5.254 ns against 5.1, the region tree 13 to 15 levels
       deep with about 1,000 more registers
     - the top's tree from sg13g2_buf_8 and sg13g2_buf_16 only
       (insertion 4.331 ns)
   * - ``f20cb16``, ``--record`` run of the partition
     - SIGNOFF FAIL: rtl, 50 registers of the lane decode and lane FIFO
       whose next states in the netlist differed from the RTL as the
       check reads it (a shift over unpacked arrays that read one entry
       past the end in a branch that never runs, and a count with states
       that never occur)
     - waiting field starts in packed vectors, seven with a three-bit
       count; the rtl check then passed on its own
   * - ``baea085``
     - the partition's clock report: window bank 2's SRAM clock 0.363 ns
       ahead of its read registers against 0.45 to 0.75, tapped one tree
       level below the others
     - the ECO hangs a late SRAM's tap one level higher (0.545 ns)
   * - ``2dcf238``
     - the release's layouts: flow slack partition +0.114 / +0.112 ns,
       top +0.024 / +0.105 ns (the top's AXI outputs read worse in the
       flow than at sign-off)
     - none; the spare report's list of the top's registers beyond the
       reach took eight more names (``c6498d8``)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - ``signoff run signoff/dei_chan.toml --record`` on the layouts of
       ``2dcf238``
     - SIGNOFF PASS, 29 passed
     - setup +0.176 ns, hold +0.058 ns; IR 0.80 mV; 117.5 mW; coverage
       99.0% and 97.2%; mutants 28 of 30 (survivors 21 and 24) and 19 of
       20 (survivor 103); bench 46.7 s; wrote the partition's figures to
       ``runs/signoff.csv``
   * - ``signoff run signoff/dei_top.toml --record``
     - SIGNOFF PASS, 30 passed
     - setup +0.040 ns, hold +0.099 ns; IR 1.01 mV; 517.8 mW; coverage
       98.9% and 97.4%; mutants 28 of 30 (survivors 7 and 11) and 15 of
       20 (survivors 91, 95, 96, 100 and 106); bench 47.2 s
   * - the project's own checks (``make signoff``'s list) on the same
       layouts, one by one
     - all 24 passed after the spare list above
     - slot at 200 cycles 256 (W = 6) and 289 (W = 120); slot cases at
       most 267; flat timing setup +0.134 ns, hold +0.105 ns
   * - ``make signoff`` in a clean clone of ``0ea71ad``, both levels
     - SIGNOFF PASS (partition, 29 passed) and SIGNOFF PASS (top, 30 passed)
     - the same final DEFs as the runs above (SHA-256 ``2ead2aa434baa94b``
       for the partition and ``d66c9a7f30d3ccd7`` for the top); record
       passed at both levels; all 24 of the project's own checks passed;
       excerpt in ``runs/release_1_5_make_signoff.txt``

``make signoff``, run once as one command in a clean clone of
``0ea71ad`` with an empty build folder, took 75 min and ended "release
sign-off: both sign-off runs and all 24 checks passed". ``make ci`` on
another clean clone of ``0ea71ad`` passed 46 of 46 checks in 28 min.
Not run on release 1.5: ``signoff run --release``, and the slot cases
beyond content seed 8 (case C beyond seed 3).
