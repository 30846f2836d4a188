#!/usr/bin/env python3
"""Coupled slack of a routed level"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, need, run  # noqa: E402

COLUMNS = ["setting", "mode", "corner", "setup_wns_ps", "hold_wns_ps", "setup_tns_ps", "hold_tns_ps"]
# Checks of the coupled setting: setup at the slow corner, hold at both
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]


def read_summary(path):
    """Rows of one run's summary by setting and corner, and its mode"""
    rows = {}
    modes = set()
    closed = False
    with open(need(path, "summary")) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if closed:
            raise CheckError(f"{path}:{number}: a line after the closing line")
        if words[0] == "end":
            if len(words) != 2 or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed closing line: {line}")
            closed = True
            continue
        if len(words) != len(COLUMNS):
            raise CheckError(f"{path}:{number}: {len(words)} fields, not {len(COLUMNS)}: {line}")
        setting, mode, corner = words[:3]
        try:
            figures = dict(zip(COLUMNS[3:], (float(word) for word in words[3:])))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed figure: {line}") from None
        if (setting, corner) in rows:
            raise CheckError(f"{path}:{number}: a second row for {setting} at {corner}")
        rows[(setting, corner)] = figures
        modes.add(mode)
    if not closed:
        raise CheckError(f"{path}: no closing line, so the run did not finish")
    if len(modes) != 1:
        raise CheckError(f"{path}: rows of {len(modes)} modes ({', '.join(sorted(modes))}), where one is expected")
    for setting in ("plain", "on"):
        for corner in ("slow", "fast"):
            if (setting, corner) not in rows:
                raise CheckError(f"{path}: no row for the {setting} setting at {corner}")
    return modes.pop(), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", nargs="+", required=True, help="one summary of the timing run per mode")
    parser.add_argument("--name", default="xtalk-check")
    args = parser.parse_args()

    def body(verdict):
        seen = []
        for path in args.summary:
            mode, rows = read_summary(path)
            if mode in seen:
                raise CheckError(f"{path}: a second summary of {mode} mode")
            seen.append(mode)
            print(f"{args.name}: {path}: {mode} mode", flush=True)
            for side, corner in CHECKS:
                coupled = rows[("on", corner)][f"{side}_wns_ps"]
                plain = rows[("plain", corner)][f"{side}_wns_ps"]
                verdict.measure(f"{mode} {side} at {corner}, coupled", f"{coupled:.1f} ps (plain {plain:.1f})",
                                "0 ps", coupled >= 0.0)
        return verdict.finish(f"coupled slack of {', '.join(seen)} from {', '.join(args.summary)}")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())
