021: the estimator on a dual-polarization 16-QAM signal
=======================================================

Run 002 measured the estimator on the model's tone-band signal, whose four tributaries are one narrow-band process
at four phases. This run measures it on the receiver-like signal of the specification (Estimator accuracy): four
independent 16-QAM tributaries at 5.640 GBd, root-raised-cosine shaped with roll-off 0.1 or 0.3, at 15 dB Es/N0,
with the skews, IQ mixing and gains of run 002. The settings to reach are 44.8 (XQ), 78.4 (YI) and 54.4 (YQ) in
1/32 sample, and ``k`` is 75.9 (X) and -50.9 (Y) in 1/1024. Everything ran in the reference model at ``6f57fc9``,
``ESTIMATOR_TAPS`` 2, with nothing changed in the RTL.

The signal
----------

``make check-signals`` passed (70 checks, about 5 s, now part of ``make ci``). It was seen failing on two copies of
the project with a broken generator. With the mixing term put on the in-phase tributary
(``streams[partner[t]] * mixing[partner[t]] + streams[t]``) the imbalance checks failed::

    roll-off 0.1 imbalance X                                  +0.2624 +0.178 +- 0.01  FAIL
    roll-off 0.1 imbalance Y                                  -0.1790 -0.260 +- 0.01  FAIL
    66 passed, 4 failed

With XQ drawing the symbols of XI one symbol later (``levels[1] = np.roll(levels[0], 1)``) the zero-lag check
passed and the check over 8 lags failed::

    roll-off 0.1 zero-lag correlation XI,XQ                   -0.0004   |.| <= 0.015  PASS
    roll-off 0.1 largest correlation XI,XQ, lags +-8          +0.9128   |.| <= 0.015  FAIL
    68 passed, 2 failed

The closed loop as specified
----------------------------

Each case ran for 1,600,000 cycles on seeds 1 to 5, at ``EST_CONTROL`` 0x4217 (an update every five sweeps). At the
reset settings (``DWELL`` 512, ``TONE_STEP`` 0x4000, ``SPECTRUM_SHIFT`` 10) that is 98 sweeps and 19 updates, at
the firmware settings of the integration notes (``DWELL`` 1024, ``TONE_STEP`` 0x2000, ``SPECTRUM_SHIFT`` 11) 49
sweeps and 9 updates. A run took about 40 s on one core and 1.1 GB::

    python3 model/demo_loop.py --signal qam --roll-off 0.1 --cycles 1600000 --seeds 1 2 3 4 5
    python3 model/demo_loop.py --signal qam --roll-off 0.1 --firmware --cycles 1600000 --seeds 1 2 3 4 5

and the same at roll-off 0.3. The need is that of the specification: XQ against XI, YQ against YI and YI against
XI within 2/32 sample, and ``k`` within 27/1024. The delays have settled at the first update after which every
update meets the skew need, with at least three updates counted. The tables give median (worst) over the seeds,
in 1/32 sample and 1/1024: the error of each setting at the last update, the worst pair skew after settling (in
the second half of a run that did not settle), and the worst error of ``k`` written after settling (second half).

.. list-table::
   :header-rows: 1

   * - settings, roll-off
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.1
     - 0 of 5
     - 75.2 (82.2)
     - 48.6 (48.6)
     - 54.4 (72.6)
     - 148.0
     - 94.9 (96.9)
     - 67.9 (71.9)
     - -
     - -
   * - reset, 0.3
     - 0 of 5
     - 44.8 (82.2)
     - 48.6 (48.6)
     - 72.6 (72.6)
     - 151.0
     - 88.9 (94.9)
     - 68.9 (73.9)
     - -
     - -
   * - firmware, 0.1
     - 0 of 5
     - 44.8 (82.2)
     - 76.4 (78.4)
     - 54.4 (61.6)
     - 150.0
     - 89.9 (94.9)
     - 60.9 (68.9)
     - -
     - -
   * - firmware, 0.3
     - 0 of 5
     - 77.2 (82.2)
     - 14.4 (77.4)
     - 40.6 (72.6)
     - 95.0
     - 85.9 (93.9)
     - 61.9 (66.9)
     - -
     - -

