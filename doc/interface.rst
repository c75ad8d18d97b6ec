Interface of the spur canceller block
=====================================

The block ``spc`` takes two receive antenna streams as 64-bit words, removes up to 32 tracked spurs per antenna in the frequency domain and returns the cleaned words at a constant latency. It also carries the transmit DFE bus from its north edge to its south edge through two register stages, and it is configured over a byte-wide register ring.

Ports
-----

======================  =====  =====  ==========  ================================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ================================================
clk_core                in     1                  core clock, 0.904 ns (1.106 GHz)
clk_ring                in     1                  ring clock, 10 ns, asynchronous to clk_core
rst_core_n              in     1      async       core domain reset, active low
rst_ring_n              in     1      async       ring domain reset, active low
smp_in_valid            in     1      clk_core    sample word valid
smp_in_data             in     64     clk_core    sample word
smp_out_valid           out    1      clk_core    cleaned word valid
smp_out_data            out    64     clk_core    cleaned word
dfe_in_valid            in     1      clk_core    transmit DFE bus valid, north edge
dfe_in_data             in     256    clk_core    transmit DFE bus data, north edge
dfe_out_valid           out    1      clk_core    DFE bus valid, south edge
dfe_out_data            out    256    clk_core    DFE bus data, south edge
ring_in_frame           in     1      clk_ring    high for every byte of a ring frame
ring_in_data            in     8      clk_ring    ring byte
ring_out_frame          out    1      clk_ring    forwarded frame marker
ring_out_data           out    8      clk_ring    forwarded ring byte
scan_en                 in     1                  scan shift enable, 0 in functional mode
test_mode               in     1                  test mode, 0 in functional mode
scan_in                 in     8                  scan chain inputs
scan_out                out    8                  scan chain outputs
======================  =====  =====  ==========  ================================================

All inputs are sampled and all outputs change on the rising edge of their clock. In functional mode scan_en and test_mode must be 0. Every output except scan_out comes straight from a register.

Sample words
------------

A sample word carries one complex sample of each antenna, 16 bits each in two's complement:

=========  ===============
Bits       Field
=========  ===============
15:0       antenna 0, I
31:16      antenna 0, Q
47:32      antenna 1, I
63:48      antenna 1, Q
=========  ===============

The cleaned word on smp_out_data has the same format. Antenna 0 is called A and antenna 1 is called B below.

Sample input
~~~~~~~~~~~~

Samples arrive at 122.88 Msps, one word every ninth cycle of clk_core. A word is presented by holding smp_in_valid high for exactly one cycle. The block accepts a word when all of these hold:

* the core domain is out of reset (see Resets),
* smp_in_valid is high,
* at least nine cycles have passed since the previous accepted word, or no word has been accepted since the core reset ended.

A word that fails the last rule is dropped, so a burst can never make frames come closer than 3,456 cycles. There is no back-pressure and no error flag. Accepted words are numbered from 0 after each core reset, and word n carries sample n of each antenna.

Frames
~~~~~~

Frame j holds the new samples 384 j to 384 j + 383. Its overlap-save block is the 512 samples 384 j - 128 to 384 j + 383 of each antenna, where samples with a negative index are zero. Frame 0 after a core reset therefore uses zeros for its overlap. Let t(j) be the cycle in which the word carrying sample 384 j + 383 is accepted.

Sample output
~~~~~~~~~~~~~

The cleaned sample n = 384 j + m (m from 0 to 383) of both antennas leaves as one word, with smp_out_valid high for one cycle, in cycle

    t(j) + 3,273 + 9 m.

When the input keeps the nine-cycle cadence, word n is accepted in cycle t(j) - 9 (383 - m), so every word leaves exactly

    L = 6,720 cycles

after it was accepted. That is within the limit of 8,192. A late word (a gap of more than nine cycles) moves t(j) and so shifts the output of its whole frame, and the latency of the samples before it in that frame grows by the extra gap. smp_out_valid is low in every other cycle, and smp_out_data then holds the last word sent. smp_out_data is zero from the first rising edge of clk_core at which the core domain behaves as reset (see Resets) until the first word after the reset leaves. The first frame after a core reset leaves in full, so every accepted sample leaves exactly once unless a core reset intervenes.

