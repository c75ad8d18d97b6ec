Stage margins and the gap to sign-off
=====================================

The setup margins of commit 0ccf25f's flow were measured on the stage reports of the last whole build (flow/spc/config.mk as committed, trial pattern layer values) and on the whole sign-off run of its 6_final.odb. scripts/stage_margins.py gives the table below. It reads each margin from the settings, the SS setup WNS from each stage report and the sign-off figure setup_slack_func_SS_ns. It fails on a missing report, row, setting or figure, on a report made with another margin than the settings give, and on a sign-off report made from another 6_final.odb (SHA-256 of the input).

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           30.0      27.0             45.0       no
    clock tree          20.0     -18.0              8.0      yes
    global route        10.0     -26.0             47.3       no
    sign-off                     -73.3
    stage_margins: FAIL, placement lost 45.0 ps against a margin of 30 ps; sign-off lands -47.3 ps
    from the routed estimate, outside 20 ps

The loss of a stage is its WNS minus that of the next stage. Placement times ideal clocks, so its loss to the tree includes the skew of the built tree. The global route row is judged against the 20 ps window between the routed estimate and sign-off. The bad input tests/cases/stage_margins_missing/ (a clock tree report without its SS row) fails with ``cts_timing.txt has no setup row for corner ss``.

Where the 47.3 ps go
--------------------

The routed estimate's WNS (-26.0 ps, u_tracker.u_candidates.bin_delayed to near_reg) and sign-off's (-73.3 ps) lie on different paths. Sign-off's worst path, u_tracker.u_candidates.sample_antenna_reg to zone_first[143]_reg, was timed through the same pins in both views of 6_final.odb: the global route's estimate with the trial pattern's layer values (WNS -26.4 ps, so the finishing stages moved it by 0.4 ps), and the views' SPEF. On this path the estimate gives +16.9 ps and the SPEF -73.3 ps:

=============================================  ============  ========  =======
Part of the path                               Estimate ps   SPEF ps   Slack
=============================================  ============  ========  =======
launch clock latency                           483.2         450.4     +32.8
data path, wire delay                          143.4         206.9     -63.5
data path, cell delay                          634.4         647.2     -12.8
capture clock latency                          412.7         367.9     -44.8
clock reconvergence pessimism                  11.4          9.6       -1.8
library setup time                             23.1          23.2      -0.1
total                                          +16.9         -73.3     -90.2
=============================================  ============  ========  =======

Wire RC of the data path is the main part. The antenna select drives 320 zone registers through a chain of six BUFx16f buffers, each with 32 to 51 loads on 54 to 72 um of routed wire. Their wire delays at the next buffer grow by 9.6 to 14.9 ps each, and the slower slews add 12.8 ps of cell delay. The kit's layer values put on the routed wires of these six nets reproduce the extraction within 4% (for example net2289, 41.6 ps against 43.4 ps), while the global route ran 84 to 104 um for them. The error is therefore the global route's own tree and layer choice on high-fanout nets, not the per-layer values.

