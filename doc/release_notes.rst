ChathamRise-DEI release 1.0
===========================

Release 1.0 is the design at commit ``fbf3580``. Its
layouts are the ones that ``make`` builds from that commit in a clean
build folder; ``6c5b907`` and the commits that record the release build
the same final DEFs byte for byte. Both levels end their
``signoff run --release`` in SIGNOFF PASS, and ``signoff/pending`` is
empty.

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
dei_top        SIGNOFF PASS, 31 passed             none
=============  ==================================  ==========================

The runs are recorded in ``runs/release.rst``, with the partition's report
excerpt in ``runs/release_dei_chan.txt`` and the top's in
``runs/release_dei_top.txt``.

Known limits
------------

* The block LEF gives each input pin's gate area at the pin's own layer
  as well as at the layer where the block's wiring reaches the gate: a
  chip-level antenna check with it is stricter than the layout needs.
* Four mutants of the top and seven of the partition survive the bench.
* Vector-plane read latency beyond about 600 core cycles keeps the results
  correct but misses the block slot and drops lane fields.
* The block is 16.58 mm2, 2.5 times the requirements' estimate.
* The bench's twelve runs take 44 s in sign-off, over the 40 s that keeps
  gate-level runs and mutants quick.
