# Libourne-SPC spur canceller block

`spc` is the frequency-domain receive spur canceller of a cellular modem, for ASAP7 at 1.106 GHz. It cuts two antenna streams of 16-bit I/Q at 122.88 Msps into 512-sample overlap-save blocks, transforms them with one shared 512-point FFT, follows up to 32 spurs per antenna and removes them bin by bin with a leaky LMS canceller, then transforms back and returns the cleaned stream at a constant latency of 6,720 cycles. A 257-bit transmit DFE bus crosses the block from north to south through two register stages, and settings arrive on a byte-wide register ring. The block is implemented flat, with 13 SRAM macros.

The block is not signed off. The RTL is frozen at commit ca95cbe, and the flow takes it to a routed GDS and hand-off views. The whole sign-off run and its misses are given below and in signoff/pending. Figures come from the runs named in each row, on the netlist of commit ca95cbe with the flow of commit 0ccf25f and the fill setting of the commit after it, as stated.

![Routed block](runs/routed.png)

Routed block from `make picture-routed` on the database of the whole sign-off run: input rings at the west edge, the FFT engine in the west centre, the DFE channel with its two register bands east of the middle, the canceller's memories beside it, and the output rings at the east edge. Signals use M2 to M7, and M8 and M9 carry power only.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Latency, input word to output word | at most 8,192 cycles, constant | 6,720, constant | bench `test=workload`, commit b4456bf |
| Cycles per frame | 3,456 | 3,456 | bench `test=workload` |
| Engine cycles per frame | at most 2,048 | not measurable at the ports; 2,048 by the schedule | pending |
| Bench runs against the model | every run passes | 12 of 12 pass on the RTL | `signoff run --only lock,design,bench,mutants,coverage`, commit b4456bf |
| Line and branch coverage | 90% | 99.5% and 99.5% | same run |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | same run, runs/mutants.rst |
| Cells at synthesis | about 50,000 (limit 100,000) | 70,887 at FFT_WIDTH 14 | commit ca95cbe, runs/clock_tree.rst |
| Utilization at the start of placement | 52% (51 to 53) | 52.07%, core 237.33 x 158.22 um | commit ca95cbe |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV | 0.904 ns, setup uncertainty 27 ps | WNS -73.3 ps, 104 endpoints (routed, extracted) | whole sign-off, flow of 0ccf25f, runs/routing.rst; pending |
| Hold at SS and FF, both modes | 0, uncertainty 8 ps | func -8.8 ps; shift -174.8 ps on the clock crossings and -52.6 ps removal on the reset ports | same run; pending |
| Port-register skew | 5% of the period (45.2 ps) | 47.5 ps | same run; pending |
| Routing, DRC and LVS | clean | no overflow, one router marker at a memory pin; DRC and LVS pass | same run; pending |
| Hold buffers after the tree | counted | 13,041 | runs/clock_tree.rst |
| Instances, placed and routed | about 50,000 planned | 76,013 at placement, 90,842 before fill | runs/index.rst |
| SLVT share of instances | at most 28% | 10.3% of instances with signal pins | own check slvt-share on the routed block |
| Static IR drop | 1.25% per rail for the block | 1.58% on VDD and 1.91% on VSS, at u_fft.u_delay64 (70.4 mW, typical memory views) | whole sign-off run; pending |
| Layer RC correlation | 90% of nets over 20 um within 10% | 22.7% (fitted layer RC) | own check rc-correlation on the routed block; pending |
| Stage margins | margins cover the loss, sign-off WNS within 20 ps of the routed estimate | placement lost 53 ps against a 30 ps margin; sign-off 47.3 ps below the routed estimate | own check stage-margins; pending |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) with the design review and its second round (doc/design_review.rst), the reference model and its vectors, the full RTL with all 13 memories, frozen at commit ca95cbe, and the self-checking bench with coverage and mutants in CI. The outline of the freeze netlist is a die of 241.65 x 162.54 um (39,278 um2) around a core of 237.33 x 158.22 um.

The layout is routed to GDS with hand-off views, and one whole sign-off run has been made on it (runs/routing.rst). It ended SIGNOFF FAIL: 21 groups pass, among them bench, coverage, mutants, gate-level runs, crossings, equivalence of the two netlists, placement, grid, power, DRC and LVS. Every miss stands in signoff/pending with its figure and cause:

- Setup misses by 73 ps at SS in the candidates unit, where the antenna select loads 320 zone registers. The routed estimate was -26 ps, so the flow's stage margins do not yet cover its losses.
- Hold misses by up to 9 ps in func on scan inputs. In shift, the constraints time the crossings between the clocks and the reset ports as synchronous, which the functional constraints except. Those shift exceptions are missing, not the design.
- Port-register skew is 47.5 ps against 45.2. The DFE stage registers sit behind their clock gates, and the gates must be moved to taps as the memories' are.
- Static drop reaches 1.58% and 1.91% against 1.25% at one delay-line memory, whose supply pins join the grid only through the M5 straps above it.
- One router marker is left at a weight memory's pin, and 41 pins exceed the slew limit.
- 1,137 registers are not proved against the RTL, because synthesis merged them or their proofs did not finish. Equivalence of the synthesized and final netlists and every gate-level run pass.
- Layer RC correlation reaches 22.7% of nets against 90%. The global route's lengths are within 10% of the routed ones for only about 60% of nets.
- The engine's input is not visible at the ports, so the bench can't print `FIGURE engine_cycles`. The schedule gives 2,048.
- Two mutant survivors need better tests (runs/mutants.rst).

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

    make ci

This runs the model tests, `signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with the floorplan and scan target check and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and views (`make views`), runs the whole `signoff run signoff/spc.toml` and then the project's own checks (scan flush, four-state reset simulation, SLVT share, region density, layer RC correlation, stage margins; scripts/checks.mk). It took about three hours on 8 to 12 threads and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with the macros' simulation models in rtl/models |
| tb/ | the self-checking top-level bench |
| model/ | bit-exact reference model, vector generator and study |
| tests/ | model tests, the generated vectors and bad inputs of the own checks (tests/cases) |
| constraints/ | one SDC per mode |
| flow/ | the flow library: kit set-up, synthesis, floorplan, scan, placement, clock tree, routing, finishing and views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, drop feed points and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run records |
