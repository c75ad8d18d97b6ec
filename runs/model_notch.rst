Notch depth and pass-through error in the reference model
=========================================================

The notch depth bound of the block specification (Spur canceller block, section Arithmetic, Cancellation) rests on a position error of about one interpolation step (1/64 bin), which holds only away from a whole bin. These runs set the distance from a whole bin, the STEP range and the spur level at which the bound holds, and measure the pass-through error at W = 14. They drive model/spc_model.py at W = 14 through scripts/notch_depth.py, one antenna at a time through ``antenna_step`` and the whole block through ``SpurCanceller`` for the pass-through error:

::

    python3 scripts/notch_depth.py --jobs 14 --part equal
    python3 scripts/notch_depth.py --jobs 14 --part unequal
    python3 scripts/notch_depth.py --jobs 14 --part low-step

The first command prints the figures of the spurs of one level and of the pass-through error, first run on commit 35bcc96 in 89 s on four cores. The second prints those of Spurs of unequal level, run on a clone of commit 9cd7798 in 23 min 50 s on 14 cores. Without search 20 and 21, commit 6dff56d printed the same figures on 14 cores and again on 8. The third prints those of Below STEP 128, run on commit b41e241 in 1 min 9 s on 14 cores and on a clone of it in 1 min 42 s on 8 cores, with the same figures. The model is the same in both. Every run is 30 frames long, with LEAK 0, THRESH 0x200 and all slots enabled. Seeds are numpy ``default_rng`` tuples: (1, r, a) for the cases near a whole bin (r from 0 to 3, a = 1 for the drifting antenna), (2, n, s, o, d, r) for the sweep (the indices of noise, STEP, offset, drift and repeat), (3, noise) for the bin noise, (4, -dBFS) for the pass-through error, (5, ...) to (10, ...) and (12, ...) for the runs of unequal level, where the first run of each search spectrum keeps the seed it was found on, (11, noise, s) for the engine's error, and (13, ...) to (15, ...) for the runs below STEP 128. Each spur starts at a phase drawn from the seed.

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

This level counts the noise alone. The specification's level also counts the engine's offset and the sidelobes of the other three spurs, about 11 in units of ``|X|`` at each spur, and puts these spurs at 41.2 to 41.6, 40.5 to 40.9, 38.7 to 39.0 and 34.7 to 34.9 dB for the four noise levels (printed by the run of Below STEP 128).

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
Spur level, distance from a whole bin, STEP            Bound before      Worst in runs    Bound set then
=====================================================  ================  ===============  ================
58 dB or more, 0.1 bin or more, 128 to 255             + 0.2             + 0.18           + 0.2
50 dB or more, 0.2 bin or more, 128 to 255             + 0.2             + 0.19           + 0.2
50 dB, 0.1 bin or more, 128 to 255                     + 0.2             + 0.22           none
40 dB or more, 0.2 bin or more, 128 to 255             + 0.2             + 0.29           + 0.3
40 dB, 0.1 bin or more, 128 to 255                     + 0.2             + 1.36           none
58 dB or more, 0.05 bin or more, 128 to 255            + 0.2             + 0.57           none
58 dB or more, 0.1 bin or more, 96, 64 and 32          + 0.2             + 0.22 to 0.47   none
=====================================================  ================  ===============  ================

The bounds are added to (1 - mu)^a and apply to ``|X|``, not to M. The table of Spurs of unequal level replaced these rows. The worst figures of the last row stood in the specification for STEP 96, 64 and 32 until the runs of Below STEP 128 broke them.

Spurs of unequal level
~~~~~~~~~~~~~~~~~~~~~~

