#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(\w+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="RTL files below a top module, for synthesis and its stamp")
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    files = {}
    children = {}
    for path in sorted(pathlib.Path(arguments.rtl).glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        for name in MODULE.findall(text):
            files[name] = path
            children[name] = {found for found, _ in INSTANCE.findall(text)}

    if arguments.top not in files:
        sys.exit(f"rtl_files: no module {arguments.top} in {arguments.rtl}")
    used = []
    pending = [arguments.top]
    while pending:
        name = pending.pop()
        if name in used:
            continue
        used.append(name)
        pending.extend(sorted(child for child in children[name] if child in files))
    print(" ".join(sorted({str(files[name]) for name in used})))


if __name__ == "__main__":
    main()
