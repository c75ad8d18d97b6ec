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
