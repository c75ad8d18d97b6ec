Spur canceller block
====================

The block removes narrowband spurs from two receive antenna streams of a cellular modem. Samples are cut into overlap-save blocks of 512 that advance by 384, transformed by one shared 512-point FFT, cleaned bin by bin by a leaky LMS canceller that follows each spur's frequency, transformed back by the same FFT and reassembled into a stream of constant latency. The modem carries four of these blocks, one per pair of receive antennas. The ports and their behaviour are given in Interface of the spur canceller block.

The kit is ASAP7. There is one level, ``spc``, implemented flat.

Clocks and modes
----------------

==========  ========================================  =====================================================
Clock       Period                                    Domain
==========  ========================================  =====================================================
clk_core    0.904 ns (1.106 GHz, nine times 122.88)   datapath, memories, DFE stages, core side of crossings
clk_ring    10 ns                                     ring node and settings registers
==========  ========================================  =====================================================

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1 and both clocks run at 10 ns. The two clocks are asynchronous. Every crossing is listed in the section Crossings.

Every flip-flop behind a reset synchronizer has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous one. The exceptions are the core reset's distribution registers below, which are cleared asynchronously like the synchronizer's own stages and, like them, have no scan twin and stay off the chains. Control state is reset. Datapath registers are not, and are qualified by valid bits. The DFE pipe has no reset at all.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset synchronizer ``u_reset_core`` drives only a row of eight distribution registers in the top level (``unit_rst_n``), one for the sample port registers and one for each of u_sched, u_framer, u_fft, u_cfg, u_tracker, u_lms and u_reasm. Each is cleared asynchronously by rst_core_n and loads the synchronizer's output at every edge. The assertion therefore reaches the units through the clears, and the release reaches all of them together one edge after the synchronizer. Counted with the edge at which the synchronizer's first stage takes the release as the first, the units leave reset at the third rising edge of clk_core. The constraints time both edges of rst_core_n against the propagated clock (Interface of the spur canceller block, Resets). A release within 300 ps after an edge reaches every clear in time for the next edge. The assertion runs through the clears and the reset nets of up to 399 flops of a unit, 0.95 ns at SS with setup and uncertainty in release 1.8, so the interface states it from the timing of the release build as acting from the first edge at least 1 ns after the fall. In test mode the synchronizer is bypassed and rst_core_n drives the registers directly. The registers carry a keep attribute, because synthesis would otherwise merge them into one flop.

The FFT engine registers its copy once more for each of its nine stages and once for its output (``stage_rst_n``), so the engine enters and leaves reset one cycle after the other units. No port can see this. While the other units are in reset they ignore the engine's output, and the engine's first block after a reset starts at least 3,447 cycles later, after 384 words at one word every nine cycles.

The ring domain keeps its synchronizer output as its only reset net, which drives 154 flops at a period of 10 ns.

The loads below are counted in the synthesized netlist at FFT_WIDTH 14 as the flops whose input depends on the register through logic alone.

==================  ==============================================  =====
Register            Unit                                            Flops
==================  ==============================================  =====
unit_rst_n[0]       sample port registers                           66
unit_rst_n[1]       u_sched                                         17
unit_rst_n[2]       u_framer                                        45
unit_rst_n[3]       u_fft, its ten stage_rst_n registers            10
unit_rst_n[4]       u_cfg                                           131
unit_rst_n[5]       u_tracker                                       399
unit_rst_n[6]       u_lms                                           53
unit_rst_n[7]       u_reasm                                         35
stage_rst_n[0..9]   u_fft stages 0 to 8 with their twiddles and     3 to 38
                    delay lines, and the output
==================  ==============================================  =====

The minimum length of rst_core_n is 16 clk_core cycles. Every reset flop of the core domain is then in reset for at least 16 edges, including those behind the FFT's second register stage. The length covers the two cycles after which dfe_out_valid is known. The handshakes with the ring node need no particular length, because a core reset only clears the core's acknowledge levels and raises its move request, and the ring node follows those levels whenever it samples them.

Synthesis turns an enable of four or more flops into a clock gate. Every reset in the core domain takes priority over its enable, so synthesis either leaves a flop with a reset on the free-running clock or folds the reset into the enable of its gate, which then opens while the reset is asserted. A flop reset by a domain reset must never sit behind a clock gate, because it would get no edge while the gate is closed and could keep its state through a whole reset. flow/check_gated_resets.tcl stops synthesis when one does, so the engine's output valid and direction pipes are plain registers.

Schedule
--------

A frame is 384 new samples of each antenna, 3,456 cycles at one word every nine cycles. The frame starts three cycles after the word carrying its last sample is accepted (cycle t(j) + 3 in Interface of the spur canceller block, section Sample output). The frame cycle counter ``frame_cycle`` is 0 in the first cycle of the frame and counts up to 4,095, where it stops.

The FFT engine runs six 512-cycle slots from frame cycle 8 (``ENGINE_START``). Its first output point of a block appears 511 + p cycles after the block's first input point, with p = 32 (``FFT_EXTRA``).

====  ==================  ====================================  =====================================
Slot  Engine input cycle  Engine input                          Engine output cycle and destination
====  ==================  ====================================  =====================================
0     8 to 519            forward A, input ring A               551 to 1,062, spectrum buffer 0
1     520 to 1,031        forward B, input ring B               1,063 to 1,574, spectrum buffer 1
2     1,032 to 1,543      zeros, not valid (drain)
3     1,544 to 2,055      inverse A, spectrum buffer 0          2,087 to 2,598, output ring A
4     2,056 to 2,567      inverse B, spectrum buffer 1          2,599 to 3,110, output ring B
5     2,568 to 3,079      zeros, not valid (drain)
====  ==================  ====================================  =====================================

The engine clock is gated from frame cycle 3,120 until the next frame start. The tracker and canceller of antenna A work on spectrum buffer 0 between the end of its write (cycle 1,064) and the start of its inverse read (cycle 1,540), and those of antenna B on buffer 1 between cycles 1,576 and 2,052. Each has 476 cycles, and the work needs at most about 400 cycles of the spectrum buffer's port.

The output of frame j starts in frame cycle 3,270, which is cycle t(j) + 3,273, when both inverse blocks are complete. It reads one word every nine cycles for 3,447 cycles, into the next frame. The output rings hold two blocks each, so frame j + 1 writes the other half while frame j is read.

Arithmetic
----------

This section fixes every rounding and saturation. The reference model (model/spc_model.py) follows it bit for bit, and the RTL must match the model exactly.

