#!/usr/bin/env python3
"""Flat timing and clock of the whole block"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import PLATFORM, CheckError, need, run  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def digest(paths):
    summary = hashlib.sha256()
    for path in paths:
        summary.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                summary.update(block)
    return summary.hexdigest()


def session(mode, corner, args, clock):
    """Run or reuse one flat session; return its figures"""
    os.makedirs(args.work, exist_ok=True)
    result = os.path.join(args.work, f"{mode}_{corner}.result")
    inputs = [need(args.engine_netlist, "engine netlist"), need(args.top_netlist, "top netlist"),
              need(os.path.join(args.sdc_dir, f"{mode}.sdc"), "constraint file"), SCRIPT]
    if not args.no_parasitics:
        inputs += [need(args.engine_spef.format(corner=corner), f"engine {corner} SPEF"),
                   need(args.top_spef.format(corner=corner), f"top {corner} SPEF")]
    # Time a trial before routing with ideal clocks, since it has no tree, unless it measures the clock
    ideal = args.no_parasitics and not clock
    key = digest(inputs) + (" clock" if clock else "") + (" ideal" if ideal else "")
    stamp = result + ".inputs"
    if os.path.isfile(result) and os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"flat-timing: {mode} {corner}: reusing {result} of the same inputs", flush=True)
    else:
        environment = dict(os.environ, PLATFORM_DIR=PLATFORM, KIT_DIR=args.kit, FLAT_CORNER=corner, FLAT_MODE=mode,
                           FLAT_RESULT=result, FLAT_THREADS=str(args.threads), FLAT_ENGINE_NETLIST=args.engine_netlist,
                           FLAT_TOP_NETLIST=args.top_netlist, FLAT_SDC=os.path.join(args.sdc_dir, f"{mode}.sdc"),
                           FLAT_TOP_SPEF="" if args.no_parasitics else args.top_spef.format(corner=corner),
                           FLAT_ENGINE_SPEF="" if args.no_parasitics else args.engine_spef.format(corner=corner),
                           FLAT_CLOCK=args.clock if clock else "", FLAT_IDEAL="1" if ideal else "")
        log = result + ".log"
        print(f"flat-timing: {mode} {corner}: timing ({log})", flush=True)
        start = time.time()
        if os.path.exists(stamp):
            os.remove(stamp)
        try:
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.timer) + [SCRIPT], env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} {corner} session ran past {args.timeout} s")
        print(f"flat-timing: {mode} {corner}: ended with {status} after {time.time() - start:.0f} s", flush=True)
        if status != 0:
            tail = "".join(open(log).readlines()[-5:])
            raise CheckError(f"{mode} {corner} session failed (exit {status}); last lines:\n{tail}")
        with open(stamp, "w") as handle:
            handle.write(key)
    figures = {}
    for line in open(result):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    if figures.get("done") != "1":
        raise CheckError(f"{result} is incomplete")
    period = float(figures.get("period_clk", "nan"))
    expected = {"func": args.func_period, "shift": 10000.0}[mode]
    if abs(period - expected) > 0.05:
        raise CheckError(f"{mode} clk period reads {figures.get('period_clk')}, not {expected} ps")
    if figures.get("parasitics") != ("none" if args.no_parasitics else "spef"):
        raise CheckError(f"{result} was timed with parasitics {figures.get('parasitics')}")
    if figures.get("clocks") != ("ideal" if ideal else "propagated"):
        raise CheckError(f"{result} was timed with {figures.get('clocks')} clocks")
    return figures


def number(figures, key, where):
    try:
        return float(figures[key].split()[0])
    except (KeyError, ValueError, IndexError):
        raise CheckError(f"no figure {key} from {where}")


def judge_timing(verdict, args):
    for mode in args.modes:
        for corner in args.corners:
            clock = not args.no_parasitics and (mode, corner) == (args.clock_mode, args.clock_corner)
            figures = session(mode, corner, args, clock)
            where = f"{mode} {corner}"
            if mode == "shift":
                inputs = int(number(figures, "scan_inputs", where))
                untimed = int(number(figures, "scan_inputs_untimed", where))
                spare = int(number(figures, "scan_inputs_spare", where))
                if spare:
                    print(f"{verdict.name}: {where}: {spare} scan inputs of spare flops, tied low, left out", flush=True)
                verdict.measure(f"{where} untimed scan inputs", f"{untimed} of {inputs}", "0 of at least one",
                                inputs > 0 and untimed == 0)
            for kind in ("setup", "hold"):
                wns = number(figures, f"{kind}_wns", where)
                tns = number(figures, f"{kind}_tns", where)
                verdict.measure(f"{where} {kind}", f"WNS {wns:.1f} ps, TNS {tns:.1f} ps", "WNS at least 0 ps", wns >= 0)
    label = "without parasitics, ideal clocks" if args.no_parasitics else "with SPEF"
    modes = f"{len(args.modes)} mode" + ("s" if len(args.modes) != 1 else "")
    corners = f"{len(args.corners)} corner" + ("s" if len(args.corners) != 1 else "")
    return verdict.finish(f"{modes} at {corners}, {label}, "
                          f"{args.engine_netlist} in {args.top_netlist}")


def judge_clock(verdict, args):
    figures = session(args.clock_mode, args.clock_corner, args, clock=True)
    where = f"{args.clock_mode} {args.clock_corner}"
    sinks = int(number(figures, "clock_sinks", where))
    unclocked = int(number(figures, "clock_unclocked", where))
    if sinks == 0:
        raise CheckError(f"no clock sink of {args.clock} was timed")
    print(f"flat-clock: {sinks} sinks of {args.clock}; "
          f"latest {figures['clock_latest']}, earliest {figures['clock_earliest']}", flush=True)
    memories = int(number(figures, "clock_memories", where))
    memory_pins = int(number(figures, "clock_memory_pins", where))
    verdict.measure("memory clock pins among the sinks", f"{memory_pins} of {memories} memories", "one for each memory",
                    memories > 0 and memory_pins == memories)
    verdict.measure("sinks without a clock arrival", str(unclocked), "0", unclocked == 0)
    latest = number(figures, "clock_latest", where)
    earliest = number(figures, "clock_earliest", where)
    verdict.measure(f"{where} skew", f"{latest - earliest:.1f} ps", f"{args.skew_limit:g} ps", latest - earliest <= args.skew_limit)
    verdict.measure(f"{where} insertion", f"{latest:.1f} ps", f"{args.insertion_limit:g} ps", latest <= args.insertion_limit)
    label = "without parasitics" if args.no_parasitics else "with SPEF"
    return verdict.finish(f"{sinks} sinks of {args.clock}, {label}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judge", choices=["timing", "clock"])
    parser.add_argument("--engine-netlist", default="build/pyr_engine/final/pyr_engine.v")
    parser.add_argument("--top-netlist", default="build/pyr_top/final/pyr_top.v")
    parser.add_argument("--engine-spef", default="build/pyr_engine/final/pyr_engine_{corner}.spef")
    parser.add_argument("--top-spef", default="build/pyr_top/final/pyr_top_{corner}.spef")
    parser.add_argument("--no-parasitics", action="store_true", help="time the netlists alone, as a trial before routing")
    parser.add_argument("--sdc-dir", default="constraints/pyr_top")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--func-period", type=float, default=943.4, help="clk period of mode func, ps")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-mode", default="func")
    parser.add_argument("--clock-corner", default="slow")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of timing commands")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--name")
    args = parser.parse_args()
    name = args.name or ("flat-timing" if args.judge == "timing" else "flat-clock")
    return run(name, lambda verdict: (judge_timing if args.judge == "timing" else judge_clock)(verdict, args))


if __name__ == "__main__":
    sys.exit(main())