No run settles. The residuals read the ends of their range at almost every update and the delays jump between 0,
64 and 127 (seed 1, firmware settings, roll-off 0.3)::

    update     edge          XQ          YI          YQ         k_X         k_Y   residuals r0 r1 r2 r3
         1   163949           1           1          64          63         -34       127 -128 127 -128
         2   327894           0          65          64          34           2       127 -128 -128 127
         3   491839           0         127          64          27         -28       127 127 -128 -128
         4   655784          64         127         127          28         -34     -128 -128 -128 -128

``k`` misses its need by up to 97 because it is measured at those delays.

Cause
-----

With ``AUTO_DELAY`` off (``--control 0x4211 --diagnose``, seed 1, firmware settings, 400,000 cycles), the model's
bins over 12 sweeps at the injected skew give::

    roll-off 0.1: tone bin 32 over the median of the others 1.23
      pair   coherence 32  others median     phase 32     expected
     xi,xq          0.524          0.254         96.0         95.6
     yi,yq          0.555          0.222        124.0        119.4
    roll-off 0.3: tone bin 32 over the median of the others 2.85
     xi,xq          0.910          0.288         99.6         95.6
     yi,yq          0.887          0.219        128.1        119.4

The squares of independent I and Q streams share only the clock tone. Away from bin 32 the coherence of every pair
is 0.22 to 0.29, the level that 12 sweeps of unrelated spectra give by chance, so the differential phases there are
random and the weighted slope over 63 steps is noise. On the tone-band signal (``--signal band``, seed 11) every
bin is coherent (0.995 to 0.996), which is why run 002 settles. The phase of bin 32 does carry the skew, as
``2 pi f_s`` times it, within 10 degrees at roll-off 0.3. The moments at the injected skew give ``k_X`` 62.8 and
``k_Y`` -40.1 (standard deviation 3.4 and 5.4 over sweeps), short of 75.9 and -50.9 by the noise (5.0 and 3.3) and
by the skew of each pair.

Change tried in the model
-------------------------

The residual of each pair is taken from the phase of its averaged cross-spectrum summed over the 64 bins,
``r_p = clamp(rdiv(512 phi_p, TONE_CENTER), -128, 127)``, and firmware writes ``TONE_STEP`` 0x800000. At taps 6
samples apart ``f`` and ``f`` + 1/2 cycle per sample give the same products, so every bin then lies on the tone
and the sum gathers the whole sweep. Everything else is as specified, on the same seeds::

    python3 model/demo_loop.py --signal qam --roll-off 0.1 --tone-step 0x800000 --residuals tone-sum \
        --cycles 1600000 --seeds 1 2 3 4 5

.. list-table::
   :header-rows: 1

   * - settings, roll-off
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.1
     - 5 of 5
     - 0.2 (1.8)
     - 0.4 (0.6)
     - 1.4 (1.6)
     - 2.0
     - 15.9 (19.9)
     - 13.9 (16.9)
     - 45 (80)
     - 738,229 (1,312,404)
   * - reset, 0.3
     - 5 of 5
     - 0.2 (0.2)
     - 0.4 (0.4)
     - 0.4 (0.4)
     - 2.0
     - 15.9 (18.9)
     - 14.9 (16.9)
     - 20 (25)
     - 328,104 (410,129)
   * - firmware, 0.1
     - 4 of 5
     - 0.2 (1.2)
     - 0.4 (1.4)
     - 0.6 (0.6)
     - 2.2
     - 11.9 (14.9)
     - 11.9 (14.9)
     - 25 (30)
     - 819,729 (983,674)
   * - firmware, 0.3
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 14.9 (16.9)
     - 11.9 (16.9)
     - 20 (25)
     - 655,784 (819,729)

