Design review
=============

Before design work the plan was reviewed against the requirements alone. Each finding below came with a failing case, was checked against the plan and the kit's files, and changed the plan as stated. The last column names the bench run or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A node took a frame at hop count zero and forwarded it still at zero, so a write to block 1 also wrote blocks 2 and 3, and a read returned block 3's data.
     - serious
     - Every node decrements every frame and takes the one that arrives at zero, which leaves as 255.
     - bench run ``test=ring``: hop counts 0, 1, 2 and 255
   * - R2
     - Settings after a reset of one domain depended on the parity of earlier toggle moves, and a move pending until the next frame start met ordinary write bursts.
     - serious
     - Four-phase handshakes whose levels a reset drops, a shadow copied at once and made active at frame start, one full move after every reset, a dirty flag that starts a second move for a write made during a move.
     - bench run ``test=resets``: each domain reset alone after an even and an odd number of moves, reset in each cycle of a move, back-to-back writes
   * - R3
     - Dropping the DFE bus in core reset lost transmit words, and a reset gate in its valid path is logic in the bus.
     - serious
     - The DFE pipe has no reset and passes words during core reset.
     - bench runs ``test=dfe`` and ``test=resets``
   * - R4
     - The first frame after reset read 128 overlap samples that were never written, and new slots read unwritten weights and history.
     - serious
     - Frame 0 takes a zero overlap and makes no acquisition or update; acquired slots start at zero weights; history is read only for frames that the slot wrote.
     - every bench run starts from reset and checks frame 0 against the model; gate-level runs from random starts (sign-off gatesim)
   * - R5
     - A clipped full-scale tone reaches 41,720 after nine forward shifts, and the LMS error reaches twice full scale after a phase jump, with two's-complement wrap.
     - serious
     - Every butterfly and twiddle output, the LMS error and the weights saturate.
     - bench runs ``test=fullscale`` and ``test=phaseflip``
   * - R6
     - Acquisition by threshold alone let one spur at bin 100.5 take every slot.
     - serious
     - Four candidates more than two bins from every tracked spur; a slot only for a local maximum, skipped near a spur acquired just before.
     - bench run ``test=acquire``
   * - R7
     - Spurs sharing a bin (100 and 102) or a word (128 and 384) lost a subtraction when a read met a write in flight.
     - serious
     - In-flight writes are forwarded to reads of the same word; slots are cleaned in order; the tracker reads every window first.
     - bench run ``test=shared``
   * - R8
     - Fixed per-stage scaling gave the same shift total in both directions, so the round trip was off by 2^9.
     - minor
     - The shift of each stage is selected by direction: nine forward, none inverse.
     - bench run ``test=passthrough``
   * - R9
     - The engine clock was gated while the last inverse was still draining.
     - minor
     - Gating starts at frame cycle 3,120, after the last inverse point at 3,110.
     - bench run ``test=workload``, every output word checked
   * - R10
     - The unit sizes summed to 48,000, the 52% left out the scan swap, and some 5,800 hold buffers on memory inputs were not counted.
     - serious
     - A top-level row, the core sized on the scan-swapped netlist, memory clocks tapped early.
     - synthesis cell count and floorplan utilization (runs/clock_tree.rst); hold buffers after the clock tree: 13,041, nearly all on scan inputs, with the memories' inputs held by their early clock taps
   * - R11
     - A centred channel left the FFT region at 62 to 72% after growth.
     - serious
     - The channel sits at about 55% of the width, to be set from the first placement's density map.
     - first placement density map (runs/placement.rst); per-region density of the placed and final block (own check region-density)
   * - R12
     - The block took the whole IR-drop budget, and a feed over the whole length of its M9 straps hides the drop.
     - serious
     - 1.25% for the block, fed at the crossings with the modem's straps.
     - sign-off ir check with those feed points (signoff/spc.feeds.toml): 1.58% on VDD and 1.91% on VSS at u_fft.u_delay64 in the first whole run, listed as pending (runs/routing.rst)
   * - R13
     - Free-running memory clocks added about 73 mW.
     - minor
     - Every memory clock is gated by its access in its wrapper.
     - sign-off power check: 70.4 mW at the workload, memory power per instance in runs/routing.rst

