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