The runs above hold every spur of an antenna at one amplitude, and with spurs of different levels the table failed. A weaker spur near bin 260 between two of amplitude 7,000 near bins 150 and 370, 110 bins away on either side, with a fourth spur near bin 40, kept nearly all of its uncancelled ``|X|``. Report 1 is a spur of 3,569 at 260.102 drifting by -0.0001 bin a frame in noise of 4 rms a component, report 2 one of 2,597 at 260.243 in noise of 100, report 3 one of 3,064 at 260.072, static, in noise of 4. Counted against the noise alone they are at 59.9, 50.8 and 58.6 dB, so the old table gave them the rows for 58 dB at 0.1 bin (+0.2) and 50 dB at 0.2 bin (+0.2), and the figure of 0.62 near a whole bin.

Cause. A sidelobe of another spur is almost equal in the two neighbours of the peak, while the spur's own parts in them have opposite signs, so the sidelobe adds to one neighbour and takes from the other. The neighbours of a spur delta bin from a whole bin differ by about 2 delta^2 of it, so a sidelobe of about delta^2 of its peak, 40 dB below it at 0.1 bin, reverses the sign of D. A sidelobe also stays in the bins, since it turns at another rate than the spur and the weight cannot follow it. In report 1 the spurs of 7,000 leave sidelobes of up to 7,000 / 4 / (512 sin(pi 110 / 512)) = 5.5 each at the weaker spur and the spur near bin 40 up to 1.8 more, against a peak of 892 and a bin noise of 0.90.

The first restatement kept the noise level and added a leakage level, the amplitude against the sum of the sidelobes, with a threshold for each row. A search of the model for failures of that draft broke every row and the figure near a whole bin, with spurs at both thresholds at once, where noise and sidelobes each took their full share (search 1 to 8 below, each first run on the seed it was found on). The level therefore adds the two, and the sum of (A_j / 4) / (512 sin(pi d_j / 512)) over the other spurs, at the positions of the frame, bounds the sidelobes whatever their phase and the other spurs' distance from a whole bin.

The second draft stated that bound in every frame, at 48 dB for 0.1 bin, 44 dB for 0.3 bin and 40 dB for 0.2 bin, with 0.8 near a whole bin at 48 dB. A second search broke each of them with a lone spur in noise just at the row's level (search 9 to 13). In search 10 a noise sample moved the interpolated position in frame 20 so that the rotation missed the phase advance by 0.495 rad against 0.053 rad in the frames around it, and in frame 21 every window bin kept about half of its ``|X|``. Near a whole bin a sidelobe that keeps its phase reversed the sign of D at 0.054 to 0.060 bin (search 14 and 15). The noise is random, so no level bounds the fraction in every frame, and the specification states each bound for at least 999 of every 1,000 frames, with the largest fraction seen.

The third draft took sigma as the rms of a forward bin on the noise alone, averaged over the 512 bins. A third search broke the first row and the figure near a whole bin with lone spurs near bin 0 (search 17 and 18, a spur of 2,150 at bin 1.1081 in noise of 59 rms and one at bin 4.055 in noise of 88, at 52.0 and 50.0 dB by that sigma). On 1,000 seeds the first kept more than (1 - mu)^a + 0.2 in 1,003 of 29,000 windows, always in bin 0, and the second more than 0.8 of the centre bin in 584 of 25,000. Rounding half up at every stage of the engine leaves a fixed offset in every bin, 3.4 at bin 0 and falling to 0.35 at bin 256, which the average over the bins hides. It does not turn with the spur, so it stays in a window bin that holds little of the spur, and for a spur whose centre bin is a multiple of 4 it keeps its phase against the spur, like a held sidelobe, and reverses the sign of D. The same search found that noise-free input gave a sigma of 0 on the noise alone, while the engine's rounding of the spurs is 0.54 rms a bin (search 19, two spurs of 18,000 and 14,572 and no noise, 57 of 15,000 windows over 0.8 on 600 seeds). The specification therefore splits the engine's error into its random part, 0.54 rms in power with the noise, so sigma = sqrt((n / 64)^2 + 0.54^2) for white noise of n rms a component, and the offset, bounded by distance from bin 0 and added with the sidelobes. The run measures both against the exact transform:

::

    noise 59                         rms 0.531, offset at bin 0 3.35, at bin 256 0.35
    noise 250                        rms 0.537, offset at bin 0 3.38, at bin 256 0.38
    noise 1000                       rms 0.537, offset at bin 0 3.36, at bin 256 0.36
    6000 at 256.3, no noise          rms 0.537, offset at bin 0 3.38, at bin 256 0.35
    20000 at 100.4, noise 4          rms 0.536, offset at bin 0 3.36, at bin 256 0.36
    8000 at 1.1 and 200.3, noise 16  rms 0.536, offset at bin 0 3.38, at bin 256 0.35
      0 to   0 bins from bin 0: largest |mean| 3.38, bound 3.4
      1 to   3 bins from bin 0: largest |mean| 2.77, bound 2.8
      4 to  15 bins from bin 0: largest |mean| 2.15, bound 2.2
     16 to  63 bins from bin 0: largest |mean| 1.51, bound 1.6
     64 to 127 bins from bin 0: largest |mean| 0.98, bound 1.0
    128 to 256 bins from bin 0: largest |mean| 0.67, bound 0.7

A fourth search, against the specification's level, ran about 123,000 antenna runs aimed at a spur whose interpolated position is rounded down by almost one step (64 delta just below a whole number, which alone leaves about + 0.146 at STEP 128), at held sidelobes, at spurs near bin 0 with and without flanking spurs, at the edges of the offset bands, and at noise-free input with up to four spurs. Its scripts were not kept. No spectrum kept more than the bound in more than 1 of 1,000 windows. Its worst were a lone spur of 26,041 at 256.1092 in noise of 1,000 rms at 52.0 dB, 3 of 15,950 windows over + 0.2 on 550 seeds and at most + 0.2111 (search 20), and one of 6,541 at 255.7828 at 40.0 dB, 1 of 11,600 over + 0.3 and at most + 0.3114 (search 21). Sidelobes that keep their phase did less harm than noise at the same level.

Six sets of runs, besides the report and search spectra with eight starting phases each, set the rows. Every run is one antenna for 30 frames with LEAK 0 and THRESH 0x200, and the spur of a window is the nearest spur, which no slot missed by more than one bin. No input clipped. A spur's level is the specification's, with the offset bound of its window.

* Alone: one spur near bin 256 in noise of 100 rms a component at levels from 34 to 64 dB in steps of 1 dB, 0.02 to 0.5 bin on either side of a whole bin, STEP 128, 192 and 255, static and drifting by 0.002 bin a frame, two starting phases: 8,184 runs.
* Leaked: a spur of 4,000 in noise of 4 rms, with its level from 34 to 58 dB set by other spurs near half a bin. They sit on both sides about 80 or 120 bins away, on both sides 84 to 86.7 bins away (a whole number of turns in 384 / 512 of the distance, so the sidelobes keep their phase from frame to frame), or as one spur about 250 bins away. STEP 128 and 255, static and drifting: 4,400 runs.
* Mixed: the same places, with noise of 16, 100 or 250 rms and the sidelobes taking half of the total each: 13,288 runs, those that would clip left out.
* Random: two to five spurs at least 80 bins apart, of amplitudes from 300 to 20,000 (log-uniform, the amplitudes and 4.5 times the noise within 32,000), at any distance from a whole bin and any place, static in a third of the runs and otherwise each drifting by up to 0.002 bin a frame, with noise from 2 to 960 rms a component and STEP from 128 to 255: 20,000 runs.
* Tail near bin 256: for each row, a spur at two or three levels 2 dB apart around the row's level, at five distances from the row's edge inwards, static or drifting either way, STEP 128 or 255, held at its level by noise of 250 or 1,000 rms alone, by one sidelobe 84 to 86.7 bins away that keeps its phase, or by noise and sidelobe in equal parts, on 200 seeds each: 240,000 runs.
* Tail near bin 0: for each row, a lone spur at the row's level and at its first three distances, beside bins 0, 1, 2, 4, 8 and 16 above bin 0 and bins 511 and 510 below it, static or drifting either way, STEP 128 or 255, in noise of 4, 59 or 250 rms, on 200 seeds each: 345,600 runs. In noise of 4 the offset takes most of the level. Spurs whose peak stays below THRESH are not acquired and give no windows, which leaves 556,400 windows in the row for 40 dB.

