#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios  # noqa: E402


def pack_beats(data):
    """(n, 4, 12) samples to n integers {yq, yi, xq, xi}, lane 0 lowest."""
    unsigned = (np.asarray(data, dtype=np.int64) & 0xFF).astype(object)
    words = []
    for row in unsigned:
        value = 0
        for t in range(3, -1, -1):
            for lane in range(11, -1, -1):
                value = (value << 8) | int(row[t, lane])
        words.append(value)
    return words


def write_vectors(builder, folder):
    os.makedirs(folder, exist_ok=True)
    model = builder.model
    end = builder.end

    valid = model.valid[:end + 1]
    stimulus = pack_beats(model.samples[:end + 1])
    with open(os.path.join(folder, "stim.hex"), "w") as out:
        for flag, word in zip(valid, stimulus):
            out.write("%01x%096x\n" % (int(flag), word))

    cycles, data = model.outputs()
    expected = pack_beats(data)
    with open(os.path.join(folder, "exp.hex"), "w") as out:
        for cycle, word in zip(cycles, expected):
            out.write("%08x%096x\n" % (int(cycle), word))
        out.write("%08x%096x\n" % (0xFFFFFFFF, 0))

    with open(os.path.join(folder, "script.hex"), "w") as out:
        for cycle, kind, address, value, argument in builder.actions:
            out.write("%08x%02x%04x%08x%08x\n" % (cycle, kind, address & 0xFFFF, value & 0xFFFFFFFF,
                                                 argument & 0xFFFFFFFF))
    return len(cycles)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of one case.")
    parser.add_argument("case", help="tests/cases/NAME.json")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", choices=scenarios.dm.REVISIONS, default="base", help="the model's revision")
    arguments = parser.parse_args()
    scenarios.REVISION = arguments.revision

    name = os.path.splitext(os.path.basename(arguments.case))[0]
    with open(arguments.case) as handle:
        parameters = json.load(handle)
    began = time.time()
    builder = scenarios.SCENARIOS[name](parameters, arguments.taps)
    beats = write_vectors(builder, arguments.out)
    reads = sum(1 for action in builder.actions if action[1] == scenarios.READ)
    checked = sum(bin(action[4]).count("1") for action in builder.actions if action[1] == scenarios.READ)
    print("%s: %d cycles, %d output beats, %d actions, %d reads (%d bits checked), %d updates, %.1f s"
          % (name, builder.end + 1, beats, len(builder.actions), reads, checked,
             len(builder.model.update_log), time.time() - began))
    for warning in builder.model.warnings:
        print("%s: warning: %s" % (name, warning))


if __name__ == "__main__":
    main()
