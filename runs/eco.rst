Post-route ECO
==============

flow/eco.tcl repairs the routed block on its own extraction, and flow/eco_vt.tcl then swaps cell flavours on the result without a route. The sections below follow the stages' changes in order. At the last of them (commits 89a04da and 50368d3) an ECO round gives clock nets with a register's clock pin over 57 ps of slew at TT a stronger driver or a buffer for their registers, repairs slew and capacitance with a margin of 10% with the scan enable free, setup at SS with a margin of 10 ps, hold at SS and FF with a margin of 10 ps and a setup reserve of 5 ps, and setup once more. New and resized cells are legalized with every other cell locked, every signal net except the untouched clock nets is routed again from its guides, and the block is extracted once more. Two rounds run while the violations fall, and the round with the fewest is kept. The threshold swaps then close what is left.

First block
-----------

One round on the routed block of the first sign-off run (netlist of commit ca95cbe, flow of commit 0ccf25f, ECO of commit 9191e16) on 4 threads found 43 slew violations and 104 failing setup endpoints, and timing the result again on its extraction gave:

::

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss           -9.0        -25.8        7.3      5      0      0     91200   9.7
    routed           ff          199.4          0.0        1.9      5      0      0     91200   9.7

The five endpoints left at SS (-9.0 ps) end at the zone registers behind the single antenna select of that RTL, which the RTL change of commit 694c657 split into eight copies. Sign-off was not run on that database.

Closure block
-------------

On the closure build (flow of commit 3812da4) the ECO's extraction before repair gave exactly the sign-off figures of that build, -59.0 ps setup and -41.7 ps hold at SS, -60.3 ps hold at FF and 246 slew pins (sign-off 244), so the ECO times with the same numbers as sign-off. Repair resized 30 cells for setup (+1.2 ps), added 143 buffers for slew and 2,981 hold buffers (+5.0 ps), and legalized 6,368 cells.

The route of the 7,234 touched nets then stopped twice in its second optimization iteration, each time after some 35 minutes of pin access and routing, on scan pins of flops that the repair had not touched:

