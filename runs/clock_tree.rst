Clock tree of the frozen RTL
============================

The netlist of commit ca95cbe (RTL freeze) was built with the flow of commit 1d0f6bc through ``make gds`` on 8 threads. This record covers placement and the clock tree stage (flow/cts.tcl with the block script flow/spc/cts.tcl).

Placement
---------

Synthesis gave 70,887 cells (66,185 without buffers and ties): engine 32,973, tracker 17,962, canceller 12,457. Global placement started at 52.07% on a core of 237.33 by 158.22 um. Repair with a setup margin of 30 ps and detailed placement took 1,387 s and ended with every path met:

::

    placement at SS, ideal clocks, estimated parasitics, setup margin 30 ps
    instances 76013, SLVT 11.0% (cap 28.0%)
    worst slack max 27.0
    tns max 0.0

The reset distribution registers, the tracker's one-hot selects and the carry-save twiddle stages removed every path of the earlier placement (runs/placement.rst), whose worst slack was -653 ps.

Tree
----

The tree builder runs with the memories' clock gates taken off the tree. Each gate is then upsized, placed beside its macro's clock pin and hung on a tap chosen to clock the memory about 50 ps ahead of the flops that drive its inputs, and port-register leaves far from the mean are moved the same way.

The first tree (flow of commit 1d0f6bc, 999 s) also moved 34 port-register leaf buffers that sat behind clock gates, the DFE stage leaves and 64 output registers behind an inferred gate, onto taps of the free-running tree. Sign-off's gate-level runs on the globally routed netlist then failed in every run:

::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH workload
      at 4000 ps (core cycle 4, ring cycle 0): dfe_out_data 684d6e15... not held at 06d91957...

The detailed route of that netlist was stopped. From commit 0ccf25f a leaf is moved only when no clock gate lies between it and the root, and the 576 port registers behind the two DFE gates and that output gate stay where the builder put them. The second tree took 785 s and 2.1 GB:

::

    clock clk_core, 12360 registers, 465.8 ps mean insertion
    insertion 344.6 to 530.8 ps, skew 186.1 ps
    clock buffers (all clocks) 1413
    edge  registers    min_ps   mean_ps    max_ps from_mean_ps
    W            65     508.2     522.9     523.9         39.0
    E            65     432.6     467.2     477.2         52.4
    N           257     450.8     453.4     482.3         34.2
    S           257     468.9     511.3     515.2         30.3

Memory clock lead over their input flops (build/spc/reports/cts_memory_clocks.txt) came to 31 to 79 ps for twelve macros, and 4 ps for u_fft.u_delay64, which found no earlier tap within reach.

Setup and hold were repaired at SS and FF with margins of 20 and 10 ps. Hold repair found 6,582 failing endpoints, most of them scan inputs (-91 ps at worst), and inserted 13,041 hold buffers (R10 of the design review). The memory inputs are not the cause: the early memory taps hold them, and the failing endpoints are scan inputs between registers on differently delayed gated branches.

========================  =========  ==============  ==============
Figure at the tree        Target     First tree      Second tree
========================  =========  ==============  ==============
setup WNS, SS             0          -18.0 ps        -18.0 ps
setup TNS, SS                        -37.8 ps        -37.8 ps
hold WNS, SS / FF         0          +12.8 / +0.7    +12.8 / +0.7
port registers from mean  30 ps      28.4 to 44.7    30.3 to 52.4
hold buffers                         1,778           13,041
instances                            91,047          90,163
utilization                          58.8%           58.6%
SLVT share                28%        9.5%            9.6%
========================  =========  ==============  ==============

Open: the port registers of every edge lie beyond the 30 ps rule, by up to 22 ps on the east edge, because the gated DFE and output register groups can no longer be moved leaf by leaf. Moving their clock gates to a tap, as is done for the memories, is the next step. u_fft.u_delay64 keeps a lead of 4 ps, so its inputs depend on hold buffers. The hold buffer count of the first tree is from a netlist whose gated leaves had been pulled onto the free-running tree, so it is not comparable.
