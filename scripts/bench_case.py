#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_latency import build_bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="One run of the top-level testbench on one case's vectors, "
                                                 "outside the sign-off's list of runs")
    parser.add_argument("case", help="tests/cases/FOLDER/NAME.json")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--rtl", default="rtl", help="the RTL folder, for a patched copy")
    parser.add_argument("--revision", default="base", help="the model's revision")
    arguments = parser.parse_args()

    name = pathlib.Path(arguments.case).stem
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{name}.log"
    log.unlink(missing_ok=True)
    vectors = out / "vectors"
    made = subprocess.run([sys.executable, "model/make_vectors.py", arguments.case, "--taps", str(arguments.taps),
                           "--revision", arguments.revision, "--out", str(vectors / name)], cwd=ROOT,
                          capture_output=True, text=True)
    print(made.stdout + made.stderr, end="")
    if made.returncode != 0:
        print(f"BENCH CASE FAIL vectors of {name}")
        return 1
    try:
        binary = build_bench(out, arguments.threads, arguments.rtl)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"BENCH CASE FAIL {error}")
        return 1

    command = [str(binary), f"+test={name}", f"+vectors={vectors}", "+period_ns=0.941"]
    began = time.time()
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
        text = ran.stdout + ran.stderr
    except subprocess.TimeoutExpired:
        text = f"timed out after {arguments.timeout} s\n"
    log.write_text(" ".join(command) + "\n" + text)
    lines = [line for line in text.splitlines() if line.strip()]
    print("\n".join(lines[-6:]))
    passed = any(line.startswith("BENCH PASS") for line in lines) and "BENCH FAIL" not in text
    print(f"BENCH CASE {'PASS' if passed else 'FAIL'} {name}, {time.time() - began:.0f} s of simulation, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
