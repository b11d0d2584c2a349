024: the tone-phase residual in the model (EST_CONTROL.TONE_PHASE)
==================================================================

The reference model now carries the eco1 revision of the specification (Functional ECO eco1). In it
``EST_CONTROL.TONE_PHASE`` is stored, and with the field at 1 the residuals come from the phase of each pair's
cross-spectrum summed over the bins, as the specification gives it bit for bit. The closed loop of run 021 ran
again with that residual, and then on a carrier offset, a polarization rotation and starts at the edge of the
capture range. Everything ran in the model at ``827e53d`` with these changes, ``ESTIMATOR_TAPS`` 2. The RTL was
not touched.

The field in the model
----------------------

``DeskewModel(valid, samples, ..., revision="eco1")`` builds the eco1 model. The default, ``revision="base"``, is
release 1.1: bit 3 of ``EST_CONTROL`` is not stored and reads 0. In eco1 the bit is stored, reads back and is
cleared by every reset.

- The processing takes ``TONE_PHASE`` at the bank swap, where it starts, and keeps it. A write of the bit during a
  processing changes nothing in it, so the model does not mark its estimator state uncertain.
- With the field at 1 the residuals are ``tone_residuals`` of ``deskew_model.py``, beside ``slope_residuals``: the
  38-bit sums of the new averages, their redundant sign bits, ``t16 = (T << n) >>> 22``, the model's ``cordic`` and
  ``rdiv(512 phi, TONE_CENTER)`` clamped, 0 for a ``TONE_CENTER`` of 0.
- After the runs below, two sums of 0 were given a residual of 0 (the specification, The residual). Before, they
  read ``cordic(0, 0)`` = 290,929 in 2^-20 turn, a residual of 20, so a sweep without signal moved XQ and YI by 10
  and YQ by 20 at every update. The runs were not repeated: every run of this record carries signal and noise in
  every tributary, where both sums of a pair are not 0.
- ``TONE_CENTER`` is the top's register when the processing is evaluated. The division takes it at a cycle the
  model does not track, so a write of ``TONE_CENTER`` during a processing that took ``TONE_PHASE`` 1 makes the
  state uncertain, as a write of ``TONE_STEP`` does for the phase slope.

``demo_loop.py`` takes ``--revision``. ``--residuals tone-sum`` now means revision eco1 with ``TONE_PHASE`` set in
the ``EST_CONTROL`` word it writes (0x421F in place of 0x4217), and the loop's own version of the residual is gone.
It had normalized the sums by ``abs().bit_length()``, which differs from the redundant sign bits for negative
powers of two and for sums under 2^15. On the reset and firmware settings at roll-off 0.1, seeds 1 to 5 (the
commands below, run also on the tree at ``827e53d``), the old version and the field gave the same delays, ``k``
and residuals at every update. ``--residuals tone-bin`` (the tone bin 32 alone) was dropped, since it needed the
old helper and is not what the revision computes.

``signals.qam_tributaries`` gained a carrier offset (``frequency_offset``, cycles per sample) and a polarization
rotation (``polarization_angle`` and ``polarization_phase``). Both act on the complex fields X = XI + j XQ and
Y = YI + j YQ before the IQ mixing, the skews and the quantization, in the rotation

.. code-block:: none

   X' = (cos a X + sin a e^(j d) Y) e^(j 2 pi f n)
   Y' = (-sin a e^(-j d) X + cos a Y) e^(j 2 pi f n)

The offset is rounded to a whole number of cycles in each block of 3,145,728 samples, so that every block stays
periodic (0.001 becomes 0.00100008, 0.01 becomes 0.0099999). ``demo_loop.py`` sets them with ``--frequency-
offset``, ``--polarization-rotation`` and ``--polarization-phase`` (degrees). Without them the signal is the old
one to the byte: the check of ``make check-signals`` passed (70 checks), and ``demo_loop.py`` with its old options
printed the same lines as before.

Vectors of the base revision
----------------------------

