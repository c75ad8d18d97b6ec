# Libourne-SPC spur canceller block

`spc` is the frequency-domain receive spur canceller of a cellular modem, for ASAP7 at 1.106 GHz. It cuts two antenna streams of 16-bit I/Q at 122.88 Msps into 512-sample overlap-save blocks, transforms them with one shared 512-point FFT, follows up to 32 spurs per antenna and removes them bin by bin with a leaky LMS canceller, then transforms back and returns the cleaned stream at a constant latency of 6,720 cycles. A 257-bit transmit DFE bus crosses the block from north to south through two register stages, and settings arrive on a byte-wide register ring. The block is implemented flat, with 13 SRAM macros.

Release 1.7 (tag `v1.7`, commit 9d18f81) is the current build, one `make signoff NUM_CORES=10` of one commit from an empty build folder. The whole `signoff run signoff/spc.toml` on it passed all 29 groups, record included, and the release run, `signoff run signoff/spc.toml --release`, also ended SIGNOFF PASS with 29 groups (runs/release.rst, Release 1.7). The block is still not signed off, because three targets that the project's own checks measure are missed: the layer RC correlation (68.1% of nets within 10% against 90%), the window between the global route's estimate and sign-off (31.1 ps against 20 ps) and the FFT region's placed density (51.5% against 50%). All three stand in signoff/pending with their cause. The drift of untouched endpoints in the ECO also misses its aim (Open work below).

Release 1.7 has release 1.6's RTL and flow up to the detailed route, and every database through the routed block equals release 1.6's byte for byte. Its ECO and every later stage, run again on 8 threads from its routed block (run rel9b), gave the same databases and views and SIGNOFF PASS with the same figures (runs/repeatability.rst, ECO of release 1.7 on 8 threads). Its ECO is new (Closure after release 1.6 below). The held route, which keeps every wire that the round does not change, now closes on this block: it restarts with the failing pin's nets released when it stops on a pin without access, a repair on the extracted wires buffers the loads whose slew comes from a wire's resistance, and the router's check of the restored block runs on a fresh read of the block. Release 1.6's only round had to route every net again after its held route stopped.

Release 1.6 (tag `v1.6`, commit f203492) is the first release that a rebuild repeats: a second clean build of commit f203492, on 5 threads through the detailed route (run rel7b) and on 10 threads from there (run rel7c), wrote every database and view equal to the byte to release 1.6's, but for the dates in the SPEF and GDS headers, and its sign-off run ended SIGNOFF PASS with the same figures (runs/repeatability.rst, Instance order). Its flow added three changes to release 1.5's (Closure after release 1.5 below): the DFE stage-1 registers are SDFHx3, the scan swap removes its tie cells in a fixed order, and the tree stage no longer flips cells with optimize_mirroring.

Release 1.5 (tag `v1.5`, commit ca654f3) was the first release built by one `make signoff` of one commit, with release 1.4's flow, and passed the whole sign-off run and the release run.

Release 1.4 (tag `v1.4`, flow of commit 9574b2c) was built in two steps in one build folder and passed the whole sign-off run and the release run. Release 1.4's ECO routes only the nets that a round changed and holds every other wire, then has the router's own checker read the restored block for markers against the held wires, which the router does not judge while they are held. Release 1.3's ECO routed every signal net again. The change took the ECO's hold buffers from 1,996 to 411 and the untouched endpoints that move by more than 3 ps in a round from 808 to 178, and the threshold swaps now hold the routed register skew to 57.6 ps (Closure after release 1.3 below). Release 1.3 (tag `v1.3`, commit fd450de) was a clean build in one step, and it too passed the whole sign-off run and the release run.

Release 1.2 (commit e9dc2a7) introduced the leaf clock tree. Its whole sign-off run failed only its record check, on figures that the new tree had moved, and passed once the record was renewed. Release 1.3 keeps its RTL, placement and tree and changes only the global route's capacity on M6 and M7, which took port-register skew from 43.9 ps to 16.5 ps (Closure after release 1.2 below).

