import numpy as np

LANES = 12


def to_beats(samples):
    """(4, n) samples to (n / 12, 4, 12) beats, lane 0 earliest."""
    tributaries, count = samples.shape
    return samples.reshape(tributaries, count // LANES, LANES).transpose(1, 0, 2).copy()


def quantize(values, rms=None, scale=None):
    if scale is None:
        scale = rms / np.sqrt(np.mean(values[0] ** 2))
    return np.clip(np.round(values * scale), -128, 127).astype(np.int64), scale


def random_traffic(rng, cycles, low=-128, high=127):
    return rng.integers(low, high + 1, size=(cycles, 4, LANES), dtype=np.int64)


def tone_band_tributaries(rng, cycles, delays, rotations, mixing, gains, rms=32.0, noise=0.0,
                          center=0.2353, offset=0.0, half_width=0.0105, band_ratio=0.3,
                          block_cycles=1 << 18, comb_step=None):
    """Four tributaries built from one process z: a tone at center - offset and a flat band
    of half_width around center + offset (band_ratio is its rms over the tone's).

    With the tone at the band centre and half_width half the span of the bins, z^2 fills the
    estimator's bins around 2 center evenly. The strong part of |z|^2 lies below half_width
    cycles per sample, and the tap decimation folds it onto every bin whose image it meets
    (below 0.061 for the reset tones at two taps). Tributary t is
    gains[t] * (Re(z e^{j rotations[t]}) + mixing[t] Re(z e^{j rotations[partner]})), delayed by
    delays[t] samples (positive lags) as a phase ramp. Long signals are made of independent
    blocks, each exactly band-limited and periodic. With comb_step (cycles per sample) the band
    is replaced by 64 tones at center + (b - 32) comb_step, whose products with the tone fall
    on the bin frequencies.
    """
    partner = (1, 0, 3, 2)
    blocks = []
    scale = None
    for begin in range(0, cycles, block_cycles):
        count = min(block_cycles, cycles - begin) * LANES
        frequency = np.fft.rfftfreq(count)
        spectrum = np.zeros(len(frequency), dtype=complex)
        if comb_step is None:
            band = np.abs(frequency - (center + offset)) <= half_width
        else:
            lines = center + offset + (np.arange(64) - 32) * comb_step
            band = np.searchsorted(frequency, lines)
        spectrum[band] = np.exp(2j * np.pi * rng.random(size=np.size(spectrum[band])))
        band_power = np.sum(np.abs(spectrum) ** 2)
        tone = int(np.argmin(np.abs(frequency - (center - offset))))
        spectrum[tone] = np.sqrt(band_power) / band_ratio * np.exp(2j * np.pi * rng.random())
        waves = np.empty((4, count))
        for t in range(4):
            mix = np.exp(1j * rotations[t]) + mixing[t] * np.exp(1j * rotations[partner[t]])
            shifted = spectrum * gains[t] * mix * np.exp(-2j * np.pi * frequency * delays[t])
            waves[t] = np.fft.irfft(shifted, n=count)
        waves /= np.sqrt(np.mean(waves[0] ** 2))
        if noise:
            waves += noise * rng.normal(size=waves.shape)
        samples, scale = quantize(waves, scale=rms)
        blocks.append(to_beats(samples))
    return np.concatenate(blocks).astype(np.int16)


def impulse_beat(lane, value, tributaries=(0, 1, 2, 3)):
    beat = np.zeros((4, LANES), dtype=np.int64)
    for t in tributaries:
        beat[t, lane] = value
    return beat


def root_raised_cosine(frequency, symbol_rate, roll_off):
    """Amplitude response of the root-raised-cosine filter, frequency in cycles per sample."""
    low = (1 - roll_off) * symbol_rate / 2
    high = (1 + roll_off) * symbol_rate / 2
    magnitude = np.abs(frequency)
    response = np.zeros(np.shape(frequency))
    response[magnitude <= low] = 1.0
    edge = (magnitude > low) & (magnitude <= high)
    response[edge] = np.sqrt(0.5 * (1 + np.cos(np.pi * (magnitude[edge] - low) / (roll_off * symbol_rate))))
    return response


def qam_tributaries(rng, cycles, delays, mixing, gains, roll_off, tone_center=0x714000, snr_db=15.0,
                    rms=32.0, block_cycles=1 << 18, frequency_offset=0.0, polarization_angle=0.0,
                    polarization_phase=0.0):
    """Dual-polarization 16-QAM: four independent 4-level symbol streams, one per tributary, at the
    symbol rate tone_center / 2^24 cycles per sample, root-raised-cosine shaped.

    Tributary t is gains[t] * (own + mixing[t] * partner), delayed by delays[t] samples (positive
    lags) as a phase ramp, plus white Gaussian noise over the ADC band whose power within the
    symbol-rate bandwidth is snr_db below the power of XI. Long signals are made of independent
    blocks, each a whole number of symbols, exactly band-limited and periodic.

    Before the mixing and the skews the fields X = XI + j XQ and Y = YI + j YQ can be rotated in
    polarization, X' = c X + s e^{j phase} Y and Y' = -s e^{-j phase} X + c Y with c, s the cosine
    and sine of polarization_angle (radians), and then turned by a carrier offset,
    e^{j 2 pi frequency_offset n}. The offset is rounded to a whole number of cycles per block so
    that every block stays periodic.
    """
    partner = (1, 0, 3, 2)
    count = block_cycles * LANES
    if (count * tone_center) % (1 << 24):
        raise ValueError("a block of %d samples is not a whole number of symbols" % count)
    symbols = count * tone_center >> 24
    symbol_rate = tone_center / 2 ** 24
    frequency = np.fft.rfftfreq(count)
    shaping = root_raised_cosine(frequency, symbol_rate, roll_off)
    used = np.nonzero(shaping)[0]
    if used[-1] >= symbols:
        raise ValueError("roll-off %.2f reaches the next image of the symbol spectrum" % roll_off)

    impaired = bool(frequency_offset or polarization_angle or polarization_phase)
    if impaired:
        turns = round(frequency_offset * count)
        carrier = np.exp(2j * np.pi * turns * np.arange(count) / count)
        cosine, sine = np.cos(polarization_angle), np.sin(polarization_angle)
        turn = np.exp(1j * polarization_phase)
        shift = np.exp(-2j * np.pi * frequency[None, :] * np.asarray(delays, dtype=float)[:, None])

    blocks = []
    scale = None
    for _ in range(-(-cycles // block_cycles)):
        levels = rng.choice(np.array([-3.0, -1.0, 1.0, 3.0]), size=(4, symbols))
        streams = np.fft.fft(levels, axis=1)[:, used] * shaping[used]
        if impaired:
            waves = _impaired_waves(streams, used, count, partner, delays, mixing, gains, carrier,
                                    cosine, sine, turn, shift)
        else:
            waves = np.empty((4, count))
            for t in range(4):
                spectrum = np.zeros(len(frequency), dtype=complex)
                spectrum[used] = (gains[t] * (streams[t] + mixing[t] * streams[partner[t]])
                                  * np.exp(-2j * np.pi * frequency[used] * delays[t]))
                waves[t] = np.fft.irfft(spectrum, n=count)
        power = np.mean(waves[0] ** 2)
        noise = np.sqrt(power / (10 ** (snr_db / 10) * symbol_rate))
        waves += noise * rng.normal(size=waves.shape)
        if scale is None:
            scale = rms / np.sqrt(np.mean(waves[0] ** 2))
        samples, _ = quantize(waves, scale=scale)
        blocks.append(to_beats(samples).astype(np.int16))
    return np.concatenate(blocks)[:cycles]


def _impaired_waves(streams, used, count, partner, delays, mixing, gains, carrier, cosine, sine, turn, shift):
    spectra = np.zeros((4, count // 2 + 1), dtype=complex)
    spectra[:, used] = streams
    plain = np.fft.irfft(spectra, n=count, axis=1)

    # Polarization rotation and carrier offset on the complex fields
    x = plain[0] + 1j * plain[1]
    y = plain[2] + 1j * plain[3]
    x, y = (cosine * x + sine * turn * y) * carrier, (-sine * np.conj(turn) * x + cosine * y) * carrier
    fields = np.fft.rfft(np.stack([x.real, x.imag, y.real, y.imag]), axis=1)

    # IQ mixing, gains and skews
    waves = np.empty((4, count))
    for t in range(4):
        spectrum = gains[t] * (fields[t] + mixing[t] * fields[partner[t]]) * shift[t]
        waves[t] = np.fft.irfft(spectrum, n=count)
    return waves