``make vectors`` ran in two copies of the tree, one at ``827e53d`` and one with only the three model files of this
change, and ``model/make_vectors.py tests/cases/qam/qam_loop.json --taps 2`` besides. ``md5sum build/vectors/*/*``
gave the same 30 sums in both (stim, exp and script of the nine cases and of ``qam_loop``), so the base revision
writes every vector identical to the byte.

Every bin on the tone at TONE_STEP 0x800000
-------------------------------------------

The bins that ``sweep_bins`` records at ``TONE_STEP`` 0x800000 were compared with those it records at a step of 0,
where every bin lies on ``TONE_CENTER`` as bin 32 always does, on random taps::

    python3 -c '
    import sys; sys.path.insert(0, "model")
    import numpy as np, deskew_model as dm
    rng = np.random.default_rng(1)
    for taps in (1, 2, 3, 4):
        for dwell in (512 // taps * taps, 1024 // taps * taps):
            samples = rng.integers(-128, 128, size=(64 * dwell // taps, taps))
            equal = (dm.sweep_bins(samples, 0x714000, 0x800000, dwell, taps)
                     == dm.sweep_bins(samples, 0x714000, 0, dwell, taps)).all(axis=1)
            print("T %d, DWELL %4d: %2d of 64 bins equal, %2d of the 32 odd bins"
                  % (taps, dwell, equal.sum(), equal[1::2].sum()))'

    T 2, DWELL  512: 64 of 64 bins equal, 32 of the 32 odd bins
    T 2, DWELL 1024: 64 of 64 bins equal, 32 of the 32 odd bins
    T 4, DWELL  512: 32 of 64 bins equal,  0 of the 32 odd bins

``T`` of 1 and 3 gave 64 of 64 as well, and ``T = 4`` loses every odd bin, as the specification states.

Closed loop on the QAM signal
-----------------------------

The runs are those of run 021's change, now with the specification's residual: 1,600,000 cycles, ``EST_CONTROL``
0x421F, ``TONE_STEP`` 0x800000, at the reset settings (``DWELL`` 512, ``SPECTRUM_SHIFT`` 10) and the firmware
settings (``DWELL`` 1024, ``SPECTRUM_SHIFT`` 11)::

    python3 model/demo_loop.py --signal qam --roll-off 0.1 --tone-step 0x800000 --residuals tone-sum \
        --cycles 1600000 --seeds 1 2 3 4 5

and the same with ``--firmware``, at roll-off 0.3 and on seeds 6 to 10. A seed took 31 to 64 s on one core, six
processes side by side, and a process 1.1 GB. They are judged as in run 021 (pair skews within 2/32 sample, ``k``
within 27/1024, settled at the first of at least three updates that all meet the skew need), and the tables give
median (worst) over the seeds in 1/32 sample and 1/1024.

.. list-table::
   :header-rows: 1

   * - settings, roll-off, seeds
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.1, 1 to 5
     - 5 of 5
     - 0.2 (1.8)
     - 0.4 (0.6)
     - 1.4 (1.6)
     - 2.0
     - 15.9 (19.9)
     - 13.9 (16.9)
     - 45 (80)
     - 738,229 (1,312,404)
   * - reset, 0.3, 1 to 5
     - 5 of 5
     - 0.2 (0.2)
     - 0.4 (0.4)
     - 0.4 (0.4)
     - 2.0
     - 15.9 (18.9)
     - 14.9 (16.9)
     - 20 (25)
     - 328,104 (410,129)
   * - firmware, 0.1, 1 to 5
     - 4 of 5
     - 0.2 (1.2)
     - 0.4 (1.4)
     - 0.6 (0.6)
     - 2.2
     - 11.9 (14.9)
     - 11.9 (14.9)
     - 25 (30)
     - 819,729 (983,674)
   * - firmware, 0.3, 1 to 5
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 14.9 (16.9)
     - 11.9 (16.9)
     - 20 (25)
     - 655,784 (819,729)
   * - reset, 0.1, 6 to 10
     - 5 of 5
     - 0.2 (1.2)
     - 0.6 (0.6)
     - 0.6 (1.4)
     - 2.0
     - 15.9 (17.9)
     - 15.9 (20.9)
     - 60 (85)
     - 984,304 (1,394,429)
   * - reset, 0.3, 6 to 10
     - 5 of 5
     - 0.2 (1.2)
     - 0.4 (0.6)
     - 0.4 (0.6)
     - 2.0
     - 17.9 (18.9)
     - 15.9 (20.9)
     - 20 (25)
     - 328,104 (410,129)
   * - firmware, 0.1, 6 to 10
     - 5 of 5
     - 0.2 (1.2)
     - 0.6 (0.6)
     - 0.6 (0.6)
     - 1.4
     - 14.9 (15.9)
     - 12.9 (13.9)
     - 30 (30)
     - 983,674 (983,674)
   * - firmware, 0.3, 6 to 10
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 13.9 (17.9)
     - 12.9 (15.9)
     - 25 (25)
     - 819,729 (819,729)

Every row equals the row of run 021 for the same case. 39 of 40 runs settle. The miss is again seed 5 at the
firmware settings and roll-off 0.1, where XQ stood 2.2/32 off at update 7 and the run has only 9 updates.

Carrier offset
--------------

Both fields turn by ``e^(j 2 pi f n)`` at roll-off 0.3, seeds 1 to 5::

    python3 model/demo_loop.py --signal qam --roll-off 0.3 --frequency-offset 0.01 --tone-step 0x800000 \
        --residuals tone-sum --cycles 1600000 --seeds 1 2 3 4 5

.. list-table::
   :header-rows: 1

   * - settings, offset
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.001
     - 5 of 5
     - 0.2 (0.2)
     - 0.4 (0.4)
     - 0.4 (0.6)
     - 2.0
     - 15.9 (17.9)
     - 12.9 (17.9)
     - 25 (25)
     - 410,129 (410,129)
   * - reset, 0.01
     - 5 of 5
     - 0.2 (0.2)
     - 0.4 (0.6)
     - 0.4 (0.6)
     - 2.0
     - 14.9 (15.9)
     - 11.9 (12.1)
     - 20 (25)
     - 328,104 (410,129)
   * - firmware, 0.001
     - 5 of 5
     - 0.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 14.9 (17.9)
     - 10.9 (11.9)
     - 20 (20)
     - 655,784 (655,784)
   * - firmware, 0.01
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 15.9 (16.9)
     - 9.1 (11.1)
     - 20 (20)
     - 655,784 (655,784)

All 20 settle within the need. The offset leaves ``|s|^2`` and its tone as they are, as the specification
expects.

Polarization rotation
---------------------

X and Y are mixed evenly (``--polarization-rotation 45``), with 0 or 90 degrees between the fields
(``--polarization-phase``), at roll-off 0.3, seeds 1 to 5:

.. list-table::
   :header-rows: 1

   * - settings, phase between the fields
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0 degrees
     - 5 of 5
     - 0.2 (0.2)
     - 0.6 (0.6)
     - 0.4 (0.6)
     - 2.0
     - 15.9 (16.9)
     - 12.9 (17.9)
     - 25 (30)
     - 410,129 (492,154)
   * - reset, 90 degrees
     - 5 of 5
     - 0.2 (0.2)
     - 0.4 (0.6)
     - 0.4 (0.6)
     - 2.0
     - 15.9 (18.9)
     - 16.9 (20.9)
     - 25 (30)
     - 410,129 (492,154)
   * - firmware, 0 degrees
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 12.9 (15.9)
     - 11.9 (14.9)
     - 25 (25)
     - 819,729 (819,729)
   * - firmware, 90 degrees
     - 5 of 5
     - 0.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 13.9 (16.9)
     - 12.9 (22.1)
     - 25 (25)
     - 819,729 (819,729)

All 20 settle within the need. The worst ``k`` error is 22.1/1024 (``k_Y``, firmware settings, 90 degrees). The
rotated signal has no differential group delay, so both polarizations' tones add in phase.

Capture range
-------------

At the reset settings, roll-off 0.3, seeds 1 to 5, XQ was made to lag XI by 1.0 sample and by 1.3 samples, the
other skews as before (``--delays 1.0 -0.45 0.3`` and ``--delays 1.3 -0.45 0.3``). Half a symbol is 1.13 samples.
At 1.3 only the pair (XI, XQ) starts outside. (XQ, YQ) starts 1.0 sample apart, (YI, YQ) 0.75.

.. list-table::
   :header-rows: 1

   * - XQ lags XI by
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - 1.0 sample (inside)
     - 5 of 5
     - 0.0 (1.0)
     - 0.4 (0.4)
     - 0.4 (0.6)
     - 2.0
     - 16.9 (20.9)
     - 14.9 (16.9)
     - 20 (25)
     - 328,104 (410,129)
   * - 1.3 samples (outside)
     - 0 of 5
     - 71.6 (72.6)
     - 0.4 (0.4)
     - 0.6 (72.6)
     - 73.0
     - 85.9 (91.9)
     - 14.9 (63.9)
     - -
     - -

A start just inside settles on every seed. From 1.3 samples no run settles. XQ ends at 94 or 95 against 22.4 on
every seed, 71.6 to 72.6/32 above, so XI and XQ leave the block one symbol (72.3/32) apart, with XQ delayed
further. That part of the specification's claim holds, and the alignment one symbol away lay inside the range here,
so its clause on the end of the range was not exercised.

The claim leaves out that the start outside drags other tributaries along. In seeds 3 and 5 YQ ended one symbol
off as well (126 and 127 against 54.4, the latter at the end of the range), so YI and YQ, which started 0.75
sample apart, left the block one symbol apart too, and ``k_Y`` missed by up to 63.9. The residual of YQ sums all
four pairs, ``(r_2 + r_1 + r_0 + r_3) >>> 1``. While XQ runs the wrong way, ``r_0`` and ``r_3`` (XQ against YQ)
both pull YQ after it. That goes on until one of the pairs of YQ passes its half symbol. Where (XQ, YQ) passes
first, ``r_3`` turns positive and YQ comes back (seeds 1, 2 and 4). Where (YI, YQ) passes first, ``r_1`` turns
negative and YQ goes on to one symbol off (seed 3, and seed 5 after updates 4 to 7 with ``r_1`` near +35 and
``r_3`` at -36). Seed 3, updates 6 to 18 left out::

    update     edge          XQ          YI          YQ         k_X         k_Y   residuals r0 r1 r2 r3
         1    82029          79          71          77          39         -38          -31 24 -14 -32
         2   164054          87          75          84          17         -37           -16 30 -8 -34
         3   246079          90          76          87           2         -38            -7 33 -3 -36
         4   328104          92          78         107          15         -39           -5 -36 -4 -34
         5   410129          93          78         117          -2         -12            -3 -20 0 -17
        19  1558479          94          78         126          -1           2                0 0 -1 0

A correct statement is that a pair starting outside half a symbol settles one symbol away, and that YQ, whose
residual sums all four pairs, can follow it one symbol away, so that a pair which started inside leaves the block
one symbol apart as well. ``k`` of the pair (or pairs) one symbol apart is then measured between unrelated symbols
(``k_X`` 82.9 to 91.9/1024 off).

Not run
-------

- No RTL, bench or sign-off run. The vectors of the base revision are unchanged, so the bench sees nothing new.
- The capture range only at the reset settings and only on XQ. Starts whose alignment one symbol away lies beyond
  0 to 127 were not tried.
- Offsets above 0.01 cycle per sample, phase noise, rotation angles other than 45 degrees, differential group
  delay, dispersion and offset and rotation together.
- ``T`` of 1, 3 and 4 in the loop, any SNR but 15 dB, and the tone-band signal of the cases ``estimator``,
  ``phase180`` and ``converge`` with ``TONE_PHASE`` set.

Weaknesses
----------

- A pair whose two tone sums are both 0 reads ``cordic(0, 0)``, 290,929 in 2^-20 turn, so ``r_p`` is 20 and not
  0. With ``AUTO_DELAY`` on, a sweep of zeros would move XQ and YI by 10 and YQ by 20 per update. The phase slope
  reads 127 on such a sweep. The specification gives ``r_p`` = 0 only for a ``TONE_CENTER`` of 0.
- At the firmware settings a run has 9 updates, so one that settles late cannot be counted as settled.
- The signal's impairments are ideal: one offset and one rotation, fixed over the run.
- The field checks of this change (read back, reset, a write during a processing) were made with a scratch script
  that is not kept. No test case of the field is part of this change.