Release 1.1 (tag `v1.1`, commit a62fa36) passed the sign-off command on one build, and that pass did not repeat: a second clean build of the same flow (commit 09921de) ended SIGNOFF FAIL on four signal slew pins at 0.327 ns against 0.32 ns, because its detailed route differed and the ECO could not close what the new route left (runs/release.rst, Rebuild of release 1.1). Release 1.2 replaces its clock tree and sets its margins from that spread (Closure after release 1.1 below).

Release 1.0 (tag `v1.0`, flow of commit c4bab53) ended its whole sign-off run with SIGNOFF FAIL, with setup 8.0 ps short and hold at FF 17.2 ps short. Release 1.1 closes those misses with the flow changes listed under Closure after release 1.0.

![Routed block](runs/routed.png)

Routed block of release 1.7 (die 242.595 x 161.73 um, commit 9d18f81), from `make picture-routed`: input rings at the west edge, the FFT engine in the west centre with its delay-line memories along the north edge, the DFE channel east of the middle, the canceller's memories beside it, and the output rings at the east edge. Signals use M2 to M7, and M8 and M9 carry power only.

## Targets and results

Figures are from the release 1.7 build and its sign-off run (commit 9d18f81) unless the run column names another.

| Target | Specification | Result | Run |
|---|---|---|---|
| Latency, input word to output word | at most 8,192 cycles, constant | 6,720, constant | bench `test=workload` |
| Cycles per frame | 3,456 | 3,456 | same run |
| Engine cycles per frame | at most 2,048 | 2,048, read from ENGINE at the ports | same run |
| Bench runs against the model | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level items | bench, gatesim |
| Line and branch coverage | 90% | 99.5% of lines, 99.5% of branches | coverage |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught | mutants, runs/mutants.rst |
| Cells at synthesis | about 50,000 (limit 100,000) | 72,396 at FFT_WIDTH 14 | size |
| Outline | 3:2, wider east-west; die area at most 39,300 um2 | die 242.595 x 161.73 um, exactly 3:2, 39,235 um2 | floorplan check, goals |
| Utilization at the start of placement | 52% (51 to 53) | 52.69% of a 238.28 x 157.41 um core, clock leaf drivers aside | floorplan check |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 0.904 ns, setup uncertainty 27 ps | +17.9 ps (func); shift +353.4 ps | slack |
| Hold at SS and FF, both modes | 0, uncertainty 8 ps | func +26.5 ps SS, +17.8 ps TT, +11.0 ps FF; shift +27.0 ps SS, +19.4 ps TT, +11.0 ps FF | slack |
| Port-register skew | 5% of the period (45.2 ps) | 18.5 ps at SS, 18.6 ps TT, 19.3 ps FF | clocks |
| Clock slew | 60 ps | 49.9 ps at TT, no pin over | clocks |
| Signal slew | 0.32 ns | no pin over, worst 0.2945 ns at SS | electrical |
| Routing, DRC and LVS | clean | no router marker, DRC and LVS pass | routing, drc, lvs |
| Equivalence | every register proved | passes against the RTL and the synthesized netlist | rtl, equiv |
| Clock-domain crossings | listed with their scheme | passes | crossings |
| Static IR drop | 1.25% per rail for the block | VDD 0.50%, VSS 0.93% at 69.7 mW | ir, power |
| SLVT share of instances | at most 28% | 11.6% | own check slvt-share |
| Scan chains | eight, flushed | 8 chains of 1,617 and 1,618 flops pass the flush | own check scan-flush |
| Layer RC correlation | 90% of nets over 20 um within 10% | 68.1% of 8,052 nets | own check rc-correlation, runs/rc_correlation.rst; pending |
| Stage margins | margins cover the loss, sign-off within 20 ps of the routed estimate | placement lost 35.6 ps against 55 ps; sign-off 31.1 ps below the global route's estimate | own check stage-margins, runs/stage_margins.rst; pending |
| Region density (floorplan plan) | at most 50% placed in each region | FFT region 51.5%, others at most 49.2% | own check region-density; pending |