The value of each cleaned word is given by the reference model (Spur canceller block, section Arithmetic). With no spur active, the output equals the input within the pass-through error stated there.

DFE pass-through
----------------

The bus passes with exactly two register stages of clk_core and no logic:

* dfe_out_valid in cycle c + 2 equals dfe_in_valid in cycle c.
* If dfe_in_valid is high in cycle c, dfe_out_data in cycle c + 2 equals dfe_in_data in cycle c. Otherwise dfe_out_data in cycle c + 2 keeps the data of the last valid word.

The pipe has no reset. It keeps passing words while the core domain is in reset, and dfe_out_valid is known two cycles after dfe_in_valid is first driven. dfe_out_data is unknown until the first valid word has passed.

Register ring
-------------

The ring links the four blocks of the modem and its controller. Every byte that enters on ring_in leaves on ring_out exactly six clk_ring cycles later: ring_out_frame in cycle c + 6 equals ring_in_frame in cycle c, and ring_out_data in cycle c + 6 is the byte of cycle c, changed as stated below. ring_out_frame and ring_out_data are 0 while no frame passes.

Frames
~~~~~~

A frame is a run of cycles with ring_in_frame high. Frames must be separated by at least one cycle with ring_in_frame low. The bytes of a frame are:

=====  ==========================================================
Byte   Content
=====  ==========================================================
0      hop count
1      command: bit 7 is 1 for a write and 0 for a read, bits 6:0 are the register address
2      data bits 15:8
3      data bits 7:0
=====  ==========================================================

Every node decrements byte 0 of every frame by one, modulo 256. A node takes the frame whose byte 0 is zero on arrival, so a taken frame leaves with a hop count of 255 and no later node takes it. The controller addresses the k-th block after it with a hop count of k.

* A taken write with at least four bytes writes {byte 2, byte 3} to the register when byte 3 arrives. A write to a read-only or unused address is ignored. Its bytes leave unchanged apart from byte 0.
* A taken read leaves with bytes 2 and 3 replaced by the register's value, high byte first. Bytes that a short frame lacks are not added.
* Bytes after the fourth, and every byte of a frame that is not taken, leave unchanged apart from byte 0.

Registers
~~~~~~~~~

Registers are 16 bits wide. Unused bits and unused addresses read as zero.

=========  ============  ======  ===========  ==========================================================
Address    Name          Access  Reset        Function
=========  ============  ======  ===========  ==========================================================
0x00       CTRL          rw      0x0003       bit 0 cancel enable, bit 1 acquisition enable
0x01       STEP          rw      0x0080       bits 7:0 LMS step size, mu = STEP / 256
0x02       LEAK          rw      0x0000       LMS leakage, weights shrink by LEAK / 65,536 a frame
0x03       THRESH_A      rw      0x0200       detection threshold of antenna A, in magnitude units
0x04       THRESH_B      rw      0x0200       detection threshold of antenna B
0x05       ENABLE_A_LO   rw      0xFFFF       enables of spur slots 0 to 15 of antenna A
0x06       ENABLE_A_HI   rw      0xFFFF       enables of spur slots 16 to 31 of antenna A
0x07       ENABLE_B_LO   rw      0xFFFF       enables of spur slots 0 to 15 of antenna B
0x08       ENABLE_B_HI   rw      0xFFFF       enables of spur slots 16 to 31 of antenna B
0x10       LOCK_A_LO     ro      0x0000       lock flags of slots 0 to 15 of antenna A
0x11       LOCK_A_HI     ro      0x0000       lock flags of slots 16 to 31 of antenna A
0x12       LOCK_B_LO     ro      0x0000       lock flags of slots 0 to 15 of antenna B
0x13       LOCK_B_HI     ro      0x0000       lock flags of slots 16 to 31 of antenna B
0x14       ACTIVE_A_LO   ro      0x0000       active flags of slots 0 to 15 of antenna A
0x15       ACTIVE_A_HI   ro      0x0000       active flags of slots 16 to 31 of antenna A
0x16       ACTIVE_B_LO   ro      0x0000       active flags of slots 0 to 15 of antenna B
0x17       ACTIVE_B_HI   ro      0x0000       active flags of slots 16 to 31 of antenna B
0x18       ENGINE        ro      0x0000       bits 11:0 engine cycles of the last complete frame
0x40+s     POS_A         ro      0x0000       bits 14:0 tracked position of slot s of antenna A, in 1/64 bin, kept after release
0x60+s     POS_B         ro      0x0000       bits 14:0 tracked position of slot s of antenna B
=========  ============  ======  ===========  ==========================================================

