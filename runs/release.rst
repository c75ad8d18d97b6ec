Release builds
==============

A release build is ``make signoff NUM_CORES=N`` on a fresh clone with an empty build folder (a link to an empty folder under /var/cache), followed by ``signoff run signoff/spc.toml --release`` on the same build with its own output folder. ``make signoff`` rebuilds the kit set-up from the installed kit, takes the block to GDS and views, runs ``signoff run signoff/spc.toml`` and then the own checks of scripts/checks.mk. Release 1.1 is the current one.

Release 1.1
-----------

``make signoff NUM_CORES=14`` of commit a62fa36 took 8,596 s (2 h 23 min) to the end of the own checks, with a peak of 20.1 GB in the ECO. The later commits up to the tag ``v1.1`` change records and documents only.

==================  ===========  ===========================================================================
Stage               Time         Result
==================  ===========  ===========================================================================
synthesis           233 s        72,396 cells in sign-off's count, the netlist of release 1.0
floorplan, scan     34 s         52.68% at the start of placement
global placement    96 s
placement           1,049 s      +55.9 ps at SS (margin 55 ps)
clock tree          584 s        +2.3 ps at SS, 6,509 hold buffers
global route        622 s        +44.0 ps at SS, hold +5.9 ps SS and +3.1 ps FF, no overflow
detailed route      1,200 s      no violation, 16.0 GB
post-route ECO      3,133 s      -27.8 ps to +10.3 ps at SS, hold -50.8 ps to -5.6 ps at FF, round 2 kept
threshold swaps     181 s        hold at FF -5.6 ps to +3.1 ps with 3 swaps, setup unchanged
finish and views    about 6 m    GDS with fill, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC
sign-off            784 s        SIGNOFF PASS, 29 groups pass
own checks          about 9 m    five pass, rc-correlation and stage-margins fail
==================  ===========  ===========================================================================

The stage reports of placement, the tree and the global route equal those of the earlier clean builds (runs/eco.rst) line for line, and so do the global route's log and the detailed route's log up to track assignment. There the two diverge: 42,842 vertical wires against 42,888. The routed block extracted at -27.8 ps setup and -50.8 ps hold at FF, against -20.0 ps and -34.2 ps for the routed database of those builds. So builds repeat exactly at a fixed thread count up to the global route, and from the detailed route on they can differ.

The ECO's first round took the slew misses from 147 to 22 and the hold misses from 1,026 endpoints to 5, and left setup at -0.1 ps. Its second round left no setup miss and one hold miss at FF (-5.6 ps, ``u_lms.stream_bin[2]_reg``), and the stage kept it. The threshold swaps then took three cells to R on the hold side (``u_fft.out_bin[2]_reg``, ``load_slew14849`` and ``_101958_``).

::

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss          -27.8       -214.2      -16.1     25   1026    147     86846  11.0
    routed           ff          239.3          0.0      -50.8     25   1026    147     86846  11.0
    round 1          ss           -0.1         -0.1       10.5      1      5     22     90533  10.7
    round 1          ff          216.7          0.0       -9.0      1      5     22     90533  10.7
    round 2          ss           10.3          0.0        3.9      0      1      0     90698  10.6
    round 2          ff          216.2          0.0       -5.6      0      1      0     90698  10.6

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=6720 bench_frame_cycles=3456 bench_engine_cycles=2048 synth_cells=72396 die_area_um2=39235
      core_area_um2=37503 cell_area_um2=12970 wire_length_um=5.8628e+05 power_mw=81.047 period_ns=0.904
      setup_slack_ns=0.010347 hold_slack_ns=0.003128 timed_endpoints=54880 exceptions=14 excepted_endpoints=13191
    pass setup/func/SS: 0.010347 ns (at least 0), u_lms.stage[3][28]_reg/QN to u_lms.spec_wdata[73]_reg/D
    pass hold/func/FF: 0.003128 ns (at least 0), u_lms.stage[3][20]_reg/QN to u_lms.spec_wdata[61]_reg/D
    pass hold/shift/FF: 0.004432 ns (at least 0), u_tracker.acquired[34]_reg/QN to u_tracker.acquired[0]_reg/SI
    pass slew/func/TT: 53.373 ps (at most 60), u_tracker.update_found[0]_reg/CLK; 0 of 12956 pins over
    pass port_skew/func/SS/clk_core: 0.039386 ns (at most 0.0452), u_dfe.stage2_data[251]_reg/CLK at 0.3918, mean 0.3524
    pass drop/VDD: 1.1473 % (at most 1.25), 8.03 mV at clkbuf_1_0_0_clk_core (91.314, 80.73)
    pass drop/VSS: 1.2399 % (at most 1.25), 8.68 mV at clkbuf_1_1_0_clk_core (161.514, 81)

