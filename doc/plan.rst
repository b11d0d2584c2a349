Psammite-Deskew specification
=============================

Psammite-Deskew removes the skew and the IQ imbalance between the four ADC tributaries (XI, XQ, YI, YQ) of the
coherent PON ONU receiver. It sits between the ADC deserializers on its west side and the dispersion equalizer on
its east side. In every cycle of the 1.0625 GHz core clock each tributary brings 12 eight-bit samples (12.75 GS/s),
and the block returns 12 corrected samples per tributary, all four aligned, without stalls. A background estimator
measures the skew and the IQ correlation from the traffic and programs the corrections. Firmware reads the amplitude
imbalance and trims the analog gain.

The ports, the configuration link and the register map are in the interface document. This document gives the
function, the numbers that verification needs, the timing of every internal event that shows at the ports, and the
physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (specification's estimate)
     - own cells (corrected size)
     - SRAMs
     - metal
   * - partition
     - ``tributary``
     - ``u_xi``, ``u_xq``, ``u_yi``, ``u_yq``
     - 26,000
     - 47,000 synthesized, 48,500 placed
     - 2 x ``fakeregfile_64x64`` behind ``sram_2p_64x64``
     - M1 to M5
   * - top
     - ``deskew``
     - 1
     - 12,000
     - 28,500 synthesized, 36,000 placed
     - 2 x ``fakeram_256x64`` behind ``sram_sp_256x64``
     - M1 to M7 signal, M8 and M9 power

The specification's estimate comes to about 116,000 placed cells. The corrected size, about 230,000 placed cells in
all, is the first synthesis at ``T = 2`` (the size record in ``runs/``, run 001), where the function takes about
twice the estimate at any tap count: the 36 Horner multipliers of each partition's Farrow filter and the top's
spectral estimator. No function was cut to come nearer the estimate.

The parameter ``ESTIMATOR_TAPS`` (``T`` below) sets the estimator taps per cycle. It is a parameter of both modules
and is set once, by make's ``ESTIMATOR_TAPS`` (default 2), which reaches the partition's synthesis, the top (which
passes it to the four partitions) and the model's vectors. Its value is chosen from the first synthesis (see the size
record in ``runs/``) within 1 to 4.

Clocking and reset
------------------

There is one clock, ``clk``, with no generated clocks and no asynchronous inputs, so there are no clock-domain
crossings. Mode ``func`` runs ``clk`` at 0.941 ns with ``scan_en`` held at 0. Mode ``shift`` runs it at 10 ns with
``scan_en`` as a timed input.

``rst_n`` is active low and synchronous. It reaches every control register through exactly three register stages:

1. ``rst_n`` is registered beside its pin in the north band.
2. A second stage in the top drives one copy to each partition and one to the top's own logic.
3. Each partition registers its ``rst_n`` port at its boundary, and the top registers its own copy once more.

Every control register of both levels takes reset from a third-stage register, so both levels leave reset on the
same edge. Only control state is reset: valids, counters, state machines, configuration registers, flags and
accumulators. Datapath pipeline registers and SRAM contents are not reset.

Number the rising edges of ``clk`` so that edge 0 is the first edge at which ``rst_n`` is sampled high after a reset.
Then:

- The sample inputs are taken from edge 3 on (``sample_in_valid`` is ignored at edges 0 to 2).
- ``cfg_req_ready`` rises after edge 3, so the first request word can be taken at edge 4.
- The minimum reset length is 4 cycles: ``rst_n`` must be sampled low at 4 consecutive edges. Three of them carry the
  reset through the stages and the fourth applies it. No pipeline flush is needed, because every valid is reset.
- Beats taken in the three cycles after ``rst_n`` is first sampled low are lost, because the reset reaches the logic
  behind the ports three edges later. Request words taken at the two edges after the first edge at which ``rst_n`` is
  sampled low are lost, and the link takes none at the third. A read header taken at that first edge may or may not
  be answered. A response that was pending is dropped.
- ``sample_out_valid`` is 0 from the edge at which the reset reaches the output register until the first new beat
  comes out.

Data path
---------

Samples are 8-bit two's complement. Lane 0 (bits 7:0) is the earliest sample of a beat. In beat ``n`` input lane
``l`` is sample ``12 n + l`` of its tributary.

Each tributary has a 7-bit delay setting ``s`` (2 integer bits ``D = s[6:5]``, 5 fractional bits ``m = s[4:0]``),
reset to 64 (2 + 0/32), and a signed 10-bit orthogonalization coefficient ``k`` (value ``k / 1024``), reset to 0.

Window and integer delay
~~~~~~~~~~~~~~~~~~~~~~~~

The window holds 24 samples, ``w[0..11]`` from the previous valid beat and ``w[12..23]`` from the current one. Output
lane ``i`` (0 to 11) interpolates at window position ``p = i + 11 - s / 32``. Its four taps are ``w[j-1]``, ``w[j]``,
``w[j+1]`` and ``w[j+2]`` with ``j = i + 10 - D``, so each lane selects one of four tap groups. The interpolation
point lies ``mu = (32 - m) / 32`` past ``w[j]``, with ``mu`` from 1/32 to 32/32. The window uses ``w[6..23]`` only.

A larger setting means more delay. At ``s = 0`` output lane 0 is the previous beat's lane 11 and lane ``i`` is input
lane ``i - 1``, which is the window's base offset of one sample.

Farrow filter
~~~~~~~~~~~~~

With ``x(-1) = w[j-1]``, ``x0 = w[j]``, ``x1 = w[j+1]`` and ``x2 = w[j+2]``, the branch filters (Lagrange cubic,
scaled by 6) give integers:

.. code-block:: none

   C0 = 6 x0
   C1 = -2 x(-1) - 3 x0 + 6 x1 - x2
   C2 =  3 x(-1) - 6 x0 + 3 x1
   C3 =   -x(-1) + 3 x0 - 3 x1 + x2

The Horner steps use the 6-bit ``mu_code = 32 - m`` (1 to 32), and ``>>>`` is an arithmetic shift (floor):

.. code-block:: none

   h2 = C2 + ((C3 * mu_code) >>> 5)
   h1 = C1 + ((h2 * mu_code) >>> 5)
   h0 = C0 + ((h1 * mu_code) >>> 5)
   y  = sat8((h0 * 683 + 2048) >>> 12)

``sat8`` clamps to -128 to 127. The factor 683/4096 stands for 1/6, and its error is under 0.07 of a step, so at
``mu_code = 32`` (``m = 0``) the output equals ``x1`` exactly. ``y`` is the corrected sample. Widths that hold every
value: ``C`` 12 bits, ``h2`` and ``h1`` 14 bits, ``h0`` 15 bits.