## Closure after release 1.6

Release 1.7 changes the ECO alone (runs/eco.rst, Wire slew and a fresh router for the check; runs/release.rst, Release 1.7).

- Every route of a round starts from pin_access, which reads the whole block into the router again, and a held route that stops on a pin without access (DRT-1231) starts over with the nets of every instance on that pin's net released (commit 7568360, restored by commit 1c9e189). Release 1.7's held route stopped on the same pin as release 1.6's, restarted with 91 nets released and ended clean.
- Loads over the slew target on the extracted wires get a buffer at their centroid ahead of repair_design, which times nets by wire load and so misses slew that a routed wire's resistance makes (commit 9d18f81). Release 1.7's routed block had 84 slew misses, net3887's far scan enable pins at 325.7 ps among them, and the ECO added 32 such buffers.
- The router's check of the restored block runs after pin_access (commit 9d18f81). Run in the ECO session on the router's own copy, it judged the held nets as special wiring, which has no corner spacing rule against signal wires, and passed the 3 corner spacing markers on M4 that failed run rel8. A check of run rel8's ECO database in a session of its own (probe p2) reports exactly those three markers beside the 329 that both report.

| Figure | Aim | Release 1.6 | Run rel8 | Release 1.7 |
|---|---|---|---|---|
| First-round route | held | full, after DRT-1231 | held, one restart | held, one restart |
| Nets routed again, first round | | 71,377 | 2,961 | 3,149 |
| Untouched endpoints moved over 3 ps in setup, first round | 3 ps on every one | 1,642 of 18,517 | 266 of 18,517 | 262 of 18,240 |
| Largest setup move of an untouched endpoint, first round | 3 ps | +35.9 ps | +11.3 ps | -13.9 ps |
| ECO hold buffers | 500 | 372 | 372 | 372 |
| Register skew on the routed block, SS | 60 ps | 56.0 ps | 56.2 ps | 56.1 ps |
| Setup, func, SS | +10 ps | +18.2 ps | +17.2 ps | +17.9 ps |
| Hold at FF, func / shift | +10 ps | +10.5 / +10.7 ps | +10.5 / +10.5 ps | +11.0 / +11.0 ps |
| Port-register skew, SS | 40 ps | 18.9 ps | 18.6 ps | 18.5 ps |
| Signal slew, worst | 0.30 ns | 0.288 ns | 0.326 ns at FF, 14 pins over | 0.2945 ns |
| Drop, VDD / VSS | 1.15% | 0.50% / 0.93% | 0.50% / 0.93% | 0.50% / 0.93% |
| Sign-off window to the global route's estimate | 20 ps | 30.8 ps | 31.8 ps | 31.1 ps |
| Whole sign-off run, release run | | SIGNOFF PASS, 29; PASS, 29 | SIGNOFF FAIL, 27 (electrical, routing); not run | SIGNOFF PASS, 29; PASS, 29 |

Register skew is the threshold-swap stage's figure at SS, memories aside. The drift that the held route leaves comes from coupling. Probe p4 compared run rel8's ECO database with release 1.6's routed block: an endpoint outside the fan-out of every net with a new wire still moved by up to +12.5 ps, and the one that moved most in rel8's report (+11.3 ps) lost 1.85 fF of coupling on a net that kept its wire, because a neighbour that the round routed again moved away. The same comparison on release 1.7 gives 119 such endpoints over 3 ps in setup and 2 in hold.

## Closure after release 1.5

Release 1.6 is the first whole build of the flow changes found after release 1.5 (runs/release.rst, Release 1.6; runs/repeatability.rst, Instance order; runs/eco.rst, Fresh router and restarts on pin access).

