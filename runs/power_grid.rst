Power grid over the memories
============================

The first whole sign-off run (routed block of commit 0ccf25f) failed the static drop limit of 1.25% a rail at one memory:

::

    fail drop/VDD: 1.58 % (at most 1.25), 11.1 mV at u_fft.u_delay64.u_mem
    fail drop/VSS: 1.91 % (at most 1.25), at u_fft.u_delay64.u_mem

The average drop was 0.13%, so the grid as a whole was sound and the miss was local. The three delay-line register files sit side by side at the north edge, each drawing about 6 mW (1.5 mW stated plus 4.8 mW of Liberty power at the workload's activity), the densest load of the block. Their supply pins are M4 stripes 1.5 um apart across the macro, which reached the grid only through the core's M5 straps (0.12 um at a pair pitch of 2.7 um, three straps of a net over a macro 8.4 um wide) and then M6 at 5.4 um and M7 at 10.8 um. No M7 strap of VDD crossed u_fft.u_delay64 at all.

Method
------

Each candidate grid was rebuilt on the routed database of that run (pdngen -ripup, then the candidate), which left power, placement and feed points as they were, and judged by sign-off's own drop check (``signoff run --only ir`` on a copy of the configuration pointing at the rebuilt database). Shorts between the new straps and the signal wires of that database do not affect a static drop analysis. A macro grid that carried its own M6 or M7 straps either left them unconnected (the memory region is narrower than the M7 pitch, grid check PSM-0069) or could not repair its channels (PDN-0179), and was dropped.

=====================================================================  =============  =============
Grid                                                                   VDD            VSS
=====================================================================  =============  =============
first: memories joined to the core's M5 only                           1.58%          1.91%
A: own M5 straps over every memory, 0.216 um at 1.08 um                1.46%          1.79%
B: as A with 0.312 um straps                                           1.50%          1.80%
D: as A, core M7 at 5.4 um                                             0.83%          1.22%
F: as D, core M6 at 2.7 um                                             0.53%          0.98%
=====================================================================  =============  =============

Wider or denser M5 over the macro changed little, so the vias into the M4 pins were not the limit. Halving the M7 pitch put a strap of each net over every memory and took most of the drop, and halving the M6 pitch the rest. Grid F is taken (commit ca15b4c): it leaves 0.27 points of margin on VSS, where D left 0.03. It uses 21% of M6 and 20% of M7 for power, against 11% and 10% before, which the next global route must show as free of overflow.

Worst drop at every memory, first grid and grid F, on the same routed block:

==========================  ==========  ==========  ==========  ==========
Memory                      VDD first   VDD F       VSS first   VSS F
==========================  ==========  ==========  ==========  ==========
u_fft.u_delay64             1.58%       0.53%       1.91%       0.98%
u_fft.u_delay128            1.18%       0.40%       1.49%       0.86%
u_fft.u_delay256            0.68%       0.22%       0.89%       0.52%
u_lms.u_weight_b            0.33%       0.12%       0.58%       0.40%
u_lms.u_weight_a            0.35%       0.13%       0.54%       0.36%
u_tracker.u_hist_b          0.30%       0.08%       0.52%       0.29%
u_lms.u_spec_0              0.29%       0.09%       0.47%       0.32%
u_lms.u_spec_1              0.27%       0.09%       0.43%       0.29%
u_tracker.u_hist_a          0.25%       0.09%       0.40%       0.27%
u_reasm.u_ring_a            0.24%       0.07%       0.37%       0.24%
u_reasm.u_ring_b            0.21%       0.07%       0.36%       0.26%
u_framer.u_ring_b           0.19%       0.07%       0.31%       0.21%
u_framer.u_ring_a           0.20%       0.07%       0.30%       0.20%
==========================  ==========  ==========  ==========  ==========

Every memory's supply pins are joined: the grid check of sign-off passed on each candidate (7 of 7 items), and its connectivity step reports every shape of VDD and VSS connected. These figures are from the old placement with the old power; the rebuilt block's own sign-off run gives the final ones.

Drop at the clock root
----------------------

In the sign-off runs of release 1.1 and of its rebuild the worst drop of both rails sat at the first-level clock buffers, not at a memory. The voltage maps of release 1.1's sign-off run (ir/VDD.voltage.csv and ir/VSS.voltage.csv of its output folder, the worst pin of each instance) give:

==========================  ==============  ==============
Place                       VDD drop        VSS drop
==========================  ==============  ==============
clkbuf_1_0_0_clk_core       8.03 mV         8.17 mV
clkbuf_1_1_0_clk_core       6.39 mV         8.68 mV
clkbuf_2_* (four)           3.96 to 4.81    5.81 to 6.97
clkbuf_0_clk_core           1.56 mV         3.09 mV
clock_tap_buffer_0, _1      7.16 mV         7.84 mV
worst memory (u_delay64)    3.55 mV         6.68 mV
other memories              0.48 to 2.77    1.41 to 5.81
median over all cells       0.40 mV         1.82 mV
99th percentile             1.52 mV         3.91 mV
==========================  ==============  ==============

The drop at a cell follows the current it draws through its own rails, since the grid above it is the same everywhere. Sign-off's power puts 0.104 and 0.106 mW on the two first-level BUFx24s, against less than 1 uW for a median cell, which is some 0.15 mA through one cell's M1 rails and the via stack above them. That is 54 ohm between the cell and the feed points for 8 mV, close to the 45 ohm at clkbuf_0_clk_core, which sits elsewhere under the straps. So the place of the first levels against the M8 and M9 straps, and the vias under them, do not set their drop, and their current does. They drew that much because the old tree hung its 277 branch buffers on them: clknet_1_0_0_clk_core and clknet_1_1_0_clk_core carried 66 loads each at the tree stage, and the branch buffers themselves (clock_tap_buffer_*) came next in the list. The fix is therefore in the tree, not in the grid.

The leaf tree (runs/clock_tree.rst, Leaf tree) hangs nothing on its first levels but the next level and the 13 memory branches: at the tree stage of run n2 its first-level nets carry 3 and 8 loads and its second-level nets 2 to 4, against 66 and 48 to 52. The sign-off run of release 1.2 (runs/release.rst, Release 1.2) gives, from the same files of its output folder:

==========================  =====================  =====================
Place                       VDD, 1.1 to 1.2        VSS, 1.1 to 1.2
==========================  =====================  =====================
clkbuf_1_0_0_clk_core       8.03 to 1.11 mV        8.17 to 2.14 mV
clkbuf_1_1_0_clk_core       6.39 to 1.21 mV        8.68 to 2.37 mV
clkbuf_2_* (four)           3.96-4.81 to 0.74-1.37 5.81-6.97 to 1.37-2.37
clkbuf_0_clk_core           1.56 to 1.04 mV        3.09 to 2.05 mV
worst memory (u_delay64)    3.55 to 3.53 mV        6.68 to 6.54 mV
other memories              0.48-2.77 to 0.48-2.76 1.41-5.81 to 1.40-5.69
median over all cells       0.40 to 0.32 mV        1.82 to 1.48 mV
99th percentile             1.52 to 1.08 mV        3.91 to 3.58 mV
worst of the rail           8.03 mV (1.15%)        8.68 mV (1.24%)
                            to 4.03 mV (0.58%)     to 6.54 mV (0.93%)
==========================  =====================  =====================

The first levels now drop about as much as the root, and the worst points of the rails are a tree dummy load and a leaf-level buffer (clkload4 and clkbuf_4_9__f_clk_core at 4.03 mV) on VDD and the delay-line memory u_fft.u_delay64 on VSS, where the memory's own 1.5 mW sets it.