Orthogonalization
~~~~~~~~~~~~~~~~~

XI and XQ are partners, and so are YI and YQ. Each partition sends its corrected samples to its partner on
``partner_out`` and receives the partner's on ``partner_in``. With ``q`` the partner's corrected sample of the same
lane and beat:

.. code-block:: none

   out = sat8((y * 1024 - k * q + 512) >>> 10)

Both partners of a pair hold the same ``k``, which the top writes to both at once.

Settings along the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay and ``k`` registers of a partition are copied into the pipeline beside the beat that the partition's input
register takes, and carried one copy per stage. So a beat is computed entirely with the settings that were in the
registers at the edge at which the partition's input register took it, and a change applies on one beat boundary to
all 12 lanes. Taken from the ports, a setting written by a request whose last word is taken at edge ``A`` applies to
the beats taken at the sample inputs from edge ``A + 3`` on, provided the write is not delayed by an automatic update
(interface document).

From the Horner stages on, each lane has its own copy of the fraction code and of ``k``. The first routed partition
missed setup by 18.5 ps at global route on ``u_orthogonalizer.k_8[5]_reg`` to ``product_9`` and on
``u_farrow.mu_code_4[1]_reg`` to ``h1_5``, because one register fed the partial products of all 12 lanes. The copies
hold equal values, so the behaviour at the ports does not change.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - level
   * - 1
     - input register beside the pins
     - top, west column
   * - 2
     - partition input register, settings copied
     - partition
   * - 3
     - window select (integer delay) and branch filters ``C0`` to ``C3``
     - partition
   * - 4, 5, 6
     - Horner steps ``h2``, ``h1``, ``h0``
     - partition
   * - 7
     - scale, round, saturate, ``partner_out`` register
     - partition
   * - 8
     - ``partner_in`` register, own sample delayed beside it
     - partition
   * - 9
     - ``k * q`` product
     - partition
   * - 10
     - subtract, round, saturate, ``samples_out`` register
     - partition
   * - 11
     - output register beside the pins
     - top, east column

A beat taken at the inputs at edge ``E`` leaves the output register at edge ``E + 10`` and is taken by the equalizer
at edge ``E + 11``. We count latency as the number of edges from the block taking an input sample to the equalizer
taking the output sample that carries it (the output sample with the largest weight on it). That is 11 cycles for
most samples and 12 for the samples that the window takes from the previous beat (input lane 11 at ``s = 0``, lanes 7
to 11 at ``s = 127``). The latency of the block is the worst case, 12 cycles, against the limit of 13, and it is the
same for every tributary because the partitions are identical. The spare cycle is kept for placed timing.

``sample_out_valid`` is the input valid delayed by the same 11 stages. Only valid beats move the window: the
previous beat of the window is the last valid beat. Until the first valid beat after a reset, the previous half of
the window reads as zero, so the first output beat does not depend on the power-up state.

Estimator in the partition
--------------------------

Taps and squares
~~~~~~~~~~~~~~~~

The estimator reads the corrected samples ``y`` of stage 8 (after the Farrow, before orthogonalization), so the skew
loop is closed. It takes ``T`` taps per valid beat from fixed lanes ``l = t * 12 / T`` for ``t = 0 .. T-1`` (lanes 0
and 6 at ``T = 2``). Each tap is squared, ``sq = y * y`` (0 to 16384).

Sweeps and bins
~~~~~~~~~~~~~~~

A sweep records 64 bins, one after the other. Each bin gathers ``DWELL`` tap samples, that is ``DWELL / T`` valid
beats. Bin ``b`` (0 to 63) uses the tone frequency, in units of 2^-24 cycles per sample,

.. code-block:: none

   f(b) = (TONE_CENTER + (b - 32) * TONE_STEP) mod 2^24

For the tap of lane ``l`` in the ``n``-th valid beat of the bin (``n`` from 0), the phase and the products are

.. code-block:: none

   theta = (f(b) * (12 n + l)) mod 2^24
   index = theta[23:16]
   re   += sq * COS[index]
   im   += -sq * SIN[index]

with ``COS[i] = round(127 cos(2 pi i / 256))`` and ``SIN[i] = round(127 sin(2 pi i / 256))``, rounded to nearest
(no value lies at a half). ``re`` and ``im`` start at 0 for every bin and are 32-bit signed. They cannot overflow,
because ``1024 * 16384 * 127`` is below 2^31. At the end of the bin the word ``{im, re}`` (``re`` in bits 31:0) is
written to address ``b`` of the current bank.

``DWELL``, ``TONE_CENTER``, ``TONE_STEP`` and ``MOMENT_LOG2`` are taken into the estimator at each ``sweep_start``,
so a write to them applies from the next sweep on. With ``E_s`` the edge at which the top's ``sweep_start`` register
rises (Sweep sequencer), a data word taken at or before ``E_s - 2`` counts for the sweep that starts at ``E_s``, and
one taken later for the next.

The bin frequencies should lie on the grid of the dwell, where ``12 f DWELL / T`` is a whole number of cycles over
the bin, because the mean of the squares and a tone on a neighbouring bin then add nothing to the bin. The reset
values (``TONE_CENTER`` 0x714000, about 5.64 GHz, and ``TONE_STEP`` 0x4000, 1/1024 cycle per sample) lie on that
grid for ``DWELL`` 512 at ``T`` of 1 and 2.

Note that the taps decimate the squares. At ``T = 2`` the taps are 6 samples apart, so only 1/12 cycle per sample is
free of aliases, and the baseband content of the squares folds onto the bins. At ``DWELL`` 512 the finest step on the
grid makes the 64 bins span 1/16, which leaves too little room, and the model's closed loop does not settle on a
band-limited signal. With ``DWELL`` 1024, ``TONE_STEP`` 0x2000 and ``SPECTRUM_SHIFT`` 11, written by firmware, it
settles within 5/32 sample on the model's tone-band signal (the model's loop record in ``runs/``). The reset dwell
stays at 512 tap samples, as the requirements state. On a dual-polarization 16-QAM signal the loop settles at
neither dwell (Estimator accuracy, below).

Sweep timing and banks
~~~~~~~~~~~~~~~~~~~~~~

Let ``S`` be the edge at which the partition's boundary register takes ``sweep_start``. At that edge the banks swap:
the bank just recorded becomes the previous bank, which ``csr`` reads, and the other becomes the current bank.
Bin 0 starts with the first valid beat that stage 8 takes at edge ``S + 1`` or later, and the bins follow one another
with no gap. Let ``L`` be the edge at which stage 8 takes the last beat of bin 63. The partition raises
``sweep_done`` for one cycle from edge ``L + 3``. After bin 63 the estimator stops until the next ``sweep_start``.