Record was compared against runs/signoff.csv of commit a62fa36 (the closure build's figures) and passed, every figure within its 2%. Hold is +13.1 ps at SS and +14.2 ps at TT in func mode, and +22.4, +14.6 and +4.4 ps at SS, TT and FF in shift mode. Port-register skew is 33.1 ps at TT and 36.8 ps at FF. The worst signal slew is 0.309 ns at SS. The drop on VSS has 0.01 points left to its limit, against 0.07 on the closure build, at the same clock buffer, and power is 81.0 mW at TT.

Own checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========================================================================  =======
Check               Figure                                                                     Verdict
==================  =========================================================================  =======
rc-correlation      69.6% of 8,956 nets within 10%, median -1.2%; global route length 52.5%    fail
slvt-share          11.4% against at most 28%                                                  pass
region-density      every region at or under 50% placed and 62% routed, channel at most 20%    pass
stage-margins       placement lost 53.6 ps (55 carried), sign-off 33.7 ps below +44.0 ps       fail
shift-exceptions    12,938 scan flops enabled by scan_en, 5 first stages feed only data pins   pass
scan-flush          8 chains of 1,617 and 1,618 flops                                          pass
reset-xsim          no control output unknown after reset                                      pass
==================  =========================================================================  =======

The two failing checks measure targets of the specification that the sign-off command does not, so release 1.1 is not signed off. Both stand in signoff/pending with their cause (runs/rc_correlation.rst, runs/stage_margins.rst).

Release run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/spc.toml --release`` ran afterwards in the same checkout on the same build, with its own output folder, in 944 s:

::

    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s

Its figures equal those of the whole run. Record was again compared against runs/signoff.csv of commit a62fa36 and passed. ``signoff run signoff/spc.toml --record`` on the same build then wrote this build's figures to runs/signoff.csv, in 1,046 s, and ended ``SIGNOFF PASS spc: 28 passed`` with record not compared.

The four items that sign-off leaves to a note stand as in the whole run: the proof against the RTL rests for 138 of its 40,829 compare points (the registers of u_lms.u_update.step_product) on 20,000 random cycles, DRC ran on 85 of the die's 425 windows, the memories' timing and power are estimates from typical-only views, and LVS traced the GDS's metal and vias to the cells' pins without a device extraction, since the kit has no LVS deck.

Rebuild of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

A second clean ``make signoff NUM_CORES=14`` of the same flow, commit 09921de (records and documents changed after a62fa36, the flow did not), from a fresh clone with an empty build folder, took 8,098 s and did not pass:

::

    SIGNOFF FAIL spc (not signed off): 28 passed; failed: electrical
    fail slew/func/SS: 4 pins over; worst _118972_/A 0.3272 ns (at most 0.32), _124275_/A1 0.3272 ns (at most 0.32)

Its placement, tree and global route repeated release 1.1's reports (+55.9, +2.3 and +44.0 ps at SS). The detailed route extracted at -15.5 ps setup at SS and -33.1 ps hold at FF, against -27.8 and -50.8 ps for release 1.1 and -20.0 and -34.2 ps for the builds of commits 92deb80 and d8cd9f9, all on 14 threads. The ECO then kept its first round, with 4 setup, 6 hold and 4 slew misses, over the second, which left 17 hold misses. The threshold swaps closed setup and hold, but a swap cannot mend slew, so the four slew misses reached sign-off. The other figures of that run:

==========================  ======================  ===============
Figure                      Rebuild of 09921de      Release 1.1
==========================  ======================  ===============
setup, func, SS             +3.0 ps                 +10.3 ps
hold, func, FF              +3.4 ps                 +3.1 ps
hold, shift, FF             +4.1 ps                 +4.4 ps
port skew, SS               42.1 ps (limit 45.2)    39.4 ps
clock slew, TT              56.3 ps                 53.4 ps
signal slew, worst          0.3272 ns, 4 pins over  0.309 ns
drop VDD / VSS              1.15% / 1.23%           1.15% / 1.24%
rc-correlation              70.4% of 8,917 nets     69.6% of 8,956
stage-margins window        41.0 ps                 33.7 ps
==========================  ======================  ===============

The worst drop of both rails was at the first-level clock buffers, VDD at clkbuf_1_0_0_clk_core (91.3, 80.7) and VSS at clkbuf_1_1_0_clk_core (161.5, 81.0). The lines and figures above are those printed by the run. Its build folder is not on this machine, so nothing further was read from it.

So release 1.1's pass did not repeat. The verdict of a rebuild of that flow depends on the detailed router's track assignment, and its final margins are whatever the ECO reaches just above zero: setup +3.0 to +10.3 ps, hold at FF +3.1 to +3.4 ps and the VSS drop 0.01 to 0.02 points under its limit over the two clean builds. The causes that runs/eco.rst names are hold paths between clock branches that arrive 67 to 108 ps apart, each needing some 100 ps of hold buffers that a new route moves by tens of picoseconds, and an ECO that routes some 80,000 nets again in every round.

Release 1.0
-----------

The release build is ``make signoff NUM_CORES=10`` on a fresh clone with an empty build folder (a link to an empty folder under /var/cache). It rebuilt the kit set-up from the installed kit, took the block to GDS and views, ran ``signoff run signoff/spc.toml`` and then the own checks of scripts/checks.mk, in 13,240 s. The clone started at commit eda7313. Before the ECO stage began it was moved to commit c4bab53, whose only flow change is flow/eco.tcl (the ECO routes the whole block again, runs/eco.rst), because the ECO of eda7313 had failed twice in three attempts on the closure build. Every stage before the ECO has the same inputs at both commits, so the build is that of commit c4bab53, and the later commits up to the tag ``v1.0`` change records and documents only.

==================  ===========  ===========================================================================
Stage               Time         Result
==================  ===========  ===========================================================================
synthesis           231 s        72,066 cells in the flow's count by unit, 72,396 in sign-off's
floorplan, scan     37 s         52.68% at the start of placement
global placement    150 s
placement           1,305 s      +55.9 ps at SS (margin 55 ps), 77,403 instances
clock tree          756 s        +2.3 ps at SS, hold +7.6 ps SS and -16.3 ps FF, 6,509 hold buffers
global route        878 s        +44.0 ps at SS, hold +5.9 ps SS and +3.1 ps FF, no overflow, no slew miss
detailed route      2,754 s      no violation, 15.2 GB
post-route ECO      3,589 s      -27.3 ps to -8.0 ps at SS, hold -37.0 ps to -17.2 ps at FF, 18.7 GB
finish and views    about 9 m    GDS with fill, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC
sign-off            about 36 m   SIGNOFF FAIL, 24 groups pass
own checks          about 11 m   five pass, rc-correlation and stage-margins fail
==================  ===========  ===========================================================================

The tree reproduced the tree-stage run of commit eda7313 to the picosecond (runs/clock_tree.rst, run 3), and placement that of the closure build, so those stages repeat exactly at a fixed thread count. The detailed route did not repeat in release 1.1 (above).

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF FAIL spc (not signed off): 24 passed; failed: ir, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=6720 bench_frame_cycles=3456 bench_engine_cycles=2048 synth_cells=72396 die_area_um2=39235
      cell_area_um2=12802 power_mw=80.888 setup_slack_ns=-0.007969 hold_slack_ns=-0.017226

The groups ir and clocks fail only on rows of signoff/pending that no longer match a miss (the drop and the port skew now pass), and record because runs/signoff.csv held the closure build's figures. Both are mended in the records, not in the design: signoff/pending now lists this build's misses, and ``signoff run signoff/spc.toml --only slack,power --record`` on the same build (683 s, own output folder) renewed the recorded setup, hold and power figures. The misses of the design:

::

    fail setup/func/SS: -0.007969 ns (at least 0), u_tracker.u_candidates.candidate_magnitude[0]_reg/QN to u_tracker.u_candidates.candidate_bin[41]_reg/D; 16 of 27090 endpoints miss
    fail hold/func/FF: -0.017226 ns (at least 0), u_tracker.u_lock.newest[29]_reg/QN to u_tracker.u_lock.newest_held[29]_reg/D; 79 of 26940 endpoints miss
    fail hold/shift/FF: -0.009377 ns (at least 0), u_reasm.assembly_q[61]_reg/QN to u_reasm.assembly_q[23]_reg/SI; 3 of 14722 endpoints miss
    fail slew/func/FF: 20 pins over; worst _124964_/SE 0.3584 ns (at most 0.32)
    fail slew/func/TT: 62.408 ps (at most 60), u_tracker.u_lock.patch_data[8]_reg/CLK; 8 of 12956 pins over

What passes that failed on the closure build:

::

    pass port_skew/func/SS/clk_core: 0.043118 ns (at most 0.0452), u_dfe.stage2_data[251]_reg/CLK at 0.3942, mean 0.351; 0 of 660 port registers over
    pass drop/VDD: 1.1476 % (at most 1.25), 8.03 mV at clkbuf_1_0_0_clk_core (91.314, 80.73)
    pass drop/VSS: 1.1721 % (at most 1.25), 8.21 mV at clkbuf_1_1_0_clk_core (161.514, 81)

The chains' hop from clk_ring flops through the lockup latch to clk_core flops is timed in shift mode for setup and hold at every corner (timing/shift/SS/sta.tsv of the run):

::

    slack  max  setup        5.038697  u_cfg.status_data[9]_reg/SI  scan_lockup_7/Q
    slack  max  latch setup  4.902524  scan_lockup_7/D              u_ring.thresh_b[10]_reg/QN
    slack  min  hold         4.803985  u_cfg.status_data[9]_reg/SI  scan_lockup_7/Q
    slack  min  hold         0.055996  scan_lockup_7/D              u_ring.thresh_b[10]_reg/QN

At FF the latch's hold is 24.2 ps.

Own checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========================================================================  =======
Check               Figure                                                                     Verdict
==================  =========================================================================  =======
rc-correlation      68.9% of 8,950 nets within 10%, median -1.4%; global route length 54.4%    fail
slvt-share          11.6% against at most 28%                                                  pass
region-density      every region at or under 50% placed and 62% routed, channel at most 20%    pass
stage-margins       placement lost 53.6 ps (55 carried), sign-off 52.0 ps below +44.0 ps       fail
shift-exceptions    12,938 scan flops enabled by scan_en, 5 first stages feed only data pins   pass
scan-flush          8 chains of 1,617 and 1,618 flops, 1,874 shift cycles                      pass
reset-xsim          no control output unknown after reset                                      pass
==================  =========================================================================  =======

Comparison with earlier builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =======================  =======================  =======================
Figure                      First build (0ccf25f)    Closure build (3812da4)  Release build (c4bab53)
==========================  =======================  =======================  =======================
setup, func, SS             -73.3 ps                 -59.0 ps                 -8.0 ps
hold, func, FF              -7.7 ps                  -60.3 ps                 -17.2 ps
hold, shift, worst          -174.8 ps                -51.6 ps                 -9.4 ps
port skew, SS               47.5 ps                  75.0 ps                  43.1 ps
clock slew, TT              not measured             142.3 ps, 101 pins       62.4 ps, 8 pins
signal slew pins, SS        41                       244                      19
drop VDD / VSS              1.58% / 1.91%            1.17% / 1.33%            1.15% / 1.17%
power                       70.4 mW                  77.2 mW                  80.9 mW
hold buffers at the tree    13,041                   9,402                    6,509
==========================  =======================  =======================  =======================

Release run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/spc.toml --release`` ran afterwards in the same checkout (commit c4bab53) on the same build, with its own output folder, in 1,671 s:

::

    SIGNOFF FAIL spc (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the whole run. Under the release bars the open groups slack and electrical count as failed, and ir, clocks and record fail on the same stale pending rows and recorded figures as above, since the pending list and runs/signoff.csv were renewed only after it had started. The proof against the RTL passes with a note that 138 of its 40,829 compare points (the registers of u_lms.u_update.step_product) rest on 64 random runs of 20,000 cycles rather than a proof.
