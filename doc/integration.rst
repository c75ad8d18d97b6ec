Integration of the spur canceller block
=======================================

The block ``spc`` is a hard macro of the modem, placed four times, once for each pair of receive antennas. It takes a sample stream at its west edge and returns the cleaned stream at its east edge, carries the transmit DFE bus from its north edge to its south edge through two register stages, and joins the register ring at its south-west corner. What is seen at the ports cycle by cycle is specified in Interface of the spur canceller block.

The release build passes 28 groups of the sign-off command, and its sign-off run wrote the record, but the block is not signed off, because three targets of the specification that the project's own checks measure are missed. They are listed at the end with their figures. The figures of this document are from the release build unless they name another.

Views
-----

``make handoff`` builds the GDS and every view from the final database of the build folder and lists them with the scan chain file. Nothing generated is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File (build/spc/)
     - Content
   * - 6_final.gds
     - layout with fill. The six memory masters are empty cells, because the kit has no layout for them.
   * - views/spc.lef
     - abstract: the die, every signal pin, the VDD and VSS straps on M8 and M9 as pins, and obstructions over the whole die on M1 to M7
   * - views/spc_ss.lib, spc_tt.lib, spc_ff.lib
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session with that corner alone, from the extracted parasitics and the functional constraints without their driving cells. VDD and VSS are pg pins, and the area is the die.
   * - views/spc.v
     - final netlist without supply pins, less the filler, decap and tap cells
   * - views/spc_pg.v
     - final netlist with VDD and VSS and every cell, for LVS
   * - views/spc.spef
     - parasitics of the final database. The kit has one set of extraction rules, so this file serves SS, TT and FF alike.
   * - views/spc_func.sdc, spc_shift.sdc
     - the committed constraints of each mode as read on the final database, with the port budgets written against a register near the mean clock arrival at every corner
   * - scan_chains.txt
     - order and clock of every scan cell from scan_in to scan_out, one line a cell

The Liberty files describe the functional mode only. Shift mode is timed on the netlist with the SPEF and the shift constraints. Note that OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so with scan_en at 1 it leaves every register behind a clock gate untimed in shift mode. The sign-off command times them, and a modem that times shift in OpenSTA must allow for it.

Runs
----

Every figure below names the run it comes from.

====================================  ==================================================================================
Run                                   Content
====================================  ==================================================================================
release build (commit 2380632)        netlist of the RTL of commit 2380632 (last changed at that commit) taken to
                                      GDS by one ``make signoff`` of that commit on 10 threads, from an empty build
                                      folder
sign-off run of the release build     the whole ``signoff run --record`` on that block from commit 972c196, which
                                      differs from 2380632 in the testbench only, and the project's own checks on
                                      it. It ended ``SIGNOFF PASS`` with 28 groups passed and wrote the record.
views of the release build            ``make views`` of commit 2380632, run by that ``make signoff``
release run of the release build      ``signoff run --release`` on the same block, which ended ``SIGNOFF PASS`` with
                                      29 groups passed
====================================  ==================================================================================

The release build is release 1.8, built by one ``make signoff`` of one commit. Its RTL differs from release 1.7's (commit 9d18f81) only in rtl/spc_ring.sv and rtl/spc_cfg.sv, where the status request and its answer now pass by a handshake, and its constraints time the reset inputs as ports. The flow is that of release 1.7. The outline, pins, power grid and memory placement are those of release 1.0 (commit c4bab53). Every register is clocked through one leaf driver, a copy of its clock gate or a clock buffer, made at global placement, and one balanced tree is built over the leaf drivers (Spur canceller block, section Clock tree). Synthesis gave 71,998 cells, and the block was placed, clocked and routed afresh from that netlist. In its single round the post-route ECO placed a buffer on each of 43 nets whose loads were over the slew target on their extracted wires, sized up one copy of a clock gate, added 548 hold buffers and routed again the 3,263 nets that it had touched, while 71,596 nets kept their wires. The check after that route found 11 markers between routed and held nets, so the wires of 21 nets were removed and routed again, and the second check found none. The threshold swaps then changed three cells for hold and no clock driver.