A ``sweep_start`` during a sweep abandons it: the banks swap and a new sweep starts. The previous bank is marked
valid only if the sweep that filled it completed. Reads of an invalid previous bank return 0, so no read shows the
SRAM's power-up contents.

Zero-lag moments
~~~~~~~~~~~~~~~~

From the same taps and beats, starting with the first beat of bin 0, the partition accumulates for the first
``2^MOMENT_LOG2`` valid beats of the sweep, or until the sweep ends:

.. code-block:: none

   own   += y * y
   cross += y * q

where ``q`` is the partner's corrected sample of the same lane and beat (``partner_in``). The accumulators are 40 bits,
read as signed 64-bit values. At each ``sweep_start`` they are copied to the result registers and cleared, so the
results always belong to the sweep in the previous bank. The result registers reset to 0.

Estimator in the top
--------------------

Sweep sequencer
~~~~~~~~~~~~~~~

The top drives ``sweep_start`` to the four partitions from one register, so they sweep in lockstep and bin ``b``
covers the same beats in every tributary. Let ``E_s`` be the edge at which the top's ``sweep_start`` register
rises, and ``E_d`` the edge at which the top's boundary registers take ``sweep_done`` (all four partitions raise it
together). While ``EST_CONTROL.ENABLE`` is 1:

- After reset, the first ``E_s`` is edge 19.
- After ``ENABLE`` is written from 0 to 1 by a request whose data word is taken at edge ``A``, ``E_s = A + 16``.
- After a sweep completes, ``E_s = E_d + 16``.

So ``S = E_s + 1``. The sequencer takes ``sweep_done`` at ``E_d + 1``, with ``EST_CONTROL`` as written by words taken
up to ``E_d - 1``. The gap of 16 cycles lets an automatic update, written at ``E_d + 1``, pass the pipeline down to
stage 8 before the next sweep starts (it reaches stage 8 by ``E_d + 10``).

Writing ``ENABLE`` to 0 stops the sequencer at once. No further ``sweep_start`` is issued, the processing in progress
is abandoned, and a pending update and a pending automatic ``k`` write are dropped. The averages keep the words that
the processing has already written. A sweep that had completed before the write is not processed after ``ENABLE``
rises again.

A sweep during which ``ENABLE`` is written 0 is dropped by the top. Its ``sweep_done``, whenever it comes, is not
counted in ``SWEEP_COUNT``, schedules no ``sweep_start`` and completes no other sweep. Once ``ENABLE`` has
risen again, it reaches the top's boundary registers at ``E_s + 5`` of the new sweep at the latest, and those
registers take no ``sweep_done`` from ``E_s`` to ``E_s + 5``.

Processing
~~~~~~~~~~

The top processes the sweep in the previous bank while the next sweep is recorded, starting after the swap. The
processing takes at most 2,900 cycles. ``DWELL`` is at least
``DWELL_MIN = 48 T``, so the shortest sweep is 3,072 cycles and processing ends before the next ``sweep_done``. This
is why the sweep start never waits for the processing and no bank swaps under a read. A ``DWELL`` below the minimum
is rejected.

For each bin ``b`` from 0 to 63 the top reads the four bins ``B_t[b]`` (``t`` = XI, XQ, YI, YQ) and computes, with
``sat16`` a clamp to 16-bit signed and ``SH = SPECTRUM_SHIFT``:

.. code-block:: none

   a_t    = (sat16(re_t >>> SH), sat16(im_t >>> SH))
   P_t    = (a_re^2 + a_im^2) >>> 1
   X_re   = (a_re b_re + a_im b_im) >>> 1          for each pair (a, b)
   X_im   = (a_im b_re - a_re b_im) >>> 1

The pairs are 0 = (XI, XQ), 1 = (YI, YQ), 2 = (XI, YI) and 3 = (XQ, YQ). ``P`` and ``X`` are averaged into the SRAMs
by read-modify-write, component by component, with ``AVG = EST_CONTROL.AVG_SHIFT``:

.. code-block:: none

   A = replace ? V : A + ((V - A) >>> AVG)

