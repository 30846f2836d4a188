#!/usr/bin/env python3
"""Equivalence of a placed level with its RTL"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]


def libraries(platform, kit, thresholds=("RVT", "LVT")):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in thresholds:
        for group in LIB_GROUPS:
            files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))[:1]
    files.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"))
    files += sorted(glob.glob(os.path.join(kit, "lib", "*.lib")))
    return [os.path.realpath(path) for path in files]


def drop_ports(source, target, ports):
    """Turn output ports into inner wires, so that the netlist lacks them as the reference does."""
    text = open(source).read()
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck: no output declaration of {port}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--remove-port", action="append", default=["scan_out"])
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--clock", action="append", default=["clk"])
    parser.add_argument("--budget", type=int, default=1500)
    parser.add_argument("--blackbox", action="append", default=[], help="a hardened block, compared at its pins")
    parser.add_argument("--allow-x", action="store_true",
                        help="go on with X values in the reference, which then match either value, and list them")
    parser.add_argument("--reset", action="append", default=[],
                        help="a reset input and its active value, NAME=0 or NAME=1, held at the start of both designs")
    parser.add_argument("--reset-cycles", type=int, default=40, help="clock ticks for which the resets are held")
    parser.add_argument("--several-clocks", action="store_true",
                        help="a design of unrelated clocks, whose glitch and crossing rules are left to other checks")
    parser.add_argument("--trace", action="store_true", help="write the waves of a difference to trace.vcd in the work folder")
    parser.add_argument("--thresholds", nargs="+", default=["RVT", "LVT"], help="cell libraries the netlist may use")
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    gatesyn = os.environ.get("GATESYN", "gatesyn")
    eqcheck = os.environ.get("EQCHECK", "eqcheck")
    threads = os.environ.get("EQCHECK_THREADS", "2")

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.platform, args.kit, args.thresholds)
    rtl = [os.path.realpath(path) for path in args.rtl]
    includes = sorted({os.path.dirname(path) for path in rtl})

    # Reference from the RTL without the scan outputs
    command = [gatesyn, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for include in includes:
        command += ["-I", include]
    print("eqcheck: writing the reference", flush=True)
    subprocess.run(command + rtl, check=True)
    # Refuse a reference whose X values the proof would have to leave free
    findings = open(os.path.join(inputs, "findings.txt")).read().split("\n")
    loose = [line for line in findings if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    if loose:
        print("eqcheck: the reference has X values or open cases:", *loose[:5], sep="\n  ", flush=True)
        if not args.allow_x:
            return 4
        print("eqcheck: going on, each X of the reference matching either value", flush=True)

    print("eqcheck: copying the netlist without its scan outputs", flush=True)
    drop_ports(args.netlist, os.path.join(inputs, "net.v"), args.remove_port)
    hints = []
    if args.hints and os.path.isdir(args.hints):
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"constants: {{{constants}}}",
        *([f"reset: {{{resets}}}", f"reset_cycles: {args.reset_cycles}"] if args.reset else []),
        *(["control_rule: off"] if args.several_clocks else []),
        "ignored_cells: ['TAPCELL_ASAP7_75t_R']",
        f"hints: [{', '.join(repr(h) for h in hints)}]",
        f"threads: {threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        *(["trace_vcd: 'trace.vcd'"] if args.trace else []),
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(f"eqcheck: proving {args.netlist} against the RTL with {constants} held", flush=True)
    result = subprocess.run([eqcheck, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused", 4: "job refused", 5: "could not run"}
    print(f"eqcheck: exit {result.returncode}, {verdict.get(result.returncode, 'unknown')}; report in {work}/report.json")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