Notation: W is FFT_WIDTH, which is 14 in this block. sat_n(x) clips x to the signed n-bit range. x >>> k is an arithmetic shift right, so it rounds toward minus infinity. rnd(x) = floor(x + 0.5). Complex values are pairs (re, im) and every operation acts on both parts unless stated.

Input conditioning
~~~~~~~~~~~~~~~~~~

A 16-bit input sample s enters the engine as x = sat_W((s + 2^(15-W)) >>> (16-W)) when W is below 16, and as s when W is 16.

FFT
~~~

The engine is a radix-2^2 single-path delay feedback pipeline with decimation in frequency: natural order in, bit-reversed order out, one point a cycle. Its arithmetic on a block v[0..511] is:

For each pair of stages j = 0, 1, 2, 3, with N = 512 / 4^j, on each sub-block of N consecutive points:

1. Stage 2j, span N/2: for n from 0 to N/2 - 1, a = v[n], b = v[n + N/2], then v[n] = S(a + b) and v[n + N/2] = S(a - b).
2. Stage 2j + 1, span N/4: in each half h (0 or 1), for n from 0 to N/4 - 1, a is point n of the half and b is point n + N/4 of the half. In half 1, b is first multiplied by -j, (re, im) becoming (im, -re). Then the two points become S(a + b) and S(a - b).
3. Twiddle: point n of quarter q of the sub-block (n from 0 to N/4 - 1, q from 0 to 3) is multiplied by T(n e_q, N), with e = (0, 2, 1, 3).

Then stage 8, span 1: pairs (v[2n], v[2n+1]) become S(a + b) and S(a - b). Output point t (t = 0 to 511 in stream order) is bin bitrev9(t).

The twiddle T(m, N) is (C, D) with C = rnd(16384 cos(2 pi m / N)) and D = rnd(-16384 sin(2 pi m / N)), and the product of a with it is

    re = sat_W((a.re C - a.im D + 8192) >>> 14)
    im = sat_W((a.re D + a.im C + 8192) >>> 14)

which leaves a unchanged for m = 0. The butterfly result is S(t) = sat_W((t + 1) >>> 1) at a stage that shifts and sat_W(t) at one that does not, with t computed at full width. The forward transform shifts at all nine stages and the inverse at none, so the round trip has unity gain. The shift of each stage is a parameter for each direction (``FFT_SHIFT_FWD`` and ``FFT_SHIFT_INV``, bit s for stage s).

The inverse transform conjugates its input, applies the same stages with the inverse shifts, and conjugates its output, each conjugate being (re, sat_W(-im)).

Magnitude
~~~~~~~~~

``M(z) = max(|re|, |im|) + (min(|re|, |im|) >>> 1)``, where ``|-2^(W-1)| = 2^(W-1)``. M is W + 1 bits wide and unsigned. A bin is above the threshold when M is at least the antenna's THRESH.

Centre of a position
~~~~~~~~~~~~~~~~~~~~

A position pos is 15 bits in units of 1/64 bin (bins 0 to 511). Its centre bin is c(pos) = ((pos + 32) >> 6) mod 512. Bin arithmetic is modulo 512, and the distance between bins b and c is min((b - c) mod 512, (c - b) mod 512).

Interpolation
~~~~~~~~~~~~~

Given the magnitudes ML, MC and MR of bins p - 1, p and p + 1, the larger neighbour MS and its side decide the offset. If MR > ML, MS = MR and the sign is +1. If ML > MR, MS = ML and the sign is -1. If they are equal, D = 0. Otherwise D = sign min(32, floor(64 MS / (MC + MS))). The position is (64 p + D) mod 32768.

This is the two-bin estimator of a rectangular window, which the block uses. A parabolic fit through the three bins was tried first in the model and tracked a spur at bin 100.25 at 100.03, which left the weight rotation wrong by up to a radian a frame, so fractional spurs were not cancelled.

Tracking
~~~~~~~~

A spur slot holds: active, pos, count (frames written, 0 to 8), prev_above, and the lock flag. Each antenna has 32 slots. After its spectrum is written, each slot s in order 0 to 31 that is active at the start of the frame is tracked:

1. If its enable bit is 0, the slot is released (active = 0, lock = 0) and nothing else is done.
2. c = c(pos). The magnitudes of bins c - 2 to c + 2 are read. The peak is bin p = c + k with k in (0, -1, +1) taken in that order of preference, a later offset winning only with a strictly larger magnitude.
3. The interpolation of p gives the new position P. above = (M[p] is at least THRESH).
4. If not above and prev_above is 0, the slot is released (active = 0, lock = 0) and nothing else is done.
5. If above, pos = P. prev_above = above. count = min(count + 1, 8).
6. A history entry {lock, above, M[p], pos} (bits 33, 32, 31:15, 14:0, with M zero-extended to 17 bits) is written for this frame. The entry carries the lock flag of this frame. The lock flag is computed again in every frame. It is 1 when count is 8, the entries of this frame and the seven before it are all above and their positions lie within 64 of each other, and 0 otherwise. The spread is taken as max(d) - min(d) over d = ((pos_i - pos + 16384) mod 32768) - 16384 for the eight entries, and lock is 1 when the spread is at most 64.

Acquisition
~~~~~~~~~~~

Acquisition runs when CTRL bit 1 is set, except in the first frame after a core reset. While the spectrum of an antenna is written, bin b is eligible when M[b] is above the threshold and its distance to the centre of every slot active at the start of the frame is more than 2. Two kinds of candidate are kept:

* Up to two ranked candidates, the largest eligible bins. A new one enters when the list is not full, or when its magnitude is strictly larger than the smallest kept, which then leaves. Among equal magnitudes the earlier bin in the engine's output order ranks higher.
* Up to two scan candidates, the eligible bins among 2g and 2g + 1, where g is the number of the frame since the core reset modulo 256. Frame 0 is the first frame after the reset.

After tracking, the ranked candidates are taken in rank order and then the scan candidates in bin order. A bin that is both is taken twice. A candidate is skipped if its distance to the centre of any active slot (tracked slots and slots acquired just before) is at most 2. Otherwise the magnitudes of b - 1 and b + 1 are read, and b is a local maximum when M[b] > M[b - 1] and M[b] is at least M[b + 1]. A local maximum takes the lowest-numbered slot that is free (active = 0) and enabled, which may be a slot released earlier in the same frame. A candidate that finds no such slot is skipped. The slot starts with active = 1, pos from the interpolation of b, count = 1, prev_above = 1, lock = 0 and zero weights, and its history entry for the frame is written.

The tracker holds the four candidates of an antenna as entries 0 and 1 (ranked, in rank order) and entries 2 and 3 (bins 2g and 2g + 1), each with a valid bit.