The auto-spectrum SRAM holds ``{32'd0, P}`` at address ``64 t + b``, the cross-spectrum SRAM ``{X_im, X_re}`` at
``64 p + b``. ``replace`` is the first-sweep flag of the SRAM. It is set by reset, by ``ENABLE`` rising, by every
automatic update and by every firmware delay write, and cleared when a sweep's processing ends, unless a firmware
delay write met that processing (Automatic updates). A second flag per SRAM, ``written``, is cleared by reset and
set when the first processing ends. While it is clear, firmware reads of that SRAM return 0.

For ``b`` from 1 to 63 and each pair, the differential product of the new averages ``u = A[b]`` and ``v = A[b-1]``
is normalized and its phase taken:

.. code-block:: none

   n    = min over u_re, u_im, v_re, v_im of (redundant sign bits of the 32-bit value)
   u16  = (u << n) >>> 16,  v16 = (v << n) >>> 16
   D_re = u16_re v16_re + u16_im v16_im
   D_im = u16_im v16_re - u16_re v16_im
   phi  = cordic(D_re >>> 8, D_im >>> 8)

The redundant sign bits of a 32-bit value are the leading bits equal to bit 31, less one (31 for 0 and -1). The
CORDIC works in vectoring mode on 28-bit ``x``, ``y`` and a 20-bit angle ``z`` in units of 2^-20 turn:

.. code-block:: none

   z = 0
   if x < 0:  z = (y >= 0) ? 2^19 : -2^19;  x = -x;  y = -y
   for i in 0 .. 19:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A(i)
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A(i)
   phi = z, wrapped to 20-bit signed

with ``A(i) = round(2^20 atan(2^-i) / (2 pi))`` (``A(0) = 131072``). Taking the phase of ``C[b] * conj(C[b-1])``
keeps a pair near 180 degrees from wrapping. The slope of a pair is the least-squares fit of its unwrapped phase over
the 64 bins. Written in the differential phases it weights the step into bin ``b`` by ``b (64 - b)``:

.. code-block:: none

   Q_p = sum over b = 1 .. 63 of b (64 - b) phi_p[b]

The fitted slope is ``6 Q_p / (64 (64^2 - 1)) = Q_p / 43680`` in 2^-20 turn per bin. A plain mean of the steps would
reduce to the phase difference of the two end bins and ignore the rest. ``Q_p`` fits in 36 bits signed.

At the end of the sweep the residual delay of each pair, in 1/32 sample, is

.. code-block:: none

   r_p = clamp(rdiv(512 Q_p, 43680 TONE_STEP), -128, 127)

where ``rdiv(n, d) = sign(n) floor((2 |n| + d) / (2 d))`` for ``d > 0`` (rounded, halves away from zero). A positive
``r_p`` means that the second tributary of the pair lags the first. From the moments of the same sweep:

.. code-block:: none

   k_X   = clamp(rdiv(1024 cross_XI, own_XI + own_XQ), -512, 511)
   imb_X = clamp(rdiv(32768 (own_XI - own_XQ), own_XI + own_XQ), -32768, 32767)

and the same for Y with YI and YQ. A zero denominator gives 0. ``r_p``, ``k`` and ``imb`` are readable as
``RESIDUAL_p``, and as ``K_EST_X``, ``K_EST_Y``, ``IMBALANCE_X`` and ``IMBALANCE_Y``.

Automatic updates
~~~~~~~~~~~~~~~~~

XI is the reference and keeps its setting unless firmware writes it. The residuals of the other tributaries are

.. code-block:: none

   r_XQ = r_0
   r_YI = r_2
   r_YQ = (r_2 + r_1 + r_0 + r_3) >>> 1

and an update sets ``s_t = clamp(s_t - trunc(r_t / 2^LOOP_SHIFT), 0, 127)``, with ``trunc`` rounding toward zero.
The range 0 to 127 is two samples either side of the reset value, less one step at the top.

A sweep is stale if a delay write reaches a partition while it is recorded. Updates and averaging follow these rules:

- A stale sweep is not processed.
- Each processed sweep adds one to ``RUN_COUNT``, which stops at 15. When ``RUN_COUNT`` reaches or passes
  ``EST_CONTROL.SETTLE`` and ``AUTO_DELAY`` is 1, the delays above become a pending update, ``RUN_COUNT`` returns to
  0 and ``replace`` is set on both SRAMs. So a correction is made only from sweeps recorded at one setting.
- A pending update is written at ``E_d + 1`` of the sweep that was in flight, which is then stale, because it was
  recorded before the correction.
- If ``AUTO_K`` is 1, each processed sweep writes ``k_X`` and ``k_Y`` to both partitions of each pair at the next
  ``E_d + 2``. ``k`` acts after the taps, so it never makes a sweep stale. ``AUTO_K`` is taken when the processing
  ends, and a ``k`` write scheduled then is made at ``E_d + 2`` even if ``AUTO_K`` is cleared meanwhile.
- A firmware write of a delay makes the sweep in flight stale (or the next one, if it is taken while
  ``EST_STATUS.RUNNING`` is 0: before the first sweep, between ``sweep_done`` and ``sweep_start``, or with ``ENABLE``
  at 0), drops a pending update, sets ``replace`` and clears ``RUN_COUNT``.
- A firmware delay write meets the processing of a sweep recorded before it when it is taken during that
  processing, or between that sweep's ``sweep_done`` and the start of its processing. Such a processing ends without
  counting, without clearing ``replace`` and without an update. Its residuals and ``k`` stand.

With ``SETTLE = 1`` an update follows every second sweep. The interface document gives the outcome where a firmware
write meets an automatic one.

Estimator accuracy
------------------

Accuracy needed
~~~~~~~~~~~~~~~

The corrected samples feed the dispersion equalizer, which is linear in the complex field of each polarization. A
quadrature error left by ``k`` and an IQ skew left by the delays both leave an image of the signal, its conjugate,
which the equalizer cannot remove and which adds to the noise. We allow each of them a penalty of 0.1 dB at a
signal-to-noise ratio of 15 dB in the symbol-rate bandwidth (Es/N0), which is a 16-QAM signal near the receiver's
sensitivity (bit error ratio about 4e-3 before the FEC). The image must then stay 31.3 dB below the signal.

- Orthogonalization with ``k`` off its value by ``d`` (as a fraction of 1) leaves an image of ``d^2`` of the
  signal, for a small IQ mixing. So ``k`` must be within 27/1024 of its value. For comparison, the IQ mixing of 0.15
  used below (a quadrature error of 8.6 degrees) gives an image 22.5 dB down before correction.
- An IQ skew of ``tau`` samples is a quadrature error of ``2 pi f tau`` at frequency ``f``. Over a flat band up to
  half the symbol rate ``f_s`` its image is ``pi^2 tau^2 f_s^2 / 12`` of the signal. At ``f_s`` = 453/1024 cycle
  per sample (``TONE_CENTER`` 0x714000, 5.640 GBd at 12.75 GS/s) a skew of 2/32 sample leaves the image 32.0 dB
  down (0.085 dB) and 4/32 leaves it 26.0 dB down (0.33 dB). So XQ must be within 2/32 sample of XI and YQ within
  2/32 of YI.
- YI is held within 2/32 sample of XI as well, because the tributaries leave the block aligned for the
  equalizer. The equalizer's polarization stage would accept more, but no figure is given for it.
- The delays count as settled at the first update after which every update of the run meets the skew need,
  provided at least three updates are counted.

The amplitude imbalance is trimmed by firmware through the analog gain and is not part of this need.

.. list-table::
   :header-rows: 1

   * - quantity
     - need
     - image, penalty at 15 dB
   * - ``k_X``, ``k_Y``
     - within 27/1024 of the value
     - 31.6 dB down, 0.09 dB
   * - XQ against XI, YQ against YI
     - within 2/32 sample
     - 32.0 dB down, 0.085 dB
   * - YI against XI
     - within 2/32 sample
     - alignment only

Test signal
~~~~~~~~~~~

The reference model's receiver-like signal is dual-polarization 16-QAM. Each tributary carries its own stream of
4-level symbols, so I and Q and the two polarizations are independent. The symbols run at ``f_s`` above, whose clock
tone falls at the reset ``TONE_CENTER``, with root-raised-cosine shaping of roll-off 0.1 or 0.3, and white Gaussian
noise over the ADC band at 15 dB Es/N0. The samples are quantized to 8 bits at an rms of 32. The signal carries the
skews, IQ mixing and gains of the tone-band signal of the model's first loop record (run 002): XQ lags XI by 0.6
sample, YI leads by 0.45 and YQ lags by 0.3, XQ takes 0.15 of XI and YQ takes -0.1 of YI, and the gains are 1. ``k``
is then 75.9 and -50.9. The noise adds to the moments' denominator, so ``k`` from the moments falls to 70.9 and
-47.6 at 15 dB, an error of 5 and 3 within the need.

The clock tone of a squared tributary comes from ``|s|^2``, the power of the polarization's field ``s``, because
the term in ``s^2`` has no line for a circular constellation. That decides what the signal may leave out.

- Laser frequency offset and phase noise rotate ``s`` and leave ``|s|^2`` as it is. They change neither the tone
  nor the zero-lag moments of independent I and Q, so the signal leaves them out.
- Polarization rotation mixes both fields into every tributary. Both polarizations are sent on one symbol clock, so
  their tones add in phase and each tributary keeps its tone. A differential group delay between them would weaken
  the tone where the rotation mixes them evenly and cancel it at half a symbol (89 ps), which is far above the
  PMD of an access fiber. The signal leaves rotation out.
- Chromatic dispersion lies ahead of the block. The tone is made by pairs of spectral lines one symbol rate apart,
  and dispersion turns each pair by a phase that changes linearly across the roll-off band. At 17 ps/nm/km over
  20 km that phase spans 0.16 rad across the band at roll-off 0.3 (0.05 rad at 0.1), so the tone loses less than
  1%. The signal leaves dispersion out. At a reach where that span nears pi the tone fades and these results no
  longer hold.

Accuracy on the test signal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator as specified does not correct the QAM signal. In the model's closed loop (``runs/``, run 021:
``ESTIMATOR_TAPS`` 2, ``EST_CONTROL`` at reset, seeds 1 to 5, 1.6 million cycles) no run settles, at the reset
settings or at the firmware settings of the integration notes, at roll-off 0.1 or 0.3. The residuals read the ends
of their range at almost every update, the delays run to 0 or 127, and ``k``, measured at those delays, misses its
need by up to 97. The bench's run on this signal agrees with the model bit for bit.

