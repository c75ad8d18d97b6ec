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

Thread counts from one global route
-----------------------------------

The detailed route and every later stage of release 1.2 were run a second time, on 8 threads instead of 14, from release 1.2's own global-route database. A fresh checkout of commit c395e88 (the flow of e9dc2a7) got a build folder holding copies of release 1.2's databases and stamps up to 5_global_route.odb, so that ``make views BLOCK_DIR=build/spc NUM_CORES=8`` started at the detailed route, and ``signoff run signoff/spc.toml`` followed on that build. The run shared the machine with the release run of release 1.2 and later with the global route and detailed route of commit c909e37 on six threads.

=====================  ==================  ==================  ==================================
Stage                  14 threads          8 threads           Database
=====================  ==================  ==================  ==================================
detailed route         1,759 s, 15.7 GB    2,013 s, 14.5 GB    5_route.odb equal, md5 de6936b5
post-route ECO         4,120 s, 19.6 GB    4,865 s, 18.5 GB    5_eco.odb equal, md5 a0b8fd81
swaps, finish, views   567 s               670 s               6_final.odb equal, md5 39984434
sign-off               SIGNOFF PASS, 29    SIGNOFF PASS, 29    figures equal
=====================  ==================  ==================  ==================================

The ECO's report matches line for line except its run times, with the same rounds (7,245 and 879 nets touched, 67,876 and 75,063 nets routed again, round 2 kept) and the same drift lines. The sign-off run on the 8-thread build took 1,727 s and printed the same figures as release 1.2's:

::

    figures: bench_latency_cycles=6720 bench_frame_cycles=3456 bench_engine_cycles=2048 synth_cells=72396 die_area_um2=39235
      core_area_um2=37503 cell_area_um2=12137 wire_length_um=5.3433e+05 power_mw=70.1 period_ns=0.904
      setup_slack_ns=0.013326 hold_slack_ns=0.01269 timed_endpoints=57716 exceptions=14 excepted_endpoints=13191 max_delays_ns=0.904
    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A third run on 6 threads was started beside it and stopped during its detailed route, to free the cores for the global-route fix of the clock tree (runs/clock_tree.rst, East edge of the routed tree). The global route of that fix gave one database, byte for byte, on one thread and on six.

So on this machine the thread count changes nothing from the global route to sign-off: 8 and 14 threads give the same databases and the same verdict, with setup +13.3 ps, hold at FF +12.7 ps (func) and +14.2 ps (shift), port-register skew 43.9 ps and drop 0.58% and 0.93% in both. The routes that differed between earlier builds of one global route ran in other sessions, so the difference comes with the session (machine or its state), not with the thread count. A rebuild in another session can therefore still give another route, and the margins of release 1.2 are what covers it.

Thread counts with the held route
---------------------------------

The detailed route and every later stage of release 1.4 were run again on 12 threads instead of 10 (run tc12), with the flow of commit 69e194b, whose ECO differs from release 1.4's commit 9574b2c only in the names of its route logs. A fresh checkout got a build folder holding copies of release 1.4's databases and stamps up to 5_global_route.odb, and ``make views BLOCK_DIR=build/spc NUM_CORES=12`` started at the detailed route.

=====================  ==================  ==================  ==================================
Stage                  10 threads          12 threads          Database
=====================  ==================  ==================  ==================================
detailed route         1,753 s, 14.7 GB    1,404 s, 15.1 GB    5_route.odb equal, md5 d9e4dac2
post-route ECO         3,347 s, 26.8 GB    3,067 s, 27.1 GB    5_eco.odb equal, md5 24b84157
swaps, finish, views   509 s               494 s               6_final.odb equal, md5 d394a2a5
sign-off               SIGNOFF PASS, 29    SIGNOFF PASS, 29    figures equal
=====================  ==================  ==================  ==================================

The router's passes (26,795, 4,115, 2,733, 78, 11, 9, 9 and 0 violations), the ECO's checks (4 and 1 markers) and its rounds repeat those of release 1.4. The sign-off run of tc12 took 903 s and printed the figures of release 1.4:

::

    figures: bench_latency_cycles=6720 bench_frame_cycles=3456 bench_engine_cycles=2048 synth_cells=72396 die_area_um2=39235
      core_area_um2=37503 cell_area_um2=11960 wire_length_um=5.2729e+05 power_mw=69.8 period_ns=0.904
      setup_slack_ns=0.011528 hold_slack_ns=0.010341 timed_endpoints=57716 exceptions=14 excepted_endpoints=13191 max_delays_ns=0.904
    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the held route, with its check and the routes after it, repeats at 10 and 12 threads in one session, as the full route did at 8 and 14 threads for release 1.2. The own checks on tc12 gave release 1.4's figures: rc-correlation 68.5%, region-density 51.3% and stage-margins 38.6 ps fail, and slvt-share (12.2%), shift-exceptions, scan-flush and reset-xsim pass.

Release 1.4's detailed route did not repeat release 1.3's, which ran in an earlier session on 10 threads from global-route reports that are equal line for line. The databases of the two builds are equal in their DEF up to the scan stage (2_scan.odb). From placement on (3_place.odb) their DEFs differ in one thing only: the order in which the VDD net lists the power pins of 120 of the decap cells (dfe_decap_1_*) that flow/spc/fences.tcl places on the free sites of the stage-1 band and global_connect joins to VDD. Guides of the global route are equal. Whether that order is what leads the router to another route was not tested.

Instance order
--------------

