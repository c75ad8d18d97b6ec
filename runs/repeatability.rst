Repeatability of the detailed route
===================================

Release 1.1's flow repeats its stage reports exactly up to the global route, and three clean builds of it on 14 threads extracted their routed blocks at -20.0, -27.8 and -15.5 ps setup at SS. The question was whether the detailed router gives a different route from the same global route on one machine at one thread count.

The global-route database of release 1.1 (5_global_route.odb, md5 f7cd1e9a) was routed twice more with flow/detail_route.tcl of commit 09921de, one run after the other, on 14 threads on the machine that had built release 1.1:

::

    env KIT_DIR=... NUM_CORES=14 IN_DB=5_global_route.odb OUT_DB=RUN/5_route.odb \
      openroad -exit -no_splash -threads 14 flow/detail_route.tcl

================  ===============  ==========  ===============  ================================
Run               Time             Peak        Router markers   5_route.odb md5
================  ===============  ==========  ===============  ================================
release 1.1       1,200 s          16.0 GB     0                62cd9b20aefd10bf0d5396ded7179526
repeat a          1,473 s          16.4 GB     0                62cd9b20aefd10bf0d5396ded7179526
repeat b          1,398 s          16.3 GB     0                62cd9b20aefd10bf0d5396ded7179526
================  ===============  ==========  ===============  ================================

The two repeats ran beside tree-stage runs on two threads, which made them slower. The three logs agree line for line once the lines of run time and memory are left out, from track assignment to the last optimization pass:

::

    [INFO DRT-0184] Done with 352367 vertical wires in 9 frboxes and 256287 horizontal wires in 6 frboxes.
    [INFO DRT-0186] Done with 42842 vertical wires in 9 frboxes and 78139 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 27550.
    Total number of vias = 883443.

So on one machine at one thread count the detailed route repeats to the byte. The builds of commits 92deb80 and d8cd9f9, which ran in earlier sessions on 14 threads from a global route equal to this one, assigned 42,888 vertical wires at the same step, and the rebuild of commit 09921de (runs/release.rst, Rebuild of release 1.1) gave a third route. Those builds ran in other sessions, and whether on the same hardware is not recorded, so what changes the route between sessions (the machine, its processor or its load) was not found. A rebuild in another session must therefore be expected to give another route, and the closure after it must hold on any route, not on one.
