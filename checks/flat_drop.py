#!/usr/bin/env python3
"""Flat static drop of the top with its engines"""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
import merge_def  # noqa: E402
from common import CheckError, need, run  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_drop.tcl")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# The solver's report gives three digits
REPORT_DIGITS = 0.006


def digest(paths, extra=""):
    summary = hashlib.sha256(extra.encode())
    for path in paths:
        summary.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                summary.update(block)
    return summary.hexdigest()


def toml(path, what):
    try:
        with open(need(path, what), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} is no TOML: {error}")


def rule_resistance(path, metal):
    """Resistance per um of a metal at its narrowest width, from the extraction rules"""
    lines = open(need(path, "extraction rules")).read().splitlines()
    for index, line in enumerate(lines):
        if line.split() == ["Metal", str(metal), "RESOVER", "0"]:
            for row in lines[index + 1:index + 4]:
                words = row.split()
                if len(words) == 4 and words[:3] == ["0", "0", "0"]:
                    return float(words[3])
    raise CheckError(f"{path} gives no resistance of metal {metal}")


def power_table(path):
    """Rows of a power run's instance table: {instance: (cell, total_w)}"""
    rows = {}
    with open(need(path, "power table")) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path} has the header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows[row[0]] = (row[1], float(row[5]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number} can't be read: {row}")
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def merged_powers(args, instances, macro_mw, engine_names):
    """Power of each merged cell from the two tables, with the macros' estimates"""
    engine = power_table(args.engine_power)
    top = power_table(args.top_power)
    empty = re.compile(args.empty_cells)
    powers = {}
    estimated = 0.0
    replaced = 0.0
    for name, part, source, master in instances:
        table = top if part == "top" else engine
        if source not in table:
            raise CheckError(f"{name} has no row in the {'top' if part == 'top' else 'engine'} power table")
        cell, watts = table[source]
        if cell != master:
            raise CheckError(f"{name} is a {master} in the layout and a {cell} in the power table")
        if master in macro_mw:
            replaced += watts
            watts = macro_mw[master] / 1000 + (watts if args.macro_power == "added" else 0.0)
            estimated += watts
        powers[name] = watts

    # Every row that the flat block leaves out must draw nothing
    placed = {(part, source) for _, part, source, _ in instances}
    for label, table, parts in (("top", top, ["top"]), ("engine", engine, sorted(engine_names))):
        for source, (cell, watts) in table.items():
            if all((part, source) in placed for part in parts):
                continue
            if label == "top" and source in engine_names:
                if watts != 0:
                    raise CheckError(f"the top's power table gives engine {source} {watts} W")
                continue
            if not empty.match(cell):
                raise CheckError(f"{label} cell {source} ({cell}) of the power table is not in the flat block")
            if watts != 0:
                raise CheckError(f"{label} cell {source} ({cell}) is left out but draws {watts} W")

    table_top = sum(watts for _, watts in top.values())
    table_engine = sum(watts for _, watts in engine.values())
    table_sum = table_top + len(engine_names) * table_engine
    expected = table_sum - replaced + estimated
    print(f"flat-drop: power tables: top {table_top * 1e3:.4f} mW, engine {table_engine * 1e3:.4f} mW "
          f"x {len(engine_names)}, sum {table_sum * 1e3:.4f} mW", flush=True)
    print(f"flat-drop: macros: {replaced * 1e3:.4f} mW of the tables become {estimated * 1e3:.4f} mW "
          f"({args.macro_power}); block {expected * 1e3:.4f} mW", flush=True)
    if abs(sum(powers.values()) - expected) > 1e-9 * expected:
        raise CheckError(f"the cells' powers add up to {sum(powers.values())} W, not the tables' {expected} W")
    return powers, expected


def feed_points(args, straps, units):
    """Feed points of each rail, checked to lie on a strap of their rail on the feed layer"""
    sources = toml(args.feeds, "feed list").get("power", {}).get("sources", {})
    points = {}
    for net in merge_def.SUPPLIES:
        if not sources.get(net):
            raise CheckError(f"{args.feeds} gives {net} no feed point")
        points[net] = []
        for entry in sources[net]:
            try:
                layer, x, y = entry[0], float(entry[1]), float(entry[2])
            except (IndexError, TypeError, ValueError):
                raise CheckError(f"{args.feeds}: unreadable {net} feed point {entry}")
            if layer != args.feed_layer:
                raise CheckError(f"{net} feed point ({x}, {y}) is on {layer}, not {args.feed_layer}")
            dx, dy = round(x * units), round(y * units)
            if not any(box[1] <= dx <= box[3] and box[2] <= dy <= box[4] for box in straps[net]):
                raise CheckError(f"{net} feed point ({x}, {y}) is on no {layer} strap of {net}")
            points[net].append((x, y))
    return points


def solve(args, figures, powers, points):
    """Run the solver on the flat block; return its folder, result, log and the M8 and M9 values"""
    out = os.path.join(args.work, args.name)
    os.makedirs(out, exist_ok=True)
    for stale in glob.glob(os.path.join(out, "*")):
        os.remove(stale)
    with open(os.path.join(out, "powers.tsv"), "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts!r}\n")
    for net in merge_def.SUPPLIES:
        level = args.supply if net == "VDD" else 0.0
        with open(os.path.join(out, f"{net}.vsrc"), "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x:.4f}, {y:.4f}, {args.feed_size:g}, {level:g}\n")
    rules = os.path.join(common.PLATFORM, "rcx_patterns.rules")
    m8, m9 = rule_resistance(rules, 8), rule_resistance(rules, 9)
    print(f"flat-drop: M8 and M9 take {m8:g} and {m9:g} kohm/um from {rules}", flush=True)

    result = os.path.join(out, "result.txt")
    log = os.path.join(out, "solve.log")
    environment = dict(os.environ, PLATFORM_DIR=common.PLATFORM, KIT_DIR=args.kit, DROP_RESULT=result,
                       DROP_THREADS=str(args.threads), DROP_DEF=figures["def"], DROP_POWER=os.path.join(out, "powers.tsv"),
                       DROP_OUT=out, DROP_SUPPLY=str(args.supply), DROP_M8_RES=repr(m8), DROP_M9_RES=repr(m9))
    print(f"flat-drop: solving both rails ({log})", flush=True)
    start = time.time()
    peak = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(args.timer) + [SCRIPT], env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT)
        # Poll the solver's own high-water mark, since the children's usage would count this process too
        while process.poll() is None:
            peak = max(peak, high_water(process.pid))
            if time.time() - start > args.timeout:
                process.kill()
                process.wait()
                raise CheckError(f"the solve ran past {args.timeout} s")
            time.sleep(0.2)
    status = process.returncode
    seconds = time.time() - start
    peak /= 1024 * 1024
    print(f"flat-drop: the solve ended with {status} after {seconds:.0f} s, peak {peak:.2f} GB", flush=True)
    if status != 0:
        tail = "".join(open(log, errors="replace").readlines()[-5:])
        raise CheckError(f"the solve failed (exit {status}); last lines:\n{tail}")
    return out, result, log, {8: m8, 9: m9}