Release 1.5 is a clean build of release 1.4's flow on 10 threads, and its detailed route again differed from release 1.4's from track assignment on. The two builds' databases are equal up to the floorplan (2_floorplan.odb) and differ from the scan stage on (2_scan.odb), although every report of placement, the tree and the global route is equal. A dump of both scan databases, instance by instance and net by net, differs in one thing only: the order in which the block lists 146 of the decap cells that flow/spc/fences.tcl makes in the stage-1 band. Their places and orientations are equal. The scan swap removes 184 tie cells that the test enables of the clock gates no longer need, and the first decap cells made afterwards take the slots that those removals freed. The ties were removed in the order of ``lsort -unique`` over their net handles, whose text holds memory addresses, so the order of the freed slots, and with it the order of the block's instances, followed the addresses of the session. The detailed router reads the instances in that order. Run tc12 had shown that the route repeats exactly when its input database is equal to the byte.

Since commit f31d7cb the ties are removed in the order of their net names. Three clean builds with that change gave equal databases through placement (2_scan.odb, 3_global_place.odb and 3_place.odb, md5 of 3_place.odb 97445db9 in all three): h7 (commit f31d7cb, 5 threads), rel6a (commit f78caed, 10 threads) and rep (commit f78caed, 10 threads with its processes pinned to four cores). The tree stage did not repeat. Its database differed between all three in the orientation of two to five cells (for example _101476_, an INVx1, R0 in rel6a and MY in rep), while its reports were equal, and the global routes of rel6a and rep differ in their reports. optimize_mirroring at the end of the tree stage is the only step that flips a cell about its vertical axis. Run three times in separate sessions on the placed database of these builds, after detailed_placement, it gave equal databases, so what differs between the builds' tree stages was not found. The tree stage of commit f78caed without optimize_mirroring, run twice on that placed database with 10 threads pinned to four and to fifteen cores (runs ma and mb), gave equal databases (4_cts.odb), and a third run on 5 threads (run mc) gave the same database again. Commit f203492 leaves optimize_mirroring out of the tree stage.

Two clean ``make signoff`` builds of commit f203492 then ran side by side, release 1.6 on 10 threads (run rel7) and run rel7b on 5 threads, which was stopped once its detailed route was written. Every database that both wrote is equal to the byte:

==================  ========  ==========================================
Database            md5       Equal in
==================  ========  ==========================================
1_synth.v           3bebdd9c  rel7, rel7b, rel9
2_scan.odb          d487c1c8  rel7, rel7b, rel9
3_place.odb         97445db9  rel7, rel7b, rel9, h7, rel6a, rep
4_cts.odb           5d91452d  rel7, rel7b, rel9, ma, mc
5_global_route.odb  e9de7c11  rel7, rel7b, rel9
5_route.odb         4201f0fe  rel7, rel7b, rel9
==================  ========  ==========================================

Their detailed-route logs agree line for line once the lines of run time and memory are left out. With the tie order and the tree stage fixed, a clean rebuild of one commit therefore gives the same routed block on this machine at 10 and at 5 threads, and the ECO of every rebuild starts from that block. The ECO and every later stage then ran on rel7b's build folder with ``make views BLOCK_DIR=build/spc NUM_CORES=10`` of the same commit (run rel7c), followed by the whole ``signoff run signoff/spc.toml``. Its ECO stopped its held route on the same pin as release 1.6's, routed every net again and wrote the same 5_eco.odb (md5 35c4d75d). 5_vt.odb, 6_final.odb, 6_final.def and every view (netlists, LEF, Liberty at SS, TT and FF, SDC) are equal to release 1.6's to the byte. The SPEF files and 6_final.gds differ only in the dates that their headers and the GDS library and cell records carry. The sign-off run on it (847 s) ended ``SIGNOFF PASS spc: 29 passed``, and its report gives the same 97 figures as release 1.6's but for the run time of the RTL simulation.

So two clean builds of commit f203492, on 10 threads and on 5 threads through the detailed route, gave the same block from synthesis to GDS. Release 1.7 (run rel9), a clean build of commit 9d18f81 on 10 threads, whose flow differs only in the ECO, wrote the same databases through the detailed route once more (rel9 in the table).

ECO of release 1.7 on 8 threads
-------------------------------

The ECO of release 1.7 reads the block into the router with pin_access before every route and every check, and restarts a held route that stops on a pin without access. Run rel9b ran it and every later stage a second time, on 8 threads instead of 10, with ``make views BLOCK_DIR=build/spc NUM_CORES=8`` of commit 9d18f81 on a build folder that held copies of release 1.7's databases and stamps up to its routed block, and then the whole ``signoff run signoff/spc.toml``. The ECO took 3,008 s against 2,457 s and made the same round: the same stop on ``u_lms.spec_we[0]_reg/SE``, the same 15 markers at the first check, 32 wire slew buffers and 3,149 nets routed again. 5_eco.odb (md5 12696f81), 5_vt.odb, 6_final.odb and 6_final.def equal release 1.7's to the byte, and so do the netlists, the LEF and the Liberty views. The SPEF differs only in its date, the GDS only in the dates of its library and cell records, and each SDC view holds the same lines, with the two derating lines of fakeram_256x128 written in another place. The sign-off run (913 s) ended ``SIGNOFF PASS spc: 29 passed``, and its report gives the same 97 figures as release 1.7's but for the run time of the RTL simulation. So the new ECO repeats across thread counts as the old one did.