Second review
-------------

A second reading of the plan against the requirements gave four cases, found by reasoning and not by a run. Each was then checked on the design with a directed test or check.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A spur drifting from bin 100.49 to 100.51 moves its window from bins 99 to 101 to bins 100 to 102. Weights that stay with their slot position rather than their bin subtract the estimate of bin 100 from bin 101, which then leaves at about 1.27 times the spur.
     - serious
     - Already handled in the specification (Cancellation): each weight moves with its bin when the centre moves, and the entering bin starts at zero.
     - model test of slow drift across a bin edge against the notch depth; bench run ``test=drift``
   * - S2
     - A strong tracked spur at bin 100.5 fills all four candidate places with its own leakage, none of which is a local maximum, so a weaker spur elsewhere is never acquired although slots are free.
     - serious
     - Fixed: two candidates by rank and two scan candidates from a pair of adjacent bins that moves every frame, so every bin is tested once in 256 frames with no more buffer reads.
     - model test with spurs at bins 100.5 and 300 (acquired in frame 150, never by the old rule); bench run ``test=leakage``
   * - S3
     - A ring reset that ends inside a frame could take the frame's tail for a new command, or forward it with a hop count that the next block takes.
     - serious
     - Already handled: the frame input is sampled through the reset and the rest of a cut frame is dropped until ring_in_frame has been low.
     - bench run ``test=reset_ring``: tails starting 00 and 01 of a frame for another node, a frame in the first cycle after the reset; seen to fail on tests/cases/bench_faults/ring_tail_taken.patch
   * - S4
     - A reset asserted while the engine clock is gated in idle could miss the engine's flops, whose valid bits then survive the reset.
     - serious
     - Already handled in effect: Yosys gates no flop whose reset has priority over its enable, and the only gated reset flops, the engine's output valid and direction pipes, had the reset folded into their gate's enable. A flop whose reset comes from a domain reset may now never sit behind a clock gate, synthesis stops when one does, and those pipes are plain registers.
     - synthesis check (flow/check_gated_resets.tcl), seen to fail on tests/cases/gated_reset_flop.sv

Review of the clock tree
------------------------

The tree with one leaf driver for every register (section Clock tree of the block specification) changes the clock architecture, so its plan was reviewed before it was built, by a reader who had only the requirements and the plan and worked the cases through the kit's Liberty and LEF. The reader recomputed the leaf split of the gate of 3,909 registers, the match of ICGx3 and BUFx3, leaf loads, clock slew, area, the power of the copies, hold on scan hops, the memory lead, the DFE bands and clk_ring. Four faults were shown. The cases that passed include the delay match (within 1.1 ps up to 40 ps of input slew at every corner), clock slew under 45 ps at TT on the worst leaf, some 440 um2 of leaf drivers, 3 to 5 mW for the copies, and the logical identity of a copy with its gate in every mode.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The gate of 3,909 registers splits into some 420 leaves of seven or eight registers, because the 20 um limit binds first. Its enable then drives some 420 ICG enable pins and 2,400 um of wire (0.6 pF), which needs three buffer levels (some 130 ps at SS), and adds the leaf delay and the ICG's enable setup of 38 to 52 ps: 175 to 200 ps in all, not the 45 ps the plan stated. Made at the tree stage, the copies are never seen by placement repair.
     - serious
     - The leaves and copies are made at global placement, ahead of placement repair, and the plan states the cost.
     - a first build with the leaves at the tree stage read -221.9 ps and 2,026 slew misses before repair; run n1 with the leaves at global placement read -53.3 ps before repair and +17.9 ps after it, with no slew miss (runs/clock_tree.rst, Leaf tree)
   * - C2
     - Leaf loads run from 3.4 to 14.4 fF, so leaf delays differ by up to 20 ps at SS. A DFE stage's valid register, alone in its band, sits on a one-pin leaf 16 ps earlier than the stage's data registers on 16-pin leaves, which spends a third of the port-register skew limit.
     - serious
     - A trim step after the tree sizes each leaf driver toward the mean of all registers (three flavours and three sizes, some 5 ps a step), and the tree's acceptance includes the port registers within 40 ps at the tree stage.
     - run n1: every branch kind within 3 ps of the mean, port registers within 23.7 ps of their mean, skew 47.9 ps over the registers; sign-off port skew of release 1.2
   * - C3
     - Every leaf is a branch of its own, so some 800 to 1,400 scan hops join two leaves, not the 184 counted, and most would need a hold buffer in shift.
     - minor
     - The chains are stitched after the leaves are made, with each leaf driver as a group, and the trim narrows the skew between leaves.
     - run n1: 1,824 hops between leaf groups, 61 failing scan inputs before repair and 1,865 hold buffers in all at the tree stage, under the aim of 2,000
   * - C4
     - The 13 registers on the memory gates run with their memories, 50 ps ahead, so the skew over all clk_core registers reaches 60 to 65 ps however good the tree is.
     - minor
     - Those registers are named and left out of the skew figure, and their paths get hold buffers from repair.
     - run n1: 107.4 ps with them, 47.9 ps without (runs/clock_tree.rst, Leaf tree)