Registers 0x00 to 0x08 are the settings. They live in the clk_ring domain and read back at once. Registers from 0x10 are status of the core domain. The command byte of a status read sends a request to the core, which answers with the value that it holds in one clk_core cycle. That cycle ends before the first rising edge of clk_ring after the one that samples the command byte. The answer is back in the ring domain two cycles later, and the next request can start then. Command bytes are at least three cycles apart, so every status read is answered, whatever the length and spacing of the frames before it. These times hold with clk_core at its period of 904 ps.

A status read returns 0x0000 if the core domain is in reset when its command byte is sampled, or if rst_core_n falls before the third rising edge of clk_ring after that one. If rst_core_n falls later, before byte 2 leaves, the read returns its value or 0x0000. After a core reset ends, status reads return 0x0000 until the settings move that the core requests has landed, a few clk_ring cycles later, while every status register still reads 0.

Settings moves
~~~~~~~~~~~~~~

The core works from an active copy of the settings. A write lands in the ring domain's register at once, and a move then copies all settings to a shadow in the core domain, which takes a few clk_ring cycles. The shadow becomes the active copy at the next frame start, so every frame uses one consistent set of settings. A write made while a move is pending is not lost: it is carried by a second move, which starts as soon as the pending one ends. A setting written at least 200 ns before cycle t(j) is in force for frame j and every later frame. The end of a ring reset counts here as a write of the reset values.

Status updates
~~~~~~~~~~~~~~

The status registers of antenna A change once a frame, about 1,400 cycles after t(j) + 3, and those of antenna B about 500 cycles later. A read of a position register or of ENGINE that meets an update returns the old or the new value, whole. The lock and active flags are written slot by slot, so a read of LOCK or ACTIVE during an antenna's update can return new flags for some slots and old flags for others (see Shared resources).

ENGINE counts the cycles of frame j in which a valid point enters the FFT engine, from cycle t(j) to cycle t(j + 1) - 1, and takes that count within 8 cycles after t(j + 1). Every frame, frame 0 after a core reset included, runs four transforms of 512 points, so ENGINE reads 2,048 from the end of frame 0 onwards. It reads 0 after a core reset until frame 0 ends, and holds its value while no new frame starts.

Resets
------

Each reset input is asserted asynchronously and released through a two-stage synchronizer of its own clock. Both inputs are timed like the other ports, from the rising edge of their clock at its mean arrival at the port registers (Integration of the spur canceller block, Port budgets). The times below count from that edge.

A release of rst_core_n that comes at or after a rising edge of clk_core, and at most 300 ps after it, is taken at the next edge. A release at another time can be taken one edge later. Counted with the edge that takes the release as the first, the core domain leaves reset at the third rising edge of clk_core, because one register stage after the synchronizer carries the reset to the units. Every port of the core domain leaves reset at that same edge. A release of rst_ring_n at most 9 ns after a rising edge of clk_ring is taken at the next edge, and the ring domain leaves reset at the second rising edge of clk_ring counted the same way. The first cycle after a reset ends is the cycle that begins at the edge at which the domain leaves reset, and a transfer presented in that cycle is taken.

An assertion acts through the asynchronous clears of the synchronizers and of the core reset's distribution registers, which then reach the synchronous resets of their units. The core domain behaves as stated below for a reset that is asserted from the first rising edge of clk_core that comes at least 1 ns after rst_core_n falls, which is the second or the third edge after the fall, and part of it can do so earlier. The ring domain does so from the next rising edge of clk_ring after a fall at most 9 ns after an edge.

==========  =========================  =======================================================================
Reset       Minimum length             While asserted, and after it ends
==========  =========================  =======================================================================
rst_core_n  16 clk_core cycles         smp_in words are dropped and smp_out_valid is 0. All frames in progress
                                       are lost. The sample count restarts at 0, frame 0 uses a zero overlap,
                                       every spur slot is released and status reads 0. After the reset the core
                                       requests a settings move, and until it lands the core uses the reset
                                       values. The ring domain is not affected and keeps forwarding frames.
                                       The DFE pipe is not affected.