- The DFE stage-1 registers are SDFHx3 (commit e688a80). Placement's slack rose from +34.4 to +51.7 ps, the routed block extracted at +4.9 ps setup with 84 slew misses against -11.5 ps and 105, and the first extraction lay 44.1 ps below the global route's estimate against 61.6 ps.
- The scan swap removes its tie cells in name order (commit f31d7cb) and the tree stage no longer runs optimize_mirroring (commit f203492). A second clean build of commit f203492 on 5 threads (run rel7b) wrote every database through the detailed route equal to release 1.6's, and its ECO and later stages on 10 threads (run rel7c) gave release 1.6's databases, views and sign-off figures again.
- Release 1.6's held route stopped on a pin without access (DRT-1231) at ``u_lms.spec_we[0]_reg/SE``, as run rel6a had on the same placement, and its full route then stalled at the 3,247 markers that the stopped route had left in the router, which sign-off did not find. Commit 7568360 started every ECO route from a fresh read of the block into the router, and restarted a stopped held route with the nets of the instances on the failing pin's net routed again as well. Run rel8 ran that ECO on release 1.6's routed block. The held route restarted once and ended clean, and the largest move of an untouched endpoint fell to +11.3 ps. But the held route left one scan enable net (net3887, 81 pins) at 0.326 ns of slew at FF, which the ECO's repair did not take up, and sign-off also found 3 corner spacing markers on M4 that the router's check of the restored block had not reported. A clean build of that commit would repeat run rel8, so commit f3764f2 reverts it.

| Figure | Aim | Release 1.5 | Release 1.6 | Run rel8 |
|---|---|---|---|---|
| First-round route | held | held | full, after DRT-1231 | held, one restart |
| Untouched endpoints moved over 3 ps in setup, first round | 3 ps on every one | 186 of 18,406 | 1,642 of 18,517 | 266 of 18,517 |
| Largest setup move of an untouched endpoint, first round | 3 ps | +39.8 ps | +35.9 ps | +11.3 ps |
| ECO hold buffers | 500 | 408 | 372 | 372 |
| Register skew on the routed block, SS | 60 ps | 56.4 ps | 56.0 ps | 56.2 ps |
| Setup, func, SS | +10 ps | +14.8 ps | +18.2 ps | +17.2 ps |
| Hold at FF, func / shift | +10 ps | +10.6 / +10.6 ps | +10.5 / +10.7 ps | +10.5 / +10.5 ps |
| Port-register skew, SS | 40 ps | 16.7 ps | 18.9 ps | 18.6 ps |
| Signal slew, worst | 0.30 ns | 0.293 ns | 0.288 ns | 0.326 ns at FF, 14 pins over |
| Drop, VDD / VSS | 1.15% | 0.59% / 0.93% | 0.50% / 0.93% | 0.50% / 0.93% |
| Sign-off window to the global route's estimate | 20 ps | 35.3 ps | 30.8 ps | 31.8 ps |
| Whole sign-off run, release run | | SIGNOFF PASS, 29; PASS, 29 | SIGNOFF PASS, 29; PASS, 29 | SIGNOFF FAIL, 27 (electrical, routing); not run |

Register skew is the threshold-swap stage's figure at SS, memories aside.

## Closure after release 1.4

Release 1.5 rebuilt release 1.4's flow in one step. Its placement, tree and global route repeated release 1.4's reports, its detailed route differed again, and the ECO and swaps closed it to the same aims. The runs that followed found three causes and changed the flow at each (runs/eco.rst, Repeaters on the DFE hops and Fall-back route of release 1.5; runs/repeatability.rst, Instance order).