The one miss is seed 5 at the firmware settings and roll-off 0.1, where XQ stood at 47 (2.2/32 off) at update 7,
two updates before the end, and ended at 46 (+1.2). Seeds 6 to 10 were run once, after the change and its settings
were fixed, and none of them was used to choose anything:

.. list-table::
   :header-rows: 1

   * - settings, roll-off
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.1
     - 5 of 5
     - 0.2 (1.2)
     - 0.6 (0.6)
     - 0.6 (1.4)
     - 2.0
     - 15.9 (17.9)
     - 15.9 (20.9)
     - 60 (85)
     - 984,304 (1,394,429)
   * - reset, 0.3
     - 5 of 5
     - 0.2 (1.2)
     - 0.4 (0.6)
     - 0.4 (0.6)
     - 2.0
     - 17.9 (18.9)
     - 15.9 (20.9)
     - 20 (25)
     - 328,104 (410,129)
   * - firmware, 0.1
     - 5 of 5
     - 0.2 (1.2)
     - 0.6 (0.6)
     - 0.6 (0.6)
     - 1.4
     - 14.9 (15.9)
     - 12.9 (13.9)
     - 30 (30)
     - 983,674 (983,674)
   * - firmware, 0.3
     - 5 of 5
     - 1.2 (1.2)
     - 0.4 (0.4)
     - 0.6 (0.6)
     - 2.0
     - 13.9 (17.9)
     - 12.9 (15.9)
     - 25 (25)
     - 819,729 (819,729)

Taking the phase of bin 32 alone (``--residuals tone-bin``, ``TONE_STEP`` as specified), the smaller change, is
not enough: the tone in one bin is too weak at roll-off 0.1, and at the firmware settings seed 4 ran XQ 66/32
off.

.. list-table::
   :header-rows: 1

   * - settings, roll-off
     - settled
     - XQ at the end
     - YI at the end
     - YQ at the end
     - worst pair skew after settling
     - ``k_X`` error
     - ``k_Y`` error
     - sweeps to settle
     - cycles to settle
   * - reset, 0.1
     - 0 of 5
     - 6.8 (13.8)
     - 3.6 (23.6)
     - 3.4 (23.6)
     - 26.2
     - 18.9 (24.9)
     - 15.9 (23.9)
     - -
     - -
   * - reset, 0.3
     - 2 of 5
     - 0.8 (4.8)
     - 0.6 (2.6)
     - 1.4 (2.6)
     - 4.8
     - 14.9 (18.9)
     - 13.9 (14.9)
     - 80 (85)
     - 1,312,404 (1,394,429)
   * - firmware, 0.1
     - 0 of 5
     - 3.8 (66.2)
     - 4.4 (6.6)
     - 6.6 (70.6)
     - 75.0
     - 13.9 (78.9)
     - 14.9 (59.9)
     - -
     - -
   * - firmware, 0.3
     - 4 of 5
     - 0.8 (1.8)
     - 0.6 (1.4)
     - 1.4 (1.4)
     - 4.0
     - 10.1 (14.9)
     - 11.9 (15.9)
     - 32 (35)
     - 1,065,646 (1,147,619)

In the RTL the change would replace the weighted phase sum of each pair in the top by two sums of the averaged
cross-spectrum, one CORDIC per pair after bin 63, and the divisor 43680 ``TONE_STEP`` by ``TONE_CENTER``. It is not
made here. It has two costs:

- The phase of one tone wraps at one symbol, so each pair must start within half a symbol (1.13 samples) of
  alignment. The skews of this run are within 0.75 sample.
- On the tone-band signal the tributaries differ in phase, and the tone's phase then moves the delays the wrong
  way (seed 11, firmware settings, ``TONE_STEP`` 0x800000: XQ 71, 74, 76, 77 against 44.8). The cases
  ``estimator``, ``phase180`` and ``converge`` of ``tests/cases`` use that signal and would need another.

