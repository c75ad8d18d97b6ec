Notch depth and pass-through error in the reference model
=========================================================

The notch depth bound of the block specification (Spur canceller block, section Arithmetic, Cancellation) rests on a position error of about one interpolation step (1/64 bin), which holds only away from a whole bin. These runs set the distance from a whole bin, the STEP range and the spur level at which the bound holds, and measure the pass-through error at W = 14. They drive model/spc_model.py of commit 35bcc96 at W = 14 through scripts/notch_depth.py, one antenna at a time through ``antenna_step`` and the whole block through ``SpurCanceller`` for the pass-through error:

::

    python3 scripts/notch_depth.py --jobs 4

The command runs in 89 s on four cores and prints the figures below. Every run is 30 frames long, with LEAK 0, THRESH 0x200 and all slots enabled. Seeds are numpy ``default_rng`` tuples: (1, r, a) for the cases near a whole bin (r from 0 to 3, a = 1 for the drifting antenna), (2, n, s, o, d, r) for the sweep (the indices of noise, STEP, offset, drift and repeat), (3, noise) for the bin noise and (4, -dBFS) for the pass-through error. Each spur starts at a phase drawn from the seed.

Notch depth
-----------

For every frame, every active slot and each of the three bins of its window, the run takes ``|X|`` of the forward bin before any slot cleans it and ``|X|`` after the frame's cancellation, and compares their ratio with (1 - mu)^a. Here a counts the frames since the bin entered the slot's window, and it is 0 in the frame of entry or of acquisition. The distance of a spur from a whole bin is taken at the centre sample of the frame's block.

Near a whole bin
~~~~~~~~~~~~~~~~

Six spurs of amplitude 8,000 sit at bins 40 + 80 i plus -0.04, -0.03, -0.02, +0.02, +0.03 and +0.04 (i = 0 to 5), with complex noise of 4 rms a component and STEP 128. On antenna A they drift by 0.002 bin a frame, so the first three cross a whole bin, and on antenna B they are static. Six such spurs exceed full scale when their phases line up, and the clipped samples are counted. The static run with seed (1, 1, 0) clips nothing and misses the bound in the same bins as the others, so clipping does not cause the misses.

::

         seed  antenna clipped  bins  over centre  worst
      (1,0,1)  A drift       0   504   131   0.34  8.54 (119, 120.001, 14, 1)  5.83 (39, 40.001, 18, 1)
      (1,0,0) B static     921   504    27   0.28  0.28 (200, 199.980, 11, 1880)  0.26 (199, 199.980, 8, 38)
      (1,1,1)  A drift     300   504   128   0.41  3.85 (199, 200.001, 8, 2)  3.81 (201, 200.001, 8, 2)
      (1,1,0) B static       0   504    16   0.30  0.30 (199, 199.980, 5, 39)  0.30 (200, 199.980, 6, 2000)
      (1,2,1)  A drift     310   504   122   0.37  9.49 (39, 40.001, 18, 1)  7.62 (199, 199.999, 8, 1)
      (1,2,0) B static     246   504    27   0.29  0.32 (281, 280.020, 26, 40)  0.30 (281, 280.020, 22, 40)
      (1,3,1)  A drift       0   504   128   0.36  8.00 (201, 200.001, 9, 1)  5.70 (199, 199.999, 8, 1)
      (1,3,0) B static     483   504    21   0.28  0.30 (281, 280.020, 17, 40)  0.29 (279, 280.020, 21, 39)

Over is the number of window bins that keep more than (1 - mu)^a + 0.2 of their ``|X|``. Centre is the worst ``|X|`` left in a window bin against the centre bin's uncancelled ``|X|``, once every bin of the window has been in it for four frames. The worst bins are listed as kept fraction (bin, spur, a, uncancelled ``|X|``). On the static antenna 16 to 27 of 504 window bins miss the bound, 5 to 11 of them centre bins and the others neighbours that hold 33 to 40 against a centre bin of about 2,000. On the drifting antenna 122 to 131 miss, and 448 of those 509 misses are in neighbours that hold less than 50, mostly while the spur lies within 0.025 bin of a whole bin.

The spur's two neighbours hold about delta of it and differ by about 2 delta^2, so within a few hundredths of a bin the sign of the interpolation is set by rounding, by the error of M and by the other spurs' leakage. The rotation then misses by up to about 0.5 rad a frame (table below), against 0.074 rad for an error of one interpolation step.

Distance, STEP and level
~~~~~~~~~~~~~~~~~~~~~~~~

Four spurs of amplitude 6,000 sit at bins 60 + 120 i with offsets +d, -d, +d and -d, for d from 0 to 0.15 in steps of 0.01 and from 0.2 to 0.5 in steps of 0.05. Each set runs static and with all four drifting by +0.002 and -0.002 bin a frame, at STEP 32, 64, 96, 128, 160, 192 and 255, at four noise levels and with four seeds, which is 7,728 runs. The spur level is the amplitude (1,500 at W = 14) against the rms noise of a forward bin, measured on noise alone with the engine's rounding included.

======================  ================  ===========
Noise a component       Noise of a bin    Spur level
======================  ================  ===========
4                       0.90              64.4 dB
96                      1.80              58.4 dB
304                     4.90              49.7 dB
960                     14.93             40.0 dB
======================  ================  ===========