Worst ``|X|`` kept less (1 - mu)^a over the window bins of spurs at the distance given and at the level given or more, over every set but the two tails, with the number of window records:

::

     distance         >= 40         >= 42         >= 44         >= 46         >= 48         >= 50         >= 52         >= 54
          0.1  0.539 1001410  0.539 889527  0.539 783282  0.539 663295  0.211 529664  0.211 404500  0.211 311411  0.154 227986
         0.15  0.311 844506  0.216 748459  0.182 657532  0.179 554245  0.179 439644  0.161 331670  0.159 254666  0.154 186310
          0.2  0.311 716411  0.216 632583  0.179 555287  0.179 465165  0.179 365406  0.159 271726  0.159 207757  0.154 152143
          0.3  0.216 511338  0.216 452159  0.177 398518  0.168 331312  0.158 257493  0.158 186326  0.158 141767  0.154 103911

Within 0.1 bin of a whole bin, the worst ``|X|`` left in a window bin against the centre bin's uncancelled ``|X|``, every window bin four frames or more in the window:

::

        < 0.1  0.971 253441  0.885 228813  0.839 204538  0.839 178436  0.802 148229  0.601 120139  0.575  93815  0.456  69318

The tail runs count, for each row and level, the windows in which a bin keeps more than the bound, over all cases and in the worst case:

::

    near bin 256
    48 dB, edge 0.1, bound 0.2: 545600 windows, 67 over (1.2e-04), largest 0.2437; worst case noise 250, bin 256, offset 0.11, drift +0.000, STEP 128: 16 of 5800 (2.8e-03)
    50 dB, edge 0.1, bound 0.2: 545600 windows, 5 over (9.2e-06), largest 0.2291; worst case noise 1000, bin 256, offset 0.11, drift +0.000, STEP 128: 5 of 5800 (8.6e-04)
    52 dB, edge 0.1, bound 0.2: 545600 windows, 0 over (0.0e+00), largest 0.1995; worst case noise 250, bin 256, offset 0.1, drift +0.000, STEP 128: 0 of 5800 (0.0e+00)
    44 dB, edge 0.3, bound 0.2: 607793 windows, 4 over (6.6e-06), largest 0.2126; worst case noise 1000, bin 256, offset 0.35, drift +0.002, STEP 128: 2 of 5800 (3.4e-04)
    46 dB, edge 0.3, bound 0.2: 609591 windows, 1 over (1.6e-06), largest 0.2064; worst case noise 250, bin 256, offset 0.38, drift +0.002, STEP 128: 1 of 5800 (1.7e-04)
    40 dB, edge 0.2, bound 0.3: 393200 windows, 1 over (2.5e-06), largest 0.3274; worst case noise 1000, bin 256, offset 0.23, drift -0.002, STEP 255: 1 of 2800 (3.6e-04)
    42 dB, edge 0.2, bound 0.3: 525164 windows, 0 over (0.0e+00), largest 0.2461; worst case noise 250, bin 256, offset 0.2, drift +0.002, STEP 128: 0 of 5800 (0.0e+00)
    48 dB, edge -0.1, bound 0.8: 504000 windows, 3 over (6.0e-06), largest 0.8229; worst case sidelobe, bin 256, offset 0.03, drift +0.002, STEP 128: 2 of 5000 (4.0e-04)
    50 dB, edge -0.1, bound 0.8: 504000 windows, 0 over (0.0e+00), largest 0.7915; worst case noise 250, bin 256, offset 0.03, drift +0.000, STEP 128: 0 of 5000 (0.0e+00)
    52 dB, edge -0.1, bound 0.8: 504000 windows, 0 over (0.0e+00), largest 0.6955; worst case noise 250, bin 256, offset 0.03, drift +0.000, STEP 128: 0 of 5000 (0.0e+00)
    near bin 0, places (0, 1, 2, 4, 8, 16, -1, -2), noise (4, 59, 250)
    52 dB, edge 0.1, bound 0.2: 1725600 windows, 0 over (0.0e+00), largest 0.1895; worst case noise 4, bin 0, offset 0.1, drift +0.000, STEP 128: 0 of 5800 (0.0e+00)
    46 dB, edge 0.3, bound 0.2: 1792741 windows, 1 over (5.6e-07), largest 0.2012; worst case noise 59, bin 8, offset 0.35, drift +0.002, STEP 128: 1 of 5800 (1.7e-04)
    40 dB, edge 0.2, bound 0.3: 556400 windows, 0 over (0.0e+00), largest 0.2570; worst case noise 250, bin 0, offset 0.2, drift +0.000, STEP 128: 0 of 5800 (0.0e+00)
    50 dB, edge -0.1, bound 0.8: 2016000 windows, 0 over (0.0e+00), largest 0.7399; worst case noise 4, bin 0, offset 0.03, drift +0.000, STEP 128: 0 of 5000 (0.0e+00)

