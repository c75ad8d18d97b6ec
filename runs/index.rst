Runs
====

One row a run that reached a stage. Slack is setup at SS with estimated parasitics and ideal clocks; hold, overflow and DRC are given once a stage measures them.

=====================  =======  ===============  =========  ==========  ======  ========  =====  ===========================
Run                    Commit   Stage reached    WNS (ps)   TNS (ns)    Hold    Overflow  DRC    Area (um2, cells)
=====================  =======  ===============  =========  ==========  ======  ========  =====  ===========================
synth, width 16        6c09cf7  synthesis        n/a        n/a         n/a     n/a       n/a    11,405 (92,043 cells)
synth, width 14        7726f7a  synthesis        n/a        n/a         n/a     n/a       n/a    10,787 (84,442 cells)
place, width 14        (tree)   detailed place   -710       -148.4      n/a     n/a       n/a    20,320 with macros, 53%
place, width 14        0620f78  detailed place   -653       -237.4      n/a     n/a       n/a    79,180 instances
place, with repair     0620f78  detailed place   -33.6      -1.5        n/a     n/a       n/a    79,377 instances
clock tree, first      0620f78  clock tree       -97.3      -4.4        -8.9    n/a       n/a    93,292 instances, 11,614 hold buffers
global route, first    0620f78  global route     -136.7     -13.9       +3.2    0         n/a    93,901 instances, 58%
synth, frozen RTL      ca95cbe  synthesis        n/a        n/a         n/a     n/a       n/a    9,745 (70,887 cells)
place, frozen RTL      1d0f6bc  detailed place   +27.0      0.0         n/a     n/a       n/a    76,013 instances, 52.07% at start
tree, leaves ungated   1d0f6bc  clock tree       -18.0      -0.04       +0.7    n/a       n/a    91,047 instances, 58.8%
route, leaves ungated  1d0f6bc  global route     -13.5      -0.02       +3.0    0         n/a    91,674 instances, 58.9%
clock tree             0ccf25f  clock tree       -18.0      -0.04       +0.7    n/a       n/a    90,163 instances, 13,041 hold buffers
global route           0ccf25f  global route     -26.0      -0.04       +2.4    0         n/a    90,842 instances, 58.8%
detailed route         0ccf25f  routed, GDS      -26.0 est  -0.04 est   +2.4    0         1      90,842 instances before fill
sign-off, whole        0ccf25f  sign-off         -73.3      -3.39       -174.8  0         1      cells 12,660 um2, 70.4 mW
synth, closure         3812da4  synthesis        n/a        n/a         n/a     n/a       n/a    9,937 (72,066 cells)
place, closure         3812da4  detailed place   +55.9      0.0         n/a     n/a       n/a    77,403 instances, 52.68% at start
tree, closure          3812da4  clock tree       -35.3      -0.20       -38.9   n/a       n/a    88,478 instances, 9,402 hold buffers
route, closure         3812da4  global route     +26.2      0.0         -6.5    0         n/a    90,098 instances, 59.3%
detail, closure        3812da4  routed, GDS      +26.2 est  0.0 est     -6.5    0         0      90,098 instances before fill
sign-off, closure      3812da4  sign-off         -59.0      -1.06       -60.3   0         0      cells 12,811 um2, 77.2 mW
tree, tap loads        (tree)   clock tree       +16.5      0.0         -15.5   n/a       n/a    86,667 instances, 7,485 hold buffers
route, tap loads       (tree)   global route     +26.8      0.0         +0.9    0         n/a    87,383 instances, 58.8%
tree, small leaves     (tree)   clock tree       +9.9       0.0         -16.3   n/a       n/a    86,017 instances, 6,451 hold buffers
tree, memory taps      eda7313  clock tree       +2.3       0.0         -16.3   n/a       n/a    86,079 instances, 6,509 hold buffers
place, release         c4bab53  detailed place   +55.9      0.0         n/a     n/a       n/a    77,403 instances, 52.68% at start
tree, release          c4bab53  clock tree       +2.3       0.0         -16.3   n/a       n/a    86,079 instances, 6,509 hold buffers
route, release         c4bab53  global route     +44.0      0.0         +3.1    0         n/a    86,846 instances, 58.9%
detail, release        c4bab53  routed           -27.3 ext  -0.15 ext   -37.0   0         0      86,846 instances before the ECO
ECO, release           c4bab53  ECO, GDS         -8.0 ext   -0.05 ext   -17.2   0         0      88,410 instances, 59.2%
sign-off, release      c4bab53  sign-off         -8.0       -0.05       -17.2   0         0      cells 12,802 um2, 80.9 mW
detail, two rounds     92deb80  routed           -20.0 ext  -0.05 ext   -34.2   0         0      86,846 instances before the ECO
ECO, two rounds        92deb80  ECO, GDS         -27.5 ext  -0.68 ext   -13.5   0         0      89,767 instances, 59.5%
sign-off, two rounds   92deb80  sign-off         -27.5       -0.68       -13.5   0         0      cells 12,902 um2, 81.0 mW
ECO, three rounds      8075e2b  ECO              -29.4 ext  -0.63 ext   -34.8   0         0      90,008 instances, rounds 1 and 2 as below
ECO, closure           c9c44f8  ECO, GDS         -22.4 ext  -0.47 ext   -2.0    0         0      89,807 instances
sign-off, closure 2    c9c44f8  sign-off         -22.4       -0.47       -2.0    0         0      cells 12,905 um2, 81.0 mW
swaps, closure 2       50368d3  swaps, GDS       +3.1 ext   0.0 ext     +3.1    0         0      89,807 instances, on the ECO of c9c44f8
sign-off, swaps        50368d3  sign-off         +3.1       0.0         +3.1    0         0      clock slew 60.1 ps on 1 pin
detail, d8cd9f9        d8cd9f9  routed           -20.0 ext  -0.05 ext   -34.2   0         0      86,846 instances before the ECO
ECO, d8cd9f9           d8cd9f9  ECO              -29.7 ext  -0.72 ext   -26.7   0         0      89,546 instances, round 2 kept
swaps, d8cd9f9         d8cd9f9  swaps, GDS       -7.7 ext   -0.03 ext   -18.0   0         0      89,546 instances
sign-off, d8cd9f9      d8cd9f9  sign-off         -7.7       -0.03       -18.0   0         0      cells 12,886 um2, 81.0 mW
ECO, kept round        89a04da  ECO              -4.3 ext   -0.03 ext   -5.6    0         0      89,368 instances, round 1 kept
swaps, kept round      89a04da  swaps, GDS       +4.7 ext   0.0 ext     +3.0    0         0      89,368 instances, 59.4%
sign-off, kept round   89a04da  sign-off         +4.7       0.0         +3.0    0         0      cells 12,872 um2, 81.0 mW, PASS
detail, release 1.1    a62fa36  routed           -27.8 ext  -0.21 ext   -50.8   0         0      86,846 instances before the ECO
ECO, release 1.1       a62fa36  ECO              +10.3 ext  0.0 ext     -5.6    0         0      90,698 instances, round 2 kept
swaps, release 1.1     a62fa36  swaps, GDS       +10.3 ext  0.0 ext     +3.1    0         0      90,698 instances, 59.7%
sign-off, release 1.1  a62fa36  sign-off         +10.3      0.0         +3.1    0         0      cells 12,970 um2, 81.0 mW, PASS
detail, rebuild 1.1    09921de  routed           -15.5 ext  n/a         -33.1   0         0      86,846 instances before the ECO
ECO, rebuild 1.1       09921de  ECO, GDS         n/a        n/a         n/a     0         0      round 1 kept, 4 setup, 6 hold and 4 slew misses
sign-off, rebuild 1.1  09921de  sign-off         +3.0       0.0         +3.4    0         0      4 signal slew pins over, FAIL
tree, leaves at tree    (tree)   clock tree       -221.9     -111.9      -66.8   n/a       n/a    before repair, stopped, 2,026 slew misses
place, leaf tree n1    (tree)   detailed place   +34.4      0.0         n/a     n/a       n/a    79,376 instances, 52.69% at start
tree, leaf tree n1     (tree)   clock tree       +17.9      0.0         +2.3    n/a       n/a    80,752 instances, 1,865 hold buffers
route, leaf tree n1    (tree)   global route     +50.2      0.0         +5.2    0         n/a    80,854 instances, 56.9%
place, release 1.2     e9dc2a7  detailed place   +34.4      0.0         n/a     n/a       n/a    79,376 instances, 52.69% at start
tree, release 1.2      e9dc2a7  clock tree       +17.9      0.0         +3.2    n/a       n/a    80,588 instances, 1,706 hold buffers
route, release 1.2     e9dc2a7  global route     +50.0      0.0         +5.0    0         n/a    81,029 instances, 57.0%
detail, release 1.2    e9dc2a7  routed           -2.2 ext   -0.003 ext  -8.4    0         0      81,029 instances before the ECO
ECO, release 1.2       e9dc2a7  ECO              +13.3 ext  0.0 ext     +12.7   0         0      83,579 instances, round 2 kept
swaps, release 1.2     e9dc2a7  swaps, GDS       +13.3 ext  0.0 ext     +12.7   0         0      83,579 instances, 57.5%, no swap
sign-off, release 1.2  e9dc2a7  sign-off         +13.3      0.0         +12.7   0         0      cells 12,137 um2, 70.1 mW, FAIL on record
release run, 1.2       e9dc2a7  sign-off         +13.3      0.0         +12.7   0         0      --release, SIGNOFF PASS, 29 groups
8 threads, 1.2         e9dc2a7  routed           -2.2 ext   -0.003 ext  -8.4    0         0      5_route.odb equal to release 1.2's
8 threads, 1.2         e9dc2a7  sign-off         +13.3      0.0         +12.7   0         0      6_final.odb equal, SIGNOFF PASS, 29 groups
route, M6 capacity     c909e37  global route     +50.1      0.0         +5.1    0         n/a    80,673 instances, 56.9%, 19 hold buffers
detail, M6 capacity    c909e37  routed           -3.5 ext   -0.006 ext  +0.2    0         0      80,673 instances before the ECO
ECO, M6 capacity       c909e37  ECO              +15.2 ext  0.0 ext     +13.4   0         0      82,710 instances, round 2 kept
sign-off, M6 capacity  c909e37  sign-off         +15.2      0.0         +13.4   0         0      cells 12,072 um2, 69.9 mW, SIGNOFF PASS
ECO e3, kept wires     (tree)   ECO              n/a        n/a         n/a     0         n/a    ended by the memory handler in the route
ECO e4, kept wires     (tree)   ECO              +15.4 ext  0.0 ext     -2.5    0         75     82,507 instances, 139 nets left unrouted
route, release 1.3     fd450de  global route     +50.1      0.0         +5.1    0         n/a    80,673 instances, 56.9%, 19 hold buffers
detail, release 1.3    fd450de  routed           -8.9 ext   -0.009 ext  -1.8    0         0      80,673 instances before the ECO
ECO, release 1.3       fd450de  ECO              +10.4 ext  0.0 ext     +12.7   0         0      82,758 instances, round 2 kept
swaps, release 1.3     fd450de  swaps, GDS       +10.4 ext  0.0 ext     +12.7   0         0      82,758 instances, 57.3%, no swap
sign-off, release 1.3  fd450de  sign-off         +10.4      0.0         +12.7   0         0      cells 12,076 um2, 69.9 mW, SIGNOFF PASS
release run, 1.3       fd450de  sign-off         +10.4      0.0         +12.7   0         0      --release, SIGNOFF PASS, 29 groups
route, hop spacing     (tree)   global route     +49.4      0.0         +5.1    0         n/a    80,713 instances, 56.9%, stopped in detailed route
swaps, skew window     (tree)   swaps            +10.4 ext  0.0 ext     +12.7   0         0      release 1.3's ECO database, skew 57.6 ps
ECO h3, held route     (tree)   ECO              n/a        n/a         n/a     0         3      round 1 fell back to the full route, stopped
ECO h4, held route     f56bcdb  ECO              +16.5 ext  0.0 ext     +9.0    0         0      81,176 instances, round 2 kept, 416 hold buffers
swaps h4, held route   f56bcdb  swaps, GDS       +16.5 ext  0.0 ext     +10.7   0         0      57.0%, register skew 57.7 ps
sign-off h4            f56bcdb  sign-off         +16.5      0.0         +11.1   0         0      cells 11,960 um2, 69.8 mW, FAIL on routing
ECO h5, reconnected    3f37350  ECO              n/a        n/a         n/a     0         n/a    DRT-1231 in round 1, full route, stopped
ECO h5, access retry   4dde2e2  ECO              n/a        n/a         n/a     0         4,084  router stalled in round 1, stopped
route, release 1.4     9574b2c  global route     +50.1      0.0         +5.1    0         n/a    80,673 instances, 56.9%, 19 hold buffers
detail, release 1.4    9574b2c  routed           -2.6 ext   -0.003 ext  +0.9    0         0      80,673 instances before the ECO
ECO, release 1.4       9574b2c  ECO              +11.5 ext  0.0 ext     +10.8   0         0      81,169 instances, round 2 kept, 411 hold buffers
swaps, release 1.4     9574b2c  swaps, GDS       +11.5 ext  0.0 ext     +10.3   0         0      57.0%, register skew 57.6 ps, 3 swaps
sign-off, release 1.4  9574b2c  sign-off         +11.5      0.0         +10.3   0         0      cells 11,960 um2, 69.8 mW, SIGNOFF PASS
release run, 1.4       9574b2c  sign-off         +11.5      0.0         +10.3   0         0      --release, SIGNOFF PASS, 29 groups
sign-off tc12          69e194b  sign-off         +11.5      0.0         +10.3   0         0      12 threads from release 1.4's global route, SIGNOFF PASS
ECO h6, keep span      (tree)   ECO, 1 round     +12.0 ext  0.0 ext     -1.8    0         0      release 1.4's routed block, 256 untouched endpoints moved over 3 ps
route, release 1.5     ca654f3  global route     +50.1      0.0         +5.1    0         n/a    80,673 instances, 56.9%
detail, release 1.5    ca654f3  routed           -11.5 ext  -0.025 ext  +0.4    0         0      80,673 instances before the ECO
ECO, release 1.5       ca654f3  ECO              +14.8 ext  0.0 ext     +10.7   0         0      81,173 instances, round 2 kept, 408 hold buffers
swaps, release 1.5     ca654f3  swaps, GDS       +14.8 ext  0.0 ext     +10.6   0         0      57.0%, register skew 56.4 ps, 3 swaps
sign-off, release 1.5  ca654f3  sign-off         +14.8      0.0         +10.6   0         0      cells 11,960 um2, 69.8 mW, SIGNOFF PASS
release run, 1.5       ca654f3  sign-off         +14.8      0.0         +10.6   0         0      --release, SIGNOFF PASS, 29 groups
detail h7, SDFHx3      f31d7cb  routed           +13.5 ext  n/a         n/a     0         0      5 threads, stopped before the ECO, hop slew 164 ps at most
detail rel6a           f78caed  routed           +8.3 ext   0.0 ext     -0.3    0         0      80,573 instances before the ECO, 64 slew misses
ECO rel6a              f78caed  ECO              +8.3 ext   0.0 ext     -0.3    0         3,175  routed database kept, markers carried over, stopped in views
ECO rel6c              4e5ab4d  ECO              +13.5 ext  0.0 ext     -0.7    0         0      h7's routed block kept; round 1 left 5 router markers
swaps rel6c            4e5ab4d  swaps, GDS       +13.5 ext  0.0 ext     +5.4    0         0      86 slew misses left, 167 hold swaps
sign-off rel6c         4e5ab4d  sign-off         +13.5      0.0         +5.4    0         0      cells 11,922 um2, SIGNOFF FAIL on 86 slew pins (0.360 ns)
global route rep       f78caed  global route     n/a        n/a         n/a     0         n/a    10 threads on four cores, tree differs from rel6a in 2 cells
tree ma, mb, mc        (tree)   clock tree       n/a        n/a         n/a     n/a       n/a    no optimize_mirroring, equal databases on 10 and 5 threads
route, release 1.6     f203492  global route     +49.0      0.0         +5.2    0         n/a    80,536 instances, 56.9%
detail, release 1.6    f203492  routed           +4.9 ext   0.0 ext     +2.1    0         0      80,536 instances before the ECO, 84 slew misses
ECO, release 1.6       f203492  ECO              +18.2 ext  0.0 ext     +10.5   0         0      80,965 instances, full route after DRT-1231, 372 hold buffers
swaps, release 1.6     f203492  swaps, GDS       +18.2 ext  0.0 ext     +10.5   0         0      57.0%, register skew 56.0 ps, no swap
sign-off, release 1.6  f203492  sign-off         +18.2      0.0         +10.5   0         0      cells 11,951 um2, 69.7 mW, SIGNOFF PASS
release run, 1.6       f203492  sign-off         +18.2      0.0         +10.5   0         0      --release, SIGNOFF PASS, 29 groups
detail rel7b           f203492  routed           n/a        n/a         n/a     0         0      5 threads, every database equal to release 1.6's
sign-off rel7c         f203492  sign-off         +18.2      0.0         +10.5   0         0      rel7b's routed block on 10 threads, release 1.6's databases, SIGNOFF PASS
ECO rel8               7568360  ECO              +17.2 ext  0.0 ext     +10.5   0         0      release 1.6's routed block, held route restarted once, 14 slew misses
sign-off rel8          7568360  sign-off         +17.2      0.0         +10.5   0         3      SIGNOFF FAIL on 14 slew pins at FF (0.326 ns) and 3 corner spacings
probe p1               (tree)   ECO, 1 round     n/a        n/a         n/a     n/a       n/a    release 1.6's routed block, stopped before the held route
probe p2               (tree)   router check     n/a        n/a         n/a     n/a       332    rel8's ECO database in a session of its own, 3 markers more than the ECO's check
probe p3               (tree)   wire slew        n/a        n/a         n/a     n/a       n/a    rel8's ECO database, 3 buffers, 14 slew misses to none in session
probe p4               (tree)   drift study      n/a        n/a         n/a     n/a       n/a    rel8's ECO database against release 1.6's routed block, coupling
route, release 1.7     9d18f81  global route     +49.0      0.0         +5.2    0         n/a    equal to release 1.6's
detail, release 1.7    9d18f81  routed           +4.9 ext   0.0 ext     +2.1    0         0      release 1.6's routed block to the byte, 84 slew misses
ECO, release 1.7       9d18f81  ECO              +17.9 ext  0.0 ext     +11.0   0         0      80,940 instances, held route restarted once, 372 hold and 32 slew buffers
swaps, release 1.7     9d18f81  swaps, GDS       +17.9 ext  0.0 ext     +11.0   0         0      57.0%, register skew 56.1 ps, no swap
sign-off, release 1.7  9d18f81  sign-off         +17.9      0.0         +11.0   0         0      cells 11,951 um2, 69.7 mW, SIGNOFF PASS
release run, 1.7       9d18f81  sign-off         +17.9      0.0         +11.0   0         0      --release, SIGNOFF PASS, 29 groups
sign-off rel9b         9d18f81  sign-off         +17.9      0.0         +11.0   0         0      release 1.7's routed block, ECO on 8 threads, databases equal, SIGNOFF PASS
drift report, 1.7      00cb415  drift report     n/a        n/a         n/a     n/a       n/a    release 1.7's ECO against its routed block, no move over 3 ps on 13,458 endpoints whose nets kept wire and capacitance
place, release 1.8     2380632  detailed place   +54.5      0.0         n/a     n/a       n/a    52.62% at the start of placement, 71,998 cells
tree, release 1.8      2380632  clock tree       +18.4      0.0         +6.5    n/a       n/a    840 hold buffers
route, release 1.8     2380632  global route     +48.5      0.0         +5.9    0         n/a    56.8%
detail, release 1.8    2380632  routed           +13.3 ext  0.0 ext     +2.6    0         0      145 slew misses
ECO, release 1.8       2380632  ECO              +23.7 ext  0.0 ext     +0.0    0         0      81,531 instances, held route without restart, 548 hold and 43 slew buffers
swaps, release 1.8     2380632  swaps, GDS       +23.7 ext  0.0 ext     +11.1   0         0      56.9%, register skew 43.3 ps, three swaps for hold
sign-off, release 1.8  2380632  sign-off         +23.7      0.0         +11.1   0         0      cells 11,922 um2, 69.8 mW, SIGNOFF FAIL on record alone
record run, 1.8        972c196  sign-off         +23.7      0.0         +11.1   0         0      --record, SIGNOFF PASS, 28 groups
release run, 1.8       f2803c9  sign-off         +23.7      0.0         +11.1   0         0      --release, SIGNOFF PASS, 29 groups
reset timing, 1.8      2380632  reset report     n/a        n/a         n/a     n/a       n/a    release of rst_core_n +301.9 ps at SS, removal +20.7 ps at FF, assertion 0.95 ns at SS
status streams         2380632  bench            n/a        n/a         n/a     n/a       n/a    reset_ring run: 459 mismatches on the RTL before c09d7e5, none after
model notch            35bcc96  model run        n/a        n/a         n/a     n/a       n/a    scripts/notch_depth.py, 7,736 antenna runs of 30 frames at W 14 (Notch depth and pass-through error in the reference model)
model unequal          9cd7798  model run        n/a        n/a         n/a     n/a       n/a    scripts/notch_depth.py --part unequal, 631,664 antenna runs of 30 frames at W 14 with spurs of unequal level and at the rows' levels beside bins 256 and 0 (Notch depth and pass-through error in the reference model, Spurs of unequal level)
model low STEP         b41e241  model run        n/a        n/a         n/a     n/a       n/a    scripts/notch_depth.py --part low-step, 9,750 antenna runs of 30 frames at W 14, four spurs about 120 bins apart at STEP 32 to 128 (Notch depth and pass-through error in the reference model, Below STEP 128)
=====================  =======  ===============  =========  ==========  ======  ========  =====  ===========================