Review of the status crossing
-----------------------------

The status handshake was changed from four phases to toggles, and the reset inputs were given timing windows. The changed plan and interface were reviewed against the requirements alone, with cases worked cycle by cycle. Normal traffic passed at every frame spacing, and a ring reset in every phase of a handshake left the next read correct.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A read made while the core is held in reset gets no answer before its byte 2 leaves, and the plan said only that the ring node takes the answer, so the previous read's value could leave in its place.
     - serious
     - The plan states that bytes 2 and 3 carry an answer only if it was taken for that read, and are 0x0000 otherwise. The read tags already did this.
     - bench run ``test=ring``: status reads while the core is in reset
   * - H2
     - A core reset cleared status_data while the ring node could be taking it, so a read could leave with a mix of the answer and zero.
     - serious
     - status_data is not reset. Status reads return 0x0000 while the synchronized core move request shows a core reset, and an answer taken or held while it is high is dropped.
     - bench run ``test=reset_ring``: a core reset one to six cycles after a command byte, strict zero for the first two; seen to fail on tests/cases/bench_faults/status_answer_kept.patch
   * - H3
     - The release rule of rst_ring_n named no window in which either edge may take the release, and a zero-delay simulation takes it one edge earlier than the text.
     - serious
     - Both resets are timed as ports from the mean clock arrival, and the interface states for each edge which clock edge takes it and when it can be one edge later.
     - sign-off timing (recovery and removal), scripts/reset_timing.tcl on release 1.8
   * - H4
     - The plan counted the core's release edges from the rise of rst_core_n and the interface from the edge that takes the release.
     - minor
     - Both count from the edge that takes the release, as the first.
     - text
   * - H5
     - Read literally, the core's rule of starting an answer whenever the two levels differ starts four answers for one request.
     - minor
     - The plan states that no answer starts while one is in progress.
     - bench runs ``test=ring`` and ``test=reset_ring``
   * - H6
     - The round trip has no cycle to spare if status_req toggles one edge after the command byte, and the plan did not say at which edge it toggles.
     - minor
     - The plan states that status_req toggles at the edge that samples the command byte and that the ring node compares its synchronizer's output directly.
     - bench run ``test=reset_ring``: 2-byte reads at one idle cycle followed by full reads
   * - H7
     - The interface did not say what a read made just before a core reset returns.
     - minor
     - The interface states it: 0x0000 if rst_core_n falls before the third clk_ring edge after the command byte, the value or 0x0000 if it falls later.
     - bench run ``test=reset_ring``