``k`` with the automatic delay update off
-----------------------------------------

With ``AUTO_DELAY`` off and ``AUTO_K`` on (``--control 0x4215``, 800,000 cycles, seeds 1 to 5), the delays stay
at reset and the skews of the signal stay in. ``k`` written in the second half of each run was within 27/1024 at
the reset settings (worst 26.9 and 24.9 at roll-off 0.1 and 0.3) and just outside it at the firmware settings
(worst 27.9 and 28.9, both on ``k_Y``). The skew lowers the zero-lag correlation of a pair, and the noise adds to
the denominator. With the delays right (the change above) the worst was 20.9.

Bench run
---------

``make bench-qam THREADS=2`` writes the vectors of ``tests/cases/qam/qam_loop.json`` (seed 1, roll-off 0.3, the
firmware settings, ``SETTLE`` 1) and runs them on the top-level testbench built as for ``make check-latency``::

    qam_loop: 131810 cycles, 131796 output beats, 31 actions, 26 reads (832 bits checked), 2 updates, 11.3 s
    test qam_loop: 131810 cycles, 131796 output beats, 26 responses, 0 impulses
    BENCH PASS
    - Verilator: $finish at 124us; walltime 2.863 s; speed 43.331 us/s
    BENCH CASE PASS qam_loop, 3 s of simulation, log build/checks/bench_qam/qam_loop.log

Every output beat and every read agreed with the model, among them the residuals 127, 127, -128, 127 and the
delays 1, 127, 1 of XQ, YI and YQ after the first update, and the residuals 127, 127, -128, -128 after the second.
So the RTL fails on this signal as the model does. The whole make target took 46 s, most of it the bench's build.
The run is kept out of ``make ci`` and out of the sign-off's list of bench runs. Its simulation takes 3 s, but the
mutant check repeats every run of that list for each of its 50 mutants, and ``make ci`` already takes about 19.5 of
its 20 minutes.

``scripts/bench_case.py`` was seen failing on a copy of the case with 200,000 cycles and three updates, longer than
the bench's 140,000 cycles::

    %Error: .../build/checks/bench_qam/vectors/qam_loop/stim.hex:140000: $readmem file address beyond bounds of array
    BENCH CASE FAIL qam_loop, 1 s of simulation, log build/checks/bench_qam/qam_loop.log

Not run
-------

- No RTL was changed, and the change above was not run on the bench.
- Phase noise, laser offset, polarization rotation and dispersion were left out of the signal (the specification
  says why). Skews of more than half a symbol and other mixing and gains were not tried.
- A firmware loop that reads the averaged cross-spectra at ``CROSS`` and writes the delays itself, which the shipped
  block would allow, was not run.
- ``T`` of 1, 3 and 4 was not run, nor any SNR but 15 dB.
- ``signoff run --only bench`` was not run again. ``make vectors`` wrote every case of ``tests/cases`` identical to
  the byte to the vectors of the model before this change, so the sign-off's bench sees nothing new.
- Runs of the change at a slower loop (``EST_CONTROL`` 0x8327) were started and stopped unfinished. No figure is
  taken from them.

Weaknesses
----------

- At the firmware settings a run has only 9 updates, so a run that settles late cannot show the three updates that
  count it as settled. Seed 5 at roll-off 0.1 is such a case.
- ``k`` is judged against its value for the signal alone. The noise of 15 dB takes 5.0 and 3.3 of the 27 allowed.
- With the automatic delay update off and the skews left in, ``k`` came within 29/1024, just outside the need.
- The check of the signal reads statistics only (correlation, tone, noise, band edge, imbalance), so it cannot tell
  which of two independent streams a tributary carries.
- The change tried in the model was designed on seed 1 (its bins are the ones quoted above). Only seeds 6 to 10 are
  held out.