- The drift on the DFE stage-2 inputs comes from the ECO's slew repair. The stage-1 registers were SDFHx1 and left their 80 um hops at up to 0.30 ns of slew at SS, inside the ECO's target of 0.288 ns, so the ECO put repeaters on some hops, and each new hop wire moved the coupling of the hops beside it (8.3 fF, 37 ps on u_dfe.stage2_data[23]). Commit e688a80 makes the stage-1 registers SDFHx3. On its detailed route (run h7) no hop load exceeds 0.164 ns.
- The detailed route differed between clean builds of one commit because the scan swap removed its tie cells in the order of their handles, which hold memory addresses, and the decap cells made next took the freed slots in that order. Commit f31d7cb removes them in name order, and three builds then gave equal databases through placement. The tree stage still differs in the orientation of two to five cells between builds, which optimize_mirroring sets. Without it, three tree stages on 10 and 5 threads gave equal databases.
- When the held route stops on a pin without access (DRT-1231, three times so far, each on a scan enable pin), the router keeps that route's markers and pass limit in every later route of the session. Release 1.5's fall-back full route stopped after 11 passes and reported 1,521 markers that sign-off did not find in the block. Commit f78caed names the pass limit on every route, and commit 4e5ab4d reports carried-over markers apart. Commit f78caed also ranked rounds by router markers first, and with it two builds (rel6a, on 3,175 carried markers, and rel6c, on five markers that neither its held nor its full route could clear) kept their routed blocks with 64 and 86 slew misses. Commit 925d75c ranks rounds by violations again, as release 1.5 did.

| Figure | Aim | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Untouched endpoints moved over 3 ps in setup, first round | 3 ps on every one | 178 of 18,491 | 186 of 18,406 |
| Largest setup move of an untouched endpoint, first round | 3 ps | +37.2 ps | +39.8 ps |
| ECO hold buffers | 500 | 411 | 408 |
| Register skew on the routed block, SS | 60 ps | 57.6 ps | 56.4 ps |
| Setup, func, SS | +10 ps | +11.5 ps | +14.8 ps |
| Hold at FF, func and shift | +10 ps | +10.3 ps | +10.6 ps |
| Port-register skew, SS | 40 ps | 15.3 ps | 16.7 ps |
| Signal slew, worst | 0.30 ns | 0.287 ns | 0.293 ns |
| Drop, VDD / VSS | 1.15% | 0.59% / 0.93% | 0.59% / 0.93% |
| Sign-off window to the global route's estimate | 20 ps | 38.6 ps | 35.3 ps |
| Whole sign-off run, release run | | SIGNOFF PASS, 29; PASS, 29 | SIGNOFF PASS, 29; PASS, 29 |

Release 1.5's second ECO round fell back to the full route, which moved 3,855 untouched endpoints by more than 3 ps. Register skew is the threshold-swap stage's figure at SS, memories aside.

## Closure after release 1.3

Release 1.3's ECO routed every signal net again in each round, which moved the slack of endpoints that the round had not touched by up to 64.5 ps and needed a hold margin of 15 ps and 1,996 hold buffers. Since commit f56bcdb a round routes only the nets whose pins changed, and every other wire is held as special wiring while the router runs. Run h4 tried it on release 1.3's routed block and failed sign-off on two corner spacing markers between held and new wires, which the router does not judge against special wiring. Since commit 3f37350 the router's own checker reads the whole die once every wire is a signal wire again, and each marker between a routed and a held net sends both back to the router. The threshold-swap stage holds the register clock arrivals within 58 ps (commit 05979a7). A narrower choice of nets to route (only those of a cell's reconnected pins) stopped on a pin without access in run h5 and was withdrawn (runs/eco.rst, Check of the restored block).

| Figure | Aim | Release 1.3 | Run h4 | Release 1.4 |
|---|---|---|---|---|
| Untouched endpoints moved over 3 ps in setup, first round | 3 ps on every one | 808 of 8,537 (two rounds) | 243 of 18,393 | 178 of 18,491 |
| 99th percentile of the move, setup / hold | | 11.5 / 4.0 ps | 3.7 / 1.4 ps | 2.9 / 1.6 ps |
| Largest setup move of an untouched endpoint | 3 ps | +64.5 ps | +37.7 ps | +37.2 ps |
| ECO hold buffers | 500 | 1,996 | 416 | 411 |
| Register skew on the routed block, SS | 60 ps | 62.1 ps | 57.6 ps | 57.6 ps |
| Setup, func, SS | +10 ps | +10.4 ps | +16.5 ps | +11.5 ps |
| Hold at FF, func and shift | +10 ps | +12.7 ps | +11.1 ps | +10.3 ps |
| Port-register skew, SS | 40 ps | 16.5 ps | 16.3 ps | 15.3 ps |
| Signal slew, worst | 0.30 ns | 0.290 ns | 0.288 ns | 0.287 ns |
| Drop, VDD / VSS | 1.15% | 0.59% / 0.93% | 0.59% / 0.93% | 0.59% / 0.93% |
| Cell area, power | | 12,076 um2, 69.9 mW | 11,960 um2, 69.8 mW | 11,960 um2, 69.8 mW |
| Sign-off | | SIGNOFF PASS, 29 groups | SIGNOFF FAIL on routing | SIGNOFF PASS, 29 groups |