::

    [ERROR DRT-1231] Pin u_sched.frame_seen_q_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_tracker.shift\[71\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_tracker.position\[85\]_reg/SE does not have access point

The stage destroys the wires of such a pin's net and routes again, but each attempt failed on other pins, and the stage gives up after three. That run was stopped in its third attempt. Since commit c4bab53 the ECO destroys every signal wire after the incremental global route and routes the whole block again from its guides, as the detailed route stage does. A test of that form on the same database passed its first optimization iteration (29,144 violations, then 4,783) and was stopped when the release build reached its own ECO, to leave it the cores, so the full route of the closure block was not completed.

Release build
-------------

The release build (``make signoff`` on a clean checkout, flow of commit c4bab53) ran one round, as ECO_ROUNDS sets, in 57.3 minutes on 10 threads with a peak of 18.7 GB. Repair resized 19 cells for setup, added 1,428 hold buffers and buffers for 92 slew violations, and the whole block was routed again from its guides without a router marker:

::

    round 1: 1564 cells added, 23 resized, 0 removed, 3553 changed in all, 4271 nets touched, 77477 nets routed again, 0 router markers, 53.8 min

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss          -27.3       -147.1       -9.5     17    687    176     86846  11.0
    routed           ff          242.6          0.0      -37.0     17    687    176     86846  11.0
    round 1          ss           -8.0        -52.8        2.4     16     79     20     88410  10.9
    round 1          ff          224.1          0.0      -17.2     16     79     20     88410  10.9

Repair met every endpoint on the parasitics of the routed wires (setup +0.06 ps, hold +5.0 ps), but the full route laid new wires, and their extraction left 16 setup endpoints (-8.0 ps), 79 hold endpoints (-17.2 ps at FF) and 20 slew pins. The misses shrank by a factor of about eight in the round, and a second round would have run had ECO_ROUNDS allowed it.

A second round on the release build's database (5_eco.odb, 6 threads, outside the build) added 222 hold buffers and routed the block again, and was stopped in its first optimization iteration to leave the cores to the release runs. Its figures are not known. ECO_ROUNDS stays at 1 in the release, and a build with two rounds is the next run.

Not checked
-----------

Sign-off was run only on the release build's ECO database. The ECO's own extraction and sign-off agree to the picosecond before repair on the closure build (-59.0 ps and -41.7 ps against -59.0 ps and -41.7 ps), and after repair on the release build (-8.0 ps and -17.2 ps in both), so the remaining misses are seen by both.

First two-round build
---------------------

A clean ``make signoff NUM_CORES=14`` at commit 92deb80 kept the clock wires in the ECO's route, repaired slew with the scan enable free, gave four clock drivers a stronger cell, and ran two rounds with margins of 10 ps for setup and hold. Every stage before the ECO repeated the release build's figures (placement +55.9 ps, tree +2.3 ps, global route +44.0 ps), while the detailed route on 14 threads laid other wires than on 10, and its extraction gave -20.0 ps where the release build had -27.3 ps:

::

    round 1: 2475 cells added, 30 resized (4 clock drivers), 0 removed, 5425 changed in all, 6547 nets touched, 72998 nets routed again, 2523 clock nets kept, 1 route attempts, 0 router markers, 22.1 min
    round 2: 446 cells added, 22 resized (0 clock drivers), 0 removed, 1025 changed in all, 1395 nets touched, 78839 nets routed again, 2523 clock nets kept, 1 route attempts, 0 router markers, 25.0 min

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss          -20.0        -46.7       -6.4      9    665    197     86846  11.0
    routed           ff          244.9          0.0      -34.2      9    665    197     86846  11.0
    round 1          ss          -79.3      -3580.2       13.4    115     73      0     89321  10.8
    round 1          ff          212.7          0.0      -18.0    115     73      0     89321  10.8
    round 2          ss          -27.5       -678.2       20.1     60     38      0     89767  10.8
    round 2          ff          212.9          0.0      -13.5     60     38      0     89767  10.8

Sign-off on that database agreed with the last rows: setup -27.5 ps on 60 endpoints, hold at FF -13.5 ps on 38, shift hold at FF -2.1 ps on 7, no signal slew miss, and clock slew 63.3 ps on 13 pins at TT. The signal slew misses of the release build are closed, since they sat on the scan enable's constant net, which repair had not seen.

Setup got worse because of hold repair. In round 1 setup repair reached +11.7 ps and hold repair then added 2,336 buffers to reach its 10 ps margin, some of them on shared nets of setup paths. All 60 failing endpoints after round 2 are in u_lms (spec_wdata and merged_word), and the worst path runs from u_lms.forward_reg through three ECO hold buffers (hold13877, hold12803, hold12765, 95 ps together) before it branches. Hold repair keeps setup at or above zero only on the parasitics it estimates for new nets, and the route took the rest. Hold itself lost 23 ps at FF between repair and extraction in each round, as in the release build's round with the clock wires routed again, so keeping the clock wires did not change it.

The 13 clock pins over 60 ps all sit on one leaf (clknet_2_3__leaf__065496_, 16 registers of u_tracker.u_lock.patch_data), whose BUFx24 driver stands 30 to 40 um from its loads. The slew is set by the wire, so a stronger driver cannot help. Since commit cf6e756 such a leaf gets a BUFx8 at the centroid of its loads.

A hold margin of 20 ps with a setup reserve of 20 ps (commit 86fd955, on the same routed database) left 10,154 endpoints under the hold margin and hold at -6.5 ps before its route, because the hold endpoints of this block have little setup slack. That run was stopped in its first round. Commit 8075e2b keeps a reserve of 5 ps at a margin of 10 ps and repairs setup again after hold, without removing buffers.

Three rounds with a setup reserve
---------------------------------

Commit 8075e2b ran three rounds on the routed database of the two-round build, on 14 threads:

::

    round 1: 2483 cells added, 39 resized (5 clock drivers or leaves), 0 removed, 5459 changed in all, 6597 nets touched, 72948 nets routed again, 2524 clock nets kept, 1 route attempts, 0 router markers, 29.2 min
    round 2: 478 cells added, 27 resized (1 clock drivers or leaves), 0 removed, 1106 changed in all, 1542 nets touched, 78567 nets routed again, 2524 clock nets kept, 1 route attempts, 0 router markers, 26.7 min
    round 3: 201 cells added, 6 resized (0 clock drivers or leaves), 0 removed, 419 changed in all, 544 nets touched, 80529 nets routed again, 2524 clock nets kept, 1 route attempts, 0 router markers, 24.3 min

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss          -20.0        -46.7       -6.4      9    665    197     86846  11.0
    routed           ff          244.9          0.0      -34.2      9    665    197     86846  11.0
    round 1          ss          -10.2        -78.2       14.0     18     76      5     89329  10.8
    round 1          ff          212.6          0.0      -18.0     18     76      5     89329  10.8
    round 2          ss          -22.4       -467.0       21.5     43      2      0     89807  10.8
    round 2          ff          212.9          0.0       -2.0     43      2      0     89807  10.8
    round 3          ss          -29.4       -629.5      -14.5     62     77      0     90008  10.7
    round 3          ff          212.6          0.0      -34.8     62     77      0     90008  10.7

With the setup pass after hold repair, round 1 left -10.2 ps where the two-round build's first round had left -79.3 ps. Round 2 brought hold at FF to -2.0 ps on two endpoints. Round 3 touched only 544 nets, but its full route of 80,529 nets moved hold by 37 ps at FF and 36 ps at SS, so every round's route changes the timing of the whole block by some tens of picoseconds, whatever the repair did. The stage stops after a round that leaves more violations, but it keeps that round's database, so the three-round result was worse than the second round's. ECO_ROUNDS is 2 since commit c9c44f8. Keeping the best round's database, and routing only the touched nets so that the rest keeps its extracted wires, are the next changes to the stage. The latter needs an answer to the pin access failures of the closure block above.

The worst hold paths after round 1 all cross between clock branches that arrive 67 to 108 ps apart at FF (u_tracker.u_candidates.level_bin to candidate_bin 108 ps, u_tracker.u_lock.newest to newest_held 86 ps, u_fft.out_bin to u_lms.stream_bin 70 ps). Each such path needs some 100 ps of hold buffers, which a new route can move by tens of picoseconds. The skew between the gated branches of the tree is the cause, and the tree is where it can be removed.

Two rounds with a setup reserve
-------------------------------

Commit c9c44f8 ran the same stage with two rounds on the same routed database and repeated the first two rounds above to the tenth of a picosecond (round 1 -10.2 ps and -18.0 ps, round 2 -22.4 ps and -2.0 ps), so the stage repeats exactly on 14 threads. It took 51.0 minutes with a peak of about 20 GB. Its database is the one that the closure build's views and sign-off run were made from (runs/index.rst).

The whole ``signoff run signoff/spc.toml`` on that database (views of commit c9c44f8, 17 min) ended:

::

    SIGNOFF FAIL spc (not signed off): 27 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.022389 ns (at least 0), u_lms.forward_reg/QN to u_lms.spec_wdata[68]_reg/D; 43 of 27090 endpoints miss, by 0.467 ns in all
    fail hold/func/FF: -0.001995 ns (at least 0), u_fft.im_pipe[1][1]_reg/QN to u_lms.stream_point[17]_reg/D; 2 of 26940 endpoints miss, by 0.002149 ns in all
    fail slew/func/TT: 60.477 ps (at most 60), u_tracker.u_interp.out_position[1]_reg/CLK; 4 of 12956 pins over
    pass hold/shift/FF: 0.000938 ns (at least 0), u_tracker.window_tag[0]_reg/QN to u_tracker.work_candidate_magnitude[37]_reg/SI
    pass port_skew/func/SS/clk_core: 0.038691 ns (at most 0.0452), u_dfe.stage2_data[251]_reg/CLK at 0.3909, mean 0.3522
    pass drop/VDD: 1.1489 % (at most 1.25)
    pass drop/VSS: 1.1776 % (at most 1.25)

Slack failed also on the row of signoff/pending for shift hold, which no longer fails and has since been removed. The sign-off figures equal the ECO's own to the tenth of a picosecond. Electrical passes, so the scan enable's slew is closed. The patch_data leaf of the release build is under the clock slew limit with its new buffer. The four pins over it are on another leaf, which the ECO had found under its 57 ps target at the start of round 2 and which the round's route took to 60.5 ps.

========================  ======================  =====================
Figure                    Release 1.0             Closure build
========================  ======================  =====================
setup, func, SS           -8.0 ps, 16 endpoints   -22.4 ps, 43 endpoints
hold, func, FF            -17.2 ps, 79 endpoints  -2.0 ps, 2 endpoints
hold, shift, FF           -9.4 ps, 3 endpoints    +0.9 ps
signal slew pins          19 (SS), 20 (FF)        0
clock slew at TT          62.4 ps, 8 pins         60.5 ps, 4 pins
port-register skew, SS    43.1 ps                 38.7 ps
power                     80.9 mW                 81.0 mW
========================  ======================  =====================

The own checks of scripts/checks.mk on the same database: slvt-share (11.5%), region-density, shift-exceptions, scan-flush and reset-xsim pass, rc-correlation (69.9%) and stage-margins (66.4 ps) fail.

Not checked: no clean ``make signoff`` of commit c9c44f8 was completed. One of commit 8075e2b, whose stages before the ECO have the same inputs, was started and stopped in its global route stage, after its placement and tree had repeated the figures of the two-round build, to leave the cores to this ECO and sign-off run.


Threshold swaps
---------------

The ASAP7 cells come in R, L and SL flavours that share one footprint, one set of pins and one set of obstructions, and differ only in their implant layers (the three cell LEFs of the kit agree on all 212 macros once the flavour suffix and the implant layer names are taken out). A swap of flavour therefore leaves every wire in place, and the extraction of the last ECO route stays valid. Since commit d8cd9f9 a stage of its own (flow/eco_vt.tcl, 5_vt.odb) makes such swaps on the ECO's database and routes nothing, so no later route can undo what it judged. Commit 50368d3 added the clock drivers of the capturing and launching registers as candidates.

The stage was run on the closure build's ECO database (commit c9c44f8's ECO, the database of the sign-off run above), with the flow of commit 50368d3 on 4 threads, in 4 minutes:

::

    vt: clock net clknet_2_1__leaf__065584_ at 60.5 ps, driver clkbuf_2_1__f__065584_ BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
    vt: max hold13918 -> BUFx2_ASAP7_75t_SL for u_lms.spec_wdata[68]_reg/D, -22.4 -> -4.7 ps
    vt: max hold5374 -> BUFx2_ASAP7_75t_SL for u_lms.spec_wdata[2]_reg/D, -4.5 -> 9.2 ps
    vt: max clkbuf_2_3__f__046245_ -> BUFx24_ASAP7_75t_SL for u_lms.spec_wdata[72]_reg/D, -2.5 -> 2.4 ps
    vt: max clkbuf_3_2__f__046240_ -> BUFx24_ASAP7_75t_R for u_lms.spec_wdata[68]_reg/D, 0.2 -> 8.3 ps
    vt: max u_lms.spec_wdata[72]_reg -> SDFHx1_ASAP7_75t_SL for u_lms.spec_wdata[72]_reg/D, 2.3 -> 6.5 ps
    before       setup   -22.4 ( 43) hold   -2.0 (  2) slvt 10.8%
    max pass 2   setup     3.1 (  0) hold   -2.0 (  2) slvt 10.8% 2 endpoints under target, 2 swaps
    min pass 1   setup     3.1 (  0) hold    3.1 (  0) slvt 10.8% 23 endpoints under target, 22 swaps

The worst setup path ran from u_lms.forward_reg down its buffer trunk, where round 2 of the ECO had left three hold buffers for the scan hop to u_tracker.fetch_count[0]_reg/SI. That hop had 21.3 ps of hold slack, so the first buffer (hold13918, BUFx2 R, 51.9 ps at SS) could become SL, which gained 17.7 ps. The hold pass made 21 launching registers and one buffer slower. Without the clock-driver candidates (commit d8cd9f9) one endpoint stayed at -0.9 ps, with every cell on its path already SL. Shift mode, timed after the swaps, gave hold +3.1 ps at FF where the ECO had left +0.9 ps.

The views and the whole ``signoff run signoff/spc.toml`` on that database (outside any clean build) ended:

::

    SIGNOFF FAIL spc (not signed off): 26 passed; failed: slack, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    fail pending/setup/func/SS: nothing fails under the pending row spc:slack:setup/func/SS: remove the row
    fail pending/hold/func/FF: nothing fails under the pending row spc:slack:hold/func/FF: remove the row
    fail slew/func/TT: 60.054 ps (at most 60), u_tracker.u_interp.out_position[1]_reg/CLK; 1 of 12956 pins over
    fail hold_slack_ns: 0.003086, recorded as -0.017226 (within 0.0181)