Edge -0.1 is the figure within 0.1 bin of a whole bin. The rows keep the levels that the tail near bin 256 set under the third draft, 52 dB for 0.1 bin, 46 dB for 0.3 bin, 40 dB for 0.2 bin and 50 dB near a whole bin, at which the worst case of either tail stays below 1 in 1,000 windows. With the offset bound of 0.7 now counted in the level, each spur of the tail near bin 256 is stronger at the same level, so the rates fell (the worst case at 52 dB from 1 of 5,800 to none, at 48 dB from 5.5e-3 to 2.8e-3). In the other sets no window at the rows' levels kept more than the bound:

==============================  =======  =======  =======  =======  ===============  ===============
Row                             Alone    Leaked   Mixed    Random   Tail, bin 256    Tail, bin 0
==============================  =======  =======  =======  =======  ===============  ===============
52 dB or more, 0.1 bin or more  + 0.159  + 0.154  + 0.164  + 0.158  0 in 5,800       0 in 5,800
46 dB or more, 0.3 bin or more  + 0.156  + 0.164  + 0.168  + 0.158  1 in 5,800       1 in 5,800
40 dB or more, 0.2 bin or more  + 0.176  + 0.191  + 0.196  + 0.203  1 in 2,800       0 in 5,800
50 dB or more, within 0.1 bin   0.575    0.467    0.601    0.515    0 in 5,000       0 in 5,000
==============================  =======  =======  =======  =======  ===============  ===============

The bounds of the rows are + 0.2, + 0.2 and + 0.3 over (1 - mu)^a and 0.8 near a whole bin. Before the level counted the other spurs, the rows were 58 dB at 0.1 bin, 50 dB at 0.2 bin and 40 dB at 0.2 bin against the noise alone, with 0.62 at 58 dB and 0.78 at 50 dB near a whole bin. The report and search spectra under the specification's level, worst over their eight phases:

::

      spectrum  level  distance  kept less (1-mu)^a  centre
      report 1   36.1     0.099               1.235    1.17
      report 2   32.9     0.243               0.242    0.17
      report 3   34.8     0.072               1.088    0.98
      search 1   41.2     0.075               0.479    0.39
      search 2   43.1     0.111               0.207    0.17
      search 3   38.5     0.217               0.226    0.16
      search 4   39.9     0.207               0.224    0.18
      search 5   29.9     0.202               0.447    0.17
      search 6   30.3     0.217               0.451    0.17
      search 7   41.8     0.072               0.939    0.90
      search 8   42.5     0.068               0.856    0.89
      search 9   47.7     0.105               0.236    0.06
     search 10   47.7     0.105               0.539    0.49
     search 11   46.8     0.083               0.249    0.17
     search 12   43.7     0.323               0.216    0.16
     search 13   39.7     0.210               0.307    0.15
     search 14   47.8     0.057               0.823    0.82
     search 15   47.8     0.060               0.849    0.84
     search 16   47.7     0.018               0.851    0.83
     search 17   41.6     0.108               0.224    0.13
     search 18   42.0     0.055               0.888    0.81
     search 19   49.3     0.054               0.812    0.80
     search 20   52.0     0.109               0.211    0.15
     search 21   40.0     0.217               0.311    0.16

The distance column is the smallest over the frames, since some of these spurs drift. Search 12 lies in the row for 40 dB at 0.2 bin and keeps at most + 0.216 there. Search 20 lies in the row for 52 dB and search 21 in the row for 40 dB, and each keeps more than the bound in one window of its eight runs, on the seed it was found on. Every other spectrum lies in no row: its level is below 40 dB, or below 46 dB at under 0.3 bin, or below 50 or 52 dB at under 0.2 bin.

Below STEP 128
~~~~~~~~~~~~~~

The specification stated that STEP 96, 64 and 32 keep up to 0.22, 0.30 and 0.47 more than (1 - mu)^a for four spurs of one amplitude 120 bins apart, each 58 dB above the rms of a forward bin for the noise alone and 0.1 bin or more from a whole bin. Those were the sweep's worst over four seeds at one amplitude. A report broke each of them with four static spurs exactly 120 bins apart, 58 to 60 dB above the noise alone:

===========  ======  ========================  =============  ===========================
Input        STEP    Noise, rms a component    Amplitude      Spurs
===========  ======  ========================  =============  ===========================
report 64    64      103.7                     6,880          91.763 + 120 i
report 32    32      96.8                      6,170          47.686 + 120 i
report 96    96      7.7                       3,268          312.841 + 120 i
===========  ======  ========================  =============  ===========================

The run takes these three inputs on 50 seeds each. At STEP 32, 64, 96 and 128 it also runs 1,200 spectra with the spurs exactly 120 bins apart and 1,200 with a random fraction of a bin added to each spur. The first spur lies anywhere in bins 0 to 120, the noise is 0 to 120 rms a component, and the amplitude is 58 to 60 dB above the larger of sigma and the rms of a forward bin measured on 29 blocks of the noise alone, so every spectrum lies inside the former sentence by either reading. Runs whose input clips are left out. Only windows of spurs 0.1 bin or more from a whole bin are counted, and the figure of STEP 128 is the + 0.2 of the table, for comparison only:

::

         input  STEP  runs clipped  noise dB       level  windows   over runs over  largest   miss   over
     report 64    64    50       0 59.0-59.2  40.7- 41.0     5700     96        11    0.336  0.086      0
     report 32    32    50       0 58.5-58.7  40.6- 40.9     5700    135        31    0.519  0.081      0
     report 96    96    50       0 58.8-58.9  39.6- 41.1     5700      2         2    0.225  0.087      0
      exact 32    32  1200       0 58.0-60.0  38.5- 41.4   109421    470       122    0.584  0.106      0
     random 32    32  1195       5 58.0-60.0  38.1- 41.3   109234      0         0    0.467  0.107      0
      exact 64    64  1199       1 58.0-60.0  37.9- 41.3   108730    616        91    0.362  0.106      0
     random 64    64  1196       4 58.0-60.0  38.3- 41.4   109080     19         5    0.338  0.104      0
      exact 96    96  1199       1 58.0-60.0  37.9- 41.3   111475    381        45    0.257  0.104      0
     random 96    96  1199       1 58.0-60.0  38.3- 41.4   108486     18        16    0.234  0.101      0
     exact 128   128  1200       0 58.0-60.0  37.8- 41.4   113376      0         0    0.195  0.104      0
    random 128   128  1196       4 58.0-60.0  38.2- 41.3   108942      4         3    0.210  0.103      0

      report 64: kept 0.336 over (1 - mu)^a in frame 24 at 0.237 bin from a whole bin, level 40.7 dB; up to 14 frames over 0.3 in one run
      report 32: kept 0.519 over (1 - mu)^a in frame 29 at 0.314 bin from a whole bin, level 40.7 dB; up to 6 frames over 0.47 in one run
      report 96: kept 0.225 over (1 - mu)^a in frame 23 at 0.159 bin from a whole bin, level 40.3 dB; up to 1 frames over 0.22 in one run

