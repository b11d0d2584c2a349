#!/usr/bin/env python3
"""Collects make signoff's verdict files into one summary and names every verdict that did not pass.

    verdict_summary.py SUMMARY VERDICT...

Each VERDICT is build/verdicts/NAME.check or NAME.signoff, one line. An own check passes with 'NAME: PASS', a
sign-off run with 'NAME: SIGNOFF PASS NAME: ...', the last line of its log. Anything else, a missing or empty
file and a line of another name included, fails. The summary lists every line; after it come the count and, for
each verdict that did not pass, its line and its log (the verdict's path with .log), and the exit status is 1.
"""
import pathlib
import re
import sys


def judged(path):
    """The verdict's line and whether it passes."""
    name = path.stem
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        return f"{name}: no verdict file {path}", False
    if len(lines) != 1:
        return f"{name}: {len(lines)} lines in {path}, not one", False
    line = lines[0]
    if path.suffix == ".check":
        return line, line == f"{name}: PASS"
    if path.suffix == ".signoff":
        return line, re.fullmatch(rf"{re.escape(name)}: SIGNOFF PASS {re.escape(name)}: .*", line) is not None
    return f"{name}: unknown verdict kind {path}", False


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: verdict_summary.py SUMMARY VERDICT...")
    summary = pathlib.Path(sys.argv[1])
    results = [(path, *judged(path)) for path in map(pathlib.Path, sys.argv[2:])]
    summary.write_text("".join(f"{line}\n" for _, line, _ in results))
    for _, line, _ in results:
        print(line)
    failed = [(path, line) for path, line, passed in results if not passed]
    print(f"make signoff: {len(results) - len(failed)} of {len(results)} verdicts pass")
    for path, line in failed:
        print(f"not passed: {line} (log {path.with_suffix('.log')})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