Setup and hold pass in both modes, and slack failed only on the two pending rows that no longer fail. DRC and LVS pass with the swapped cells. Record failed because hold moved from the release figures in runs/signoff.csv. The SL driver took the clock leaf only from 60.5 ps to 60.1 ps, because its slew is set by the wire, and one pin stays over the limit. That leaf also drives a buffer, and the ECO of commit c9c44f8 left such nets alone. Since commit d8cd9f9 the ECO judges only registers' clock pins, as sign-off does, and gives the registers of such a net a buffer of their own. The own checks on that database: slvt-share (11.5%), region-density, shift-exceptions, scan-flush and reset-xsim pass, rc-correlation (69.9%) and stage-margins (sign-off 40.9 ps below the global route's estimate) fail.

Clean build of commit d8cd9f9
-----------------------------

``make signoff NUM_CORES=14`` on a clean checkout of commit d8cd9f9 (build folder empty) took 3 h 11 min to the end of the own checks. Synthesis gave the same netlist as the two-round build (same checksum), and the global-routed and routed databases are byte for byte those of that build, so every stage before the ECO repeats on 14 threads. The ECO's clock-slew session, now on registers' clock pins alone, found two leaves over 57 ps at TT and gave each a BUFx8 for its register loads (clknet_2_1__leaf__065584_ with 9 registers, the leaf that had failed sign-off at 60.5 ps, and clknet_2_3__leaf__065496_ with 16). Round 2 found none.

::

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss          -20.0        -46.7       -6.4      9    665    197     86846  11.0
    routed           ff          244.9          0.0      -34.2      9    665    197     86846  11.0
    round 1          ss           -4.3        -31.4       -1.6     12      5      0     89368  10.8
    round 1          ff          213.2          0.0       -5.6     12      5      0     89368  10.8
    round 2          ss          -29.7       -716.5       -8.1     53      1      0     89546  10.8
    round 2          ff          213.3          0.0      -26.7     53      1      0     89546  10.8

Round 2 changed only 511 cells, and its full route again moved the whole block: setup lost 25 ps in u_lms, and the scan hop from u_tracker.u_lock.busy_reg to u_tracker.pending[3]_reg/SI, whose branches arrive 67 ps apart at FF, missed hold by 26.7 ps. The stage kept round 2. The threshold swaps of commit d8cd9f9 brought it to -7.7 ps setup on 8 endpoints and -18.0 ps hold at FF on that one hop, where the launching register and its hold buffer were already R. The whole sign-off run ended:

