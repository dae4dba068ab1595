Repeat build 1
==============

Release 2.2's flow stops every stage on a count or a figure. The main route
runs up to 64 iterations a start and each ECO round's route up to 24, where
release 2.1 cut them after an hour and 15 minutes of wall-clock time. Every
layout stage runs at the 8 threads that the Makefile fixes. To show that the
layout no longer depends on the machine's speed or load, we built it twice
from empty build folders on commit 1ba7d95, once for the release and once on
a quarter of the cores, and compared the results.

Runs
----

Both builds ran side by side on one machine with 15 cores (Xeon at 2.0 GHz),
each from synthesis to the final GDS at 8 threads.

.. list-table::
   :header-rows: 1

   * - build
     - command
     - cores
     - wall-clock time to the final GDS
   * - release
     - ``taskset -c 4-14 make signoff SIGNOFF_FLAGS=--record``
     - 11 (cores 4 to 14)
     - 383 s
   * - repeat
     - ``make repeat-build``, which runs ``taskset -c 0-3 make final``
     - 4 (cores 0 to 3)
     - 445 s

The release build's time runs from the start of make to the GDS merge's log.
Its sign-off and own checks followed and are not counted.

Result
------

``make repeat-compare`` compared the final DEF and netlist byte for byte and
the GDS record by record without the library and structure dates:

::

   compare_builds: layout/final.def 7737b400177d018dea6cdd8dd654477960b0fe2055fa0ceb8fe5f826914d25bc (both)
   compare_builds: layout/final.v 54dc8b7cfea293e346d914b693e84d629c23d3067635c724ce0a30d8f19e6467 (both)
   compare_builds: layout/final.gds 96e73f714dfe8850b3ebc1c8171fdd9d97a88404f3469f17f56208703c359fee (both, without dates)
   compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal

The GDS hash is taken over its records with the dates left out. The same
pair of builds on commit 1ab5420, one commit earlier, had also given equal
layouts, in 374 s on 11 cores and 437 s on 4, and a trial build of that
commit's flow on the whole machine matched them too. That layout was not
released, because its tie cells and their nets shared names and sign-off's
netlist reader stopped on them (commit 1ba7d95 renames the nets, which moved
some routes).

The comparison was seen to fail on two layouts of different flows: on the
trial layouts with and without shared tie cells it reported the three final
files as different and named ``layout/2_place.def`` as the first stage output
that differs, which is where the tie cells change.

Not covered
-----------

The two builds ran on one machine with one set of tool versions. A machine
with other versions of the placer, router or kit files is not covered, and
the thread count must stay at 8: the placer's and router's results are only
repeatable for a given count. The sign-off runs were not compared.