def check_resistances(solved, rules):
    """Sheet resistance of each metal in the solve, against the rules for M8 and M9 and a plausible range"""
    sheets = []
    for metal in range(1, 10):
        try:
            ohms, width = (float(word) for word in solved[f"sheet_M{metal}"].split())
        except (KeyError, ValueError):
            raise CheckError(f"the solve gives no resistance of M{metal}")
        # A sheet resistance far outside this range means that the session's units went wrong
        if not 0.05 <= ohms <= 5:
            raise CheckError(f"M{metal} has {ohms} ohm per square in the solve")
        if metal in rules and abs(ohms - rules[metal] * 1000 * width) > 1e-3 * ohms:
            raise CheckError(f"M{metal} has {ohms} ohm per square, not the rules' {rules[metal]} kohm/um at {width} um")
        sheets.append(f"M{metal} {ohms:.3f}")
    cuts = [f"{name} {float(solved.get('cut_' + name, 0)):g}" for name in ("V1", "V4", "V5", "V6", "V7", "V8")]
    print("flat-drop: ohm per square " + ", ".join(sheets) + "; ohm per cut " + ", ".join(cuts), flush=True)


def high_water(pid):
    """Peak resident memory of a running process in kB, 0 once it is gone"""
    try:
        for line in open(f"/proc/{pid}/status"):
            if line.startswith("VmHWM:"):
                return int(line.split()[1])
    except OSError:
        pass
    return 0


def read_result(path):
    figures = {}
    for line in open(need(path, "solve result")):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    if figures.get("done") != "1":
        raise CheckError(f"{path} is incomplete")
    return figures


