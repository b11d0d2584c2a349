#!/usr/bin/env python3
import argparse
import os
import statistics
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import deskew_model as dm  # noqa: E402
import signals  # noqa: E402

# Firmware settings of the integration notes
FIRMWARE = {"dwell": 1024, "tone_step": 0x2000, "spectrum_shift": 11}

# Accuracy that the specification derives for the QAM signal at its stated SNR
SKEW_NEED = 2           # 1/32 sample: XQ against XI, YQ against YI, YI against XI
K_NEED = 27             # 1/1024
SETTLED_UPDATES = 3     # updates in a row within SKEW_NEED, the last one included


def expected_k(mixing, gain):
    # XQ = g (Q + c I) with I, Q uncorrelated and of equal power
    return 1024 * gain * mixing / (1 + gain * gain * (1 + mixing * mixing))


# EST_CONTROL.TONE_PHASE of the eco1 revision
TONE_PHASE = 0x8


def make_signal(arguments, seed, delays, mixing, gains):
    rng = np.random.default_rng(seed)
    if arguments.signal == "qam":
        return signals.qam_tributaries(rng, arguments.cycles, delays, mixing, gains, arguments.roll_off,
                                       tone_center=arguments.tone_center, snr_db=arguments.snr,
                                       rms=arguments.rms, frequency_offset=arguments.frequency_offset,
                                       polarization_angle=np.radians(arguments.polarization_rotation),
                                       polarization_phase=np.radians(arguments.polarization_phase))
    step = arguments.tone_step / 2 ** 24
    half_width = 32 * step if arguments.half_width is None else arguments.half_width
    return signals.tone_band_tributaries(rng, arguments.cycles, delays, np.radians([0, 90, 30, 120]), mixing,
                                         gains, rms=arguments.rms, noise=0.02,
                                         center=arguments.tone_center / 2 ** 25, half_width=half_width,
                                         comb_step=step if arguments.signal == "comb" else None)


def run_loop(arguments, data):
    valid = np.ones(arguments.cycles, dtype=np.int64)
    valid[:3] = 0
    data[:3] = 0
    model = dm.DeskewModel(valid, data, estimator_taps=arguments.taps, revision=arguments.revision)

    # Settings written before the first sweep_start at edge 19
    if arguments.dwell != dm.DWELL_RESET:
        model.add_word(4, (1 << 28) | dm.A_DWELL)
        model.add_word(5, arguments.dwell)
    model.add_word(6, (1 << 28) | dm.A_EST_CONTROL)
    model.add_word(7, arguments.control)
    model.add_word(8, (1 << 28) | dm.A_SPECTRUM_SHIFT)
    model.add_word(9, arguments.spectrum_shift)
    model.add_word(10, (1 << 28) | dm.A_TONE_CENTER)
    model.add_word(11, arguments.tone_center)
    model.add_word(12, (1 << 28) | dm.A_TONE_STEP)
    model.add_word(13, arguments.tone_step)
    model.run_until(arguments.cycles - 1)
    return model


