Layer RC correlation
====================

The per-layer resistance and capacitance in the kit set-up were fitted to the routed block of commit 0ccf25f's flow (6_final.odb, the database of the whole sign-off run) and judged on the same database with scripts/rc_correlation.tcl, on 3 threads. The figure stays in signoff/pending.

Method
------

The check extracts the block with OpenRCX and the platform's rules, keeping every wire and via as its own resistor (``-max_res 0 -no_merge_via_res``), with coupling counted to ground. The same network is built a second time from the kit's per-layer values, each wire getting its layer's resistance and capacitance per um of its own length, and each via its cut's resistance. For every routed net over 20 um with one driver, the Elmore delay from the driver to the slowest load is taken in both networks, with the loads' pin capacitance from the Liberty views. Half of each resistor's capacitance goes to either end, because the global route's estimator builds its networks that way and the extracted SPEF holds them the same way (in the views' SPEF each segment of clock_tap_3 has equal node capacitances at both ends).

flow/fit_layer_rc.py runs the same extraction and writes flow/spc/layer_rc.tcl from the sums over the compared nets: extracted resistance and capacitance over routed length per layer, and extracted resistance per cut. M1 carries no routed signal and keeps the platform's values.

Attempts
--------

=================================================  ===============  ============  ======================================
Layer values and comparison                        Nets within 10%  Median error  Note
=================================================  ===============  ============  ======================================
trial pattern, global route estimate against SPEF  22.7% of 7,621   -16.6%        earlier check, pending before this run
trial pattern, routed wires, load at far end       65.7% of 7,839   +3.9%         same pattern values, present method
block average, routed wires, load at far end       68.2% of 7,839   -0.2%         values now in flow/spc/layer_rc.tcl
optimised for the share, load at far end           70.3% of 7,839   n/a           not committed
block average, half of each segment at either end  70.5% of 7,839   -0.3%         present check
=================================================  ===============  ============  ======================================

"Load at far end" put each segment's whole capacitance at its far node in both networks, which the estimator never does. Splitting it as the estimator and the SPEF do raised the share by 2.3 points, so the change was kept in the check. The fitted values did not change, since they are sums.

Cause
-----

Resistance matches the rules exactly on every layer. The miss is in capacitance per um, which follows each net's neighbours. Between the 10th and 90th percentile of nets it spans 0.76 to 1.15 times the layer value. The worst net is the clock tap net clock_tap_3 (183 um), whose M5 and M4 runs extract at 0.090 and 0.076 fF/um against 0.167 and 0.182, so its estimate is 94% high:

::

    worst nets                                       length um    grt um    est ps    ext ps    error
    clock_tap_3                                          183.3     186.4    65.475    33.718   +94.2%
    net9696                                               23.7      26.2     2.211     1.235   +79.1%
    _047765_                                              76.9      79.2    17.597     9.970   +76.5%

Two further measurements were made on the networks that the check writes (rc_networks.txt), with a copy of its Elmore sum that lands 0.3 to 0.6 points above the check. Scaling every layer's capacitance by 1.03 gives 72.3%. Giving each net its own extracted capacitance per um on each layer gives 99.9%, so topology, resistance and pin loads account for almost none of the miss. One value per layer cannot follow the neighbourhood, and no set of per-layer values tried on this block reached more than 72.3%. Values by wire width or for short stubs would no longer be per-layer values, and were not tried.

Results
-------

::

    within 10%     5526 of 7839, 70.5% (at least 90%)
    median error   -0.3% (estimate against extracted)
    global route   52.2% of the same nets within 10% of the routed length, median +9.4%
    rc_correlation: FAIL, 70.5% of 7839 nets within 10%

=======================================  =========  ==========  ===========================
Input                                    Figure     Median      Verdict
=======================================  =========  ==========  ===========================
flow/spc/layer_rc.tcl (load at far end)  68.2%      -0.2%       fail
flow/spc/layer_rc.tcl (present check)    70.5%      -0.3%       fail
tests/cases/layer_rc_half_cap.tcl        7.0%       -29.3%      fail, as required
=======================================  =========  ==========  ===========================

physical-checks-bad passed, with every bad input failing on its own verdict line. The check took 3 min 40 s. The global route's length figure is printed beside the check's own, over the same nets. The global route is longer than the detailed route for most nets, and it is within 10% of it for about half of them.