def reports(log):
    """The solver's report of each net: {net: {field: text}}"""
    found = {}
    current = None
    for line in open(need(log, "solve log"), errors="replace"):
        if line.startswith("#") and "IR report" in line:
            current = {}
            continue
        if current is not None and line.strip() and set(line.strip()) == {"#"}:
            current = None
            continue
        match = re.match(r"\s*([A-Za-z][A-Za-z ]*?)\s*:\s*(\S.*?)\s*$", line)
        if current is not None and match:
            current[match.group(1)] = match.group(2)
            if match.group(1) == "Net":
                found[match.group(2)] = current
    return found


def report_figure(report, field, net):
    try:
        return float(report[field].split()[0])
    except (KeyError, ValueError, IndexError):
        raise CheckError(f"the solver's report of {net} has no {field}")


def deck(path, net):
    """Sources and sinks of a rail's network as the solver wrote it: ([(x, y) um], {instance: A})"""
    sources = []
    sinks = {}
    instance = None
    for line in open(need(path, f"{net} network")):
        if line.startswith("* Sink for "):
            instance = line[11:].strip().rsplit("/", 1)[0].replace("\\", "")
        elif line[:1] in ("I", "V"):
            words = line.split()
            try:
                value = float(words[-1])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: unreadable line {line.strip()!r}")
            if line[0] == "I":
                if instance is None:
                    raise CheckError(f"{path}: a current source of no cell: {line.strip()!r}")
                sinks[instance] = sinks.get(instance, 0.0) + abs(value)
                continue
            found = re.match(r"Node_\w+?_(-?\d+)_(-?\d+)$", words[1])
            if not found:
                raise CheckError(f"{path}: a source on no placed node: {line.strip()!r}")
            sources.append((int(found.group(1)), int(found.group(2))))
    return sources, sinks


def check_deck(path, net, points, args, units, powers):
    """Hold the solved network to the feed list and to the power of each cell; return its figures"""
    sources, sinks = deck(path, net)
    half = round(args.feed_size / 2 * units) + 1
    squares = [(round(x * units), round(y * units)) for x, y in points]
    reached = sum(1 for cx, cy in squares if any(abs(x - cx) <= half and abs(y - cy) <= half for x, y in sources))
    astray = sum(1 for x, y in sources if not any(abs(x - cx) <= half and abs(y - cy) <= half for cx, cy in squares))
    if not sources or reached != len(squares) or astray:
        raise CheckError(f"{net}: the solve put {len(sources)} sources on {reached} of {len(squares)} feed points, "
                         f"{astray} elsewhere")
    unknown = [name for name in sinks if name not in powers]
    if unknown:
        raise CheckError(f"{net}: the solve draws current at {len(unknown)} cells of no power, such as {unknown[0]}")
    # The network gives four digits of each current
    wrong = [(name, sinks.get(name, 0.0), watts / args.supply) for name, watts in powers.items()
             if abs(sinks.get(name, 0.0) - watts / args.supply) > 1e-3 * watts / args.supply + 1e-15]
    drawn = sum(sinks.values())
    expected = sum(powers.values()) / args.supply
    print(f"flat-drop: {net} network: {len(sources)} source nodes on {reached} of {len(squares)} feed points; "
          f"{drawn:.6f} A drawn by {len(sinks)} cells, {expected:.6f} A set", flush=True)
    if wrong or abs(drawn - expected) > 1e-3 * expected:
        name, got, want = max(wrong, key=lambda item: abs(item[1] - item[2])) if wrong else ("", drawn, expected)
        raise CheckError(f"{net}: the solve draws {drawn:.6f} A, not the {expected:.6f} A set; {len(wrong)} cells "
                         f"differ, the most {name} at {got:.4g} A, not {want:.4g} A")
    return len(sources), drawn


def rail_drops(path, net, supply, parts):
    """Drop of every cell of a rail: (drop in V, instance, x, y) for all, the engines and the top"""
    worst = {"all": None, "engines": None, "top": None}
    seen = set()
    with open(need(path, f"{net} voltage file")) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path} has no header {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                name, terminal = row[0].replace("\\", ""), row[1]
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number} can't be read: {row}")
            if name not in parts:
                raise CheckError(f"{path}:{number}: {name} is no cell of the flat block")
            seen.add(name)
            drop = supply - volts if net == "VDD" else volts
            entry = (drop, name, x, y, terminal)
            for group in ("all", "engines" if parts[name] != "top" else "top"):
                if worst[group] is None or drop > worst[group][0]:
                    worst[group] = entry
    unseen = len(parts) - len(seen)
    if unseen:
        raise CheckError(f"{path} has no voltage for {unseen} cells of the flat block")
    return worst