Outline and pins
----------------

The release build has a die of 242.595 by 161.730 um (39,234.9 um2) and a core of 238.248 by 157.410 um. The core is inset by 2.160 um on the west, south and north sides and by 2.187 um on the east side, so that the pins stay clear of memories placed against the core edge. Pins are shapes of 0.024 by 0.3 um against the die edge, on the tracks of their layer.

The table gives the pins of the views of the release build. Positions are pin centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 20 8 28

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Pitch
     - Order
   * - dfe_in_data[255:0], dfe_in_valid
     - north
     - M5
     - x 120.924 to 145.500
     - 0.096
     - bits 0 to 127, valid, bits 128 to 255, from west to east
   * - dfe_out_data[255:0], dfe_out_valid
     - south
     - M5
     - x 120.924 to 145.500
     - 0.096
     - the columns of dfe_in
   * - clk_core, rst_core_n
     - south
     - M5
     - x 118.908 and 117.900
     -
     -
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - x 114.924 to 98.604
     - 0.96
     - in that order from east to west, bit 0 first
   * - clk_ring, rst_ring_n, ring_in_frame, ring_in_data[7:0], ring_out_frame, ring_out_data[7:0]
     - west
     - M4
     - y 4.14 to 13.26
     - 0.48
     - in that order from south to north, bit 0 first
   * - smp_in_valid, smp_in_data[63:0]
     - west
     - M4
     - y 71.436 to 59.148
     - 0.192
     - valid at the north end, then bits 0 to 63 southward
   * - smp_out_valid, smp_out_data[63:0]
     - east
     - M4
     - y 64.956 to 52.668
     - 0.192
     - valid at the north end, then bits 0 to 63 southward

Bit i of dfe_in_data and bit i of dfe_out_data lie on one column, so that the bus runs straight through the modem's floorplan. The DFE band sits at 55% of the core width from the west edge, east of the middle, because the FFT engine west of it holds about twice the logic of the canceller east of it.

Layers
~~~~~~

The block routes its signals on M2 to M7 and uses M8 and M9 for its supply straps only. The abstract obstructs M1 to M7 over the whole die and leaves M8 and M9 open outside the supply pins. The modem must not route signals over the block on M8 or M9.

DFE channel
-----------

The transmit bus passes with exactly two register stages of clk_core and no logic. Stage 1 (``u_dfe.stage1_valid``, ``u_dfe.stage1_data``) is fenced in a band at 73.5% of the outline height and stage 2 at 25.0% in the release build, so that each hop from pin to stage, stage to stage and stage to pin is a wire of about half the outline height or less. Partial placement blockages keep other logic out of the channel, with a repeater opening every 2.7 um.