The distance check uses a zone for each slot, the first bin of its centre - 2 to centre + 2 and its active flag, registered for the antenna of each point one cycle before the compare. The antenna select of these 320 zone flops is held in eight copies (``zone_antenna``), one for each group of four slots, so that no select flop loads more than 40 of them. A single select flop was the worst setup path of the first sign-off run of the routed block (-73.3 ps at SS). The copies carry a keep attribute, because synthesis would otherwise merge them into one flop.

The ranked candidates take a strong new spur in its first frame. They cannot take a spur that is weaker than the leakage of a tracked one, because that leakage holds both places with bins that fail the local-maximum test. A spur of amplitude A tracked at bin 100.5 leaks 0.127A into bins 98 and 103, so a second spur of 0.05A is reached only by the scan. The scan tests every bin once in 256 frames (0.8 ms), and a frame still reads the neighbours of at most four candidates.

Cancellation
~~~~~~~~~~~~

Cancellation runs when CTRL bit 0 is set, except in the first frame after a core reset. After tracking and acquisition, each active slot s, in order 0 to 31, cleans three bins. Let c_new be the centre of its position now and c_old the centre at the start of the frame (c_new for a slot acquired in this frame). The slot's three weights W_old[0..2] belong to bins c_old - 1 to c_old + 1. With k = c_new - c_old (from -2 to 2, modulo 512), the weight of bin c_new - 1 + i is Win[i] = W_old[i + k] where 0 <= i + k <= 2, and zero otherwise. Then for i = 0, 1, 2, with b = c_new - 1 + i and X the bin's current value:

    e  = sat_W(X - ((Win[i] + 128) >>> 8))
    X  = e                                          (written back)
    W1 = Win[i] - ((Win[i] LEAK + 32768) >>> 16)
    W2 = sat_24(W1 + e STEP)
    W3 = rotation of W2 by angle a = (3 pos) mod 256
    W_old[i] = W3                                   (stored)

Weights are 24-bit complex values with eight fraction bits. With cancellation off, weights are neither updated nor moved. The rotation uses C = rnd(16384 cos(2 pi a / 256)) and S = rnd(16384 sin(2 pi a / 256)):

    W3.re = sat_24((W2.re C - W2.im S + 8192) >>> 14)
    W3.im = sat_24((W2.re S + W2.im C + 8192) >>> 14)

The angle is the phase that a spur at position pos advances over the 384 samples between frames, 2 pi (pos / 64) 384 / 512. Bins are cleaned strictly in slot order, so a bin in the windows of two slots gets both subtractions.

The notch depth is set by how closely the rotation follows the spur. A position that is off by D bins misses the spur's phase advance by phi = 2 pi D 384 / 512 radians a frame, and a drift of r bins a frame adds about pi r, because the phase of a bin turns by about pi as the spur crosses it. Each update removes the fraction mu = STEP / 256 of a bin's error, so a converged bin keeps a residual of at most phi / mu of its uncancelled value. An error of one interpolation step (D = 1/64) is phi = 0.074, and the reset STEP of 128 (mu = 1/2) then leaves 0.15 of the bin (16.6 dB). Below a STEP of about 95, phi / mu exceeds 0.2 for that same error.

The interpolation is that accurate only away from a whole bin. For a spur delta bin from a whole bin, each neighbour of the peak holds about delta of the spur, but the two differ by only about 2 delta^2 of it. A sidelobe of another spur is almost the same in both neighbours, while the spur's own parts in them have opposite signs, so the sidelobe adds to one neighbour and takes from the other. A sidelobe of about delta^2 of the spur's amplitude can therefore reverse the sign of D, which at 0.1 bin is a sidelobe 40 dB below the spur. The fixed offset that the engine's rounding leaves in the bins near bin 0 acts on D in the same way, and it stays in a window bin that holds little of the spur, because the weight turns with the spur and the offset does not. Within a few hundredths of a bin the sign is also decided by the rounding at W = 14 and by the error of M (up to 11.8%), and at lower levels the noise decides it further out.

For a spur that drifts by at most 0.002 bin a frame and lies 80 bins or more from any other, with STEP from 128 to 255, LEAK 0 and input that does not clip, every bin of a slot's window keeps at most the fraction below of the modulus ``|X|`` of its uncancelled value (not of M) in at least 999 of every 1,000 frames. Here a is the number of frames since the bin last entered the slot's window, so a is 0 in the frame in which the bin enters or the slot is acquired. The depth is random, because one large noise sample can move the interpolated position by several steps for a frame, and no level bounds the fraction in every frame.

A spur's level compares its peak with what else its bins can hold. A spur of amplitude A (16-bit units) on a whole bin gives ``|X|`` = A / 4 at W = 14. Its bins also hold three other parts. The first is the noise with the engine's rounding, of rms sigma in one bin of the forward transform. The rounding alone is 0.54 rms, so white noise of n rms in each input component gives sigma = sqrt((n / 64)^2 + 0.54^2), and input without noise gives 0.54. The second is a fixed offset o that the rounding leaves in every bin, nearly the same for any input with noise or a signal. It is largest at bin 0, and the bound below is taken for the bin of the slot's window nearest bin 0, counting distances both ways round (bin 511 is 1 bin from bin 0).

=========================  =====
Distance from bin 0        o
=========================  =====
0                          3.4
1 to 3 bins                2.8
4 to 15 bins               2.2
16 to 63 bins              1.6
64 to 127 bins             1.0
128 to 256 bins            0.7
=========================  =====

The third part is the sidelobes of the other spurs of the antenna. Spur j of amplitude A_j at a distance of d_j bins leaves a sidelobe of at most (A_j / 4) / (512 sin(pi d_j / 512)), about (A_j / 4) / (pi d_j). The level is A / 4 against sigma + o plus the sum of these sidelobes, in dB. The offset and the sidelobes are added to sigma, because they keep their size from frame to frame. For example, a lone spur of amplitude 6,000 in noise of 96 rms a component (sigma = 1.59) is at 56.3 dB at bin 200.3 and at 49.6 dB at bin 1.3. Two spurs of one amplitude 84 bins apart are at 48 dB or less, and a spur between two of twice its amplitude, 110 bins away on either side, is at 38 dB or less.

=============  ==========================  ====================  ==========================
Spur level     Distance from a whole bin   Fraction kept         Largest in the model runs
=============  ==========================  ====================  ==========================
52 dB or more  0.1 bin or more             (1 - mu)^a + 0.2      (1 - mu)^a + 0.2111
46 dB or more  0.3 bin or more             (1 - mu)^a + 0.2      (1 - mu)^a + 0.2064
40 dB or more  0.2 bin or more             (1 - mu)^a + 0.3      (1 - mu)^a + 0.3274
=============  ==========================  ====================  ==========================