(tree) is a working tree: between commits 30fd71e and 0620f78 in the first rows, and between bbb5d76 and eda7313 in the tap-load rows, which ran on the closure build's placed database. Rows from the frozen RTL name the flow's commit; the netlist is that of commit ca95cbe. Hold is the worst hold slack at FF or SS after repair. Records: synthesis.rst (size and the engine width), mutants.rst (the mutant check and its survivors), placement.rst (first placements of the whole block), clock_tree.rst (placement and clock tree of the frozen RTL), routing.rst (routing and the first whole sign-off run), power_grid.rst (the grid over the memories), rc_correlation.rst and stage_margins.rst (the two measured flow targets), closure.rst (the closure build and its sign-off run). In the sign-off row hold is the worst over both modes (shift at SS), and DRC is the router's marker; est marks the global route's estimate and ext the flow's own extraction of the routed block. Further records: eco.rst (the post-route ECO stage) and release.rst (the release builds and their sign-off runs). The two-round rows are a clean ``make signoff`` on 14 threads (runs/eco.rst, First two-round build), whose stages before the detailed route repeated the release rows. The d8cd9f9 rows are a clean ``make signoff`` on 14 threads (runs/eco.rst, Clean build of commit d8cd9f9), whose stages up to the detailed route repeated the two-round rows byte for byte. The kept-round rows ran the ECO and the later stages again on that build's routed database (runs/eco.rst, Kept round), and the swaps rows of closure 2 on the ECO database of commit c9c44f8 (runs/eco.rst, Threshold swaps). The release 1.1 rows are a clean ``make signoff`` on 14 threads (runs/release.rst, Release 1.1), whose placement, tree and global route repeated the release rows and whose detailed route differed from the earlier builds' from track assignment on. The leaf-tree rows ran on release 1.1's scan database with the working tree that became commit 461af6c (runs/clock_tree.rst, Leaf tree), and the release 1.2 rows are a clean ``make signoff`` on 14 threads (runs/release.rst, Release 1.2). The 8-thread rows ran the detailed route and the later stages of release 1.2 again on 8 threads from its global-route database (runs/repeatability.rst, Thread counts from one global route). The M6 capacity rows ran the global route and the later stages of commit c909e37 on release 1.2's tree database (runs/clock_tree.rst, East edge of the routed tree), and the rows of ECO tests e3 and e4 ran one ECO round of a changed flow/eco.tcl on 4 threads on that build's routed database (runs/eco.rst, Kept wires with access points for every pin). The hop spacing row ran the global and detailed route of a working copy with a spacing rule on the DFE hops on release 1.3's tree database (runs/eco.rst, Hops at double spacing). The skew window row ran the threshold-swap stage of commit 05979a7 on release 1.3's ECO database (runs/eco.rst, Register skew window). The h3 and h4 rows ran the ECO and the later stages of the held route on release 1.3's routed database, h3 with a working tree between commits 05979a7 and f56bcdb and the margins of release 1.3, h4 with the flow of commit f56bcdb, and the sign-off run of h4 failed its routing group on two corner spacing markers that the router had not reported (runs/eco.rst, Held nets). The h5 rows ran the ECO of commits 3f37350 and 4dde2e2 on release 1.3's routed database on 6 threads, and both were stopped in their first round (runs/eco.rst, Check of the restored block). The release 1.4 rows are one build folder on 10 threads, taken through the detailed route by ``make signoff`` of commit 3f37350 and from the ECO on by ``make views`` of commit 9574b2c, whose earlier stages have the same inputs (runs/release.rst, Release 1.4). The tc12 row ran the detailed route and every later stage again on 12 threads from release 1.4's global-route database, with databases equal to release 1.4's (runs/repeatability.rst, Thread counts with the held route). The h6 row ran one ECO round of a working copy of flow/eco.tcl, which kept the wires of long nets on the unchanged pins of reconnected cells, on release 1.4's routed database on 5 threads (runs/eco.rst, Repeaters on the DFE hops). The release 1.5 rows are one clean ``make signoff`` of commit ca654f3 on 10 threads (runs/release.rst, Release 1.5); in its ECO row DRC is the sign-off's count, since the stage's full route reported 1,521 markers of its own (runs/eco.rst, Fall-back route of release 1.5). The h7 row is a clean ``make signoff`` of commit f31d7cb on 5 threads, stopped when its detailed route was written. The rel6a rows are a clean ``make signoff`` of commit f78caed on 10 threads, stopped in its views after its ECO kept the routed database (runs/eco.rst, Fall-back route of release 1.5), and the rep row a third build of that commit through the global route. The rel6c rows ran the ECO and later stages of commit 4e5ab4d with ``make views`` on 10 threads on run h7's routed database (runs/eco.rst, Fall-back route of release 1.5). The ma, mb and mc rows ran the tree stage of commit f78caed without optimize_mirroring on the placed database of runs h7 and rel6a (runs/repeatability.rst, Instance order). The release 1.6 rows are one clean ``make signoff`` of commit f203492 on 10 threads (runs/release.rst, Release 1.6); in its ECO row DRC is the sign-off's count, since the stage's full route stalled at 3,247 markers of its own. The rel7b row is a second clean ``make signoff`` of that commit on 5 threads, stopped when its detailed route was written, and the rel7c row ran its ECO and every later stage with ``make views`` on 10 threads and the whole sign-off run (runs/repeatability.rst, Instance order). The rel8 rows ran the ECO of commit 7568360 and every later stage with ``make views`` on 10 threads on a copy of release 1.6's build folder up to its routed database, and the commit was reverted after its sign-off run failed (runs/eco.rst, Fresh router and restarts on pin access). The p1 row ran the first ECO round of commit f203492 with lines added to print the state of the pin that stops its held route, on release 1.6's routed block, and stopped before the route (same section). The p2, p3 and p4 rows are scripts of a few lines run on run rel8's ECO database: p2 the router's check over the die in a session of its own, p3 the wire slew repair of commit 9d18f81, and p4 a comparison of every net's wire and every endpoint's slack with release 1.6's routed block, extracted again (runs/eco.rst, Wire slew and a fresh router for the check). The release 1.7 rows are one clean ``make signoff`` of commit 9d18f81 on 10 threads (runs/release.rst, Release 1.7). The rel9b row ran the ECO and every later stage of that commit again on 8 threads with ``make views`` on a copy of release 1.7's build folder up to its routed block, and the whole sign-off run (runs/repeatability.rst, ECO of release 1.7 on 8 threads). The drift report row ran ``make eco-drift`` of commit 00cb415 on 4 threads on release 1.7's databases (runs/eco.rst, Drift report). The release 1.8 rows are one clean ``make signoff`` of commit 2380632 on 10 threads, with its reset timing report, and the record run of commit 972c196 and the release run of commit f2803c9 on the same build (runs/release.rst, Release 1.8). The status streams row ran the reset_ring run of the bench of commit dd756b4 on the RTL before commit c09d7e5 and on commit 2380632 (runs/status_reads.rst). The model notch row ran scripts/notch_depth.py on the model of commit 35bcc96 (runs/model_notch.rst), the model unequal row its runs of unequal level on the same model at commit 9cd7798, and the model low STEP row its runs below STEP 128 at commit b41e241. The release 1.3 rows are a clean ``make signoff`` on 10 threads (runs/release.rst, Release 1.3), whose placement and tree repeated release 1.2's and whose global route repeated the M6 capacity row. The rebuild 1.1 rows are a second clean ``make signoff`` of the same flow on 14 threads, commit 09921de (runs/release.rst, Rebuild of release 1.1), which failed sign-off on four signal slew pins; its build folder was not kept, so n/a marks figures that its printed lines do not give.