The clock network extracts lighter than estimated at both ends (clk_core's port net 12.9 fF against 20.7 fF), so launch and capture both arrive earlier. The capture side gains 12 ps more, which with the smaller pessimism removal costs 13.8 ps. Derate and library contribute nothing. The flow's own timing on the views' SPEF (reports/final_ss.txt) gives the same path to 0.1 ps as sign-off, and both apply the constraints' 5% derates to the same Liberty files.

With the fitted layer values now in flow/spc/layer_rc.tcl, the same estimate gives WNS -6.3 ps and +27.3 ps on this path, because the fitted capacitances are lower than the pattern's. A rebuild with them should therefore expect a gap of about 67 ps to sign-off unless the layout changes.

Recommended margins
-------------------

==================  ==========  ==============================================  ===========
Setting             Carried ps  Measured loss ps                                Recommended
==================  ==========  ==============================================  ===========
PLACE_SETUP_MARGIN  30          45 to the tree, 53 to the routed estimate       55
CTS_SETUP_MARGIN    20          8 to the routed estimate                        20
GRT_SETUP_MARGIN    10          47.3 to sign-off, about 67 with fitted values   70
==================  ==========  ==============================================  ===========

The placement margin covers the whole loss to the routed estimate, because repair at the tree reached only -18.0 ps against its 20 ps target. The tree margin covers its measured loss and stays. A global route margin of 70 ps lets repair aim above the loss that extraction will show, so sign-off can land at or above zero. No margin closes the 20 ps window, since the loss comes from the global route's wires on high-fanout nets. That needs either repair on extracted parasitics after detailed route or buffering of the antenna select tree before routing, and both are flow changes.

Not checked
-----------

A global route margin of 70 ps was not built, because the post-route ECO was added in its place (config.mk gives the reason); the closure and release builds carried 50 ps. The split of the first build's gap rests on one path, the worst of 104 failing endpoints, and the release build's gap was not split by path.

Release build
-------------

The release build (commit c4bab53, runs/release.rst) carried the margins above, 55 ps at placement, 20 ps at the tree and 50 ps at the global route, with the fitted layer values and the post-route ECO:

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           55.0      55.9             53.6      yes
    clock tree          20.0       2.3            -41.7      yes
    global route        50.0      44.0             52.0       no
    sign-off                      -8.0
    stage_margins: FAIL, sign-off lands -52.0 ps from the routed estimate, outside 20 ps

The placement and tree margins now cover their losses. The tree of commit eda7313 cost 53.6 ps, against 91.2 ps on the closure build. The global route's estimate is the figure that misses. The ECO's first extraction of the routed block gave -27.3 ps, 71.3 ps below the estimate, and its round recovered 19.3 ps of that before sign-off, which agrees with the ECO's final extraction to the picosecond (-8.0 ps). The gap therefore lies between the global route's estimate and the extraction of the detailed route, as on the first build, where the estimate's high-fanout trees and layers differ from the routed ones.

==========================  ===========  ===========  =============
Figure                      First build  Closure      Release
==========================  ===========  ===========  =============
placement loss (margin)     45 (30)      91.2 (55)    53.6 (55)
tree loss (margin)          8 (20)       -61.5 (20)   -41.7 (20)
global route estimate       -26.0        +26.2        +44.0
extracted before the ECO    not run      -59.0        -27.3
sign-off, func SS           -73.3        -59.0        -8.0
estimate to sign-off        47.3         85.2         52.0
==========================  ===========  ===========  =============

Two definitions bear on the last row. The check compares the global route's estimate with sign-off on the database after the ECO, which the ECO has changed, so it mixes the estimate's error with the ECO's repair. The flow's own extraction of the final database lands within 0.1 ps of sign-off, so judged against that routed estimate the window is met. The check keeps the first definition, and the row stays in signoff/pending.

First two-round build
---------------------

The build of commit 92deb80 (runs/eco.rst) repeated the release build up to the global route, so the placement and tree rows are unchanged, and sign-off landed at -27.5 ps after two ECO rounds:

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           55.0      55.9             53.6      yes
    clock tree          20.0       2.3            -41.7      yes
    global route        50.0      44.0             71.5       no
    sign-off                     -27.5
    stage_margins: FAIL, sign-off lands -71.5 ps from the routed estimate, outside 20 ps

The gap between the global route's estimate and the extraction of the detailed route was split by path with scripts/timing_gap.tcl and scripts/timing_gap.py. The first times the 300 worst setup endpoints of each path group at SS on the extraction of 5_route.odb, then the same endpoints on 5_global_route.odb with a new global route and its estimate. The second takes the worst path to each endpoint in both views apart into the launch and capture clock latency, the cell and wire delay of the data path, the pessimism removal and the setup time. The netlists of the two databases are the same. On 590 endpoints (extracted minus estimate, ps):

==============  =======  =======  ==============
Part            Mean     Median   Worst endpoint
==============  =======  =======  ==============
slack           -13.8    -7.0     -65.3
launch clock    -2.0     0.0      -2.9
data cell       -8.9     -5.0     +9.3
data wire       +13.6    +6.0     +40.6
capture clock   -10.7    -11.5    -17.8
pessimism       -0.4     -0.5     -0.5
setup time      +0.1     +0.1     +0.3
==============  =======  =======  ==============

A positive clock or cell figure is a later arrival, so it costs slack on the launch side and gains it on the capture side. On the typical endpoint the parts nearly cancel: data wires extract 13.6 ps slower than estimated, while cells run 8.9 ps faster on the lighter extracted loads and the capture clock arrives 10.7 ps earlier. The WNS gap of 65 ps comes from a few paths. The worst, u_fft.gen_stage[1].gen_twiddle.u_twiddle.count[3] to c[3], runs through a chain of eight slew buffers that carry the counter to the twiddle table. Two of its hops (load_slew3137 to _080261_ and _079327_) extract 15 and 16 ps slower than estimated, and the slower slews add 9.3 ps of cell delay. Its capture clock sits behind the clock gate _097463_, whose branch the estimate puts 17.8 ps later than the extraction, while the launch branch matches to 3 ps.

The load capacitance of the clock drivers on these paths is estimated within 2% (median over 639 drivers), and that of data drivers 6% high (2,014 drivers), so the per-layer values are not the cause. The error lies in the wire delay of single long hops and in the latency of some gated branches. The estimate of a global route, which knows neither the detailed topology of a net nor its neighbours, cannot follow either, and a margin cannot close a window of 20 ps around an error that is large on a few paths and small on the rest.

On the closure build (commit c9c44f8, runs/eco.rst) the same check gave sign-off 66.4 ps below the estimate (+44.0 ps against -22.4 ps), with the placement and tree rows unchanged.

The clean build of commit d8cd9f9 gave sign-off 51.7 ps below the estimate (+44.0 ps against -7.7 ps). The closure build of commit 89a04da, the first whose sign-off run passes, gave:

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           55.0      55.9             53.6      yes
    clock tree          20.0       2.3            -41.7      yes
    global route        50.0      44.0             39.3       no
    sign-off                       4.7

Sign-off lands 39.3 ps below the global route's estimate. The ECO and the threshold swaps repair what extraction shows until setup is a few picoseconds above zero, so the gap is how far the estimate lies above the repaired block. The cause is the one split above, and the row stays open.

Release 1.1 (clean build of commit a62fa36, runs/release.rst) repeated the placement, tree and global route rows and gave:

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           55.0      55.9             53.6      yes
    clock tree          20.0       2.3            -41.7      yes
    global route        50.0      44.0             33.7       no
    sign-off                      10.3
    stage_margins: FAIL, sign-off lands -33.7 ps from the routed estimate, outside 20 ps

Its detailed route extracted at -27.8 ps before the ECO, 71.8 ps below the global route's estimate, so the estimate's error is the same size as on the earlier builds (64.0 ps on the d8cd9f9 build). The ECO and the swaps then repaired the block to +10.3 ps, which narrows the figure without a change to the estimate.

Release 1.2 (clean build of commit e9dc2a7, runs/release.rst) carried a new attempt at the cause. Repair at placement and at the global route now leaves no wire longer than 85 um without a repeater, so that no single hop carries the large share of the estimate's error that the split above found, and the leaf clock tree replaced the gated branches whose latency the estimate missed. The own check gave:

::

    stage          margin ps    wns ps  loss to next ps  covered
    placement           55.0      34.4             16.5      yes
    clock tree          20.0      17.9            -32.1      yes
    global route        50.0      50.0             36.7       no
    sign-off                      13.3
    stage_margins: FAIL, sign-off lands -36.7 ps from the routed estimate, outside 20 ps

The extraction before the ECO now lies 52.2 ps below the estimate (+50.0 ps against -2.2 ps), against 71.8 ps on release 1.1 and 64.0 ps on the d8cd9f9 build, so the error of the estimate fell by some 20 ps. The figure itself compares the estimate with the block after the ECO, which repairs to a margin of 15 ps, so it reads 36.7 ps and stays open, the sixth attempt. The placement margin now covers its loss by a wide margin, because placement ended at +34.4 ps, short of its own margin of 55 ps, on a multiplier path of u_lms.u_update (runs/clock_tree.rst, Leaf tree). The routed tree also runs later on the east side than its estimate (runs/release.rst, Release 1.2), which the estimate of the global route already showed in part.

The build of commit c909e37 from release 1.2's tree database (runs/clock_tree.rst, East edge of the routed tree), whose global route crosses the east memories on M6, gave:

::

    global route        50.0      50.1             34.9       no
    sign-off                      15.2
    stage_margins: FAIL, sign-off lands -34.9 ps from the routed estimate, outside 20 ps

Its first extraction lay 53.6 ps below the estimate (+50.1 ps against -3.5 ps). The clock fix moved the east edge's estimate and extraction together, so it changed the window by less than 2 ps, and the error of the estimate is not in the clock tree.

Release 1.3 (clean build of commit fd450de, runs/release.rst), with the same global route as that build, gave:

::

    global route        50.0      50.1             39.7       no
    sign-off                      10.4
    stage_margins: FAIL, sign-off lands -39.7 ps from the routed estimate, outside 20 ps

Its detailed route differed from that of the build above, and its first extraction lay 59.0 ps below the estimate (+50.1 ps against -8.9 ps). Over the last three builds of the same tree the first extraction lay 52.2 to 59.0 ps below the estimate and sign-off 34.9 to 39.7 ps below it, so the spread between clean builds is about 5 ps, and the window stays open. Part of the error sits on coupling that no per-layer value carries: the DFE channel's 80 um hops took 15.5 fF of their 19.6 fF from the hops beside them on one route and 4.1 fF on another (runs/eco.rst, Why the DFE inputs move).

Release 1.4 (runs/release.rst), with the same global route as release 1.3 and its own detailed route, gave:

::

    global route        50.0      50.1             38.6       no
    sign-off                      11.5
    stage_margins: FAIL, sign-off lands -38.6 ps from the routed estimate, outside 20 ps

Its first extraction lay 52.7 ps below the estimate (+50.1 ps against -2.6 ps). The held route of its ECO leaves most wires of the detailed route in place, so the window now follows the ECO's repair margins on a block whose extraction is that of the first route for all but some 3,500 nets, and it stays open.

Release 1.5 (runs/release.rst), a clean build of release 1.4's flow whose detailed route differed again, gave:

::

    global route        50.0      50.1             35.3       no
    sign-off                      14.8
    stage_margins: FAIL, sign-off lands -35.3 ps from the routed estimate, outside 20 ps

Its first extraction lay 61.6 ps below the estimate (+50.1 ps against -11.5 ps), more than on releases 1.3 and 1.4 (59.0 and 52.7 ps), while sign-off lay 35.3 ps below it, less than on both (39.7 and 38.6 ps). The window therefore follows the ECO's repair more than the first route.

Release 1.6 (runs/release.rst), whose DFE stage-1 registers are SDFHx3 and whose ECO routed every signal net again in its one round, gave:

::

    placement           55.0      51.7             35.6      yes
    clock tree          20.0      16.1            -32.9      yes
    global route        50.0      49.0             30.8       no
    sign-off                      18.2
    stage_margins: FAIL, sign-off lands -30.8 ps from the routed estimate, outside 20 ps

Its first extraction lay 44.1 ps below the estimate (+49.0 ps against +4.9 ps), against 61.6 ps on release 1.5. Before the ECO, release 1.6 differs from release 1.5 in its stage-1 registers and in the orientation of a few cells of the tree stage, and its placement and routes differ with them. Which paths account for the 17.5 ps was not traced. Sign-off now lies 30.8 ps below the estimate. The window still follows the ECO's repair margin of 15 ps, so it stays open.

Release 1.7 (runs/release.rst) has release 1.6's routed block and a held route in its ECO, which added 32 buffers on wires whose resistance set their slew. It gave:

::

    placement           55.0      51.7             35.6      yes
    clock tree          20.0      16.1            -32.9      yes
    global route        50.0      49.0             31.1       no
    sign-off                      17.9
    stage_margins: FAIL, sign-off lands -31.1 ps from the routed estimate, outside 20 ps

The first extraction is release 1.6's (44.1 ps below the estimate), and sign-off lands 0.3 ps lower than release 1.6's after a held route in place of a full one. The ECO's repair margin of 15 ps still sets the figure, so the window stays open.

Release 1.8 (runs/release.rst) has new RTL in the ring node and the core's status answers, and a new placement with it. It gave:

::

    placement           55.0      54.5             36.1      yes
    clock tree          20.0      18.4            -30.1      yes
    global route        50.0      48.5             24.8       no
    sign-off                      23.7
    stage_margins: FAIL, sign-off lands -24.8 ps from the routed estimate, outside 20 ps

Its first extraction lay 35.2 ps below the estimate (+48.5 ps against +13.3 ps), and the ECO repaired it to +23.7 ps. The window is narrower than on any release before it (30.8 to 39.7 ps), on another placement and route, but it still follows the ECO's repair margin and stays outside 20 ps, so it stays open.