The margin over the derived 0.15 covers the error of M, the drift, the noise, the offset and the sidelobes. The table and the figures below come from Notch depth and pass-through error in the reference model, sections Notch depth and Spurs of unequal level. There, of the spectra run on 200 seeds each at a row's level and near its distance, beside bin 256 and beside bin 0, the worst kept more than the fraction in no frame of 5,800 in the first row, 1 of 5,800 in the second and 1 of 2,800 in the third, and the worst spectrum of a search aimed at the rounding of D did so in 3 of 15,950 in the first row. Below STEP 128 the residual grows, and no bound is given for it.

Nearer a whole bin than the table's distances the bound does not hold. For a spur within 0.1 bin of a whole bin at 50 dB or more, once every bin of the window has been in it for four frames, a bin keeps at most 0.8 of the centre bin's uncancelled ``|X|`` in at least 999 of every 1,000 frames, and up to 0.792 in the model runs. A neighbour then holds a few hundredths of the spur or less and can keep several times its own uncancelled ``|X|``. At 40 dB or less the noise, the offset and the sidelobes decide the sign of D up to about 0.15 bin from a whole bin, and a bin of a spur within 0.1 bin of a whole bin can keep more than the centre bin's whole uncancelled ``|X|``.

A bin that stays in the window when the centre moves keeps its weight and so its depth. The bin that enters starts from a zero weight and is not cleaned in that frame, like every bin of a slot acquired in the frame.

Output
~~~~~~

Inverse output point t of antenna a is time sample n = bitrev9(t) of the block. Samples 128 to 511 are kept as the frame's samples 0 to 383. Each leaves as sat_16(x 2^(16-W)).

With no spur active, the output differs from the input by about 37 rms in each I and Q component, in 16-bit units at W = 14 (-59 dBFS), and the largest error in a sample seen in the model runs is 189. It is the same for noise inputs from -80 to -10 dBFS (Notch depth and pass-through error in the reference model, section Pass-through error).

Units
-----

==========  =========================================================================  ==================================
Instance    Function                                                                   Memories
==========  =========================================================================  ==================================
u_framer    accepts words, packs four samples of each antenna a ring word, reads       u_ring_a, u_ring_b: fakeram_256x128
            512-sample blocks that advance 384, conditions the input
u_fft       the FFT engine                                                             u_delay256: fakeregfile_128x64,
                                                                                       u_delay128, u_delay64: fakeregfile_64x64
u_tracker   spur slots, tracking, acquisition, history, lock, status                   u_hist_a, u_hist_b: fakeram7_256x34
u_lms       spectrum buffers, weights, cancellation, inverse input stream              u_spec_0, u_spec_1: fakeram_256x64,
                                                                                       u_weight_a, u_weight_b: fakeram7_128x64
u_reasm     output rings, output stream and its timing                                 u_ring_a, u_ring_b: fakeram_256x128
u_ring      ring node and settings registers, on clk_ring
u_cfg       settings shadow and active copy, status answers, on clk_core
u_dfe       two register stages of the DFE bus
u_sched     frame start, frame cycle counter, first-frame flag, engine clock enable,
            engine cycle count
spc         port registers, reset synchronizers, reset distribution registers,
            engine input selection
==========  =========================================================================  ==================================

Every memory sits behind a wrapper (spc_ram256x128, spc_ram256x64, spc_ram128x64, spc_ram256x34, spc_rf128x64, spc_rf64x64) that holds the macro as ``u_mem`` and a clock gate ``u_gate`` that opens only for an access. Clock gates are spc_clock_gate, synchronizers spc_sync and reset synchronizers spc_reset_sync, with registers ``meta_q`` (first stage) and ``sync_q``. The project's own simulation models of the macros are in rtl/models.

Unit boundaries
~~~~~~~~~~~~~~~

All of these are on clk_core and take the core reset unless stated. Widths use W for FFT_WIDTH.

u_sched: frame_start (one-cycle pulse in frame cycle 0), frame_cycle[11:0], frame_first (high for the whole first frame after a core reset), engine_enable, engine_cycles[11:0] (the engine cycles of the last complete frame). It takes engine_point, the engine's in_valid.

u_fft: in_start (pulse with the first point of slot 0, frame cycle 8), in_valid, in_inverse, in_re and in_im (W bits); out_valid, out_inverse, out_bin[8:0] (the bin of the point, bitrev9 of its position), out_re and out_im. The first output point of a block follows its first input point by 511 + FFT_EXTRA cycles, and out_valid is high for the points of blocks whose input was valid. The engine clock is gated by engine_enable.

u_lms and u_tracker: take the forward output points (out_inverse low) in frame cycles 551 to 1,062 into spectrum buffer 0 and 1,063 to 1,574 into buffer 1, and drive the engine's inverse input, bins 0 to 511 in order, in frame cycles 1,544 to 2,055 from buffer 0 and 2,056 to 2,567 from buffer 1 (inv_valid, inv_re, inv_im, not conjugated). Settings from u_cfg. The tracker answers status reads: status_addr[6:0] in, status_data[15:0] out one cycle later.

u_reasm: takes the inverse output points (out_inverse high) of slots 3 and 4 and drives smp_out_valid and smp_out_data through the port registers.

u_cfg: settings out (cfg_cancel_enable, cfg_acquire_enable, cfg_step[7:0], cfg_leak[15:0], cfg_thresh_a[15:0], cfg_thresh_b[15:0], cfg_enable_a[31:0], cfg_enable_b[31:0]), copied from the shadow at frame_start; status_addr out and status_data in, towards the tracker; engine_cycles in, from u_sched.

Status registers
~~~~~~~~~~~~~~~~

The ring node sends a read of 0x10 to 0x18 or 0x40 to 0x7F to the core and answers every other address itself. u_cfg passes the address to the tracker, which answers the lock, active and position registers one cycle later. ENGINE (0x18) is answered by u_cfg from engine_cycles, and the tracker returns zero for it.

u_sched registers the engine's in_valid and counts the cycles in which it is high. At each frame start the count is copied to engine_cycles and restarts from zero, so ENGINE changes in cycle t(j + 1) + 4. The count runs from frame cycle 0 and not from t(j), which gives the same count because points enter the engine only in frame cycles 8 to 2,567. The count and its copy are reset with u_sched, and the copy taken at the start of frame 0 is zero, so ENGINE reads 0 until frame 0 ends. The reference model gives ENGINE in its status of each frame as the count of the frame before, which is 0 for frame 0 and 2,048 for every later frame. The generated status vectors leave ENGINE out, because a status read of frame f may fall after t(f + 1).