::

    SIGNOFF FAIL spc (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.007732 ns (at least 0), u_lms.forward_reg/QN to u_lms.spec_wdata[68]_reg/D; 8 of 27090 endpoints miss, by 0.0284 ns in all
    fail hold/func/FF: -0.017956 ns (at least 0), u_tracker.u_lock.busy_reg/QN to u_tracker.pending[3]_reg/SI; 1 of 26940 endpoints miss, by 0.01796 ns in all
    fail hold/shift/TT: -0.004822 ns (at least 0), u_tracker.u_lock.busy_reg/QN to u_tracker.pending[3]_reg/SI; 1 of 14722 endpoints miss, by 0.004822 ns in all
    fail pending/slew/*: nothing fails under the pending row spc:clocks:slew/*: remove the row
    pass slew/func/TT: 54.591 ps (at most 60), u_tracker.update_found[0]_reg/CLK; 0 of 12956 pins over

Clock slew is closed: the worst clock pin at TT is 54.6 ps, and clocks failed only on its stale pending row. Port-register skew is 38.4 ps at SS, the drop 1.149% on VDD and 1.179% on VSS, and power 80.97 mW. The own checks gave slvt-share 11.6%, and region-density, scan-flush, reset-xsim and shift-exceptions pass. rc-correlation (70.1% of 8,934 nets) and stage-margins (sign-off 51.7 ps below the global route's estimate) fail.

Kept round
----------

Since commit 89a04da the ECO copies each round's database and extraction and keeps the round with the fewest violations, whose func timing a session of its own then reports. The stage was run again on the routed database of the clean build above (the same file, in another build folder) on 14 threads, in 65.2 minutes with a peak of 20.6 GB, and repeated both rounds to the tenth of a picosecond. It kept round 1 (17 violations against 54). The threshold swaps of commit 50368d3 on that database:

::

    vt: 0 clock nets over 58 ps at TT, 0 drivers swapped, worst clock pin 54.4 ps
    before       setup    -4.3 ( 12) hold   -5.6 (  5) slvt 10.8%
    max pass 1   setup     0.5 (  0) hold   -5.6 (  5) slvt 10.8% 23 endpoints under target, 12 swaps
    max pass 2   setup     4.7 (  0) hold   -5.6 (  5) slvt 10.8% 1 endpoints under target, 1 swaps
    min pass 1   setup     4.7 (  0) hold    3.0 (  0) slvt 10.8% 11 endpoints under target, 10 swaps

Setup took 13 swaps (two clock drivers among them, clkbuf_2_3__f__046245_ to SL and clkbuf_3_2__f__046240_ to R) and hold 10 (eight launching registers and two gates to R). Shift mode after the swaps gives hold +24.3 ps at SS and +9.6 ps at FF.

The views and the whole ``signoff run signoff/spc.toml --record`` on that database (flow of commit 89a04da, 19 min) ended:

::

    SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.004716 ns (at least 0), u_lms.forward_reg/QN to u_lms.spec_wdata[69]_reg/D
    pass hold/func/FF: 0.003006 ns (at least 0), u_tracker.position[896]_reg/QN to u_tracker.u_candidates.zone_first[248]_reg/D
    pass hold/shift/FF: 0.003032 ns (at least 0), u_lms.spec_wdata[72]_reg/QN to u_lms.spec_wdata[73]_reg/SI
    pass slew/func/TT: 54.389 ps (at most 60), u_tracker.update_found[0]_reg/CLK; 0 of 12956 pins over
    pass port_skew/func/SS/clk_core: 0.037935 ns (at most 0.0452), u_dfe.stage2_data[251]_reg/CLK at 0.3897, mean 0.3518
    pass drop/VDD: 1.1493 % (at most 1.25)
    pass drop/VSS: 1.1764 % (at most 1.25)

The sign-off figures equal the swap stage's own to the tenth of a picosecond (setup +4.7 ps, hold +3.0 ps at FF and +3.4 ps at SS). The run wrote its figures to runs/signoff.csv, so record was not compared in it. Hold at TT, which the swap stage does not time, passes at +3.9 ps in func mode and +5.7 ps in shift mode. Power is 80.97 mW and the cell area 12,872 um2.

=========================  ======================  ======================  ======================
Figure                     Release 1.0             Clean build d8cd9f9     Closure build 89a04da
=========================  ======================  ======================  ======================
setup, func, SS            -8.0 ps, 16 endpoints   -7.7 ps, 8 endpoints    +4.7 ps
hold, func, FF             -17.2 ps, 79 endpoints  -18.0 ps, 1 endpoint    +3.0 ps
hold, shift, FF            -9.4 ps, 3 endpoints    -18.0 ps, 1 endpoint    +3.0 ps
signal slew pins           19 (SS), 20 (FF)        0                       0
clock slew at TT           62.4 ps, 8 pins         54.6 ps                 54.4 ps
port-register skew, SS     43.1 ps                 38.4 ps                 37.9 ps
verdict                    SIGNOFF FAIL            SIGNOFF FAIL            SIGNOFF PASS
=========================  ======================  ======================  ======================

The own checks of scripts/checks.mk on the same database: slvt-share (11.5%), region-density, shift-exceptions, scan-flush and reset-xsim pass, rc-correlation (70.1% of 8,922 nets) and stage-margins (sign-off 39.3 ps below the global route's estimate) fail, so the block is not signed off.

``signoff run signoff/spc.toml --release`` on the same database afterwards (22 min) ended ``SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with record compared against the file that the first run wrote.

A clean ``make signoff`` of commit a62fa36, whose flow is that of commit 89a04da, was run afterwards as release 1.1 (runs/release.rst). Its detailed route differed from the one used here from track assignment on, so its ECO started from -27.8 ps rather than -20.0 ps. The ECO kept round 2 there, at +10.3 ps setup and -5.6 ps hold at FF, and after the threshold swaps its whole sign-off run ended ``SIGNOFF PASS`` with 29 groups.

Routing only the touched nets
-----------------------------

The rebuild of release 1.1's flow showed that the full route of every round moves the slack of endpoints that the round did not touch by tens of picoseconds, so a round was tried that routes only the nets whose pins changed. The test (run e1) took the routed database of the detailed-route repeat a (runs/repeatability.rst) through flow/eco.tcl on 12 threads with two changes: new and resized cells were legalized with a free site on either side (set_placement_padding -left 1 -right 1), to keep them off the pins of untouched cells, and only the wires of the touched nets were destroyed before detailed_route.

Repair added 143 buffers for slew and 141 hold buffers, and legalization moved no locked cell. The route stopped in its second optimization iteration on one pin, where the closure build had stopped on three or more:

::

    [INFO DRT-0078]   Complete 6539 pins.
    [INFO DRT-0184] Done with 368717 vertical wires in 9 frboxes and 268788 horizontal wires in 6 frboxes.
        Completing 100% with 16829 violations.
    [ERROR DRT-1231] Pin u_ring.settings_data\[68\]_reg/D does not have access point

The log shows the cause. The router computed access points only for the 6,539 pins of the touched nets, but it still assigned tracks to every net that has a guide (368,717 vertical wires, against 352,367 in the full route) and ran its search-and-repair over the whole block, with 16,829 violations after the first pass as in a full route. Where that repair rips up an untouched net, the net's pins have no access point, and the route stops with DRT-1231 on a pin that the repair never touched. An attempt therefore costs as much as a full route (some 20 minutes) and can still stop. The second attempt, which destroys the nets of the failing pin's cell, reached its fourth pass and was stopped to free the cores. A further test cleared the guides of every untouched net, so that the router would route only the touched ones, but it stopped before the route, because the incremental global route ended with congestion (GRT-0116) after a hold repair that had been run on parasitics of another route.

So with the installed router a round cannot route only the nets that it changed, and the ECO keeps routing every signal net again from its guides, with the untouched clock nets kept, as before. The padding was not kept, since it serves only the targeted route. Two measures were added for the causes that can be reached from the flow:

- After each round the stage compares the setup and hold slack of every endpoint outside the fan-out of the nets that the round changed with their slack before the round, and reports the largest change and its endpoint (reports/eco_timing.txt). This measures the drift that a full route causes.
- The stage ends with a verdict line that lists the setup, hold, slew and capacitance misses left in the kept round, or states that there are none, and ``make`` prints it.

The aim of at most 3 ps of drift on untouched endpoints, and a round that routes only its own nets, stay open. The ECO's margins were raised to 15 ps, and the leaf tree leaves far fewer hold buffers for the route to move (doc/plan.rst, Margins for a rebuild).

Guides of the untouched nets cleared
------------------------------------

The last test above stopped before its route, so it was run again on release 1.2's own routed database (5_route.odb) and its own extraction, with one ECO round of release 1.2's flow/eco.tcl on 8 threads (run e2). The only change was at the route: instead of destroying every signal wire, the round kept the wires of every net that repair had not touched and cleared their guides (dbNet clearGuides), so that the router had guides for the 9,547 touched nets alone. Repair did what release 1.2's first round did (80 slew buffers, 1,522 hold buffers, 7,245 touched nets with wires), and the incremental global route ended without congestion.

The router now worked on the touched nets only, where the earlier test had assigned tracks to every net:

::

    eco: guides of 69242 untouched nets cleared, 9547 touched nets to route
    [INFO DRT-0078]   Complete 6283 pins.
    [INFO DRT-0184] Done with 57853 vertical wires in 9 frboxes and 48941 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 18107.
    [INFO DRT-0199]   Number of violations = 1251.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_fft.gen_stage\[4\].gen_flops.u_delay.line\[2\]\[17\]_reg/SI does not have access point

Track assignment handled 57,853 vertical wires against 338,587 in the full route, and the first two passes took 9.1 and 7.4 minutes. The new wires still met the kept ones in 18,107 places, and the search-and-repair, which treats a kept wire like any other, ripped up an untouched scan net in the second pass. That net had no guide and its pins no access point, so the route stopped as before. The stage's retry destroys the failing cell's nets, but with their guides cleared they could not be routed again, and its third attempt would have destroyed the clock wires without guides, so the run was stopped in its second attempt and no drift was measured.

So clearing guides confines the router's work to the touched nets but does not keep it off the untouched wires. What is left to try is the method of holding the untouched nets as special nets, whose wiring the router never rips up: written to DEF, moved to the special nets with their wiring, the touched nets routed in a scratch session, and their wiring put back into the database. It was not tried here, and the ECO still routes every signal net again in each round.

Kept wires with access points for every pin
-------------------------------------------

Two more tests ran one ECO round on the routed database of the build of commit c909e37 (runs/clock_tree.rst, East edge of the routed tree), on 4 threads beside the release 1.3 build. Both cleared the guides of the untouched nets as in run e2, and ran ``pin_access`` on the whole block before ``detailed_route -no_pin_access``, so that a net that the router rips up would find access points on its pins. Repair was the same in both: 1,834 cells added, 12 resized, 7,999 nets to route, of which 6,165 had wires.

Run e3 routed without a limit on passes. Track assignment again took only the touched nets, and no pin lost its access point:

::

    eco: guides of 69966 untouched nets cleared, 7999 touched nets to route
    [INFO DRT-0078]   Complete 6296 pins.
    [INFO DRT-0184] Done with 49513 vertical wires in 9 frboxes and 42854 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 16516.
    [INFO DRT-0199]   Number of violations = 1166.
    [INFO DRT-0199]   Number of violations = 697.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
        Completing 50% with 74 violations.
        elapsed time = 00:08:20, memory = 42729.15 (MB).

The stubborn-tile pass grew from 16 GB to 43 GB in eight minutes and the out-of-memory handler ended it, as its raised score intended, so the release build beside it went on. DRT-0078 counts the pins of the unique instances, and the full route of the same build's ECO gave the same 6,296, so the reading of run e1 above, that access points were computed for the touched nets alone, was wrong.

Run e4 stopped each route after its 5th pass (``-droute_end_iter 5``), destroyed the wires of every net that a marker named, restored their guides and routed them again, up to four attempts. All four ended alike:

::

    eco: route attempt 1 left 74 markers on 138 nets
    eco: route attempt 2 left 75 markers on 139 nets
    eco: route attempt 3 left 75 markers on 139 nets
    eco: route attempt 4 left 75 markers on 139 nets

71 of the 75 markers are shorts on M2, each between a new net of the repair (net7019, net6329 and others) and an untouched one, over boxes of 0.02 by 0.03 to 0.14 um. Routing both nets again gave the same short, so the router cannot place the new nets' M2 access next to the kept wires in five passes, and the unlimited run above did not get further before its memory ran out. The test's script also destroyed the 139 nets' wires once more after the fourth attempt, so its database has 139 unrouted nets and is no ECO result.

The drift was measured on that database against the extraction of the routed database before the round, over every endpoint outside the fan-out of the touched nets and of the 139 unrouted ones, and likewise for the full-route ECO of the same build (two rounds, its 5_eco.odb):

=========================================  ======================  ======================
Untouched endpoints, setup at SS            Kept wires (e4)         Full route (c909e37)
=========================================  ======================  ======================
endpoints compared                          8,985                   8,762
moved by more than 3 ps, setup              182                     793
moved by more than 3 ps, hold               92                      152
99th percentile of the setup move           7.9 ps                  12.2 ps
largest setup moves                         -26.6 / +37.0 ps        -42.8 / +66.6 ps
largest hold moves                          -14.9 / +10.7 ps        -26.8 / +18.9 ps
=========================================  ======================  ======================

Keeping the wires cut the number of endpoints that move by a factor of four, but the largest moves stay on the same endpoints, the D pins of the DFE channel's stage 2 (stage2_data[23] +37.0 ps). Its hop net _001718_ kept every wire. Its neighbour _001702_, another hop, got a repeater from the slew repair and so a new, shorter wire, and the coupling between the two fell from 8.25 to 1.14 fF.

Why the DFE inputs move
~~~~~~~~~~~~~~~~~~~~~~~

Every stage-1 flop drives its 80 um hop to stage 2 from the QN pin of an SDFHx1, mostly on M5 or M3, and the hops of the bus run on neighbouring tracks. On the routed database of the build of commit c909e37 the hop of stage1_data[26] (_001715_, 83.6 um, 78.1 um of it on M5) carried 19.6 fF, of which 15.5 fF was coupling to the two hops beside it. After the ECO's full route the same wire, within 0.3 um, carried 10.4 fF, because the new track assignment had moved its neighbours away, and its endpoint gained 66 ps. Of the 95 nets whose capacitance moved by more than 3 fF between the two extractions, 44 are these hops. So whether a neighbour is routed again, by a full route or as a touched net, moves a hop by tens of picoseconds.

A drift of at most 3 ps on untouched endpoints therefore needs two things that the flow does not have yet: a round that keeps the untouched wires and still routes clean, and hop wires whose delay does not depend on their neighbours, for example a non-default rule of double spacing on the 257 stage-to-stage hops, or stage-1 flops of higher drive (SDFHx2 to SDFHx4). Neither was built. The ECO keeps the full route of every signal net, and the aim stays open.

Hops at double spacing (run n1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A test gave the 257 stage-to-stage hops (the nets that the stage-1 flops drive) a non-default rule of twice the minimum spacing on M2 to M7, set in a working copy of flow/global_route.tcl ahead of global_route with create_ndr and assign_ndr, and ran the global route and the detailed route on release 1.3's tree database on 14 threads. The global route ended without overflow at +49.4 ps setup and +5.1 ps hold at FF, against +50.1 and +5.1 ps on release 1.3, with a usage of 19.00% against 18.08% and 40 more instances from its repair. The detailed route converged much more slowly:

=====  ===========================  ===========================
Pass   Release 1.3, 10 threads      Hops at double spacing, 14
=====  ===========================  ===========================
0      26,514 violations, 8.4 min   32,120 violations, 11.2 min
1      4,011, 6.9 min               5,715, 15.2 min
2      2,801, 4.4 min               4,403, 11.3 min
3      105, 1.7 min                 264, 10.3 min
4      10, 0.3 min                  55, 4.8 min
5      2, 0.1 min                   19, 28 min
=====  ===========================  ===========================

Release 1.3's route was clean after 22 minutes. The test was stopped after 94 minutes, at the start of its 6th pass with 19 violations, to keep the session's end clear, so no extraction was made and its effect on the hops' capacitance and on the drift is not known. Where the extra violations sat was not examined. The rule is not in the flow.

Held nets
---------

A fourth attempt at a round that routes only its own nets holds every other net's wires as special wiring. The router treats the shapes of a special net as fixed and never rips them up, which none of the earlier attempts could ensure. The conversion runs in the ECO session on the database itself. Each kept wire is copied shape by shape into special boxes (odb's wire path iterator), the wire is detached from its net and the net marked special, and once the route is done the boxes are deleted and the same wire is attached again, so a held net ends with exactly the wires that it had.

The first test (run h1) took the repaired database of run e4 (build of commit c909e37, 1,834 new cells), held 69,965 nets with 1,293,790 shapes in 12 s and routed the 7,999 touched nets on 8 threads. The router read the held nets as special nets and converged to 71 markers by its 8th pass (11,841, 2,218, 1,436, 225, 131, 102, 88, 73, 71), then its stubborn-tile pass grew to 37 GB and the run was stopped. These are the M2 shorts of run e4. Each lies over a new cell, where a kept wire runs on M2 across the new cell's pins (net7019 of hold7028 against _057703_, net6329 of hold6338 against the clock leaf _065526__leaf1). So a kept net with a shape on M1 or M2 over a new, resized or moved cell is now routed again with the touched nets.

Three more faults showed in the whole ECO stage, run on release 1.3's routed database on 12 threads with the margins of release 1.3 (run h3):

- ``[ERROR DRT-0218] Guide is not connected to design`` on held nets. The router checks the guides of special nets against their pins, so a held net's guides are now taken off while it is held and put back afterwards.
- ``[ERROR DRT-0300] Preferred access point is not found`` once the route was done, on pins of held nets, for which the router computes no access point. ``pin_access`` now runs on the whole block while every net is still a signal net, and the router runs with ``-no_pin_access``.
- One short on M2 between net2776, the output of the new slew buffer load_slew2785 (BUFx16f), and _018317_, which crosses that buffer's output pin, stayed through four attempts. Releasing the held nets within 0.5, 2 and 8 um of it (29, 146 and 1,037 nets) and routing the two nets again from their guides did not clear it, nor did an attempt with every pass of the router. The round therefore fell back to the full route, as the stage does whenever the held route leaves a marker.

Run h4 ran the same flow with the hold margin lowered to 12 ps (below), on 6 threads beside h3. Both of its rounds routed clean without the fallback:

::

    round 1: 472 cells added, 10 resized (0 clock drivers or leaves), 0 removed, 1442 changed in all, 2625 nets touched, 3480 nets routed again (touched nets), 72650 nets held, 1 route attempts, 0 router markers, 31.0 min
    round 2: 31 cells added, 2 resized (0 clock drivers or leaves), 0 removed, 82 changed in all, 184 nets touched, 227 nets routed again (touched nets), 75921 nets held, 1 route attempts, 0 router markers, 26.5 min
    round 1: 18393 endpoints untouched, setup moved at most +37.7 ps (u_dfe.stage2_data[23]_reg/D), hold -15.4 ps (u_dfe.stage2_data[15]_reg/D)
    round 1: moved over 3 ps, setup 243 and hold 82 endpoints; 99th percentile of the move, setup 3.7 ps and hold 1.4 ps
    round 2: 26052 endpoints untouched, setup moved at most +14.7 ps (u_dfe.stage1_data[9]_reg/D), hold -5.9 ps (u_dfe.stage1_data[9]_reg/D)
    round 2: moved over 3 ps, setup 100 and hold 18 endpoints; 99th percentile of the move, setup 1.2 ps and hold 0.6 ps
    verdict: no setup, hold, slew or capacitance miss on the stage's own extraction

    stage            corner  setup_wns    setup_tns   hold_wns  setup   hold   slew instances slvt%
    routed           ss           -8.9         -8.9       13.2      1      2     91     80673  11.4
    routed           ff          278.8          0.0       -1.8      1      2     91     80673  11.4
    round 1          ss            2.6          0.0       23.1      0      1      0     81145  11.4
    round 1          ff          279.5          0.0       -1.0      0      1      0     81145  11.4
    round 2          ss           16.5          0.0       23.0      0      0      0     81176  11.4
    round 2          ff          279.3          0.0        9.0      0      0      0     81176  11.4

The first round's drift, set against the full-route ECO of release 1.3 from the same routed block (both measured against the extraction of that block, over the endpoints outside the fan-out of every net whose pins changed):

=========================================  ==========================  ==========================
Untouched endpoints, worst of SS and FF     Full route, release 1.3     Held nets, h4 round 1
=========================================  ==========================  ==========================
endpoints compared                          8,537                       18,393
moved by more than 3 ps, setup              808                         243
moved by more than 3 ps, hold               145                         82
99th percentile of the setup move           11.5 ps                     3.7 ps
99th percentile of the hold move            4.0 ps                      1.4 ps
largest setup moves                         -34.2 / +64.5 ps            -37.6 / +37.7 ps
largest hold moves                          -25.3 / +15.9 ps            -15.4 / +15.2 ps
=========================================  ==========================  ==========================

The release 1.3 column covers its two rounds together, and it compares fewer endpoints because its repair touched more nets. The second round of h4, which changed 184 nets, moved 100 untouched endpoints by more than 3 ps, the largest by 14.7 ps. The aim of 3 ps on every untouched endpoint is still missed, on the same endpoints as before. Of the 256 hops from stage 1 to stage 2 of the DFE channel, 238 kept their wires in round 1 and 18 were routed again, because they cross a new cell on M1 or M2. The largest moves are on hops that kept their wires, such as that of stage2_data[23], beside hops that were routed again, so they come from the coupling between neighbouring hops (Why the DFE inputs move above). Each round still takes as long as a full route, about 15 minutes of router passes for 227 nets as for 3,480, because the router's passes cover the whole die whatever the number of nets.

With the drift this small, run h4 lowered the hold margin from 15 to 12 ps, which took the ECO's hold buffers from 1,996 on release 1.3 to 416 on the same routed block, counted as on release 1.3 (the instances named ``hold`` in 5_eco.odb against 5_route.odb, 2,141 against 1,725). The kept second round ended at +9.0 ps hold at FF after its held route, 3 ps under the margin, and the threshold swaps lifted it to +10.7 ps with two swaps. The setup margin stays at 15 ps, since the hops still move setup by up to 38 ps.

Run h4 then went through the views and the whole sign-off run. Every group passed but routing:

::

    FAIL  routing      5 of 6 items passed, 1890 s
            fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: dfe_in_data[181] and net5748 at 142.449 158.148 um, net4326 and net5739 at 141.561 157.908 um
    SIGNOFF FAIL spc (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ======================  ======================
Figure at sign-off          Release 1.3             Run h4
==========================  ======================  ======================
setup, func, SS             +10.4 ps                +16.5 ps
hold, FF, func and shift    +12.7 ps                +11.1 ps
hold, SS and TT             +22.2, +20.0 ps         +23.9, +18.2 ps
port-register skew, SS      16.5 ps                 16.3 ps
clock slew, TT              50.1 ps                 51.9 ps
signal slew, worst          0.290 ns                0.288 ns
drop VDD / VSS              0.59% / 0.93%           0.59% / 0.93%
cell area, power            12,076 um2, 69.9 mW     11,960 um2, 69.8 mW
register skew, views, SS    62.1 ps                 57.6 ps
==========================  ======================  ======================

Both markers lie at the DFE input pins on the north edge, between held wires and new nets of the ECO. The router reported no marker after either round, so it does not judge corner spacing against special wiring as it does between signal nets, and the held route cannot show its own result clean. The flow therefore keeps the held route behind ECO_HELD_ROUTE, off by default, and the full route with the 15 ps hold margin stays in use. What is missing is a check of the restored block with every net a signal net, confined to the new wires, before the round is kept. The own checks of run h4 gave 68.5% for the layer RC correlation, 51.3% for the FFT region (the placement of release 1.3) and a sign-off figure 33.6 ps below the global route's estimate.

Run h3 (held route with the margins of release 1.3) fell back to the full route in its first round on the short above, and its second round, a held route of 846 nets, was left with three markers after two attempts when it was stopped to free the cores for the checks of the default flow. It has no sign-off figures.

Register skew window
--------------------

Release 1.3 ended with 62.1 ps between the earliest and the latest register clock at SS, memories aside, against the aim of 60 ps. Only three leaves lay outside the best window of 60 ps: _109103__leaf5 and _109103__leaf2 of the rotation registers in u_lms.u_update (10 registers each, up to 341.3 ps) and _124946__leaf3 (2 registers of u_tracker.position). The threshold-swap stage now holds the arrivals within 58 ps (VT_REGISTER_SKEW) before its slack passes. It picks the 58 ps window that leaves the fewest registers outside and that swaps can reach, since a leaf already in its slowest flavour cannot be slowed, and gives each leaf outside it the nearest flavour that brings all its registers inside while their data pins keep both checks.

On release 1.3's ECO database (run vt1, 4 threads) the first version took the window that left four early single-register leaves outside, all in R, the slowest flavour, and swapped nothing. The window is now chosen among the reachable ones. The second version moved four leaves from R to L:

::

    before       registers 279.2 to 341.3 ps, skew 62.1 ps
    skew pass    registers 279.2 to 336.8 ps, skew 57.6 ps, window 279.2 to 337.2 ps, 27 registers outside on 4 leaves, 4 swaps

Setup (+10.4 ps) and hold at FF (+12.7 ps) stayed as they were. In run h4 the stage took the arrivals from 61.0 to 57.7 ps with three swaps.
