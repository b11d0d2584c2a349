Estimator loop in the reference model
=====================================

The reference model (``model/demo_loop.py``) runs the closed loop at ``T = 2`` on a synthetic band-limited signal
with XQ lagging XI by 0.6 sample, YI leading by 0.45 and YQ lagging by 0.3, and an IQ mixing of 0.15 on XQ and -0.1
on YQ. The targets are 44.8, 78.4 and 54.4 (1/32 sample), and ``k`` of 75.9 and -50.9.

First run, at the reset values of the time
------------------------------------------

At ``DWELL`` 512, ``TONE_CENTER`` 0x787878 and ``TONE_STEP`` 0x1555, the settings wandered by 20/32 sample and one
update read residuals of -94, 126, -128 and 99. Two causes showed in the model's bins:

- The bin frequencies were off the dwell's grid (``TONE_CENTER`` x 12 x 256 / 2^24 = 1445.65 cycles), so the mean of
  the squares leaked into every bin at a median of 9 to 11% of the bin's magnitude.
- The slope was the mean of the differential phases, which reduces to the phase difference of the two end bins.

The specification then took the least-squares slope over all bins (weights ``b (64 - b)``) and put the tones on the
grid.

Second run, on the grid at DWELL 512
------------------------------------

At zero skew the residuals still read -128 to 127. With two taps 6 samples apart the squares are decimated by 6,
which leaves 1/12 cycle per sample free of aliases. At ``DWELL`` 512 the finest step on the grid (0x4000) makes the
bins span 1/16, and the baseband content of the squares folds onto about ten of them wherever the centre goes.

.. list-table:: Open-loop residuals over 5 sweeps (expected at the injected skew: 19, 24, -14, -10)
   :header-rows: 1

   * - setting
     - zero skew
     - injected skew
   * - ``DWELL`` 512, 0x72C000 / 0x4000
     - 127, 127, 43, 74
     - 56, 66, 127, 127
   * - ``DWELL`` 512, 0x714000 / 0x4000
     - 127, 101, -39, 88
     - 127, -128, 127, 111
   * - ``DWELL`` 1024, 0x714000 / 0x2000, ``SPECTRUM_SHIFT`` 11
     - -5 to 2
     - 18, 25, -23, -14

Closed loop at DWELL 1024
-------------------------

``python3 model/demo_loop.py --cycles 1600000 --dwell 1024 --tone-step 0x2000 --spectrum-shift 11``

.. list-table::
   :header-rows: 1

   * - update
     - XQ
     - YI
     - YQ
     - ``k_X``
     - ``k_Y``
   * - target
     - 44.8
     - 78.4
     - 54.4
     - 75.9
     - -50.9
   * - 1
     - 53
     - 72
     - 60
     - 426
     - 414
   * - 3
     - 49
     - 77
     - 56
     - 168
     - 48
   * - 5
     - 51
     - 77
     - 58
     - 327
     - 243
   * - 9
     - 46
     - 78
     - 50
     - 122
     - 5

The delays settle within 5/32 sample (final errors +1.2, -0.4 and -4.4). ``k`` moves towards its value but scatters
by about 80, because each 1/32 sample of remaining skew shifts it by about 20 on this tone-dominated signal.

Open items
----------

- The reset dwell of 512 tap samples, from the requirements, does not give a working skew loop at ``T = 2`` on this
  signal. Firmware must write ``DWELL`` 1024, ``TONE_STEP`` 0x2000 and ``SPECTRUM_SHIFT`` 11.
- ``k`` from the zero-lag moments is biased by any remaining skew. It is not yet within 10% of its value.
- The bench's ``test=converge`` shows two updates pulling XQ and YI in (comb signal, 131,714 cycles), checked bit
  for bit against the model. The bench cannot run the 1.6 million cycles of the demonstration.