The phase slope needs cross-spectra that are coherent across the bins. The tone-band signal of run 002 has them,
because its tributaries are one process at four phases. The squares of independent I and Q streams share only the
clock tone, so their cross-spectra are coherent in the tone's bin alone (0.46 to 0.91 over 12 sweeps, against
0.22 to 0.29 by chance in the other bins), and the slope over 63 steps is noise. The phase of the tone's bin does
carry the skew.

.. list-table:: Closed loop on the QAM signal, worst over the seeds (run 021)
   :header-rows: 1

   * - residual taken from
     - settings
     - roll-off
     - settled
     - worst pair skew after settling
     - worst ``k`` error after settling
   * - phase slope (as specified)
     - reset or firmware
     - 0.1, 0.3
     - 0 of 20
     - 151/32
     - 97/1024
   * - tone phase summed over the bins, ``TONE_STEP`` 0x800000 (model only)
     - reset or firmware
     - 0.1, 0.3
     - 19 of 20 (seeds 1 to 5), 20 of 20 (seeds 6 to 10)
     - 2/32 (2.2/32 in the one miss)
     - 21/1024

Taking the residual from the phase of the averaged cross-spectrum summed over the bins, with ``TONE_STEP``
0x800000 so that every bin lies on the tone (at taps 6 samples apart ``f`` and ``f`` + 1/2 give the same products),
meets both needs in the model. It settles in 20 to 85 sweeps (0.33 to 1.39 million cycles). In the top it would
replace the weighted phase sum by two sums of the averaged cross-spectrum per pair, one CORDIC per pair and the
divisor ``TONE_CENTER``, so it is a functional change that would go to both revisions as an ECO of its own. The
tone's phase wraps at one symbol, so each pair would have to start within half a symbol (1.13 samples) of
alignment, and the tone-band signal, whose tributaries differ in phase, could no longer serve the model's cases.

Functional ECO eco1: residual from the tone's phase
---------------------------------------------------

Release 1.1 ships the residual of the phase slope only. The revisions ``deskew_eco1`` and ``deskew_reduced_eco1``
add a second residual, taken from the phase of the clock tone, as a functional ECO of each revision's routed top,
and the same ECO mends four faults of release 1.1's top. The partitions do not change. This section holds for the
eco1 revisions. The rest of this document, the interface document and the integration notes hold for every
revision, except for the behaviour of release 1.1 listed under Release 1.1 below.

The field
~~~~~~~~~

``EST_CONTROL.TONE_PHASE`` (bit 3, reset 0) selects the residual. With 0 the residuals are those of the phase slope
(Processing, above), computed exactly as in release 1.1, cycle for cycle. With 1 they come from the tone's phase,
below. The top takes the field into the processing at the bank swap at ``S``, and keeps it to that processing's end.
Since ``EST_CONTROL`` takes a word one edge after the link, a word taken at or before ``E_s - 1`` counts for that
processing, and a word taken at ``E_s`` or later for the next. The bins, the averages, the moments, ``k``, the
imbalance and the rules of the automatic updates do not depend on it.

The residual
~~~~~~~~~~~~

While a sweep is processed, each new average of the cross-spectrum ``A_p[b]`` (``p`` = 0 to 3, ``b`` = 0 to 63) is
also added into two sums of the pair, which start at 0 with every processing:

.. code-block:: none

   T_re,p = sum over b = 0 .. 63 of A_re,p[b]
   T_im,p = sum over b = 0 .. 63 of A_im,p[b]

They are 38-bit signed and cannot overflow, because every component of an average lies within 2^30. After bin 63
each sum is normalized and its phase taken by the CORDIC of Processing:

.. code-block:: none

   n      = min(rsb(T_re,p), rsb(T_im,p))
   t16    = (T_p << n) >>> 22                      for each component, 16 bits signed
   phi_p  = cordic(t16_re, t16_im)                  in 2^-20 turn
   r_p    = clamp(rdiv(512 phi_p, TONE_CENTER), -128, 127)

where ``rsb`` counts the redundant sign bits of a 38-bit value (the leading bits equal to bit 37, less one; 37 for 0
and -1), the CORDIC takes ``t16`` sign-extended to 28 bits, ``rdiv`` is that of Processing and ``TONE_CENTER`` is
the top's register when the division starts. A ``TONE_CENTER`` of 0 gives ``r_p`` = 0, and so do two sums of 0,
whose CORDIC angle (0.277 turn) carries no skew: a sweep without signal then moves no delay. A positive ``r_p`` means,
as before, that the second tributary of the pair lags the first, and the residuals feed the automatic update
unchanged (Automatic updates). ``RESIDUAL_p`` reads ``r_p`` of the last processed sweep, whichever residual the
processing took.

``phi_p`` is the phase of the clock tone between the squares of the pair's tributaries, summed over the bins. A lag
of ``tau`` samples turns it by ``tau TONE_CENTER / 2^24`` turn, so ``tau`` is ``16 phi_p / TONE_CENTER`` samples,
or ``512 phi_p / TONE_CENTER`` in 1/32 sample.