rst_ring_n  4 clk_ring cycles          ring_out_frame and ring_out_data are 0 and arriving frames are dropped,
                                       including the rest of a frame that began before or during the reset.
                                       Settings return to their reset values, and when the reset ends these are
                                       moved to the core and take effect at the next frame start. The core
                                       domain keeps processing samples with its active settings.
==========  =========================  =======================================================================

Both resets may be asserted together, which is the power-up case. Frames that arrive with their first byte in the first cycle after rst_ring_n's reset ends are handled normally, and so is a sample word accepted in the first cycle after rst_core_n's reset ends.

In test mode (test_mode high) both synchronizers are bypassed. rst_ring_n then acts directly on the synchronous resets of the ring domain, so a byte sampled at the first rising edge of clk_ring after rst_ring_n rises is handled normally. rst_core_n acts directly on the register stage that carries the core reset, so the core domain leaves reset at the first rising edge of clk_core after rst_core_n rises.

Shared resources
----------------

Where two requests can meet on one register, buffer or memory, the outcome is fixed as below, or the order is free and either outcome is allowed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Resource
     - Requests that meet
     - Outcome
   * - Settings register (0x00 to 0x08)
     - A write frame and a read frame to the same register
     - Frames are handled in the order in which they arrive. A read in a frame after the write returns the written value, and a read in a frame ahead of it returns the old value. A frame carries one command, so it never both writes and reads.
   * - Settings register and the core's active copy
     - A write and a read-back of the same register within one frame of samples
     - The read returns the ring domain's register, which the write has changed at once. The core keeps the settings of the frame in progress and takes the written value at the first frame start after its move lands (see Settings moves), so a read-back does not show which value the core works with.
   * - Settings move
     - A write while a move is pending, or in the clk_ring cycle in which a move starts
     - The pending move carries the values from before the write. The write is carried by a second move, which starts as soon as the pending one ends.
   * - Settings shadow in the core
     - A move that lands in the clk_core cycle of a frame start
     - The frame start takes the shadow as it was before that cycle, so the move takes effect at the frame start after it.
   * - Position registers (0x40 to 0x7F)
     - A status read while the tracker updates the slot
     - The order is free. A slot's position is written in one cycle and a read samples it in one cycle, so the read returns the old or the new position, whole.
   * - Lock and active registers (0x10 to 0x17)
     - A status read while the tracker works through an antenna's slots
     - The order is free. A read samples the 16 flags in one cycle, so each flag is old or new. The tracker writes the flags slot by slot, the tracked slots in slot order and then the acquired ones, so a read during the tracking of an antenna can return new flags for some slots beside old flags for the others. Tracking takes place within frame cycles 1,064 to 1,540 for antenna A and 1,576 to 2,052 for antenna B (Spur canceller block, section Schedule), and a read outside them returns the flags of one frame.
   * - ENGINE (0x18)
     - A status read while the count is copied at a frame start
     - The order is free. The count is copied in one cycle and a read samples it in one cycle, so the read returns the count of the frame that has just ended or the count before it, whole.
   * - Spectrum buffer bin
     - Two spurs whose three-bin windows share a bin (slots at bins 100 and 102 share bin 101)
     - The shared bin gets both subtractions in slot order, and each slot's weight update uses the error left after its own subtraction.
   * - Spectrum buffer word
     - Two spurs whose bins share a word (bins b and b + 256)
     - Both bins are cleaned as if they were in separate words.
   * - Input ring
     - A sample write and a block read of the same ring
     - The order is free. The framer's port serves both, and the order of the samples is never changed.
   * - Output ring
     - Inverse points written while earlier words are read
     - The order is free and has no visible effect on the output stream.

Scan
----

In shift mode (scan_en and test_mode high, both clocks at 10 ns) the eight chains shift from scan_in[i] to scan_out[i]. The chains are built from inverting scan flip-flops, so a bit may arrive inverted. The chain order and polarity are written by the flow at stitching. In functional mode scan_out is driven by the chain ends and carries no function.
