#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import deskew_model as dm  # noqa: E402
import make_vectors  # noqa: E402
import scenarios  # noqa: E402

BENCH = "tb/deskew_tb.sv"
TOP = "deskew_tb"
FIGURE = re.compile(r"^FIGURE latency_cycles (-?\d+)\s*$", re.MULTILINE)


def run_name(tributary, lane, setting):
    return f"{tributary}_lane{lane}_setting{setting}"


# VECTORS
# One impulse a run, on one tributary, with every other sample zero. The bench's own impulse search then
# finds exactly that impulse, so its latency figure belongs to one tributary, one lane and one setting.
def impulse_vectors(case, tributary, lane, setting, taps, folder):
    cycles = case["cycles"]
    valid = np.ones(cycles, dtype=np.int64)
    valid[:3] = 0
    data = np.zeros((cycles, 4, dm.LANES), dtype=np.int64)
    data[case["impulse_cycle"], tributary, lane] = case["values"][str(lane)]

    builder = scenarios.Builder(valid, data, taps=taps)
    builder.write(dm.A_EST_CONTROL, scenarios.EST_CONTROL_MANUAL)
    builder.write(dm.A_DELAY + tributary, setting)
    builder.read(dm.A_DELAY + tributary)
    builder.finish(cycles - 8)
    if builder.model.setting[tributary][case["impulse_cycle"]] != setting:
        raise RuntimeError(f"setting {setting} of {dm.TRIBUTARIES[tributary]} not applied by the impulse")

    # The bench looks for impulses only in its delay run, so the vectors stand in a folder of that name.
    make_vectors.write_vectors(builder, folder / "delay")


# BENCH
def build_bench(out, threads, rtl="rtl"):
    listed = subprocess.run([sys.executable, "flow/rtl_files.py", "deskew", "--rtl", rtl], cwd=ROOT,
                            capture_output=True, text=True)
    if listed.returncode != 0 or not listed.stdout.split():
        raise RuntimeError(f"flow/rtl_files.py deskew failed: {listed.stderr.strip()}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    cells = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    # The clock gate's cell, with the latch primitive that the INVBUF file defines.
    models = [cells / "asap7sc7p5t_SEQ_RVT_TT_220101.v", cells / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
    models += sorted((ROOT / "rtl/sim").glob("*.sv"))
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"no model {model}")
    objects = out / "bench"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--top-module", TOP, "-Mdir", str(objects)]
    command += listed.stdout.split() + [str(model) for model in models] + [BENCH]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    (out / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    binary = objects / f"V{TOP}"
    if built.returncode != 0 or not binary.is_file():
        raise RuntimeError(f"verilator failed, see {out / 'build.log'}")
    return binary


def simulate(binary, vectors, log):
    command = [str(binary), "+test=delay", f"+vectors={vectors}", "+period_ns=0.941"]
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
        text = ran.stdout + ran.stderr
    except subprocess.TimeoutExpired:
        text = "timed out after 120 s\n"
    log.write_text(" ".join(command) + "\n" + text)


# VERDICT
def latency_of(log):
    if not log.is_file():
        return None, "no log"
    text = log.read_text()
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        failure = re.search(r"^BENCH FAIL.*$", text, re.MULTILINE)
        return None, failure.group(0) if failure else "no BENCH PASS"
    figures = FIGURE.findall(text)
    if len(figures) != 1:
        return None, f"{len(figures)} latency figures"
    return int(figures[0]), ""


def evaluate(case, logs):
    limit = case["limit_cycles"]
    lines = [f"{'tributary':10} {'lane':>4} {'setting':>7} {'latency':>7} {'limit':>5}  verdict"]
    failures = 0
    table = {}
    for name in case["tributaries"]:
        for lane in case["lanes"]:
            for setting in case["settings"]:
                latency, problem = latency_of(logs / f"{run_name(name, lane, setting)}.log")
                if latency is None:
                    lines.append(f"{name.upper():10} {lane:>4} {setting:>7} {'-':>7} {limit:>5}  FAIL ({problem})")
                    failures += 1
                    continue
                table[name, lane, setting] = latency
                verdict = "PASS" if latency <= limit else "FAIL"
                failures += verdict == "FAIL"
                lines.append(f"{name.upper():10} {lane:>4} {setting:>7} {latency:>7} {limit:>5}  {verdict}")

    lines.append("")
    for name in case["tributaries"]:
        seen = [latency for (tributary, _, _), latency in table.items() if tributary == name]
        worst = max(seen) if seen else "-"
        lines.append(f"worst {name.upper()}: {worst} cycles")

    for lane in case["lanes"]:
        for setting in case["settings"]:
            seen = {name: table.get((name, lane, setting)) for name in case["tributaries"]}
            alike = None not in seen.values() and len(set(seen.values())) == 1
            failures += not alike
            figures = ", ".join(f"{name.upper()} {value if value is not None else '-'}" for name, value in seen.items())
            lines.append(f"lane {lane} setting {setting}: {figures}  {'PASS' if alike else 'FAIL'} (identical)")

    worst = max(table.values()) if table else None
    lines.append("")
    if failures == 0:
        lines.append(f"LATENCY PASS {worst} cycles on every tributary, limit {limit}")
    else:
        lines.append(f"LATENCY FAIL {failures} misses")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Pin-to-pin latency of each tributary, RTL simulation")
    parser.add_argument("case", help="tests/cases/latency/impulses.json")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--logs", help="judge the run logs in this folder, without simulating")
    parser.add_argument("--rtl", default="rtl", help="the RTL folder, for a patched copy")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    result = out / "result.txt"
    case = json.loads(pathlib.Path(arguments.case).read_text())

    if arguments.logs:
        logs = pathlib.Path(arguments.logs).resolve()
    else:
        logs = out / "runs"
        logs.mkdir(exist_ok=True)
        try:
            binary = build_bench(out, arguments.threads, arguments.rtl)
            for name in case["tributaries"]:
                tributary = dm.TRIBUTARIES.index(name)
                for lane in case["lanes"]:
                    for setting in case["settings"]:
                        run = run_name(name, lane, setting)
                        for stale in logs.glob(f"{run}.log"):
                            stale.unlink()
                        vectors = out / "vectors" / run
                        impulse_vectors(case, tributary, lane, setting, arguments.taps, vectors)
                        simulate(binary, vectors, logs / f"{run}.log")
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            result.write_text(f"LATENCY FAIL {error}\n")
            print(f"LATENCY FAIL {error}")
            return 1

    lines, failures = evaluate(case, logs)
    lines.insert(0, f"logs: {logs}")
    result.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
