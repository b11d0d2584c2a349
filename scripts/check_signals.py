#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import deskew_model as dm  # noqa: E402
import signals  # noqa: E402

BLOCK_CYCLES = 1 << 15


def generate(case, roll_off, delays, mixing, gains, snr_db):
    rng = np.random.default_rng(case["seed"])
    beats = signals.qam_tributaries(rng, case["cycles"], delays, mixing, gains, roll_off, snr_db=snr_db,
                                    rms=case["rms"], block_cycles=BLOCK_CYCLES)
    return beats.transpose(1, 0, 2).reshape(4, -1).astype(float)


def tone(samples, symbol_bin):
    """Clock tone of each tributary's square: its bin, its rise over the median of the 128 bins around it,
    and its phase."""
    spectrum = np.fft.rfft(samples ** 2, axis=1)
    around = np.abs(spectrum[:, symbol_bin - 64:symbol_bin + 65]) ** 2
    peak = symbol_bin - 64 + np.argmax(around, axis=1)
    rise = 10 * np.log10(around[:, 64] / np.median(around, axis=1))
    return peak, rise, np.angle(spectrum[:, symbol_bin])


def main():
    parser = argparse.ArgumentParser(description="Check the dual-polarization 16-QAM test signal")
    parser.add_argument("case", help="tests/cases/signals/qam.json")
    arguments = parser.parse_args()
    case = json.loads(pathlib.Path(arguments.case).read_text())

    count = case["cycles"] * dm.LANES
    symbol_rate = dm.TONE_CENTER_RESET / 2 ** 24
    symbol_bin = count * dm.TONE_CENTER_RESET >> 24
    results = []

    def check(name, value, passed, limit):
        results.append(passed)
        print("%-52s %12s %14s  %s" % (name, value, limit, "PASS" if passed else "FAIL"))

    for roll_off in case["roll_offs"]:
        # CLOCK TONE AND INDEPENDENCE
        plain = generate(case, roll_off, [0.0] * 4, [0.0] * 4, [1.0] * 4, case["snr_db"])
        peak, rise, _ = tone(plain, symbol_bin)
        for t, name in enumerate(dm.TRIBUTARIES):
            check("roll-off %.1f %s tone bin (symbol bin %d)" % (roll_off, name.upper(), symbol_bin), peak[t],
                  peak[t] == symbol_bin, "== %d" % symbol_bin)
            check("roll-off %.1f %s tone over median, dB" % (roll_off, name.upper()), "%.1f" % rise[t],
                  rise[t] >= case["tone_over_median_db"], ">= %.1f" % case["tone_over_median_db"])
        # Zero lag is what the moments see. Other lags are checked too, because a stream that repeats
        # another one a symbol later is uncorrelated with it at zero lag only.
        centred = plain - plain.mean(axis=1, keepdims=True)
        centred /= np.sqrt(np.mean(centred ** 2, axis=1, keepdims=True))
        span = case["lags"]
        for a in range(4):
            for b in range(a + 1, 4):
                pair = "%s,%s" % (dm.TRIBUTARIES[a].upper(), dm.TRIBUTARIES[b].upper())
                lags = [np.mean(centred[a, max(lag, 0):count + min(lag, 0)]
                                * centred[b, max(-lag, 0):count - max(lag, 0)]) for lag in range(-span, span + 1)]
                check("roll-off %.1f zero-lag correlation %s" % (roll_off, pair), "%+.4f" % lags[span],
                      abs(lags[span]) <= case["correlation_limit"], "|.| <= %g" % case["correlation_limit"])
                worst = max(lags, key=abs)
                check("roll-off %.1f largest correlation %s, lags +-%d" % (roll_off, pair, span), "%+.4f" % worst,
                      abs(worst) <= case["correlation_limit"], "|.| <= %g" % case["correlation_limit"])

        # NOISE
        # The same seed draws the same symbols, so the difference of the two signals is the noise.
        quiet = generate(case, roll_off, [0.0] * 4, [0.0] * 4, [1.0] * 4, 80.0)
        frequency = np.fft.rfftfreq(count)
        band = frequency <= symbol_rate / 2
        # Each signal is scaled to its own rms, so the quiet one is matched to the noisy one first.
        scale = np.sum(plain * quiet, axis=1, keepdims=True) / np.sum(quiet * quiet, axis=1, keepdims=True)
        noise = np.sum(np.abs(np.fft.rfft(plain - scale * quiet, axis=1)[:, band]) ** 2, axis=1)
        signal = np.sum(np.abs(np.fft.rfft(scale * quiet, axis=1)) ** 2, axis=1)
        snr = 10 * np.log10(signal / noise)
        for t, name in enumerate(dm.TRIBUTARIES):
            check("roll-off %.1f %s SNR in the symbol-rate band, dB" % (roll_off, name.upper()), "%.2f" % snr[t],
                  abs(snr[t] - case["snr_db"]) <= case["snr_limit_db"],
                  "%.1f +- %.1f" % (case["snr_db"], case["snr_limit_db"]))

        # BAND EDGE
        edge = frequency > (1 + roll_off) * symbol_rate / 2
        spectrum = np.abs(np.fft.rfft(quiet, axis=1)) ** 2
        outside = 10 * np.log10(np.sum(spectrum[:, edge], axis=1) / np.sum(spectrum, axis=1))
        for t, name in enumerate(dm.TRIBUTARIES):
            check("roll-off %.1f %s power beyond the band edge, dB" % (roll_off, name.upper()), "%.1f" % outside[t],
                  outside[t] <= case["outside_band_db"], "<= %.1f" % case["outside_band_db"])

        # SKEW, MIXING AND GAINS
        impaired = generate(case, roll_off, case["delays"], case["mixing"], case["gains"], 80.0)
        _, _, phase = tone(impaired, symbol_bin)
        for t in (1, 2, 3):
            lag = -np.angle(np.exp(1j * (phase[t] - phase[0]))) / (2 * np.pi * symbol_rate)
            check("roll-off %.1f %s lag from the tone phase, samples" % (roll_off, dm.TRIBUTARIES[t].upper()),
                  "%+.3f" % lag, abs(lag - case["delays"][t]) <= case["delay_limit"],
                  "%+.2f +- %.2f" % (case["delays"][t], case["delay_limit"]))
        power = np.mean(impaired ** 2, axis=1)
        aligned = generate(case, roll_off, [0.0] * 4, case["mixing"], case["gains"], 80.0)
        for pair, (i, q) in enumerate(((0, 1), (2, 3))):
            gain, mixing = case["gains"][q], case["mixing"][q]
            mixed = gain * gain * (1 + mixing * mixing)
            k = 1024 * np.mean(aligned[i] * aligned[q]) / (np.mean(aligned[i] ** 2) + np.mean(aligned[q] ** 2))
            expected = 1024 * gain * mixing / (1 + mixed)
            check("roll-off %.1f k_%s at zero skew, 1/1024" % (roll_off, "XY"[pair]), "%+.1f" % k,
                  abs(k - expected) <= case["k_limit"], "%+.1f +- %.0f" % (expected, case["k_limit"]))
            imbalance = (power[i] - power[q]) / (power[i] + power[q])
            expected = (1 - mixed) / (1 + mixed)
            check("roll-off %.1f imbalance %s" % (roll_off, "XY"[pair]), "%+.4f" % imbalance,
                  abs(imbalance - expected) <= case["imbalance_limit"],
                  "%+.3f +- %.2f" % (expected, case["imbalance_limit"]))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
