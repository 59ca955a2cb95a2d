ChathamRise-DEI release notes
=============================

Release 1.1
-----------

Release 1.1 is the design at commit ``ea39c87``. It keeps release
1.0's function at every port and its speed in fewer cells and a smaller
outline: the die is 8,564.64 x 1,708.56 um and 14.63 mm2, against
9,196.32 x 1,803.06 um and 16.58 mm2 at release 1.0. Its layouts are the ones that ``make`` builds
from that commit in a clean build folder; the commits that record the
release build the same final DEFs.

Both levels end their ``signoff run --release`` in SIGNOFF PASS (30 and
31 checks passed), and ``make signoff``, run once from a clean checkout,
rebuilt the same layouts and gave SIGNOFF PASS at both levels with every
one of the project's own checks passing. ``signoff/pending`` holds only
the two area targets that the release missed, which are the project's
own rows.

=============  ==================================  ==========================
Level          ``signoff run --release``           Open items
=============  ==================================  ==========================
dei_chan       SIGNOFF PASS, 30 passed             routed cells 1.484 mm2
                                                   against 1.40
dei_top        SIGNOFF PASS, 31 passed             routed cells 0.901 mm2
                                                   against 0.87
=============  ==================================  ==========================

What changed for the chip team:

* The LEF abstract offers the partitions' TopMetal1 straps as supply
  pins over the whole outline, not only in the south and north bands, so
  the chip's TopMetal2 can land on the supply anywhere along them.
* Every partition input is buffered at its pin, and no input carries more
  than 0.1 pF of wire inside the partition.
* With every read answered after 200 core cycles, the block slot stays
  within 290 cycles (256); release 1.0 took 345.
* The block's pins, registers, modes and timing views keep their names
  and meaning. The skid store of the write path holds nine beats and the
  statistics registers read as before.

The area recovery is recorded in ``runs/area_recovery.rst`` and the
release's sign-off runs in ``runs/release_1_1.rst``.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's routed cells (1.484 mm2) and the top region's
  (0.901 mm2) miss the release's area targets of 1.40 and 0.87 mm2, and
  stand in ``signoff/pending`` with the attempts made on them.
* Four mutants of the top and seven of the partition survive the bench.
* Vector-plane read latency beyond about 600 core cycles keeps the results
  correct but misses the block slot.
* The block is 14.63 mm2, 2.25 times the requirements' estimate.

Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~~~~~~

* The block LEF gives each input pin's gate area at the pin's own layer
  as well as at the layer where the block's wiring reaches the gate: a
  chip-level antenna check with it is stricter than the layout needs.
* Four mutants of the top and seven of the partition survive the bench.
* Vector-plane read latency beyond about 600 core cycles keeps the results
  correct but misses the block slot and drops lane fields.
* The block is 16.58 mm2, 2.5 times the requirements' estimate.
* The bench's twelve runs take 44 s in sign-off, over the 40 s that keeps
  gate-level runs and mutants quick.