Crossings
~~~~~~~~~

==========================  ===============  ===========================================================
Signal                      Direction        Scheme
==========================  ===============  ===========================================================
settings request            ring to core     level request, two-stage synchronizer
settings acknowledge        core to ring     level acknowledge, two-stage synchronizer
settings data (122 bits)    ring to core     held while the request is high, qualified by it
core move request           core to ring     level, two-stage synchronizer, high from core reset until
                                             a move has landed
status request              ring to core     toggle, two-stage synchronizer
status address (7 bits)     ring to core     held from the request's toggle until its answer
status acknowledge          core to ring     toggle, two-stage synchronizer
status data (16 bits)       core to ring     held from the acknowledge's toggle until the next request
rst_core_n, rst_ring_n      outside to each  reset synchronizer
==========================  ===============  ===========================================================

The settings handshake is four-phase, so a reset of either side alone leaves both in a state from which the next move completes: a reset drops that side's level, and the other side follows it to idle. A toggle handshake would leave the state after a one-sided reset to the parity of earlier moves.

Status needs a shorter round trip, because a read must have its answer before its byte 2 leaves, and command bytes can come every three clk_ring cycles. The ring node decodes a status read from the ring_in pins and toggles status_req, with status_addr, at the edge that samples the command byte. The core starts an answer when the synchronized status_req differs from status_ack and no answer is in progress, and three clk_core cycles later loads status_data and toggles status_ack, so the two are equal again. The ring node compares status_req with the output of its synchronizer for status_ack and takes status_data at the next edge once they are equal. With clk_core at 904 ps the answer leaves the core at most 6.4 ns after the edge that samples the command byte, so the first stage of the ring node's synchronizer takes it at the next clk_ring edge. The ring node takes the answer at the third edge after the command byte, four edges before byte 2 leaves, and a request can start at the same edge, once for every command byte.

Each read carries a toggling tag, and bytes 2 and 3 carry an answer only if it was taken for that read. Otherwise they are 0x0000, and an answer that comes after its read has passed is dropped. The comparison of the two levels, in place of a stored parity, is what keeps a one-sided reset safe. A ring reset clears status_req, and the core answers that change, so both sides are equal again before the four cycles of the reset end. A core reset clears status_ack. The core then answers any status_req left at 1, which the ring node ignores unless a read waits for it. status_data is not reset and changes only with an answer. The core's move request, which the ring node already synchronizes, is high from the core reset until the settings move after it has landed. Status reads return 0x0000 while the ring node sees it high, and an answer taken or held then is dropped, because after a reset of the minimum length the request can fall again before the read's byte 2 leaves. That covers a read that waits for an answer when the core reset makes the two levels equal, and an answer taken while the reset clears status_ack. A read whose command byte finds a request still open gets no request and returns 0x0000. This happens only while the core is in reset or in the first clk_ring cycles after it, while every status register still reads 0.

Every crossing between the clocks is bounded in the constraints by set_max_delay -ignore_clock_latency of 0.904 ns with set_false_path -hold. The reset inputs are timed as ports against the propagated clocks (Interface of the spur canceller block, Resets).

Floorplan
---------

