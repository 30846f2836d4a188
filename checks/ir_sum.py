#!/usr/bin/env python3
"""Static drop of both levels per rail"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, need, run  # noqa: E402


def drops(path):
    """Drop in percent of each supply net, from a sign-off report"""
    report = json.load(open(need(path, "sign-off report")))
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise CheckError(f"{path} has no ir check; run the sign-off's ir check on the final layout")
    figure = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        raise CheckError(f"{path} has no ir_drop_pct figure")
    nets = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not found:
            raise CheckError(f"{path}: no drop in item {item['name']}: {item.get('text')!r}")
        nets[item["name"].split("/", 1)[1]] = float(found.group(1))
    if not nets:
        raise CheckError(f"{path} gives no drop per supply net")
    if abs(max(nets.values()) - float(figure)) > 1e-3:
        raise CheckError(f"{path}: the worst net's drop {max(nets.values())} is not ir_drop_pct {figure}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", default=["build/signoff/pyr_engine/report.json", "build/signoff/pyr_top/report.json"])
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply, both levels together")
    parser.add_argument("--name", default="ir-sum")
    args = parser.parse_args()

    def body(verdict):
        levels = [(path, drops(path)) for path in args.reports]
        for path, nets in levels:
            print("ir-sum: " + path + ": " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(nets.items())), flush=True)

        # Add the levels rail by rail; a rail must be analysed at every level
        rails = sorted(set().union(*(nets for _, nets in levels)))
        for rail in rails:
            missing = [path for path, nets in levels if rail not in nets]
            if missing:
                raise CheckError(f"no drop for {rail} in {', '.join(missing)}")
            total = sum(nets[rail] for _, nets in levels)
            parts = " + ".join(f"{nets[rail]:.3f}" for _, nets in levels)
            verdict.measure(f"{rail} drop", f"{total:.3f}% ({parts})", f"{args.limit:g}%", total <= args.limit)
        return verdict.finish(f"{len(rails)} rails over {len(levels)} levels")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())