Worst ``|X|`` kept less (1 - mu)^a over the window bins of spurs at least the given distance from a whole bin:

::

    spur 64.4 dB                                  spur 58.4 dB
     STEP  >= 0.05  >= 0.10  >= 0.15  >= 0.20      STEP  >= 0.05  >= 0.10  >= 0.15  >= 0.20
       32     0.91     0.46     0.46     0.46        32     0.83     0.47     0.47     0.47
       64     0.31     0.29     0.29     0.29        64     0.96     0.30     0.30     0.30
       96     0.65     0.22     0.22     0.22        96     0.60     0.21     0.21     0.21
      128     0.37     0.18     0.18     0.18       128     0.35     0.18     0.18     0.18
      160     0.57     0.16     0.16     0.16       160     0.55     0.16     0.16     0.16
      192     0.55     0.14     0.14     0.14       192     0.57     0.14     0.14     0.14
      255     0.30     0.14     0.14     0.14       255     0.54     0.14     0.14     0.14

    spur 49.7 dB                                  spur 40.0 dB
     STEP  >= 0.05  >= 0.10  >= 0.15  >= 0.20      STEP  >= 0.05  >= 0.10  >= 0.15  >= 0.20
       32     1.22     0.43     0.43     0.39        32     1.85     1.35     0.50     0.46
       64     1.15     0.30     0.30     0.30        64     1.62     1.52     0.36     0.33
       96     0.93     0.23     0.23     0.23        96     1.47     1.37     0.35     0.32
      128     0.88     0.21     0.20     0.19       128     1.41     1.36     0.33     0.28
      160     0.77     0.21     0.18     0.18       160     1.36     1.23     0.29     0.25
      192     0.84     0.20     0.17     0.17       192     1.24     1.24     0.29     0.29
      255     0.78     0.22     0.15     0.15       255     1.39     1.18     0.29     0.27

By distance from a whole bin, the worst ``|X|`` left in a window bin against the centre bin's uncancelled ``|X|`` (STEP 128 to 255, every window bin four frames or more in the window) and the worst miss of the rotation against the spur's phase advance (rad a frame, every STEP):

::

    spur dB      0.00-0.02      0.02-0.05      0.05-0.10      0.10-0.50
       64.4   0.34 /  0.17   0.62 /  0.45   0.49 /  0.48   0.16 /  0.10
       58.4   0.33 /  0.17   0.54 /  0.46   0.53 /  0.51   0.17 /  0.10
       49.7   0.34 /  0.17   0.69 /  0.46   0.78 /  0.76   0.17 /  0.12
       40.0   0.40 /  0.24   0.79 /  0.53   1.21 /  0.91   1.23 /  1.13

Within 0.05 bin of a whole bin the bound fails at every level and STEP. At 64 dB it also fails at STEP 160 and 192 on spurs 0.051 to 0.053 bin from a whole bin, so 0.05 bin is the edge of the region where the sign is uncertain. At 40 dB the noise sets the sign up to about 0.15 bin. Below STEP 128 the residual grows as mu falls.

=====================================================  ================  ===============  ================
Spur level, distance from a whole bin, STEP            Bound before      Worst in runs    Bound now
=====================================================  ================  ===============  ================
58 dB or more, 0.1 bin or more, 128 to 255             + 0.2             + 0.18           + 0.2
50 dB or more, 0.2 bin or more, 128 to 255             + 0.2             + 0.19           + 0.2
50 dB, 0.1 bin or more, 128 to 255                     + 0.2             + 0.22           none
40 dB or more, 0.2 bin or more, 128 to 255             + 0.2             + 0.29           + 0.3
40 dB, 0.1 bin or more, 128 to 255                     + 0.2             + 1.36           none
58 dB or more, 0.05 bin or more, 128 to 255            + 0.2             + 0.57           none
58 dB or more, 0.1 bin or more, 96, 64 and 32          + 0.2             + 0.22 to 0.47   none
=====================================================  ================  ===============  ================

The bounds are added to (1 - mu)^a and apply to ``|X|``, not to M.

Pass-through error
------------------

With CTRL 0 and no spur, complex noise at five levels runs through the whole block model for 30 frames, and the output words are compared with the input words in 16-bit units:

==========  ===========================  ==========  ==========
Input       Error, rms a component       Largest     Error
==========  ===========================  ==========  ==========
-80 dBFS    37.66                        189         -58.8 dBFS
-60 dBFS    36.24                        169         -59.1 dBFS
-40 dBFS    37.35                        178         -58.9 dBFS
-20 dBFS    37.34                        175         -58.9 dBFS
-10 dBFS    37.83                        171         -58.8 dBFS
==========  ===========================  ==========  ==========

The error does not depend on the input level. It agrees with the 37.6 rms of the study at -15 dBFS (First synthesis and the engine width).

Not checked
-----------

Spurs closer than 80 bins to one another, LEAK other than 0, drift faster than 0.002 bin a frame, widths other than 14 and runs longer than 30 frames were not run. The RTL was not run on these cases, since the bench holds it to the model word for word.