Not checked
-----------

The first build's figures above were measured with the trial pattern's values in placement, the tree and the global route. The closure and release builds used the fitted values. Because the check fails on the committed values as well, the bad input shows only that the check reports a failing figure with its verdict line, not that it separates a good set from a bad one. The trial pattern's values were measured under the present check only with the load at the far end.

Release build
-------------

The release build (commit c4bab53, placement, tree and global route with the fitted values) gave, on its final database:

::

    nets           83312 routed, 8950 longer than 20 um, 8950 compared, 0 left out (no single driver, no load or incomplete extraction)
    within 10%     6166 of 8950, 68.9% (at least 90%)
    median error   -1.4% (estimate against extracted)
    global route   54.4% of the same nets within 10% of the routed length, median +8.8%

=====================================  ================  ============  ==================
Database                               Nets within 10%   Median error  Global route length
=====================================  ================  ============  ==================
first build (values fitted to it)      70.5% of 7,839    -0.3%         52.2%
closure build                          69.4% of 8,482    n/a           52.6%
release build                          68.9% of 8,950    -1.4%         54.4%
two-round build (commit 92deb80)       70.1% of 8,923    -1.2%         53.1%
closure build (commit c9c44f8)         69.9% of 8,913    -1.2%         53.1%
clean build (commit d8cd9f9)           70.1% of 8,934    n/a           n/a
closure build (commit 89a04da)         70.1% of 8,922    -1.2%         52.9%
=====================================  ================  ============  ==================

The used and extracted resistance agree to 0.01 ohm/um on every layer and exactly on every via, and the extracted capacitance per um lies 0.8% (M3) to 7.5% (M6) above the fitted values on this block. The figure is limited by the spread of capacitance per net, as above, and a rebuild from the installed kit does not meet the target. The item stays in signoff/pending with five attempts recorded.

The first two-round build (commit 92deb80, runs/eco.rst) ran the check on its final database with the same values and gave 70.1% of 8,923 nets, median -1.2%, with the global route's length within 10% for 53.1% of them. The split of the stage margin gap by path on the same build (runs/stage_margins.rst) finds the load capacitance of data drivers estimated 6% high at the median and that of clock drivers within 2%, so the per-layer values are close on average, and the misses lie in the spread from net to net.

The clean build of commit d8cd9f9 gave 70.1% of 8,934 nets on its final database. The closure build of commit 89a04da, whose sign-off run passes, gave 70.1% of 8,922 nets, median -1.2%, with the global route's length within 10% for 52.9% of them. The threshold swaps change no wire, so they leave this figure where the ECO puts it. The values are those of the earlier builds, so the figure stays open with the same cause.

Release 1.1 (clean build of commit a62fa36, runs/release.rst) gave 69.6% of 8,956 nets, median -1.2%, with the global route's length within 10% for 52.5% of them. Its used and extracted resistance again agree to 0.04 ohm/um on every layer and exactly on every via, and the extracted capacitance per um lies 0.6% (M2) to 7.7% (M6) above the fitted values.

Release 1.4 (runs/release.rst) gave 68.5% of 8,017 nets, median -0.6%, with the global route's length within 10% for 54.0% of them. Resistance again agrees with extraction to 0.06 ohm/um on every layer and exactly on every via, and the extracted capacitance per um lies between 0.4% below (M4) and 7.9% above (M6) the used values.

Release 1.5 (runs/release.rst) gave 68.9% of 7,983 nets, median -0.4%, with the global route's length within 10% for 52.6% of them.

Release 1.6 (runs/release.rst) gave 68.2% of 8,022 nets, median -0.3%, with the global route's length within 10% for 52.7% of them. One net was left out because the extraction did not reach its load. Resistance agrees with extraction to 0.06 ohm/um on every layer and exactly on every via, and the extracted capacitance per um lies between 1.3% below (M2) and 7.1% above (M6) the used values.

Release 1.7 (runs/release.rst), with release 1.6's routed block and an ECO that held every wire it did not change, gave 68.1% of 8,052 nets, median -0.7%, with the global route's length within 10% for 54.3% of them. One net was left out because the extraction did not reach its load.

Release 1.8 (runs/release.rst), with new RTL in the ring node and a placement and route of its own, gave 68.8% of 7,949 nets, median -1.0%, with the global route's length within 10% for 54.0% of them.