Capture range
~~~~~~~~~~~~~

The tone's phase wraps at half a turn, that is at half a symbol: ``2^23 / TONE_CENTER`` samples, 1.13 samples
(36.2/32) at the reset ``TONE_CENTER``. So every pair, (XI, XQ), (YI, YQ), (XI, YI) and (XQ, YQ), must start within
half a symbol of alignment. At the reset ``TONE_CENTER`` no residual reaches the clamp, since ``|r_p|`` is at most
36. A pair that starts further out reads a residual that points to the alignment one symbol away (2.26 samples,
72.3/32, in the other direction): the loop then settles there if that lies within the delay range of 0 to 127, or
stops at the end of the range. Because ``r_YQ`` sums all four pairs, YQ can follow XQ there, so a pair that started
well inside the range, such as (YI, YQ), can also leave one symbol apart (run 024: XQ started 1.3 samples behind XI
settled one symbol off on every seed, and YQ followed it on two of five). Either way the tributaries leave the
block one symbol apart, which the need of Estimator accuracy rules out. Firmware therefore first writes the delays from the receiver's own calibration of its
ADC and board skews, so that every pair is within half a symbol, and only then sets ``AUTO_DELAY`` with
``TONE_PHASE``. The block cannot tell a start outside the range.

Settings
~~~~~~~~

- ``TONE_STEP`` 0x800000. Bin ``b`` then lies on ``TONE_CENTER`` for even ``b`` and on ``TONE_CENTER`` + 1/2 cycle
  per sample for odd ``b``. At ``T`` of 1, 2 and 3 the tap lanes are even, so both frequencies give the same
  phases ``theta`` and every bin records the tone, and the sum gathers the whole sweep. At ``T = 4`` the lanes 3 and
  9 are odd, only the even bins record the tone, and no step but 0, which is rejected, puts every bin on it. ``T =
  4`` was not run.
- ``TONE_CENTER`` on the symbol rate, as for the phase slope. ``DWELL`` and ``SPECTRUM_SHIFT`` at reset, or the
  firmware settings of the integration notes (``DWELL`` 1024, ``SPECTRUM_SHIFT`` 11): the model's runs use both.
- ``AVG_SHIFT``, ``LOOP_SHIFT`` and ``SETTLE`` at reset.

Writes of the field
~~~~~~~~~~~~~~~~~~~

- Written during a sweep: the recording does not depend on the field. The processing that starts next takes the
  new value.
- Written during a processing: that processing keeps the value it took, and the next one takes the new value.
- Written with an update pending: the pending update, computed with the old value, is written at ``E_d + 1`` as
  usual. The averages, ``replace``, ``RUN_COUNT`` and the pending update are kept, since none of them depends on the
  field. A write of ``EST_CONTROL`` that keeps ``ENABLE`` at 1 changes nothing else.
- Every reset clears the field to 0, with the rest of ``EST_CONTROL``.

Schedule
~~~~~~~~

With ``TONE_PHASE`` 0 the schedule is that of release 1.1. With 1, the sums are complete once bin 63's averages
are written, and the four passes of bin 63 through the normalization and the CORDIC units carry the pairs' tone
sums in place of bin 63's differential products, in the same slots. The slope sums, which this mode does not use,
then take the tone phases in place of bin 63's steps. The divider starts the four residuals at the same slot as in
mode 0. A division that saturates ends early, in either mode, so the end of the processing and of
``EST_STATUS.PROCESSING`` moves by up to 72 cycles with the number of saturated residuals, and stays within the
2,900 cycles.

The sums are kept as a ring of eight registers that turns at every write of a cross average, so that the adders
read its head and need no multiplexer. This relies on the fixed schedule, which writes the cross averages of each
bin in pair order from the start of the processing. The ring turns on its own copy of the SRAM's write enable. Each
sum is held in two halves of 19 bits and the carry between them, so that a write adds the low halves and the high
halves side by side, the high half with the carry that the pair's previous write left. A pass reads its pair's sum
at ``norm_valid[1]`` into a register that adds the last carry, takes ``n[5:4]`` from it in the next cycle and
``n[3:0]`` with the shifted sum in the one after, and loads ``u`` and ``v`` together at ``norm_valid[4]``; the
other passes load ``u`` at ``norm_valid[3]`` as before, and the stages from ``norm_valid[5]`` on are the same for
both. No adder of the tone sums spans more than 19 bits. The normalization shifts a sum by a whole number of 16
bits, ``16 n[5:4]``, and leaves ``n[3:0]`` to the normalizer of the differential products, whose reference factor
is then ``(2^(24 - n[3:0]), 0)``. The product and its shift of 8 then give ``t16`` exactly. The values are those of
the formulas above, bit for bit: only the registers in between differ.

Release 1.1
~~~~~~~~~~~

Release 1.1 keeps its frozen RTL, as it was signed off. It differs from the eco1 revisions, and from what the
documents state elsewhere, in these points:

- Bit 3 of ``EST_CONTROL`` is not stored and reads 0, so the residual is always that of the phase slope.
- A processing that a firmware delay write meets, of a sweep recorded before the write, still adds to ``RUN_COUNT``,
  and ``replace`` and the pending update follow as after any other processing. So an update computed at the old
  setting can be written at ``E_d + 1`` of the stale sweep in flight.
- A ``sweep_done`` of a sweep during which ``ENABLE`` was written 0, taken by the top's boundary registers at
  ``E_s`` to ``E_s + 5`` of the sweep started when ``ENABLE`` rose again, completes that new sweep. It is counted in
  ``SWEEP_COUNT``, the next ``sweep_start`` follows at ``E_d + 16`` and abandons the new sweep, and the bank that the
  new sweep leaves, which is not valid, is processed.
- ``cfg_req_ready`` can be 1 at the third edge after the first edge at which ``rst_n`` is sampled low, and a request
  word taken there is lost, as are those of the two edges before it.
- The top does not pass ``ESTIMATOR_TAPS`` to its four partitions, which take their own default of 2 whatever the
  top's value. At that value the mend changes no netlist.

The ECO on the routed tops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL, bench and scripts stay as they are, so make still rebuilds release 1.1. ``eco/eco1/rtl.patch``
makes the eco1 RTL in ``build/eco1/rtl``, which the frozen script synthesizes. The ECO then runs the same stages on
the release database of each revision, with the partitions, SRAMs, pins, outline, power grid, north strip and
the soft blockage between the Y partitions unchanged:

