ChathamRise-DEI release 1.0
===========================

Release 1.0 is the design at commit ``b227a6a``, tagged ``v1.0``. Its
layouts are the ones that ``make`` builds from that commit. A clean clone
of ``a33ff49`` rebuilt both levels bit for bit against the layouts here
and passed CI (34 checks); the later commits change the top's global
route and ECO stages, and ``runs/release.rst`` records the runs on their
layouts.

What the chip team receives is built by ``make views`` (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF at each corner, SDC
for each mode) and described in the integration notes
(``doc/integration.rst``), with the pin map and the lane timing table.

Sign-off
--------

=============  ==================================  ==========================
Level          ``signoff run --release``           Open items
=============  ==================================  ==========================
dei_chan       SIGNOFF PASS, 30 passed             none
dei_top        SIGNOFF FAIL, 30 passed                              antenna: 2 nets      
=============  ==================================  ==========================

The runs are recorded in ``runs/release.rst``, with the partition's report
excerpt in ``runs/release_dei_chan.txt`` and the top's in
``runs/release_dei_top.txt``.

Known limits
------------

* The top's two chain nets over the antenna rule at partition inputs
  (ratios 848 and 855 against 200), listed in ``signoff/pending``.
* Four mutants of the top and seven of the partition survive the bench.
* Vector-plane read latency beyond about 600 core cycles keeps the results
  correct but misses the block slot and drops lane fields.
* The block is 16.58 mm2, 2.5 times the requirements' estimate.
