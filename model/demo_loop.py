#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import deskew_model as dm  # noqa: E402
import signals  # noqa: E402


def expected_k(mixing, gain):
    # XQ = g (Q + c I) with I, Q uncorrelated and of equal power
    return 1024 * gain * mixing / (1 + gain * gain * (1 + mixing * mixing))


def main():
    parser = argparse.ArgumentParser(
        description="Closed-loop run of the estimator on a synthetic signal.",
        epilog="At the planned two taps the band signal needs the finer bins of the longest dwell: "
               "python3 model/demo_loop.py --cycles 1600000 --dwell 1024 --tone-step 0x2000 "
               "--spectrum-shift 11")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=800000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--delays", type=float, nargs=3, default=[0.6, -0.45, 0.3],
                        help="skew of XQ, YI, YQ against XI in samples, positive lags")
    parser.add_argument("--mixing", type=float, nargs=2, default=[0.15, -0.1])
    parser.add_argument("--gains", type=float, nargs=2, default=[1.0, 1.0])
    parser.add_argument("--control", type=lambda text: int(text, 0), default=dm.EST_CONTROL_RESET)
    parser.add_argument("--dwell", type=int, default=dm.DWELL_RESET)
    parser.add_argument("--spectrum-shift", type=int, default=dm.SPECTRUM_SHIFT_RESET)
    parser.add_argument("--rms", type=float, default=32.0)
    parser.add_argument("--tone-center", type=lambda text: int(text, 0), default=dm.TONE_CENTER_RESET)
    parser.add_argument("--tone-step", type=lambda text: int(text, 0), default=dm.TONE_STEP_RESET)
    parser.add_argument("--half-width", type=float, default=None,
                        help="band half width in cycles per sample, by default half the span of the bins")
    parser.add_argument("--comb", action="store_true",
                        help="64 tones on the bin frequencies instead of a flat band")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    delays = [0.0] + list(arguments.delays)
    mixing = [0.0, arguments.mixing[0], 0.0, arguments.mixing[1]]
    gains = [1.0, arguments.gains[0], 1.0, arguments.gains[1]]
    rotations = np.radians([0, 90, 30, 120])
    began = time.time()
    step = arguments.tone_step / 2 ** 24
    half_width = 32 * step if arguments.half_width is None else arguments.half_width
    data = signals.tone_band_tributaries(rng, arguments.cycles, delays, rotations, mixing, gains,
                                         rms=arguments.rms, noise=0.02,
                                         center=arguments.tone_center / 2 ** 25, half_width=half_width,
                                         comb_step=step if arguments.comb else None)
    valid = np.ones(arguments.cycles, dtype=np.int64)
    valid[:3] = 0
    data[:3] = 0
    model = dm.DeskewModel(valid, data, estimator_taps=arguments.taps)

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

    target = [64 - 32 * d for d in delays]
    print("taps %d, dwell %d, EST_CONTROL 0x%04x, SPECTRUM_SHIFT %d, TONE_CENTER 0x%06x, TONE_STEP 0x%06x, "
          "%s signal, %d cycles, %d sweeps, %.1f s"
          % (arguments.taps, arguments.dwell, arguments.control, arguments.spectrum_shift,
             arguments.tone_center, arguments.tone_step, "comb" if arguments.comb else "band", arguments.cycles,
             len(model.sweeps), time.time() - began))
    print("injected skew XQ %+.3f, YI %+.3f, YQ %+.3f samples; settings to reach XQ %.1f, YI %.1f, YQ %.1f"
          % (delays[1], delays[2], delays[3], target[1], target[2], target[3]))
    print("%6s %8s %11s %11s %11s %11s %11s" % ("update", "edge", "XQ", "YI", "YQ", "k_X", "k_Y"))
    print("%6s %8s %11.1f %11.1f %11.1f %11.1f %11.1f" % ("target", "", target[1], target[2], target[3],
                                                          expected_k(mixing[1], gains[1]),
                                                          expected_k(mixing[3], gains[3])))
    k_now = (0, 0)
    k_events = list(model.k_log)
    for number, (edge, delay_values, residual) in enumerate(model.update_log, 1):
        while k_events and k_events[0][0] <= edge:
            k_now = k_events.pop(0)[1:]
        print("%6d %8d %11d %11d %11d %11d %11d" % (number, edge, delay_values[1], delay_values[2],
                                                     delay_values[3], k_now[0], k_now[1]))
    if model.update_log:
        final = model.update_log[-1][1]
        print("final error in 1/32 sample: XQ %+.1f, YI %+.1f, YQ %+.1f"
              % tuple(final[t] - target[t] for t in (1, 2, 3)))
    if model.k_log:
        print("final k_X %d, k_Y %d" % model.k_log[-1][1:])


if __name__ == "__main__":
    main()