The outline is a rectangle of 3:2, wider east to west. The core is sized so that the standard cells after the scan swap (each flop at its scan twin's area, synthesis buffers left out since placement removes them) and the 13 macros fill 52% of it at the start of placement. RTL freeze was declared on the RTL of commit ca95cbe, whose netlist at FFT_WIDTH 14 has 10,310 um2 of scan-swapped cells and 9,244 um2 of macros, which set the freeze area at 39,278 um2. flow/spc/outline.py fixes the die at exactly 3:2 for that area, with whole rows between margins of 2.16 um and whole sites from the west margin, so the east margin comes out slightly wider. The margin keeps the pins clear of macros that sit flush with the core edge and puts every eighth row on an M4 track, where the macros' pins land. The die is 242.595 by 161.73 um (39,235 um2) and the core 238.248 by 157.41 um in 583 rows. The netlist of the closure build (commit 3812da4, with the RTL changes listed in the README) starts placement at 52.68%, and the floorplan check holds the start between 51 and 53%. Later RTL changes need a reason from a report, a review or a failing test.

The samples flow west to east and the DFE bus north to south, so the block is cut into these regions:

==========================  ==================================================================================
Region, west to east        Contents
==========================  ==================================================================================
West edge                   input rings A and B, pins facing the framer strip between them, smp_in pins beside them
West centre                 FFT engine, with its three delay-line register files along the north edge
Channel, at 55% of width    DFE pins in a 24.6 um band (dfe_in north, dfe_out south, bit i of both on one column),
                            stage 1 flops (SDFHx3) fixed in a band at 74% of the height and stage 2 (SDFHx1) at 24%,
                            other logic kept out by partial blockages with a repeater opening every 2.7 um
East of the channel         spectrum buffers and weights in a column, pins facing a 14 um strip of LMS logic that
                            lies between them and the channel
East centre                 tracker logic, history memories at the north and south ends of its column, the north
                            one facing east toward the tracker logic that gathers there
East edge                   output rings facing west, smp_out pins in the gap between them
South-west corner           ring node and settings crossing, ring pins on the west edge at its south end
==========================  ==================================================================================

Each stage-1 flop drives a hop of about 80 um to stage 2 and the scan input of its neighbour. As SDFHx1 it left the hops at up to 0.30 ns of slew at SS on the routed block, inside the ECO's slew target, so the ECO buffered some hops and their new wires moved the coupling of the hops beside them. SDFHx3 keeps the hops under 0.17 ns and fits the same seven flops a row of the band.

The first placement pulled the LMS logic west of its memories, toward the engine and the channel, so the spectrum buffers and weights face west and not east as first drawn. Every macro has at least 5 um of routing space in front of its pins, which are on M4 with M1 to M4 blocked over the macro.

Power grid
----------

VDD and VSS run as M1 and M2 rails every 0.54 um, with straps of 0.12 um on M5 at a pair pitch of 2.7 um, 0.288 um on M6 at 2.7 um, 0.544 um on M7 at 5.4 um, and 1.6 um on M8 and M9 at 10.8 um. Over every memory the core's M5 straps give way to straps of 0.216 um at 1.08 um, which put about seven vias on each of the memory's M4 supply stripes and reach the core's M6. M8 and M9 carry power only, and the M9 straps are the block's power pins. Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8 and M9 one of 0.114 um, to keep the via spacing rules.

The block's share of the static drop is 1.25% of 0.70 V, 8.75 mV on each rail, because the modem's grid takes the other half of the 2.5%. The modem's straps cross each M9 strap of the block every 21.6 um, and those crossings are the feed points, written into signoff/spc.feeds.toml by flow/spc/feed_points.tcl from the floorplan's M9 straps, with VSS fed 10.8 um along each strap from VDD. The first grid, with M6 at 5.4 um and M7 at 10.8 um, dropped 1.58% on VDD and 1.91% on VSS at u_fft.u_delay64 on the first routed block at the workload's 70.4 mW. The three delay-line register files draw about 6 mW each side by side, and no M7 strap of VDD crossed the smallest of them. With the present grid the same block drops 0.53% and 0.98% (runs/power_grid.rst).

Clock tree
----------

clk_core enters at the middle of the south edge. In the closure build (commit 3812da4) it clocks 12,575 registers and the 13 memories. Of the registers, 1,483 are free-running and the others sit behind 178 clock gates fed straight from the clock port: the two DFE stage gates with 256 registers each, and 176 gates inferred by synthesis, of which the largest holds 3,909 registers spread over the block and most hold 20 or fewer. Each memory has a gate of its own in its wrapper, which also clocks one register. clk_ring has 8 gates of its own.

Every register is clocked through exactly one leaf driver, and every leaf driver hangs on one balanced tree from the clock port. A gated register's leaf driver is a clock gate, and a free-running register's is a clock buffer. The gate cell ICGx3 and the buffer BUFx3 have the same output stage, so at a leaf's load the two give the same delay to within about 1 ps at SS, TT and FF (40.4 ps at 12 fF and 47.2 ps at 16 fF at SS with a 20 ps input slew). Every register is therefore the same number of buffer stages and one leaf driver away from the port, whichever gate it is behind, and the skew between two registers is the skew of the tree above the leaf drivers plus the difference of their two leaf delays.

The tree is built in four steps.

1. Leaves, at global placement (flow/spc/clock_leaves.tcl), before the chains are stitched and before placement repair. The clock pins of each gate's registers, and the free-running registers of each clock, are split in two along the longer side of their bounding box until a leaf holds at most 16 pins within a half-perimeter of 20 um (CLOCK_LEAF_SIZE and CLOCK_LEAF_DIAMETER). A gate keeps its first leaf and becomes an ICGx3. Each further leaf gets a copy of the gate on the same enable and test enable, named after the gate with the suffix ``_leaf`` and a number. Each free-running leaf gets a BUFx3 named ``clock_leaf_``. Every leaf driver starts at the centre of its pins, or at the nearest edge of a macro or DFE fence that the centre falls on.
2. Tree (flow/spc/cts.tcl). Leaf drivers go back to ICGx3 and BUFx3, since placement repair may size them, and are legalized with every other cell locked. Every memory gate is upsized to ICGx5, placed in the routing gap beside its macro's clock pin and taken off the tree while it is built. The tree builder then runs on the two root nets alone (-clk_nets), with a BUFx24 root and clusters of up to 12 leaf drivers within 50 um. Its sinks are the leaf drivers' clock inputs, so its own balancing applies to every register. The nets below the leaf drivers are not listed, so the builder leaves them as step 1 made them.
3. Leaf trim. A clk_core leaf whose registers arrive more than 3 ps (CLOCK_LEAF_TOLERANCE) from the mean of all registers takes the next faster or slower cell of its kind. The gates step through ICGx3 R, ICGx2 L, ICGx3 L, ICGx4 L, ICGx3 SL and ICGx4 SL, and the buffers through BUFx3 R, BUFx4f R, BUFx3 L, BUFx4f L, BUFx3 SL and BUFx4f SL, some 5 ps a step at a leaf's load. Three rounds of timing at SS set them. The trim takes up the spread of leaf loads (a one-pin leaf beside a 16-pin leaf differs by some 16 ps) and the residual skew of the tree.
4. Memory taps. Each memory gate is hung on a BUFx12f of its own at the buffer output of the finished tree that clocks its macro closest to 50 ps ahead of the mean clock of the flops driving its inputs, with one more BUFx12f for every 60 um of branch and up to four more for delay. Four rounds of timing at SS choose the tap and the stages, and each memory keeps the choice that came closest. The memory taps are chosen after the leaf trim, since the trim moves the flops that drive the memories.

Splitting a gate multiplies the loads on its enable. The gate of 3,909 registers spread over the block splits into some 400 leaves of seven or eight registers, because the 20 um limit binds before the pin count, and its enable then drives some 400 ICG enable pins (about 0.6 pF with its wire). Its buffering costs some 130 ps at SS, to which the leaf delay (28 to 48 ps) and the ICG's enable setup (38 to 52 ps, against 23 to 30 ps for a flop's data pin) add. The leaves are therefore made before placement repair, which buffers and times those enables under the placement margin. A copy computes exactly the clock of the gate it copies, since the enable and test enable are a gate's only inputs, so each register still sees the same gated clock in every mode.

The chains are stitched after step 1, so they follow the leaves. The stitcher counts each leaf driver, gate copy or buffer, as a group.

The tree is judged at SS with estimated parasitics at the tree stage, and on the extracted routed block at sign-off. It must bring each branch kind (free-running leaves, the DFE stage gates, the inferred gates and their copies) within 15 ps of the mean insertion, the port registers within 40 ps of their mean at the tree stage (45.2 ps at sign-off), the skew over all clk_core registers to at most 60 ps, and repair at the tree stage to at most 2,000 hold buffers. The 13 registers that the memory gates clock run with their memories, 50 ps ahead by design, and are left out of the skew figure. Their paths to other registers get hold buffers where they need them.

Clock nets route on M4 to M7. A memory blocks M1 to M4, so a tree net whose driver and loads lie on two sides of a memory crosses it on M6, where the output data of u_reasm also crosses u_reasm.u_ring_b. The global route therefore keeps M6 and M7 at their full capacity less the straps (GRT_UPPER_LAYER_ADJUSTMENT of 0), and takes a quarter of the tracks on M2 to M5 only. With the common adjustment on M6 too, the router took the level-4 net east of u_reasm.u_ring_b round the memory's north end, and the east edge's port registers arrived 43 ps after the mean on the routed block (runs/clock_tree.rst, East edge of the routed tree).

A shift hop between registers of two gates sees the difference of their branch delays as skew. The chains are therefore stitched by clock-gate group first and by location second (flow/scan_stitch.tcl). The groups of clk_core are laid end to end in eight columns of about equal flop count, each group is ordered up and down columns of 10 um, and the eight chains are cut from that order at 1,590 or 1,591 flops. The clk_ring flops, also by group, follow the first flop of the westmost chain, and the one lockup latch sits at their hop back to clk_core. Synchronizer first stages are no scan flops, so no chain can end on one. On the frozen RTL 184 of the 12,714 hops between flops of one clock cross from one group to another, against 5,447 with chains by location alone.