Run h4 started from release 1.3's routed block, and release 1.4 from its own detailed route, which differs from release 1.3's. In release 1.4 the checker sent 8 nets back to the router in the first round and 2 in the second, and both rounds ended clean. The largest drift is still on the DFE channel's stage-2 inputs, whose neighbouring hops get a repeater in the ECO and a new wire (Closure after release 1.4). Register skew is from the views' clock report at SS, memories aside; sign-off's own clock skew figure is 51.3 ps.

## Closure after release 1.2

On release 1.2 the east edge's port registers were clocked 42.7 ps after the mean of all port registers, against 5.7 ps at the tree stage. The level-4 clock net east of the output ring u_reasm.u_ring_b was driven from the memory's west side, and the global route took it round the memory's north end instead of across it on M6, some 70 um longer, because the common layer adjustment left the M6 rows over the memory full of the output bus. Commit c909e37 gives M6 and M7 their full capacity less the straps in the global route (runs/clock_tree.rst, East edge of the routed tree). Release 1.3 is the first clean build of that flow.

| Figure | Aim | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Port-register skew, SS / TT / FF | 40 ps | 43.9 / 44.2 / 44.7 ps | 16.5 / 15.9 / 15.5 ps |
| Register skew on the routed block, SS | 60 ps | 121.7 ps | 62.1 ps |
| East edge from the port-register mean | | 42.7 ps | 12.3 ps |
| Hold buffers, tree / global route / ECO | 2,000 / none / 500 | 1,706 / 365 / 2,466 | 1,706 / 19 / 1,996 |
| Setup, func, SS | +10 ps | +13.3 ps | +10.4 ps |
| Hold at FF, func / shift | +10 ps | +12.7 / +14.2 ps | +12.7 / +12.7 ps |
| Signal slew, worst | 0.30 ns | 0.288 ns | 0.290 ns |
| Static drop, VDD / VSS | 1.15% | 0.58% / 0.93% | 0.59% / 0.93% |
| Sign-off window to the global route's estimate | 20 ps | 36.7 ps | 39.7 ps |
| Layer RC correlation | 90% | 71.4% | 69.0% |
| Whole sign-off run | | SIGNOFF FAIL on record, then PASS with --release | SIGNOFF PASS, 29 groups; with --release 29 |

The register skew row is the spread of the registers' arrivals in the views' final clock report at SS, the memories' gates aside. The sign-off run's own clock skew figure is 54.8 ps on release 1.3, against 111.9 ps on release 1.2. The build of commit c909e37 from release 1.2's tree database, run before release 1.3, gave the same global route and a different detailed route, and reached +15.2 ps setup, 61.4 ps register skew and 1,949 ECO hold buffers (runs/clock_tree.rst).

## Open work

- Drift of untouched endpoints: a round should move the slack of every endpoint that it did not touch by 3 ps at most. Release 1.7's held route moved 262 of 18,240 by more than 3 ps and the largest by -13.9 ps, against 1,642 and +35.9 ps in release 1.6's full route. The drift report of scripts/eco_drift.py (`make eco-drift`) splits this: on release 1.7, none of the 13,458 endpoints whose nets kept both their wires and their capacitance moved by 3 ps or more (at most -2.8 ps), and every larger move passes through one of the 3,054 nets with a new wire or one of the 1,530 held nets whose capacitance their new neighbours moved by over 0.1 fF (runs/eco.rst, Drift report). Nine approaches have been tried (runs/eco.rst).
- Pin access in the held route: six held routes stopped on DRT-1231, each at the scan enable pin of a flop, and runs rel6a, rel7, rel8 and rel9, which share one placement, stopped on the same pin (u_lms.spec_we[0]_reg/SE). A probe (run p1) showed that the pin's net was one of the held nets, which the route should have left fixed. The restart routes clean, but why the router took that net up was not found.
- Run time and memory of the ECO: every router pass and each pin_access covers the whole die, so release 1.7's single round took 38 minutes and the stage peaked at 24.9 GB.
- The three own checks of signoff/pending.