def judge(model, target, k_target):
    """Settling update, residual skew and k errors of one run."""
    updates = model.update_log
    # Rounded, so that a pair exactly at the need is not lost to the float error of the targets.
    errors = [[round(entry[1][t] - target[t], 6) for t in (1, 2, 3)] for entry in updates]
    pairs = [[xq, yi, round(yq - yi, 6)] for xq, yi, yq in errors]
    settled = None
    for index in range(len(updates) - 1, -1, -1):
        if max(abs(e) for e in pairs[index]) > SKEW_NEED:
            break
        settled = index
    if settled is not None and len(updates) - settled < SETTLED_UPDATES:
        settled = None
    result = {"updates": len(updates), "settled": settled is not None}
    if settled is not None:
        edge = updates[settled][0]
        result["settle_update"] = settled + 1
        result["settle_cycles"] = edge
        result["settle_sweeps"] = sum(1 for sweep in model.sweeps if sweep.done_edge is not None
                                      and sweep.done_edge < edge)
    else:
        # Unsettled: k is judged over the second half of the run.
        edge = model.cycles // 2
    result["skew"] = errors[-1] if errors else [None] * 3
    after = pairs[settled:] if settled is not None else pairs[len(pairs) // 2:]
    result["skew_worst"] = [max(abs(e[t]) for e in after) for t in range(3)] if after else [None] * 3
    k_after = [entry[1:] for entry in model.k_log if entry[0] > edge]
    result["k_writes"] = len(k_after)
    if k_after:
        result["k_final"] = [k_after[-1][p] - k_target[p] for p in (0, 1)]
        result["k_worst"] = [max((k[p] - k_target[p] for k in k_after), key=abs) for p in (0, 1)]
    else:
        result["k_final"] = result["k_worst"] = [None, None]
    return result


def print_updates(model, target, k_target):
    print("%6s %8s %11s %11s %11s %11s %11s %23s" % ("update", "edge", "XQ", "YI", "YQ", "k_X", "k_Y",
                                                     "residuals r0 r1 r2 r3"))
    print("%6s %8s %11.1f %11.1f %11.1f %11.1f %11.1f" % ("target", "", target[1], target[2], target[3],
                                                          k_target[0], k_target[1]))
    k_now = (0, 0)
    k_events = list(model.k_log)
    for number, (edge, delay_values, residual) in enumerate(model.update_log, 1):
        while k_events and k_events[0][0] <= edge:
            k_now = k_events.pop(0)[1:]
        print("%6d %8d %11d %11d %11d %11d %11d %23s" % (number, edge, delay_values[1], delay_values[2],
                                                          delay_values[3], k_now[0], k_now[1],
                                                          " ".join("%d" % r for r in residual)))


def print_diagnosis(model, delays, k_target):
    """Coherence and phase of the cross-spectra, from the bins of every completed sweep, and k from its moments."""
    first = model.update_log[0][0] if model.update_log else model.cycles
    sweeps = [sweep for sweep in model.sweeps if sweep.completed and sweep.start < first]
    bins = np.array([sweep.bins for sweep in sweeps], dtype=float)
    spectra = bins[..., 0] + 1j * bins[..., 1]
    power = (np.abs(spectra) ** 2).mean(axis=0)
    print()
    print("%d sweeps at the first setting; bin magnitude of XI, tone bin 32 over the median of the others: %.2f"
          % (len(sweeps), np.sqrt(power[0, 32] / np.median(np.delete(power[0], 32)))))
    frequency = (sweeps[0].tone_center + (np.arange(64) - 32) * sweeps[0].tone_step) % (1 << 24) / 2 ** 24
    print("%6s %14s %14s %12s %12s" % ("pair", "coherence 32", "others median", "phase 32", "expected"))
    for p, (a, b) in enumerate(dm.PAIRS):
        cross = (spectra[:, a] * np.conj(spectra[:, b])).mean(axis=0)
        coherence = np.abs(cross) / np.sqrt(power[a] * power[b])
        expected = np.angle(np.exp(2j * np.pi * frequency[32] * (delays[b] - delays[a])))
        print("%6s %14.3f %14.3f %12.1f %12.1f" % ("%s,%s" % (dm.TRIBUTARIES[a], dm.TRIBUTARIES[b]), coherence[32],
                                                  np.median(np.delete(coherence, 32)),
                                                  np.degrees(np.angle(cross[32])), np.degrees(expected)))
    for pair, (i, q) in enumerate(((0, 1), (2, 3))):
        k = [1024 * sweep.moment_sums[i][1] / (sweep.moment_sums[i][0] + sweep.moment_sums[q][0])
             for sweep in sweeps]
        print("k_%s from the moments: mean %.1f, standard deviation %.1f over sweeps, value %.1f"
              % ("XY"[pair], np.mean(k), np.std(k), k_target[pair]))


def text(value, signed=True):
    if value is None:
        return "-"
    return ("%+.1f" if signed else "%.1f") % value


def print_summary(results):
    print()
    print("%6s %7s %6s %7s %9s %15s %15s %13s %13s" % ("seed", "settled", "update", "sweeps", "cycles",
                                                        "skew XQ YI YQ", "worst XQ YI Y", "k_X k_Y final",
                                                        "k_X k_Y worst"))
    for seed, result in results:
        print("%6d %7s %6s %7s %9s %15s %15s %13s %13s"
              % (seed, "yes" if result["settled"] else "no", result.get("settle_update", "-"),
                 result.get("settle_sweeps", "-"), result.get("settle_cycles", "-"),
                 " ".join(text(v) for v in result["skew"]), " ".join(text(v, False) for v in result["skew_worst"]),
                 " ".join(text(v) for v in result["k_final"]), " ".join(text(v) for v in result["k_worst"])))

    def spread(values, form="%.1f"):
        values = [abs(v) for v in values if v is not None]
        if not values:
            return "-"
        return (form + " / " + form) % (statistics.median(values), max(values))

    settled = [r for _, r in results if r["settled"]]
    print("settled %d of %d; median / worst over seeds (absolute):" % (len(settled), len(results)))
    for t, name in enumerate(("XQ", "YI", "YQ")):
        print("  skew %s against XI, final %s" % (name, spread(r["skew"][t] for _, r in results)))
    for t, name in enumerate(("XQ against XI", "YI against XI", "YQ against YI")):
        print("  skew %s, worst after settling %s" % (name, spread(r["skew_worst"][t] for _, r in results)))
    for p, name in enumerate(("k_X", "k_Y")):
        print("  %s error final %s, worst after settling %s" % (name, spread(r["k_final"][p] for _, r in results),
                                                          spread(r["k_worst"][p] for _, r in results)))
    if settled:
        print("  to settle: sweeps %s, cycles %s" % (spread((r["settle_sweeps"] for r in settled), "%.0f"),
                                                     spread((r["settle_cycles"] for r in settled), "%g")))
    print("need: XQ, YI against XI and YQ against YI within %d/32 sample, k within %d/1024; settled when "
          "met over the last %d updates or more"
          % (SKEW_NEED, K_NEED, SETTLED_UPDATES))


def main():
    parser = argparse.ArgumentParser(
        description="Closed-loop run of the estimator on a synthetic or a 16-QAM signal.",
        epilog="At the planned two taps the band signal needs the finer bins of the longest dwell: "
               "python3 model/demo_loop.py --cycles 1600000 --dwell 1024 --tone-step 0x2000 "
               "--spectrum-shift 11. The QAM signal at the firmware settings: "
               "python3 model/demo_loop.py --signal qam --roll-off 0.1 --firmware --seeds 1 2 3 4 5")
    parser.add_argument("--signal", choices=("band", "comb", "qam"), default="band")
    parser.add_argument("--comb", action="store_const", const="comb", dest="signal",
                        help="64 tones on the bin frequencies instead of a flat band")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=800000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--seeds", type=int, nargs="+", help="several runs, with a summary over them")
    parser.add_argument("--delays", type=float, nargs=3, default=[0.6, -0.45, 0.3],
                        help="skew of XQ, YI, YQ against XI in samples, positive lags")
    parser.add_argument("--mixing", type=float, nargs=2, default=[0.15, -0.1])
    parser.add_argument("--gains", type=float, nargs=2, default=[1.0, 1.0])
    parser.add_argument("--control", type=lambda text: int(text, 0), default=dm.EST_CONTROL_RESET)
    parser.add_argument("--firmware", action="store_true",
                        help="DWELL 1024, TONE_STEP 0x2000 and SPECTRUM_SHIFT 11 of the integration notes, "
                             "where not given")
    parser.add_argument("--dwell", type=int)
    parser.add_argument("--spectrum-shift", type=int)
    parser.add_argument("--rms", type=float, default=32.0)
    parser.add_argument("--tone-center", type=lambda text: int(text, 0), default=dm.TONE_CENTER_RESET)
    parser.add_argument("--tone-step", type=lambda text: int(text, 0))
    parser.add_argument("--half-width", type=float, default=None,
                        help="band half width in cycles per sample, by default half the span of the bins")
    parser.add_argument("--roll-off", type=float, default=0.1, help="QAM root-raised-cosine roll-off")
    parser.add_argument("--snr", type=float, default=15.0,
                        help="QAM signal over noise in the symbol-rate bandwidth, dB")
    parser.add_argument("--residuals", choices=("slope", "tone-sum"), default="slope",
                        help="the phase slope, or the phase of the tone summed over the bins (revision eco1 "
                             "with EST_CONTROL.TONE_PHASE set in the control word written)")
    parser.add_argument("--revision", choices=dm.REVISIONS,
                        help="the model's revision, eco1 where --residuals tone-sum is given, else base")
    parser.add_argument("--frequency-offset", type=float, default=0.0,
                        help="QAM carrier frequency offset in cycles per sample, on both polarizations")
    parser.add_argument("--polarization-rotation", type=float, default=0.0,
                        help="QAM polarization rotation angle in degrees (45 mixes X and Y evenly)")
    parser.add_argument("--polarization-phase", type=float, default=0.0,
                        help="QAM phase between the two fields in the rotation, degrees")
    parser.add_argument("--diagnose", action="store_true",
                        help="coherence and phase of the cross-spectra and k from the moments, over the sweeps "
                             "recorded before the first delay update")
    parser.add_argument("--quiet", action="store_true", help="summary only")
    arguments = parser.parse_args()
    defaults = FIRMWARE if arguments.firmware else {"dwell": dm.DWELL_RESET, "tone_step": dm.TONE_STEP_RESET,
                                                    "spectrum_shift": dm.SPECTRUM_SHIFT_RESET}
    for name, value in defaults.items():
        if getattr(arguments, name) is None:
            setattr(arguments, name, value)
    if arguments.residuals == "tone-sum":
        if arguments.revision == "base":
            parser.error("--residuals tone-sum needs revision eco1")
        arguments.revision = "eco1"
        arguments.control |= TONE_PHASE
    elif arguments.revision is None:
        arguments.revision = "base"
    impaired = (arguments.frequency_offset or arguments.polarization_rotation or arguments.polarization_phase)
    if impaired and arguments.signal != "qam":
        parser.error("frequency offset and polarization rotation apply to the QAM signal only")

    delays = [0.0] + list(arguments.delays)
    mixing = [0.0, arguments.mixing[0], 0.0, arguments.mixing[1]]
    gains = [1.0, arguments.gains[0], 1.0, arguments.gains[1]]
    target = [64 - 32 * d for d in delays]
    k_target = (expected_k(mixing[1], gains[1]), expected_k(mixing[3], gains[3]))
    signal = arguments.signal + (" roll-off %g, SNR %g dB" % (arguments.roll_off, arguments.snr)
                                 if arguments.signal == "qam" else "")
    print("taps %d, dwell %d, EST_CONTROL 0x%04x, SPECTRUM_SHIFT %d, TONE_CENTER 0x%06x, TONE_STEP 0x%06x, "
          "%s signal, %d cycles, residuals %s"
          % (arguments.taps, arguments.dwell, arguments.control, arguments.spectrum_shift,
             arguments.tone_center, arguments.tone_step, signal, arguments.cycles,
             arguments.residuals))
    if arguments.revision != "base":
        print("model revision %s" % arguments.revision)
    if arguments.frequency_offset:
        print("carrier offset %g cycle per sample" % arguments.frequency_offset)
    if arguments.polarization_rotation or arguments.polarization_phase:
        print("polarization rotated by %g degrees, %g degrees between the fields"
              % (arguments.polarization_rotation, arguments.polarization_phase))
    print("injected skew XQ %+.3f, YI %+.3f, YQ %+.3f samples; settings to reach XQ %.1f, YI %.1f, YQ %.1f"
          % (delays[1], delays[2], delays[3], target[1], target[2], target[3]))

    results = []
    for seed in arguments.seeds or [arguments.seed]:
        began = time.time()
        model = run_loop(arguments, make_signal(arguments, seed, delays, mixing, gains))
        result = judge(model, target, k_target)
        results.append((seed, result))
        if not arguments.quiet:
            print()
            print("seed %d: %d sweeps, %d updates, %.1f s" % (seed, len(model.sweeps), len(model.update_log),
                                                              time.time() - began))
            print_updates(model, target, k_target)
            if model.update_log:
                final = model.update_log[-1][1]
                print("final error in 1/32 sample: XQ %+.1f, YI %+.1f, YQ %+.1f"
                      % tuple(final[t] - target[t] for t in (1, 2, 3)))
            if model.k_log:
                print("final k_X %d, k_Y %d" % model.k_log[-1][1:])
        if arguments.diagnose:
            print_diagnosis(model, delays, k_target)
    print_summary(results)


if __name__ == "__main__":
    main()