def judge(verdict, args):
    for path in (args.top_def, args.engine_def, args.engine_lef, args.engine_power, args.top_power, args.feeds,
                 args.engine_limits, args.top_limits):
        need(path, "input")
    macro_mw = {}
    for path in (args.engine_limits, args.top_limits):
        for name, value in toml(path, "limits file").get("power", {}).get("macro_mw", {}).items():
            macro_mw[name] = float(value)
    if not macro_mw:
        raise CheckError("the limits files give no macro power")
    print("flat-drop: macro estimates " + ", ".join(f"{name} {mw:g} mW" for name, mw in sorted(macro_mw.items())),
          flush=True)

    # Merge, or reuse a merge of the same inputs
    platform = common.PLATFORM
    tech = need(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), "technology LEF")
    lefs = [need(path, "cell LEF") for vt in ("R", "L", "SL")
            for path in sorted(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_*.lef")))[:1]]
    lefs += sorted(glob.glob(os.path.join(args.kit, "lef", "*.lef")))
    if len(lefs) < 4:
        raise CheckError(f"missing cell or macro LEFs under {platform} and {args.kit}")
    merge_dir = os.path.join(args.work, "merge")
    os.makedirs(merge_dir, exist_ok=True)
    key = digest([args.top_def, args.engine_def, args.engine_lef, tech, *lefs, merge_def.__file__],
                 " ".join([args.empty_cells, args.engine_macro, args.pin_layer, args.cut_layer, args.feed_layer]))
    stamp = os.path.join(merge_dir, "inputs")
    summary = os.path.join(merge_dir, "merge.json")
    merge_args = argparse.Namespace(**vars(args), tech_lef=tech, lefs=lefs, out=os.path.join(merge_dir, "merged.def"),
                                    instances=os.path.join(merge_dir, "instances.tsv"))
    if os.path.isfile(stamp) and open(stamp).read() == key and os.path.isfile(summary):
        print(f"flat-drop: reusing {merge_args.out} of the same inputs", flush=True)
        figures = json.load(open(summary))
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        figures = merge_def.merge(merge_args)
        with open(summary, "w") as handle:
            json.dump(figures, handle, indent=1)
        with open(stamp, "w") as handle:
            handle.write(key)
    figures["def"] = merge_args.out

    # Judge the merge
    engines = figures["engines"]
    for name, entry in sorted(engines.items()):
        for net in merge_def.SUPPLIES:
            rail = entry[net]
            print(f"flat-drop: {name} {net}: {rail['pins_met']} of {rail['pins']} pin straps met by the copy's "
                  f"{rail['straps']} {args.pin_layer} straps; {rail['top_vias']} top vias on {rail['straps_reached']} "
                  f"straps, {rail['top_vias_astray']} astray", flush=True)
            if rail["pins_met"] != rail["pins"] or rail["straps"] != rail["pins"]:
                raise CheckError(f"{name} {net}: the copied straps miss the abstract's pins; the transform is wrong")
            if rail["top_vias"] == 0 or rail["top_vias_astray"] or rail["straps_reached"] != rail["straps"]:
                raise CheckError(f"{name} {net}: the top's vias miss the copied straps")
    for sample in figures["strap_samples"][::5]:
        print(f"flat-drop: {sample}", flush=True)
    if figures["cells_outside"]:
        raise CheckError(f"{len(figures['cells_outside'])} engine cells lie outside their engine, "
                         f"such as {figures['cells_outside'][0]}")
    print(f"flat-drop: {figures['cells']['merged']} cells, every engine cell inside its engine; left out: " +
          ", ".join(f"{count} {what}" for what, count in figures["dropped"].items()), flush=True)

    # Powers and feed points
    instances = []
    parts = {}
    with open(merge_args.instances) as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for row in reader:
            instances.append((row[0], row[1], row[2], row[3]))
            parts[row[0]] = row[1]
    powers, expected = merged_powers(args, instances, macro_mw, set(engines))
    points = feed_points(args, figures["top_straps"], figures["units"])
    print(f"flat-drop: feed points: {len(points['VDD'])} VDD, {len(points['VSS'])} VSS on {args.feed_layer}, "
          f"{args.feed_size:g} um square", flush=True)

    # Solve and read back
    out, result, log, m8_m9 = solve(args, figures, powers, points)
    solved = read_result(result)
    given = int(solved.get("powers_given", -1))
    if int(solved.get("instances", -1)) != len(instances) or given != len(instances):
        raise CheckError(f"the solve read {solved.get('instances')} cells and gave {given} a power, "
                         f"of the {len(instances)} merged")
    if int(solved.get("loose_supply_pins", -1)) != 0:
        raise CheckError(f"{solved.get('loose_supply_pins')} supply pins are on no supply net")
    set_total = float(solved["power_total_w"])
    print(f"flat-drop: power set {set_total * 1e3:.4f} mW, expected {expected * 1e3:.4f} mW", flush=True)
    if abs(set_total - expected) > 1e-9 * max(expected, 1e-3):
        raise CheckError(f"the solve set {set_total} W, not the tables' {expected} W")
    check_resistances(solved, m8_m9)

    found = reports(log)
    summary = []
    for net in merge_def.SUPPLIES:
        report = found.get(net)
        if report is None:
            raise CheckError(f"{log} has no report of {net}")
        supply = report_figure(report, "Supply voltage", net)
        total = report_figure(report, "Total power", net)
        reported = report_figure(report, "Worstcase IR drop", net)
        level = args.supply if net == "VDD" else 0.0
        if abs(supply - level) > 1e-6:
            raise CheckError(f"{net} was solved at {supply} V, not {level} V")
        if abs(total - set_total) > REPORT_DIGITS * set_total:
            raise CheckError(f"{net} was solved with {total} W, not the {set_total} W set")
        check_deck(os.path.join(out, f"{net}.sp"), net, points[net], args, figures["units"], powers)
        worst = rail_drops(os.path.join(out, f"{net}.voltage.csv"), net, args.supply, parts)
        if abs(worst["all"][0] - reported) > REPORT_DIGITS * reported + 1e-6:
            raise CheckError(f"{net}: the voltage file's worst drop {worst['all'][0]} V is not the report's {reported} V")
        for group, label in (("all", "every cell"), ("engines", "engine cells"), ("top", "top's own cells")):
            drop, name, x, y, _ = worst[group]
            print(f"flat-drop: {net} worst of {label}: {drop / args.supply * 100:.3f}% ({drop * 1e3:.2f} mV) "
                  f"at {name} ({x:.3f}, {y:.3f})", flush=True)
        drop, name, x, y, _ = worst["all"]
        verdict.measure(f"{net} drop of every cell", f"{drop / args.supply * 100:.3f}% ({drop * 1e3:.2f} mV) at {name} "
                        f"({x:.3f}, {y:.3f})", f"{args.limit:g}%", drop / args.supply * 100 <= args.limit)
        drop, name, x, y, _ = worst["top"]
        verdict.measure(f"{net} drop of the top's own cells", f"{drop / args.supply * 100:.3f}% ({drop * 1e3:.2f} mV) "
                        f"at {name} ({x:.3f}, {y:.3f})", f"{args.top_limit:g}%", drop / args.supply * 100 <= args.top_limit)
        summary.append(f"{net} {worst['all'][0] / args.supply * 100:.3f}%")
    return verdict.finish(f"{len(instances)} cells, {len(engines)} engines merged, {expected * 1e3:.1f} mW "
                          f"(macros: {args.macro_power}), fed at {len(points['VDD'])} + {len(points['VSS'])} points; "
                          + ", ".join(summary))


def main():
    parser = argparse.ArgumentParser()
    merge_def.arguments(parser)
    parser.add_argument("--engine-power", required=True, help="the engine's power run's instances.tsv")
    parser.add_argument("--top-power", required=True, help="the top's power run's instances.tsv")
    parser.add_argument("--feeds", required=True, help="feed list with power.sources of each rail")
    parser.add_argument("--engine-limits", default="signoff/pyr_engine.limits.toml")
    parser.add_argument("--top-limits", default="signoff/pyr_top.limits.toml")
    parser.add_argument("--macro-power", choices=["estimate", "added"], default="estimate",
                        help="a macro draws the estimate alone, or the estimate on top of its table figure")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--platform", default=common.PLATFORM)
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--feed-size", type=float, default=1.8, help="side of a feed point's square, um")
    parser.add_argument("--limit", type=float, default=2.0, help="%% of the supply, each rail")
    parser.add_argument("--top-limit", type=float, default=1.5, help="%% of the supply, the top's own cells")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--work", default="build/checks/flat_drop")
    parser.add_argument("--results", default=common.RESULTS, help="folder of the verdicts")
    parser.add_argument("--name", default="flat-drop")
    args = parser.parse_args()
    common.RESULTS = args.results
    common.PLATFORM = args.platform
    return run(args.name, lambda verdict: judge(verdict, args))


if __name__ == "__main__":
    sys.exit(main())