## Closure after release 1.1

The clock tree was built anew (doc/plan.rst, Clock tree; runs/clock_tree.rst, Leaf tree). Every register is clocked through one leaf driver, a copy of its clock gate or a buffer with the same output stage, made at global placement, and the builder balances one tree over the leaf drivers. The ECO and swap margins were set from the spread of the two clean builds of release 1.1 (doc/plan.rst, Margins for a rebuild), and repair leaves no wire over 85 um.

| Figure | Release 1.1 | Rebuild of 1.1 | Release 1.2 |
|---|---|---|---|
| Register skew at the tree stage | 82.8 ps | same | 47.8 ps |
| Hold buffers at the tree | 6,509 | same | 1,706 |
| Extraction before the ECO, setup SS / hold FF | -27.8 / -50.8 ps | -15.5 / -33.1 ps | -2.2 / -8.4 ps |
| Setup, func, SS | +10.3 ps | +3.0 ps | +13.3 ps |
| Hold, func, FF | +3.1 ps | +3.4 ps | +12.7 ps |
| Signal slew, worst | 0.309 ns | 0.327 ns, 4 pins over | 0.288 ns |
| Port-register skew, SS | 39.4 ps | 42.1 ps | 43.9 ps |
| Static drop, VDD / VSS | 1.15% / 1.24% | 1.15% / 1.23% | 0.58% / 0.93% |
| Power | 81.0 mW | | 70.1 mW |
| Design checks of the sign-off command | all pass | electrical fails | all pass |

On this machine the later stages repeat to the byte at any thread count: the detailed route and every later stage of release 1.2, run again on 8 threads from its global route, gave the same databases and SIGNOFF PASS with the same figures (runs/repeatability.rst).

## Closure after release 1.0

Three changes to the end of the flow closed the timing misses of release 1.0 (runs/eco.rst). The ECO's clock-slew session judges registers' clock pins only, as sign-off does, and buffers the registers of a wire-limited net. The ECO keeps the round with the fewest violations, because each round routes the whole block again and a second round can leave more than it found. A new stage after the ECO (flow/eco_vt.tcl) swaps cells between the kit's R, L and SL flavours, which share footprint and pins, so it closes the last picoseconds without a route. It also moves clock leaves that clock registers alone by a few picoseconds.

| Figure | Release 1.0 | Closure build, flow of commit 89a04da | Release 1.1 |
|---|---|---|---|
| Setup, func, SS | -8.0 ps, 16 endpoints | +4.7 ps | +10.3 ps |
| Hold, func, FF | -17.2 ps, 79 endpoints | +3.0 ps | +3.1 ps |
| Hold, shift, FF | -9.4 ps, 3 endpoints | +3.0 ps | +4.4 ps |
| Signal slew | 19 to 20 pins over 0.32 ns | none over | none over |
| Clock slew at TT | 62.4 ps on 8 pins | 54.4 ps | 53.4 ps |
| Port-register skew at SS | 43.1 ps | 37.9 ps | 39.4 ps |
| Static IR drop, VDD and VSS | 1.15%, 1.17% | 1.15%, 1.18% | 1.15%, 1.24% |
| Power | 80.9 mW | 81.0 mW | 81.0 mW |
| Verdict of the whole sign-off run | SIGNOFF FAIL, 24 groups pass | SIGNOFF PASS, 28 groups pass; with --release 29 | SIGNOFF PASS, 29 groups pass; with --release 29 |