Layer RC and stage margins
--------------------------

Placement, the clock tree and the global route estimate wire parasitics from one resistance and one capacitance per um for each layer from M2 to M7 and one resistance for each cut, in flow/spc/layer_rc.tcl. flow/fit_layer_rc.py fits them to the routed block: each layer's extracted resistance and capacitance, with coupling counted to ground, are summed over the routed wire of every net longer than 20 um and divided by that wire's length. The kit set-up copies the file and adds the rules' resistance of M8 and M9 for the drop analysis.

=====  ===========  =========
Layer  R (ohm/um)   C (fF/um)
=====  ===========  =========
M2     30.72        0.1791
M3     31.92        0.1631
M4     18.29        0.1821
M5     19.11        0.1672
M6     11.91        0.1738
M7     12.53        0.1826
=====  ===========  =========

The layer RC figure is the share of routed nets longer than 20 um whose estimated wire delay lies within 10% of the extracted one, and it must be at least 90%. scripts/rc_correlation.tcl extracts the routed block with every wire and via kept as its own resistor and builds the same network a second time from the layer values. Half of each resistor's capacitance sits at either end, as in the estimator and in the SPEF. The Elmore delay from the driver to the slowest load, with the loads' pin capacitance, is compared for every net with one driver. The check also prints the share of the same nets whose global route length lies within 10% of the routed length. On the routed block of the first sign-off run the figure is 70.5%, with a median error of -0.3%, and the global route length is within 10% for 52.2% of the nets. Release 1.1 gives 69.6% of 8,956 nets, median -1.2%. Resistance matches exactly, while capacitance per um follows each net's neighbours, so the figure stays open.

Repair at placement and at the global route leaves no wire longer than 85 um without a repeater (MAX_WIRE_LENGTH). On M3's layer values (31.92 ohm and 0.1631 fF a um) such a wire has an Elmore delay of 0.5 r c L^2 = 20 ps, so no single hop carries a large share of the error between the global route's estimate and extraction, which the split of the first sign-off run found in the wire delay of single long hops. The resizer warns that this is below the 155 um that would give the least delay, so the limit costs some delay on the longest nets.

The stage margin figures compare the setup WNS at SS of each stage with that of the next. The margin carried at placement (PLACE_SETUP_MARGIN) and at the clock tree (CTS_SETUP_MARGIN) must be at least the WNS lost to the next stage, and sign-off WNS of mode func at SS with extracted parasitics must lie within 20 ps of the global route's estimate. scripts/stage_margins.py reads the margins from flow/spc/config.mk, the WNS from the stage reports and the sign-off figure from the sign-off report of the same 6_final.odb. On the first sign-off run (flow of commit 0ccf25f) placement lost 45 ps against 30, the tree 8 ps against 20, and sign-off landed 47.3 ps below the routed estimate, mostly in the wire delay of the antenna select's high-fanout buffer chain, where the global route's trees differ from the detailed route's. The margins were then set from those losses with some 10 ps of room: 55 ps at placement, 20 ps at the tree and 50 ps at the global route. On the closure build (commit 3812da4) placement lost 91.2 ps, most of it to hold buffers that the tree stage put ahead of an antenna select copy's fan-out, and sign-off landed 85.2 ps below the routed estimate without a post-route ECO.

The post-route ECO stage (flow/eco.tcl) follows detailed routing. It extracts the routed block and gives the driver of any clock net with a register's clock pin over 57 ps of slew at TT the next stronger cell, or, where the driver is already the strongest, a BUFx8 at the centroid of the net's register loads, while buffers and gates on the same net stay on the driver. Buffer inputs on the trunk are not judged, since sign-off judges the registers' clock pins only. The loads of any signal net whose slew on the extracted wires is over the limit less 10% (0.288 ns) then get a BUFx6f of their own at their centroid, because repair_design times nets by wire load and does not see the slew that a long wire's resistance adds. It then repairs slew and capacitance with a margin of 10% (the scan enable included), setup at SS with ECO_SETUP_MARGIN (15 ps), hold at SS and FF with ECO_HOLD_MARGIN (12 ps) while keeping ECO_HOLD_SETUP_MARGIN (5 ps) of setup slack, and setup once more without removing hold buffers, with the scan paths included. It then routes only the nets whose pins changed (ECO_HELD_ROUTE). Each route starts from pin_access, which reads the whole block into the router again, because the router otherwise keeps its own copy of the block between the commands of a session and takes in only some edits. Every other net keeps its wires, which are held as fixed special wiring while the router runs, so that it can neither rip them up nor move them. A held net whose wire crosses a new, resized or moved cell on M1 or M2 is routed again, since its wire can cover the only access to the new pins. A held route that stops on a pin without an access point (DRT-1231) is restored, the nets of every instance on that pin's net are routed again as well, and the route starts over, at most ECO_ACCESS_RETRIES (2) times. The router stops after ECO_ROUTE_PASSES (10) passes. Markers that are left release the held nets that they name and the held nets near them, 0.5 um after the first attempt and 2 um after the second, and the third attempt runs up to the router's 64 passes. Every route names its pass limit, because the router keeps the last one it was given. The router does not judge some rules, such as corner spacing, against held wiring (runs/eco.rst, Held nets). Once every net is a signal net again, pin_access reads the block into the router afresh and the router's own checker (drt::check_drc) then reads the whole die, and each marker between a routed net and a held one sends both nets back to the router with every other net held, up to ECO_ROUTE_CHECKS (3) times. If markers still remain, the round falls back to the full route, which routes every signal net again from its guides and keeps the wires of the clock nets that repair did not touch, and its report line says so. The round then extracts the block once more. A second round follows (ECO_ROUNDS) while a round leaves fewer violations than it found. Each round's database and extraction are kept, and the round with the fewest violations is the stage's result, because a round that falls back to the full route can leave more than it found. After each round the stage reports how far setup and hold slack moved on the endpoints that the round did not touch (those outside the fan-out of every net whose pins changed), with the number of them that moved by more than 3 ps and the 99th percentile of the move, and it ends with a verdict line that lists the setup, hold, slew and capacitance misses and the router markers left in the kept round, or states that there are none. Hold at FF lost about 23 ps between repair and the extraction of the new route in every round measured, and setup up to 38 ps where hold buffers had used up the setup slack of shared nets. The flow's own timing after it is in reports/eco_timing.txt of the build folder. Sign-off judges the database after the ECO, so the last row of the stage margin figure compares the global route's estimate with a netlist that the ECO has changed. That row therefore measures the global route's estimate together with the ECO's repair, not the estimate alone.

