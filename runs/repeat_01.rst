Repeat build 1
==============

Release 2.2's flow stops every stage on a count or a figure. The main route
runs up to 64 iterations a start and each ECO round's route up to 24, where
release 2.1 cut them after an hour and 15 minutes of wall-clock time. Every
layout stage runs at the 8 threads that the Makefile fixes. To show that the
layout no longer depends on the machine's speed or load, we built it twice
from empty build folders on commit be92266, once for the release and once on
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
     - 426 s
   * - repeat
     - ``make repeat-build``, which runs ``taskset -c 0-3 make final``
     - 4 (cores 0 to 3)
     - 506 s

The release build's time runs from the start of make to the GDS merge's log.
Its sign-off and own checks followed and are not counted.

Result
------

``make repeat-compare`` compared the final DEF and netlist byte for byte and
the GDS record by record without the library and structure dates:

::

   compare_builds: layout/final.def 391de24f7123434ee438ebe3ff2ab8924e5e49e96b100f6c22edab7c616daf44 (both)
   compare_builds: layout/final.v c2729570779bff1081aa8ea43bfab0ade135e8085ba86c926a4a9480b49391ee (both)
   compare_builds: layout/final.gds e3f8554381c31996a9122507e04b247dc5b9ce3d11675ccddc8bd8f762c05a2a (both, without dates)
   compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal

The GDS hash is taken over its records with the dates left out. A trial
layout of the same flow, built earlier on 8 of the cores from the synthesized
netlist of an earlier build, gave the same GDS. Two earlier pairs of builds
had matched in the same way, on commit 1ab5420 (374 s on 11 cores, 437 s on
4) and on commit 1ba7d95 (383 s and 445 s). Neither layout was released: the
first because its tie cells and their nets shared names, which sign-off's
netlist reader refused, and the second because clk_pll's duty range came out
0.11 points short at its low end (run record release_2_2).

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

No count bounds the router's new starts within one route: a route runs on
while a new start still gains. On one trial layout of a pad change that was
not kept, one ECO round's route made 57 starts in about 20 minutes before it
closed. The result repeats; only the time varies with the machine.