- ``flow/eco_compare.py`` finds every flop, macro pin and output port whose function differs between the release
  netlist and the eco1 netlist, by random patterns and, for the sinks that agree, an ABC proof. Register names
  match between the netlists, gate and net names do not. The author's list of changed registers
  (``eco/eco1/changed_registers.txt``) is checked against the result.
- ``flow/eco_logic.py`` copies the eco1 cones of those sinks and of the new registers into the database, sweeps the
  gates that no longer drive anything, and places the new cells among the locked old ones with the global placer
  at the top's density (0.60) and padding, then legalizes them. New flops take the nearest clock leaf with room
  (at most 1.5 times the largest leaf of the release) and the nearest top scan chain under the mean length.
- ``flow/eco1_grt.tcl`` buffers and sizes the copied cones on placement estimates, with every net that kept its
  wires held, and routes the nets without wires round those that have them.
- The back end of the revisions follows: detailed routing, the routed ECO with its setup, hold and slew repair at
  SS and FF and the frozen flow's margins, fill, the final database, GDS and views. In the routed ECO the release's
  cells keep their places: one that a repair resized beyond its place takes its master back, and the repair runs
  again without it. The tree keeps its buffers, so a leaf over its clock-pin slew limit at TT gives half of its new
  flops, farthest first, to the nearest leaves as deep in the tree that have room under the limit.

The ECO adds 550 flops and removes one, whose bit synthesis keeps under another name. The cones are copied whole
and reuse no old gate, so the copied logic is several times the gates that it sweeps. The new cells lie in the east
column round the estimator, x 380 to 421 um. In the eco1 netlist at SS without wires (``make eco1-unwired``), the
new registers' worst setup is +124.3 ps, at the read register of the tone sums, against +43.7 ps for the netlist's
worst path. Before the ring was split, its 38-bit adder had +18.9 ps there and the shift count +41.9 ps. Figures
of the ECO by revision are in the run records of the ECO.

Size, scan and physical plan
----------------------------

Scan
~~~~

Every flip-flop is a mux-D scan flop. The chains are stitched by placement inside each level: 8 per partition (about
650 flops each) and 8 in the top, on ``scan_in[7:0]`` and ``scan_out[7:0]`` of the partitions and bits 39:32 of the
top's scan ports. Bits 31:0 of the top's ports connect straight to the four partitions' chains (bits ``8 t + c``). No
chain crosses a level, so no lock-up latch is needed. The scan ports stand in the RTL with outputs tied low and are
listed as inserted. In a partition each chain takes a horizontal band of flops, out along its upper half and back
along its lower half. The top's flops, which lie round the partitions, are taken by angle about the core's centre
from the scan ports round and cut into 8 equal arcs. Each arc is stitched as a short tour, from its flop nearest
``scan_in`` to its flop nearest ``scan_out``. Taken by angle alone, an arc across the east column hopped the
column's width at every flop.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with ``SE`` from ``scan_en`` and the reset ORed into
the enable of every gate in front of reset registers.

Floorplan
~~~~~~~~~

The outline is about 2.2:1, first estimated at 335 x 152 um and fixed at RTL freeze (below). The partitions form a
2 x 2 array, X west and Y east, I over Q. The Q instances are mirrored about the x axis, so each pair's ``partner_*``
pins face each other across the horizontal channel, with ``partner_out[i]`` and ``partner_in[i]`` interleaved
bit by bit. Channels between partitions are at most 10 um.

- The west column holds the input registers, the east column the output registers, the estimator and its two SRAMs.
- The reset stages, the configuration link and the register file sit at the north end of the east column, south of
  the north strip, and the ``rst_n`` and ``cfg_*`` pins sit on the north edge directly above them. The north 10% strip
  holds no cells, only top routing, so the reduced revision gives it up without moving any logic and every north pin
  still has its registers a few microns away. The strip has no rows, so neither cells nor taps nor fill can stand in
  it. The 69 north pins are 0.768 um apart (16 M5 tracks), 52 um in all, centred over the 61.94 um east column, and
  the SRAM stack stands 40 um south of the strip, so that this logic has the column's full width under its pins.
- Global placement is kept out of the horizontal channel between the Y partitions by a soft blockage, so that the
  estimator stays together in the east column. Repair buffers may still stand there.
- Every west and east pin lies in the south 90% of its edge. Every partition and SRAM lies south of the north strip.
- ``clk`` enters on the south edge below the vertical channel, and the scan ports sit on the south edge.
- Inside a partition the data flows west to east. The register files sit on its north edge, pins facing the logic.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``8cf7f1d``. Later RTL changes need a reason from a report, a review or a failing test.
The outline is fixed with it, from the partition at 54% utilization and the top's own need.

- The partition's scan netlist has 6,069.3 um2 of cells and 468.2 um2 of register files. With 5% growth for the tree
  and repair, 54% gives a core of 164.754 x 77.760 um and a die of 166.914 x 79.920 um. The first routed partition
  reached 53.0% at global route.
- The top stacks the partitions with a 10.00 um vertical channel and a 6.48 um horizontal channel, the least that
  keeps both rows' middles on the 5.4 um M6 pitch. The west column is 15 um, the south band 3.24 um, and the east
  column takes the rest of a 2.2:1 outline, 61.94 um.
- The outline is 422.928 x 192.240 um (2.20:1). Its core is 79,979.6 um2, of which the partitions and SRAMs take
  54,763.5 um2, which leaves 25,216 um2 for the top's own cells.
- The top's cells take 4,306.5 um2 at placement (17% of that area). The reduced revision gives up the north strip,
  19.224 um over the 420.768 um core width, 8,089 um2. That leaves 17,127 um2, of which the same cells take 25%.
  At 54% that area holds 9,249 um2, so the top's cells can grow by a factor of 2.1 from placement before the reduced
  revision runs out of room.

Reduced outline
~~~~~~~~~~~~~~~

The reduced revision gives the north strip to the FEC decoder. We take the base top's final database, cut it
to the new outline, reroute what the cut touches and finish it with the base's routed ECO and final stage. The
RTL, the partitions, the SRAMs, the top's placement and its clock tree are the base's.

.. list-table::
   :header-rows: 1

   * - edge (um)
     - base die
     - base core
     - reduced die
     - reduced core
   * - north
     - 192.240
     - 191.160
     - 173.016
     - 172.800
   * - south
     - 0
     - 1.08
     - 0
     - 1.08
   * - west
     - 0
     - 1.08
     - 0
     - 1.08
   * - east
     - 422.928
     - 421.848
     - 422.928
     - 421.848

- The die loses 10% of its height, 19.224 um, and becomes 422.928 x 173.016 um (73,173.3 um2). Its new north
  edge is the base's strip line.