The threshold-swap stage (flow/eco_vt.tcl) runs on the ECO's database and keeps every wire. The kit's R, L and SL flavours of a cell have the same footprint, pins and obstructions and differ only in their implant layers, so a swap leaves the route and its extraction as they are, and no later route can move the timing that the stage judged. A session at TT first gives the driver of any clock net whose register pins exceed VT_CLOCK_SLEW (58 ps) its SL flavour. A session at SS and FF then makes passes over the failing setup endpoints, then the hold endpoints, then setup once more. Each pass tries every flavour of every cell on an endpoint's worst path, the capturing register included, and makes the one swap that gains the endpoint most while both checks at the cell's data pins and at the drivers of its inputs stay above VT_SETUP_MARGIN and VT_HOLD_MARGIN (10 ps each), or no worse than they were. A setup pass also tries the driver of the capturing register's clock net in a slower flavour and that of the launching register in a faster one, where the net clocks registers alone and none of them is a port register. Such a swap moves the clock of every register on the net by a few ps, so both checks are watched at all their data pins, and a slower driver must keep their clock slew at SS, which lies above TT's, under VT_CLOCK_SLEW. Registers of clk_ring, latches, clock gates, memories and clock drivers are left alone, because the scan hops from clk_ring into clk_core are timed in shift mode only. Before those passes the session holds the registers' clock arrivals at SS, the memories aside, within VT_REGISTER_SKEW (58 ps, 2 ps inside the aim of 60 ps, since the views are extracted again after fill). It takes the 58 ps window that leaves the fewest registers outside and can still be reached, and gives the leaf driver of every register outside it the nearest faster or slower flavour that brings all of that leaf's registers inside while their data pins keep both checks. The setup passes then move a leaf only within that window. A third session reports shift mode. The stage's figures are in reports/vt_timing.txt and reports/vt_timing_shift.txt of the build folder.

Margins for a rebuild
~~~~~~~~~~~~~~~~~~~~~

A rebuild must pass on whatever route the detailed router gives (runs/repeatability.rst), so each margin is set from the spread measured over the clean builds of release 1.1's flow, and aims inside the limit by more than that spread. A figure that lands between its aim and its limit still passes sign-off, and its run record gives the cause.

========================  =====================================  ===========  ========  ==========================================
Figure at sign-off        Spread over the two clean builds       Aim          Limit     Flow setting
========================  =====================================  ===========  ========  ==========================================
setup, func, SS           +3.0 to +10.3 ps                       +10 ps       0         ECO_SETUP_MARGIN 15 ps, VT_SETUP_MARGIN 10 ps
hold, both modes, FF      +3.1 to +4.4 ps                        +10 ps       0         ECO_HOLD_MARGIN 12 ps, VT_HOLD_MARGIN 10 ps
signal slew               0.309 to 0.327 ns                      0.30 ns      0.32 ns   ECO_SLEW_MARGIN 10% (0.288 ns)
port-register skew, SS    39.4 to 42.1 ps                        40 ps        45.2 ps   leaf tree, 40 ps at the tree stage
static drop, each rail    1.15 to 1.24%                          1.15%        1.25%     first tree levels that drive no branches
========================  =====================================  ===========  ========  ==========================================

The ECO repaired hold to 15 ps while it routed every signal net again, because that route moved hold at FF by some 22 ps on the old tree. The held route moved the endpoints that a round does not touch by 1.4 ps at the 99th percentile in hold, and a hold margin of 12 ps added 416 hold buffers on release 1.3's routed block against 1,996 at 15 ps (run h4), so the held route repairs hold to 12 ps. The two clean builds differ only from the detailed route on, so the spread is that of the route and the ECO.

The release build (commit c4bab53) carried these margins. Placement lost 53.6 ps to the tree against 55 ps, and the tree gained 41.7 ps to the global route, so both margins cover their losses with the present tree. The global route estimated +44.0 ps, the first extraction of the routed block gave -27.3 ps, one ECO round brought it to -8.0 ps, and sign-off gave -8.0 ps, within 0.1 ps of the flow's own extraction. The 71 ps between the global route's estimate and extraction is the part that no stage margin can carry without buying area everywhere, so it is left to the ECO, which needs a second round to close it. Release 1.1 (commit a62fa36) carried the same margins and lost the same amounts up to the global route. Its first extraction of the routed block gave -27.8 ps, 71.8 ps below the estimate, and two ECO rounds and the threshold swaps brought it to +10.3 ps, which sign-off gave to the tenth of a picosecond.

Three routed blocks of the leaf tree have been through sign-off with these margins: release 1.2, the build of commit c909e37 from release 1.2's tree, and release 1.3. They share placement and tree, and the last two share the global route, while each detailed route differs. Over them setup at SS landed at +10.4 to +15.2 ps, hold at FF at +12.7 to +13.4 ps in both modes, the worst signal slew at 0.288 to 0.290 ns and the drop at 0.93% or less on both rails, so every margin kept its figure at or above its aim, setup by 0.4 ps at the least. Port-register skew was 43.9 ps on release 1.2 and 16.5 to 16.7 ps once the global route kept M6's capacity. The margins therefore stay as set. Setup is the one figure whose spread between routes (about 5 ps) reaches its distance from the aim.

Before release 1.7, three routed blocks had been through the held route with the hold margin of 12 ps: release 1.3's, in run h4, and those of releases 1.4 and 1.5. Setup landed at +16.5, +11.5 and +14.8 ps, hold at FF at +11.1, +10.3 and +10.6 ps in both modes, the worst signal slew at 0.288, 0.287 and 0.293 ns, port-register skew at 16.3, 15.3 and 16.7 ps and the drop at 0.93% or less, so every figure stayed at or above its aim, hold at FF by 0.3 ps at the least. Release 1.6 (stage-1 registers of SDFHx3) fell back to the full route in its only round and landed at +18.2 ps setup, +10.5 ps hold at FF (+10.7 ps in shift), 0.288 ns slew, 18.9 ps port-register skew and 0.93% drop. Release 1.7, on release 1.6's routed block, closed its held route in one round and landed at +17.9 ps setup, +11.0 ps hold at FF in both modes, 0.2945 ns slew, 18.5 ps port-register skew and 0.93% drop. The held route moves the hold of untouched endpoints by 1.6 ps at the 99th percentile, so the 12 ps of the ECO's repair keep the figure near 10 ps, and the threshold swaps repair anything under their own margin of 10 ps.
