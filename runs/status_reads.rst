Status reads and reset timing
=============================

Status reads at the shortest spacing
------------------------------------

The ring node served status reads one at a time over a four-phase handshake whose round trip was six clk_ring cycles. A read whose command byte met a busy handshake was held and issued once the handshake was free, and it was answered in time only if its request started within two cycles of its command byte. Two things combined. A held read was issued even after its frame had ended or its byte 2 had passed, and it then took the handshake from the read behind it. Full reads at two idle cycles come every six cycles, exactly the round trip, so a delay was never made up, and 3-byte reads at two idle cycles come every five cycles, faster than the handshake could serve at all.

Commit c09d7e5 makes a status request a toggle of status_req, answered by a toggle of status_ack, so a request can follow the last one after three clk_ring cycles, and command bytes are never closer than that. A read that finds a request still open gets none. The review of the changed plan (Design review, Review of the status crossing) then showed that a core reset could clear status_ack while the ring node took an answer. Commit e2a12c4 returns 0x0000 for status reads while the synchronized core move request is high, and the bench showed that a core reset of the minimum 16 cycles ends that pulse before the read's byte 2 leaves. Commit 2380632 drops an answer taken or held while it is high.

The streams of the reset_ring run (tb/README.rst, Status reads at the minimum spacing) were run on the RTL before commit c09d7e5 (the status_four_phase bench fault) with the limit of 60 mismatches lifted in a scratch copy, and on commit 2380632:

==================================================  =====  ==================  ===================
Stream                                              Reads  Mismatches before   Mismatches after
==================================================  =====  ==================  ===================
case A, full read, two 2-byte reads, 40 full reads  43     40                  0
case A, the eight other openings                    357    41 each, 328        0
case B, 40 3-byte reads                             40     25                  0
case C, three full reads at one idle cycle          43     0                   0
case C, four full reads at one idle cycle           44     41                  0
ring reset 1 to 6 cycles after a command, A and C   150    0                   0
ring reset 1 to 6 cycles after a command, B         76     24                  0
core reset 1 to 6 cycles after a command            875    1                   0
whole run                                                  459                 0
==================================================  =====  ==================  ===================

::

    MISMATCH reset_ring at 47853000 ps (core cycle 52935, ring cycle 4785): ring_out_data 00, expected 08 (case A, read 4)
    MISMATCH reset_ring at 96463000 ps (core cycle 106707, ring cycle 9646): ring_out_data 08, expected 00 (core reset 1 cycles after a command, read 1)

The first line is from the RTL before the change, the second from commit e2a12c4, whose answer of the read cut by the core reset left with the previous read's value. Each fault of tests/cases/bench_faults that restores one of them fails the run. Every other run of the bench passed before and after. Case C with three reads passed before as well, and only a fourth read at one idle cycle put the old handshake behind.

Reset timing
------------

Before commit c09d7e5 the constraints bounded both reset inputs by ``set_max_delay 904 -ignore_clock_latency`` with ``set_false_path -hold``, so nothing held the edge at which a release is taken, nor the assertion's path through the clears. They are now timed as ports of their clocks. The sign-off's port check wants one budget for both edges of a port, so the budget of rst_core_n, 300 ps, is set by the release, whose far distribution registers are a long wire from the pin. A first budget of 600 ps before the edge for the release and of one period for the assertion was refused by that check.

The figures below are the worst slack of each edge in release 1.8 (run rel10), from ``make reset-timing`` of commit 2380632 on its final database and the views' SPEF, with the constraints of each mode and one corner a session. The reset inputs are timed as ports (constraints, resets): rst_core_n changes at most 300 ps after an edge of clk_core and rst_ring_n at most 9 ns after an edge of clk_ring, both from the mean clock arrival at the port registers, and the removal checks take a change at the edge itself. The release is judged at the recovery and removal checks of every register that the reset clears, and the assertion at the data pins of the synchronous resets that it reaches through the clears (777 flops of the core domain and 148 of the ring domain).

==========  ======  =====================  ====================  =====================  ===================
Reset       Mode    Release, recovery      Release, removal      Assertion, setup       Assertion, hold
                    SS / FF (ps)           SS / FF (ps)          SS / FF (ps)           SS / FF (ps)
==========  ======  =====================  ====================  =====================  ===================
rst_core_n  func    +301.9 / +428.4        +77.9 / +20.7         -350.5 / +2.8          +186.9 / +76.7
rst_ring_n  func    +841.0 / +902.9        +53.5 / +22.3         +323.9 / +631.5        +137.6 / +67.3
rst_core_n  shift   +7,698.4 / +7,824.5    +78.7 / +21.7         +7,046.0 / +7,398.9    +89.0 / +29.7
rst_ring_n  shift   +7,840.1 / +7,902.1    +54.0 / +22.6         +7,461.0 / +7,698.7    +117.7 / +55.7
==========  ======  =====================  ====================  =====================  ===================

The assertion figure of rst_core_n in func is for a fall 300 ps after an edge, against the next edge. Its worst path, to ``u_tracker.scan_select[46]_reg`` through ``unit_rst_n[5]``, takes 0.95 ns at SS with the setup time and the uncertainty, so a fall at least 1 ns before an edge acts at that edge. The sign-off run of release 1.8 gives the same recovery and removal figures (recovery/func/SS +0.30187 ns at unit_rst_n[3]_reg, removal/func/FF +0.020703 ns at unit_rst_n[4]_reg) but does not follow the clear-to-output arcs, so only the report times the assertion. In shift mode test_mode bypasses the synchronizers, so a release also reaches data pins: those of the distribution registers for rst_core_n (setup +7,644.2 ps at SS, hold +39.1 ps at FF) and the synchronous resets of the ring domain for rst_ring_n (+7,484.8 ps and +55.4 ps).