- The core's north edge moves to the top of the last row, 1.08 + 636 x 0.27 = 172.800 um, which leaves 0.216 um
  to the die edge instead of 1.08 um. A margin of 1.08 um would cut into the top four rows (171.72 to 172.80 um),
  which hold port buffers, hold buffers and fill. The core is 420.768 x 171.720 um (72,254.3 um2).
- Every row stays (1,868 of them). The base floorplan removed the rows north of 173.016 um, so none lies in the
  strip.
- The 69 north pins keep their x, order, spacing, layer (M5) and shape and move 19.224 um south onto the new
  edge. The west, east, south and M9 supply pins are not touched, since the supply pin shapes already end at
  173.016 um.
- Tracks keep their positions. Only the horizontal patterns lose the tracks north of the new die edge.

The grid is cut at the new core edge. Every rail, horizontal strap and via whose centre lies north of
172.800 um goes, which takes four M6 pairs and one M8 pair with their vias. In the base the strip's M6 pairs
fed the rails of the top four rows through the short M5 straps above the partitions. Without them those rails
would be fed only from the two port columns, up to 170 um along 18 nm rails. An M6 pair like that of the south
band therefore stands over the top rows, centred between the partitions' halo (171.64 um) and the core edge:
VSS from 171.884 to 172.172 um and VDD from 172.268 to 172.556 um, with vias to every M5 and M7 strap of its
net. Each M5 and M7 strap then ends on the outer edge of its last via of its own net, as pdngen ends them at the
south edge (M5 at 172.823 um on VSS and 172.556 um on VDD, M7 at 172.172 and 172.556 um). The M9 straps run
to 173.016 um, where their pin shapes end.

Nets with wires north of the partitions' halo or guides beyond the new die edge, and the nets of the north
pins, lose their wires (461 nets in the reduced-outline record in ``runs/``, run 013). They are global-routed
round the wires that stay and detail-routed with the rest. The base's routed ECO and final stage then run on
the result, with the base's placement and clock tree kept. The ECO does not balance the trunk or split clock
leaves there, and it resizes an old cell only where the new size fits in its place, so that no cell of the base
moves. In ``runs/``, run 017, a balance added one stage to the west region and left the regions 17.2 ps apart
instead of 15.2 ps, and an upsized inverter was moved one site by the legalizer.

Power
~~~~~

The partition grid has M1 and M2 follow-pins and M5 straps, which are its supply pins: pairs of 0.12 um straps
every 2.7 um. At 5.4 um the register files, 8.36 um wide, took their current through one or two straps each and
dropped 1.18% against the 1% share; at 2.7 um the partition's drop is 0.65%. The top has M6 and M7 straps
over the whole core, landing on the partitions' M5, and M8 and M9 for power only. The M9 straps are the block's
supply pins, with pin shapes over the south 90% of the outline only. Static IR drop is 3% per rail in total: 1% inside
a partition, fed only at the top's M6 crossings, and 2% in the top. The SRAMs count 2 mW (64x64) and 4 mW (256x64).

Clock tree
~~~~~~~~~~

Each level builds its own tree from its ``clk`` pin, with LVT buffers from BUFx4 to BUFx12 (the flops' flavour) on
M4 and M5, and M4 to M7 in the top. Clock wires are estimated at M5's resistance. The register files' clock pins are
held off the build and then joined to the nearest leaf of the register tree, so that they are clocked with the flops
around them rather than ahead of them on a macro tree of their own.

In the top, the four partitions' ``clk`` pins lie at the middle of their R0 south edges, so each column's two pins
face each other across the horizontal channel. They hang on a trunk of the top's own: a first stage beside the
``clk`` pin, a run up the vertical channel to where it meets the horizontal channel, and there one buffer for each
branch and leg. A branch buffer stands between each column's two partitions. The top's own registers are split
into regions round the partitions: the west column, the east column, the channels, and a north band where any
register lies north of the partitions. Each region
has a tap buffer at the centre of its registers and a tree of its own below it, and a leg of the trunk runs to
each tap along the channels, with a repeater every 70 um at most. No tree then spans the die: one tree over all the
top's registers was about 450 ps deep and reached the west column 140 ps after the east.

The partition's mean register latency at SS comes with its views. Each branch and each tap is then a group, and
delay stages go in right after the roots of the early groups, in whole stages towards the latest group's arrival,
so that every group ends within half a stage of it. A stage is a copy of its root and takes over the root's load,
about 23 ps at SS. The trunk is balanced so on placement estimates at the tree and again on the extracted
parasitics in the routed ECO.

Repair after the tree times setup at SS and hold at SS and FF in one session. The SDC is read again once the tree is
built, so that the port budgets count from the registers' mean arrival. Hold is repaired with a 12 ps margin,
because flat timing reads hold inside a block up to 6 ps worse than the block alone. The repair on the global
routes mends the top's slews with a 15% margin, since routed wires came out slower than their global routes.

Routed ECO
~~~~~~~~~~

The last misses are mended on the routed database of each level, timed with its own extraction at SS, TT and FF.
In the top, the trunk's groups are measured again and balanced first (clock tree, above). Routed, the east region
had come 58 ps behind the west column at SS, and the port registers spread over 100 ps, against 5% of the period
either side of their mean. Footprint-preserving Vt swaps follow, one flavour faster on the paths still failing
setup, within the 25% SLVT share. They move no cell and change no wire. Made before the balance, they had swapped
2,313 cells of the top for misses that the balance removed, and after it they swap 32 (``runs/``, run 019). A
buffer ECO follows:

- ``repair_design`` mends slew and capacitance with a 10% margin.
- A clock leaf whose sink slew at TT exceeds 56 ps (limit 60 ps) hands its far half of sinks to a copy of its driver,
  placed among them and fed from the same net, so the sinks keep their latency.
- A data net of at least 8 loads, over 304 ps (5% under the 320 ps limit) at any corner and driven by a buffer or an
  inverter, is split in the same way. ``repair_design`` leaves such a net alone at FF, where ASAP7's slews are the
  largest. A long net of few loads is left to ``repair_design``: split, its copy stood at the far end of the input
  net, and the top's first such ECO raised the worst slew to 706 ps.
- A net over 304 ps that cannot be split gives its driver the next stronger drive.
- Hold is repaired with a 3 ps margin in the partition and 15 ps in the top, and setup by sizing. The top's hold
  paths lost about 8 ps between the ECO's own timing and sign-off once their buffers were routed (``runs/``, runs
  014 and 015).

The old cells are locked while the new and resized cells are legalized round them. Fill is placed again, and only
the nets whose pins changed lose their wires and are routed again. The router still passes over the whole level
once, which costs about as long as its first pass.