The closure build ran the ECO and the later stages of commit 89a04da on the routed database of an earlier clean build. Release 1.1 is the first clean build of that flow from an empty build folder. Its placement, tree and global route repeat the earlier builds line for line in their reports, but its detailed route differs from track assignment on, so the ECO started from -27.8 ps rather than -20.0 ps and kept its second round. Builds therefore repeat exactly at a fixed thread count up to the global route only. A rebuild can therefore end with other figures than release 1.1's, and its verdict is not known before it has run. The present ECO and swap stages passed sign-off on both routed databases that they have run on (the closure build's and release 1.1's), but the margins are small: hold at FF is 3.1 ps and the drop on VSS 0.01 points under its limit.

## Changes after the RTL freeze

| Change | Reason | Commit |
|---|---|---|
| The candidates unit holds the antenna select in eight kept copies, one for each group of four slots | the worst path of the whole sign-off run (-73.3 ps at SS) started at the one select flop, which loaded 320 zone registers | 694c657 |
| Read-only status register ENGINE (0x18), the engine cycles of the last complete frame, counted in u_sched and answered by u_cfg; the ring node sends 0x18 to the core | the engine figure of the specification could not be measured at the ports | 694c657 |

Specification, model and bench follow both changes, and coverage and mutants were run again (commit 890cde6, and in both release builds).

## Status

Passing on release 1.7: the whole `signoff run signoff/spc.toml`, all 29 groups, which cover function (bench, coverage, mutants, gate-level runs), equivalence against the RTL and the synthesized netlist, crossings, constraints and exceptions, setup and hold in both modes at every corner, slew, capacitance and fanout, the clock tree and port-register skew, routing, DRC, LVS, the power grid and static drop on both rails, the block's size and outline, and the record of release 1.2's figures. The release run (`--release`) on the same build passes every group too. The project's own checks for scan flush, four-state reset, SLVT share and shift exceptions pass. The proof against the RTL leaves 138 of its registers (those of u_lms.u_update.step_product) to random runs, which sign-off accepts with a note.

Not signed off: three own checks fail. Each stands in signoff/pending:

| Item | Figure on release 1.7 | Cause |
|---|---|---|
| Layer RC correlation | 68.1% of 8,052 nets against 90% | capacitance per um follows each net's neighbours, which one value per layer cannot follow; five attempts reached at most 72.3% |
| Stage margins | sign-off 31.1 ps below the global route's estimate, against 20 ps | the first extraction lies 44.1 ps below the estimate, and the figure compares the estimate with a block that the ECO repairs to 15 ps (runs/stage_margins.rst) |
| Region density | FFT region 51.5% placed, against 50% | the leaf drivers and the buffers of the split gate enables are placed there; the region routed clean |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

    make ci

This runs the model tests, `signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with the floorplan and scan target check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and views (`make views`), runs the whole `signoff run signoff/spc.toml`, then the project's own checks (scan flush, four-state reset simulation, SLVT share, region density, layer RC correlation, stage margins, shift exceptions; scripts/checks.mk) and the ECO's drift report (`make eco-drift`). The stages of release 1.7 took 1 h 49 min on 10 threads to the end of the own checks, release 1.5 2 h 12 min, release 1.4 2 h 23 min, release 1.3 2 h 31 min, release 1.2 2 h 55 min on 14 threads, and release 1.0 3 h 41 min on 10 threads (runs/release.rst). It runs outside CI. `make handoff` builds the hand-off views listed in Integration of the spur canceller block.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the macros' simulation models in rtl/models |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, vector generator and study |
| tests/ | model tests, the generated vectors and bad inputs of the own checks (tests/cases) |
| constraints/ | one SDC per mode |
| flow/ | the flow library: kit set-up, synthesis, floorplan, scan, placement, clock tree, routing, ECO, threshold swaps, finishing and views |
| scripts/ | the project's own checks, the split of the timing gap between two views (timing_gap) and the ECO's drift report (eco_drift) |
| signoff/ | sign-off configuration, locked limits, drop feed points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run records |