The valid flops are clocked freely. The data flops of each stage sit behind a clock gate enabled by the valid bit of the stage before (``u_dfe.u_gate_stage1`` by dfe_in_valid, ``u_dfe.u_gate_stage2`` by stage 1's valid), so the data holds while no word passes. In the release build each gate is copied once for each clock leaf, so 16 gates on the same enable clock each stage (``u_dfe.u_gate_stage1`` and ``u_dfe.u_gate_stage1_leaf1`` to ``u_dfe.u_gate_stage1_leaf15``, and likewise for stage 2). dfe_in_valid therefore drives 16 clock gate enables as well as a flop, and it has the tightest setup of all bus pins (see Timing at the edges).

The pipe has no reset and keeps passing words while the core domain is in reset. The stage registers are on the scan chains.

The views of the release build, timed at SS with their netlist, SPEF and functional constraints, give the channel these worst slacks:

=================================  ==========  ===================================================
Path                               Slack (ps)  Worst endpoint
=================================  ==========  ===================================================
dfe_in pins to stage 1             198.8       ``u_dfe.stage1_data[170]_reg``
dfe_in_valid to the stage 1 gates  131.6       ``u_dfe.u_gate_stage1`` (enable)
stage 1 to stage 2                 570.9       ``u_dfe.stage2_valid_reg``
stage 2 to dfe_out pins            159.2       dfe_out_data[231]
=================================  ==========  ===================================================

The worst hold of the stage-to-stage hop at SS is 74.9 ps.

Clocks
------

==========  =========  ========================================================  ===========================
Clock       Period     Pin                                                       Domain inside the block
==========  =========  ========================================================  ===========================
clk_core    0.904 ns   south edge                                                datapath, memories, DFE
                                                                                 stages, sample ports
clk_ring    10 ns      west edge, south end                                      ring node and settings
==========  =========  ========================================================  ===========================

The two clocks are asynchronous. In shift mode both come from the tester at 10 ns.

The clock trees are built inside the block from its clock pins. The insertion at each pin is in the Liberty files as ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest clock arrival inside the block, without derating. The port budgets count from the mean clock arrival at the block's port registers, so the modem's registers on the other side of each port must be clocked at that arrival and not at the block's pin. A modem register clocked at the pin would break the hold of the block's inputs and lose the insertion, about 310 ps at SS, from the setup of its outputs.

The figures are from the views of the release build (Liberty, rising edge) and the final timing reports of that build (build/spc/reports/final_clock_*.txt), whose register arrivals are the latest ones with the 5% late derate.

=======  =======================  =======================  ===================  ========================
Corner   clk_core at the pin,     clk_ring at the pin,     clk_core, mean over  clk_core, mean over the
         Liberty (ps)             Liberty (ps)             12,575 registers     644 port registers (ps)
                                                           (ps)
=======  =======================  =======================  ===================  ========================
SS       203.5 to 286.2           102.1 to 132.8           306.3                310.1
TT       154.6 to 231.8           81.3 to 106.1            235.9                239.2
FF       126.5 to 201.1           68.9 to 91.1             196.2                199.2
=======  =======================  =======================  ===================  ========================

Registers on the port paths must lie within 5% of the period (45.2 ps) of their mean arrival at every corner. The sign-off run of the release build measured 12.4 ps at SS, 14.0 ps at TT and 16.1 ps at FF, and none of the 668 port registers is over. The worst is ``u_dfe.stage1_data[60]_reg`` at SS and ``smp_out_data_q[23]_reg`` at TT and FF. The 178 port registers of clk_ring lie within 12.5 ps of their mean at SS, against 500 ps. The final report of the release build gives the spread of each edge at SS as the largest distance from the mean of all port registers: 14.0 ps on the west edge, 7.5 ps on the east edge, 10.6 ps on the north edge and 11.9 ps on the south edge.

The memories are clocked ahead of the flops that drive their inputs, because of their 50 ps hold time. The clock tree of the release build gives them a lead of 46.2 to 64.3 ps over the mean arrival at those flops (build/spc/reports/cts_memory_clocks.txt), listed for each memory under Memories. Two lead by less than their 50 ps hold time (u_lms.u_spec_1 by 46.2 ps and u_reasm.u_ring_b by 49.5 ps), and the hold of their inputs passes in the sign-off run.

Port budgets
------------

Timing assumes the budgets below outside the block, counted from the mean clock arrival at the block's port registers, with every minimum delay at 0. Every input is driven by a BUFx4_ASAP7_75t_L of the modem, and every output drives 5 fF, a repeater of the modem placed at the pin.

===============================================  ======  ============================================
Ports                                            Mode    Budget outside the block
===============================================  ======  ============================================
smp_in_valid, smp_in_data                        func    input 360 ps of clk_core
smp_out_valid, smp_out_data                      func    output 410 ps of clk_core
dfe_in_valid, dfe_in_data                        func    input 450 ps of clk_core
dfe_out_valid, dfe_out_data                      func    output 450 ps of clk_core
ring_in_frame, ring_in_data                      func    input 4 ns of clk_ring
ring_out_frame, ring_out_data                    func    output 4 ns of clk_ring
scan_en, test_mode, scan_in, scan_out            func    181 ps of clk_core (20% of the period)
rst_core_n                                       func    input 300 ps of clk_core, both edges
rst_ring_n                                       func    input 9 ns of clk_ring, both edges
every other port, the resets among them          shift   2 ns of the 10 ns clock
===============================================  ======  ============================================

The reset inputs are asserted asynchronously and released through synchronizers, and both of their edges are timed like those of the other inputs. A release is held to the recovery and removal checks of the registers that the reset clears, the synchronizer's stages and the core reset's distribution registers. The assertion reaches the synchronous resets through the clear-to-output arcs of those registers, which the timer follows only when told to, so scripts/reset_timing.tcl reports it (Resets below). scan_en and test_mode are held at 0 by case analysis in the functional mode.

Timing at the edges
~~~~~~~~~~~~~~~~~~~

The Liberty arcs give the block's side of each port against the edge at its clock pin, for the worst bit of each group. The figures are from the views of the release build in ps, with clock to output at the 5 fF load. A negative setup lets the data reach the pin after the clock edge there, because the port registers are clocked about 310 ps later at SS.

=============================  ============  ===========  ===========  ===================  ===================
Ports                          Setup at SS   Hold at SS   Hold at FF   Clock to output,     Clock to output,
                                                                       latest at SS         earliest at FF
=============================  ============  ===========  ===========  ===================  ===================
smp_in_valid, smp_in_data      -98.2         176.7        127.8
dfe_in_valid                   -13.6         176.1        118.8
dfe_in_data                    -83.6         179.6        130.4
ring_in_frame, ring_in_data    320.6         53.3         42.8
scan_in                        -64.8         179.3        127.2
smp_out_valid, smp_out_data                                            441.2                256.8
dfe_out_valid, dfe_out_data                                            534.3                263.9
ring_out_frame, ring_out_data                                          349.1                137.5
scan_out                                                               583.8                255.4
=============================  ============  ===========  ===========  ===================  ===================

Timed at SS in OpenSTA, the netlist, SPEF and functional constraints of the views of the release build give the same worst setup (+23.7 ps) as its sign-off run and the flow's final report. Their worst hold at SS is +26.1 ps at ``u_lms.u_update.weight_im[12]_reg/D``, the same path and figure as in the sign-off run. At FF the worst hold is +11.1 ps in both, on the path from ``u_tracker.u_interp.step_tag[64]_reg`` to the scan input of ``u_tracker.tag_pipe[5][11]_reg``. The constraints name one reference register for every corner, where sign-off picks one for each, so the worst setup at FF (at the enable of ``u_dfe.u_gate_stage1``) reads 263.6 ps in the views against 262.5 ps in the sign-off run.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer of its clock. The minimum lengths and the behaviour of each reset are specified in the interface document (Interface of the spur canceller block, section Resets). For the modem they come to this:

============  ====================  ==========================  ====================================================
Reset         Minimum length        Domain leaves reset at      A reset of this domain alone
============  ====================  ==========================  ====================================================
rst_core_n    16 clk_core cycles    the third rising edge of    Samples are dropped and smp_out_valid is low, frames
                                    clk_core, counting the      in progress are lost, spur slots are released and
                                    edge that takes the         status reads 0. The ring keeps forwarding frames and
                                    release as the first        the DFE pipe keeps passing words. After the reset the
                                                                core asks the ring node for a settings move.
rst_ring_n    4 clk_ring cycles     the second rising edge of   Ring frames are dropped and ring_out is 0. The
                                    clk_ring, counted the same  settings return to their reset values, are moved to
                                    way                         the core when the reset ends and take effect at the
                                                                next frame start. The core keeps processing samples.
============  ====================  ==========================  ====================================================

Both resets may be asserted together, which is the power-up case. In test mode the synchronizers are bypassed and each reset acts directly.

The edges count from the mean clock arrival at the port registers, like every port budget. A release of rst_core_n at most 300 ps after a rising edge of clk_core is taken at the next edge, and a release at another time can be taken one edge later. A release of rst_ring_n at most 9 ns after a rising edge of clk_ring is taken at the next edge. An assertion of rst_core_n makes the core domain behave as reset from the first rising edge that comes at least 1 ns after the fall, which is the second or the third edge after it. An assertion of rst_ring_n at most 9 ns after a rising edge of clk_ring acts at the next edge.

Sign-off checks the recovery and removal of every register that a reset clears, but it does not follow the clear-to-output arcs, so the assertion is checked by ``make reset-timing`` (scripts/reset_timing.tcl) at SS and FF in both modes. On release 1.8 the release of rst_core_n has +301.9 ps of recovery slack at SS and +20.7 ps of removal slack at FF, and the assertion's worst path, to ``u_tracker.scan_select[46]_reg`` through ``unit_rst_n[5]``, takes 0.95 ns at SS with the setup time and uncertainty. The figures of each edge, mode and corner are in runs/status_reads.rst, section Reset timing.

Test
----

The block is fully scanned on eight chains, shifted at 100 MHz with scan_en and test_mode at 1 and both clocks from the tester. Chain i runs from scan_in[i] to scan_out[i]. Clock gates are ICG cells whose test enable is scan_en, so every gated register is clocked while shifting. The first stage of every synchronizer is left off the chains, and no chain ends on one. The reset synchronizers and the core reset's distribution registers have no scan twin and stay off the chains too.

The chain lengths below are from the scan chain file of the release build.

=========  =============  ===============================================================================
Chains     Scan flops     Note
=========  =============  ===============================================================================
0 to 4     1,616 each
5, 6       1,617 each
7          1,617          one clk_core flop, then 381 clk_ring flops, then the lockup latch
                          ``scan_lockup_7`` (DLLx1 on clk_ring), then 1,235 clk_core flops
=========  =============  ===============================================================================

Every scan flop of the kit has an inverting output only, so a bit is inverted at each flop and the lockup latch passes it unchanged. scan_chains.txt gives each chain's cells in order from scan_in, with their clocks, and the modem's patterns are built from it. In functional mode scan_out is driven by the chain ends and carries no function.

Power
-----

VDD and VSS are the block's M9 straps, which are its supply pins, with the M8 straps below them as pins of the same nets. Signals use nothing above M7.

=====  =====  ==============  ========  =========  =========================================================
Net    Layer  Direction       Straps    Width      Positions in the views of the release build (um)
=====  =====  ==============  ========  =========  =========================================================
VDD    M9     north to south  22        1.6 um     x 8.836 to 235.636 every 10.8, y 2.151 to 159.579
VSS    M9     north to south  22        1.6 um     x 6.196 to 232.996 every 10.8, y 2.151 to 159.579
VDD    M8     west to east    15        1.6 um     y 6.436 to 157.636 every 10.8, x 4.928 to 237.664
VSS    M8     west to east    15        1.6 um     y 3.796 to 154.996 every 10.8, x 4.288 to 237.024
=====  =====  ==============  ========  =========  =========================================================

The position across a strap is that of its west or south edge. The widths and the pitch of 10.8 um for each net are set by the grid script (flow/spc/pdn.tcl).

The static drop allowed from the modem's bumps to the cells is 2.5% of the supply on each rail. The two levels' drops add, so the block takes 1.25% (8.75 mV at 0.70 V) from its M9 pins to its cells, and 1.25% is left for the modem's grid from its bumps to the block's M9 pins.

The block's drop is judged with feed points where the modem's straps cross its M9 straps, every 21.6 um along each strap. VDD is fed from 5.4 um above the south end of each VDD strap and VSS from 16.2 um above the south end of each VSS strap, so the two nets are fed 10.8 um apart. flow/spc/feed_points.tcl writes the points into signoff/spc.feeds.toml from the floorplan's M9 straps (``make feeds``), and for the release build it gave 176 VDD points and 154 VSS points, on every one of the 22 M9 straps of each net. The points assume that the modem's straps cross the block's M9 straps on the layer above and join every strap at these crossings or closer together. A sparser feed adds drop that the block's figure does not contain.

The sign-off run of the release build gave 69.8 mW at the workload's activity at TT. It gave a drop of 0.53% (3.68 mV) on VDD at ``clkload5`` and 0.93% (6.51 mV) on VSS at ``u_fft.u_delay64.u_mem``, which meets the block's 1.25% on both rails.

Memories
--------

The block holds 13 memories of the kit, each behind a wrapper with a clock gate that opens only for an access.

==========================  ===================  ================================  ==========  ==========
Instance                    Master               Function                          Liberty mW  Lead (ps)
==========================  ===================  ================================  ==========  ==========
u_framer.u_ring_a.u_mem     fakeram_256x128      input ring, antenna A             0.30        62.9
u_framer.u_ring_b.u_mem     fakeram_256x128      input ring, antenna B             0.30        50.4
u_fft.u_delay256.u_mem      fakeregfile_128x64   FFT delay line of 256 points      2.50        58.2
u_fft.u_delay128.u_mem      fakeregfile_64x64    FFT delay line of 128 points      2.50        64.3
u_fft.u_delay64.u_mem       fakeregfile_64x64    FFT delay line of 64 points       4.83        57.1
u_lms.u_spec_0.u_mem        fakeram_256x64       spectrum buffer 0                 0.73        62.0
u_lms.u_spec_1.u_mem        fakeram_256x64       spectrum buffer 1                 0.74        46.2
u_lms.u_weight_a.u_mem      fakeram7_128x64      LMS weights, antenna A            0.14        53.4
u_lms.u_weight_b.u_mem      fakeram7_128x64      LMS weights, antenna B            0.14        54.2
u_tracker.u_hist_a.u_mem    fakeram7_256x34      spur history, antenna A           0.14        60.2
u_tracker.u_hist_b.u_mem    fakeram7_256x34      spur history, antenna B           0.14        59.0
u_reasm.u_ring_a.u_mem      fakeram_256x128      output ring, antenna A            0.52        52.0
u_reasm.u_ring_b.u_mem      fakeram_256x128      output ring, antenna B            0.52        49.5
==========================  ===================  ================================  ==========  ==========

The power column is the Liberty power of each memory in the sign-off run of the release build. The lead column is the clock lead of each memory described under Clocks. The drop analysis adds 3 mW for each fakeram_256x128 and 1.5 mW for each other memory, 25.5 mW in all.

The kit's memories are abstract views with one typical Liberty view, which timing uses unchanged at SS, TT and FF with a 10% derate in place of 5%. Every figure that depends on them is an estimate: the slack of every path into or out of a memory, the Liberty arcs of ports whose paths pass a memory, the block's power and its drop. The GDS holds the memories as empty cells.

Not signed off
--------------

The whole sign-off run of the release build ended ``SIGNOFF PASS`` with 28 groups passed and wrote the record. Three targets of the specification that the sign-off command does not measure are missed in the project's own checks, and each has a row in signoff/pending.

======================================  ==========================  ===============================================
Check                                   Limit                       Figure on the release build
======================================  ==========================  ===============================================
layer RC correlation (own check)        90% of nets over 20 um      68.8% of 7,949 nets
                                        within 10%
stage margins (own check)               within 20 ps of the routed  sign-off 24.8 ps below the global route's
                                        estimate                    estimate of +48.5 ps
region density (own check)              at most 50% placed in each  51.4% in the FFT region
                                        region
======================================  ==========================  ===============================================

The region density does not affect the views either: the FFT region routed without overflow or router marker.

The other two do not affect the views either. The layer RC figure says that the per-layer values which placement, the tree and the global route use cannot predict each net's extracted delay, because capacitance follows each net's neighbours. The stage margin figure says that the global route's estimate lay 35.2 ps above the extraction of the detailed route, which the post-route ECO then repairs. The equivalence with the RTL is not a full proof, because 138 of its 40,808 compare points rest on 20,000 random cycles. The run checks recovery and removal on the reset paths, and both pass (at least 301.9 ps and 20.7 ps).