Noise dB is the level against the noise alone and level the specification's. Over counts the window records above the former figure, runs over the runs with at least one, miss the worst miss of the rotation against the phase advance (rad a frame) and the last column the records in which it passes 0.12.

==========  ==============  ======================  ========================  ======================  ========================
STEP        Former figure   Worst, exact spacing    Over, exact spacing       Worst, random fraction  Over, random fraction
==========  ==============  ======================  ========================  ======================  ========================
96          + 0.22          + 0.257                 381 of 111,475            + 0.234                 18 of 108,486
64          + 0.30          + 0.362                 616 of 108,730            + 0.338                 19 of 109,080
32          + 0.47          + 0.584                 470 of 109,421            + 0.467                 0 of 109,234
==========  ==============  ======================  ========================  ======================  ========================

Cause. The rotation misses the phase advance by at most 0.107 rad a frame in these windows, as in the sweep, and phi / mu for that miss is 0.29, 0.43 and 0.86 at STEP 96, 64 and 32, so the residual can pass the former figures without a larger miss. The sweep's four seeds a setting did not find such a case, and the larger sample does. With the spurs exactly 120 bins apart, the sidelobes of the other spurs advance 120 x 384 / 512 = 90 whole turns a frame more or less than the spur and keep their phase against it, so a spur whose window is over stays over for several frames (up to 14 of 30 in report 64). The figures therefore fail also at the table's rate of 1 in 1,000. With a random fraction on each spur the sidelobes turn and far fewer windows are over. The former sentence also counted the noise alone, while by the specification's level these spurs lie at 38 to 41 dB.

Fix. The specification now gives no bound below STEP 128 and says only that the residual grows, as phi / mu of section Cancellation gives. It no longer states the sweep's rotation miss either, because that was a record of the sweep's runs with four spurs of one amplitude, at a level that counted the noise alone. The table by distance from a whole bin above keeps it. At STEP 128 the same spectra keep at most + 0.195 with exact spacing and + 0.210 with a random fraction.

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

Spurs closer than 80 bins to one another, more than five spurs on an antenna, LEAK other than 0, drift faster than 0.002 bin a frame, widths other than 14 and runs longer than 30 frames were not run. Noise above 1,000 rms a component was not run, except 2,000 rms for lone spurs at 40 dB in the fourth search, and neither were flanking spurs on both sides with their phases set to line up, coloured or impulsive noise, drift that carries a spur across the edge of an offset band, input whose complex modulus passes full scale while neither component clips, nor spurs near THRESH that are released and taken again. Flanking spurs near bin 0 ran only in the fourth search, on 30 seeds a spectrum. The rates of 1 in 1,000 rest on the worst of the sampled cases with 2,800 to 5,800 windows each, not on a bound, and starting phases were drawn from seeds, not steered. The offset bound rests on six inputs measured over 1,740 frames each, with 0.02 to 0.09 of margin over the largest mean seen. Below STEP 128 only static spurs of one amplitude about 120 bins apart with noise up to 120 rms were run, since no bound is given there. The RTL was not run on these cases, since the bench holds it to the model word for word.
