#!/usr/bin/env python3
# Hold buffer trace

import argparse
import collections
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
HOLD = re.compile(r"^hold")
DESIGN_RULE_PREFIXES = ("rebuffer", "split", "wire", "max_length", "fanout", "input", "output", "load_slew")
TIE_PS = 0.05
SCENES = ("func:fast", "func:slow", "shift:fast", "shift:slow")
# a control register of the prefetch drives the write-data select of 512 macro inputs through logic
FORWARD_LIMIT = 20000


class TraceError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.blocks = set()
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        ended = False
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            if ended:
                raise TraceError(f"{path}:{number}: a line after the end record")
            if record == "inst" and len(fields) == 4:
                name = unescape(fields[1])
                self.masters[name] = fields[2]
                if fields[3] == "1":
                    self.blocks.add(name)
            elif record == "pin" and len(fields) == 5:
                inst, pin, direction, net = unescape(fields[1]), fields[2], fields[3], unescape(fields[4])
                if inst not in self.masters:
                    raise TraceError(f"{path}:{number}: pin of an instance not yet listed")
                self.pins[inst].append((pin, direction, net))
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.sinks[net].append((inst, pin))
                elif direction == "INOUT":
                    self.driver.setdefault(net, (inst, pin))
                    self.sinks[net].append((inst, pin))
                else:
                    raise TraceError(f"{path}:{number}: pin direction {direction}")
            elif record == "port" and len(fields) == 4:
                port, direction, net = fields[1], fields[2], unescape(fields[3])
                self.ports[port] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = (None, port)
                elif direction == "OUTPUT":
                    self.sinks[net].append((None, port))
            elif record == "end" and len(fields) == 3:
                if int(fields[1]) != len(self.masters) or int(fields[2]) != len(self.ports):
                    raise TraceError(f"{path}: end record counts {fields[1]} and {fields[2]}, read "
                                     f"{len(self.masters)} and {len(self.ports)}")
                ended = True
            else:
                raise TraceError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if not ended:
            raise TraceError(f"{path}: no end record, the file is cut short")

    def kind(self, inst):
        master = self.masters[inst]
        if inst in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "clock_gate" if master.startswith("ICG") else "register"
        if BUFFER.match(master) or INVERTER.match(master):
            return "buffer"
        return "logic"

    def outputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "OUTPUT" and net != "-"]

    def inputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "INPUT" and net != "-"]

    def pin_net(self, inst, name):
        for pin, direction, net in self.pins[inst]:
            if pin == name:
                return net
        return None


def instance_names(path):
    names = set()
    ended = False
    for line in open(path):
        if line.startswith("inst\t"):
            names.add(unescape(line.split("\t")[1]))
        elif line.startswith("end\t"):
            ended = True
    if not ended:
        raise TraceError(f"{path}: no end record, the file is cut short")
    return names


def read_timing(path):
    ends = {}
    ended = False
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "endpoint\tslack_ps\tstartpoint\tpath_hold_buffers":
            raise TraceError(f"{path}: unexpected header {header[:60]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2:
                if int(fields[1]) != len(ends):
                    raise TraceError(f"{path}: end record counts {fields[1]} endpoints, read {len(ends)}")
                ended = True
                continue
            if ended or len(fields) != 4:
                raise TraceError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            endpoint, slack, startpoint, passed = fields
            try:
                value = float(slack)
            except ValueError:
                raise TraceError(f"{path}:{number}: slack {slack} is no number")
            ends[endpoint] = (value, startpoint, set() if passed == "-" else set(passed.split(",")))
    if not ended:
        raise TraceError(f"{path}: no end record, the file is cut short")
    if not ends:
        raise TraceError(f"{path}: no endpoint was timed")
    return ends


def unit_of(netlist, point, level):
    if "/" not in point:
        return "port:" + re.sub(r"\[\d+\]$", "", point)
    inst = point.rsplit("/", 1)[0]
    if "." in inst:
        return inst.split(".", 1)[0]
    return inst if inst in netlist.blocks else level


def pin_name(inst, pin):
    return pin if inst is None else f"{inst}/{pin}"


def endpoint_kind(netlist, inst, pin):
    if inst is None:
        return "output port"
    kind = netlist.kind(inst)
    if kind == "register":
        return {"SI": "register SI", "D": "register D", "SE": "register SE"}.get(pin, "register " + pin)
    if kind == "clock_gate":
        return "clock gate " + pin
    return "macro input"


def is_scan(inst, pin):
    if inst is None:
        return pin.startswith("scan_out")
    return pin in ("SI", "SE") or pin.startswith("scan_in") or pin.startswith("scan_en")


def forward(netlist, buffer):
    """Endpoints that the buffer's output reaches, through buffers and then logic if need be."""
    found = set()
    seen = {buffer}
    queue = collections.deque([buffer])
    while queue:
        inst = queue.popleft()
        for net in netlist.outputs(inst):
            for sink, pin in netlist.sinks.get(net, []):
                if sink is None or netlist.kind(sink) in ("register", "clock_gate", "macro"):
                    found.add((sink, pin))
                elif sink not in seen:
                    seen.add(sink)
                    queue.append(sink)
        if len(seen) > FORWARD_LIMIT:
            raise TraceError(f"{buffer}: the forward cone passes {FORWARD_LIMIT} cells")
    return found


def backward(netlist, buffer):
    """Start of the buffer's chain: the driver before any buffer or inverter, and the hold buffers met."""
    chain = [buffer]
    inst = buffer
    while True:
        nets = netlist.inputs(inst)
        if len(nets) != 1:
            return chain, None, None, "no single input"
        driver = netlist.driver.get(nets[0])
        if driver is None:
            return chain, None, None, "undriven"
        source, pin = driver
        if source is None:
            return chain, source, pin, "input port"
        kind = netlist.kind(source)
        if kind == "buffer":
            if HOLD.match(source):
                chain.append(source)
            inst = source
            continue
        return chain, source, pin, {"register": "register", "macro": "macro output",
                                    "clock_gate": "clock gate", "logic": "logic"}[kind]


def start_kind(netlist, point):
    if "/" not in point:
        return "input port"
    inst = point.rsplit("/", 1)[0]
    if inst not in netlist.masters:
        return "unknown"
    return {"register": "register", "macro": "macro output", "clock_gate": "clock gate"}.get(netlist.kind(inst), "logic")


def cell_and_bus(netlist, point):
    if "/" not in point:
        return "port", re.sub(r"\[\d+\]$", "", point)
    inst, pin = point.rsplit("/", 1)
    return netlist.masters.get(inst, "unknown"), re.sub(r"\[\d+\]$", "", pin)


def origin(name):
    if HOLD.match(name):
        return "hold repair"
    if re.match(r"^_\d+_$", name):
        return "synthesis"
    if re.match(r"^(clkbuf|clock_)", name):
        return "clock tree"
    if name.startswith("scan_"):
        return "scan"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("rebuffer"):
        return "rebuffering"
    if name.startswith("remap"):
        return "setup repair"
    if re.sub(r"\d+$", "", name) in DESIGN_RULE_PREFIXES:
        return "design rules"
    return "other"


def clock_net(netlist, point):
    if "/" not in point:
        return "-"
    inst = point.rsplit("/", 1)[0]
    if inst not in netlist.masters or netlist.kind(inst) != "register":
        return "-"
    return netlist.pin_net(inst, "CLK") or "-"


def scan_logs(paths):
    rows = []
    for stage, path in paths:
        counts = collections.OrderedDict()
        for line in open(path, errors="replace"):
            match = re.match(r"^\[(INFO|WARNING) (RSZ-\d+)\] (.*)$", line.strip())
            if not match:
                continue
            number = re.search(r"\d+", match.group(3))
            entry = counts.setdefault(match.group(2), [0, 0, match.group(3)])
            entry[0] += 1
            entry[1] += int(number.group()) if number else 0
        for message, (lines, total, first) in counts.items():
            rows.append((stage, message, lines, total, first))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the hold buffers of a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="connectivity of the final database")
    parser.add_argument("--placed", required=True, help="connectivity of the placed database")
    parser.add_argument("--clocked", required=True, help="connectivity of the clock stage's database")
    parser.add_argument("--routed", required=True, help="connectivity of the route stage's database")
    parser.add_argument("--timing", action="append", default=[], metavar="MODE:CORNER=FILE")
    parser.add_argument("--log", action="append", default=[], metavar="STAGE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the connectivity and the stage databases' names
    print(f"hold_trace: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    placed = instance_names(args.placed)
    clocked = instance_names(args.clocked)
    routed = instance_names(args.routed)
    buffers = sorted((name for name in netlist.masters if HOLD.match(name)),
                     key=lambda name: (re.sub(r"\d+$", "", name), int(re.search(r"(\d*)$", name).group(1) or 0)))
    if not buffers:
        raise TraceError(f"{args.netlist}: no instance named hold*")
    not_buffers = [name for name in buffers if netlist.kind(name) != "buffer"]
    if not_buffers:
        raise TraceError(f"{len(not_buffers)} hold* instances are no buffers, such as {not_buffers[0]}")
    lost = sorted(name for name in routed if HOLD.match(name) and name not in netlist.masters)
    if lost:
        raise TraceError(f"{len(lost)} hold buffers of the routed database are missing from the final one, "
                         f"such as {lost[0]}")
    print(f"hold_trace: {len(buffers)} hold buffers in {args.netlist}")

    # Read the timing of every mode and corner
    timing = {}
    for entry in args.timing:
        scene, _, path = entry.partition("=")
        timing[scene] = read_timing(path)
        print(f"hold_trace: {scene}: {len(timing[scene])} endpoints from {path}")
    missing = [scene for scene in SCENES if scene not in timing]
    if missing:
        raise TraceError(f"no timing for {', '.join(missing)}")
    scenes = [scene for scene in SCENES if scene in timing]

    # Trace each buffer forward to its endpoints and back to the start of its chain
    rows = []
    problems = []
    for buffer in buffers:
        reached = forward(netlist, buffer)
        if not reached:
            problems.append(f"{buffer}: reaches no endpoint")
            continue
        chain, source, source_pin, source_kind = backward(netlist, buffer)
        reached_names = {pin_name(inst, pin): (inst, pin) for inst, pin in reached}

        # Choose the endpoint whose worst path passes the buffer, the least slack first
        candidates = []
        for scene in scenes:
            for name in reached_names:
                entry = timing[scene].get(name)
                if entry is None:
                    continue
                slack, start, passed = entry
                candidates.append((buffer not in passed, slack, name, scene, start))
        if not candidates:
            problems.append(f"{buffer}: none of its {len(reached_names)} endpoints is timed in any mode or corner")
            continue
        endpoint = min(candidates)[2]
        end_inst, end_pin = reached_names[endpoint]
        slacks = []
        for scene in scenes:
            entry = timing[scene].get(endpoint)
            slacks.append(entry[0] if entry else None)
        untimed = [scene for scene, slack in zip(scenes, slacks) if slack is None]
        binding_slack = min(slack for slack in slacks if slack is not None)
        tied = [scene for scene, slack in zip(scenes, slacks) if slack is not None and slack - binding_slack <= TIE_PS]
        binding = tied[0]
        start = timing[binding][endpoint][1]
        off_path = buffer not in timing[binding][endpoint][2]
        if off_path and source_kind in ("register", "macro output", "input port"):
            start = pin_name(source, source_pin)
            start_source = "chain, worst path misses the buffer"
        elif off_path:
            start_source = "timing, worst path misses the buffer"
        elif source_kind in ("register", "macro output", "input port"):
            structural = pin_name(source, source_pin)
            start_source = "chain" if structural == start else f"timing, chain from {structural}"
        else:
            start_source = f"timing, chain from {source_kind}"
        launch = unit_of(netlist, start, args.level)
        capture = unit_of(netlist, endpoint, args.level)
        launch_clock = clock_net(netlist, start)
        capture_clock = clock_net(netlist, endpoint)
        if "-" in (launch_clock, capture_clock):
            leaf = "-"
        else:
            leaf = "same" if launch_clock == capture_clock else "different"
        if buffer in clocked:
            stage = "clock"
        elif buffer in routed:
            stage = "route"
        else:
            stage = "after route"
        rows.append({
            "buffer": buffer, "master": netlist.masters[buffer], "stage": stage, "chain_hold_buffers": len(chain),
            "endpoint": endpoint, "endpoint_kind": endpoint_kind(netlist, end_inst, end_pin),
            "class": "scan" if is_scan(end_inst, end_pin) else "functional",
            "endpoints_reached": len(reached_names), "startpoint": start, "startpoint_source": start_source,
            "launch_unit": launch, "capture_unit": capture, "clock_leaf": leaf,
            **{f"slack_{scene.replace(':', '_')}": "-" if slack is None else f"{slack:.1f}"
               for scene, slack in zip(scenes, slacks)},
            "startpoint_kind": start_kind(netlist, start),
            "startpoint_cell": "/".join(cell_and_bus(netlist, start)),
            "endpoint_cell": "/".join(cell_and_bus(netlist, endpoint)),
            "binding": "+".join(tied), "binding_slack": f"{binding_slack:.1f}",
            "untimed": ",".join(untimed) or "-",
        })

    # Write the table of buffers
    columns = list(rows[0].keys()) if rows else ["buffer"]
    with open(out / "buffers.tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    print(f"hold_trace: wrote {out / 'buffers.tsv'}, {len(rows)} buffers")

    # Summarize by stage, binding scene, class and units
    groups = collections.Counter((row["stage"], row["binding"], row["class"], row["launch_unit"], row["capture_unit"])
                                 for row in rows)
    with open(out / "summary.tsv", "w") as handle:
        handle.write("stage\tbinding\tclass\tlaunch_unit\tcapture_unit\tbuffers\n")
        for key, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            handle.write("\t".join(key) + f"\t{count}\n")

    def count_by(*fields):
        counter = collections.Counter(tuple(row[field] for field in fields) for row in rows)
        return [(*key, count) for key, count in sorted(counter.items(), key=lambda item: (-item[1], item[0]))]

    def slack_band(row):
        value = float(row["binding_slack"])
        if value < 0:
            return "below 0 ps"
        for low, high in ((0, 10), (10, 20), (20, 50)):
            if value < high:
                return f"{low} to {high} ps"
        return "50 ps or more"

    bands = collections.Counter(slack_band(row) for row in rows)
    band_order = ["below 0 ps", "0 to 10 ps", "10 to 20 ps", "20 to 50 ps", "50 ps or more"]

    # Count the buffers and inverters by origin, and the design-rule ones by name, at the stage that first holds them
    def first_stage(name):
        return ("place" if name in placed else "clock" if name in clocked
                else "route" if name in routed else "after route")

    origins = collections.Counter()
    design_rule = collections.Counter()
    others = collections.Counter()
    for name in netlist.masters:
        if netlist.kind(name) != "buffer":
            continue
        kind = origin(name)
        origins[(kind, first_stage(name))] += 1
        if kind == "design rules":
            design_rule[(re.sub(r"\d+$", "", name), first_stage(name))] += 1
        elif kind == "other":
            others[re.sub(r"\d+$", "", name)] += 1
    with open(out / "design_rule_buffers.tsv", "w") as handle:
        handle.write("prefix\tstage\tbuffers\n")
        for (prefix, stage), count in sorted(design_rule.items()):
            handle.write(f"{prefix}\t{stage}\t{count}\n")

    logs = scan_logs([entry.split("=", 1) for entry in args.log])
    for stage, path in (entry.split("=", 1) for entry in args.log):
        if not Path(path).exists():
            raise TraceError(f"no log {path}")

    # Write the readable summary
    text = [f"Hold buffers of {args.level}", ""]
    text.append(f"{len(buffers)} hold buffers in {args.netlist}, {len(rows)} traced, {len(problems)} not.")
    text.append("")
    text.append(table(["stage", "binding", "class", "launch unit", "capture unit", "buffers"],
                      [(*key, count) for key, count in sorted(groups.items(), key=lambda item: (-item[1], item[0]))][:40]))
    for title, fields in (("By stage", ("stage",)), ("By binding mode and corner", ("binding",)),
                          ("By class", ("class",)), ("By endpoint kind", ("endpoint_kind",)),
                          ("By class and clock leaf of launch and capture registers", ("class", "clock_leaf")),
                          ("By startpoint kind and endpoint kind", ("startpoint_kind", "endpoint_kind")),
                          ("By start of chain", ("startpoint_source",)),
                          ("By hold buffers in the chain", ("chain_hold_buffers",))):
        text += ["", title, table([*fields, "buffers"], count_by(*fields))]
    macro_rows = [row for row in rows if row["endpoint_kind"] == "macro input" or row["startpoint_kind"] == "macro output"]
    counter = collections.Counter((row["startpoint_kind"], row["startpoint_cell"], row["endpoint_kind"], row["endpoint_cell"])
                                  for row in macro_rows)
    text += ["", "Paths from or to macro pins, by cell and pin bus",
             table(["start kind", "start cell/pin", "end kind", "end cell/pin", "buffers"],
                   [(*key, count) for key, count in counter.most_common(25)])]
    text += ["", "By binding slack", table(["band", "buffers"], [(band, bands[band]) for band in band_order if bands[band]])]
    text += ["", "Buffers and inverters of the final database by origin and first stage",
             table(["origin", "stage", "cells"], [(*key, count) for key, count in sorted(origins.items())])]
    text += ["", "Design-rule buffers by name",
             table(["prefix", "stage", "buffers"], [(*key, count) for key, count in sorted(design_rule.items())])]
    if others:
        text += ["", "Buffers and inverters of other names: " + ", ".join(f"{name} {count}" for name, count in others.most_common(20))]
    text += ["", "Resizer messages in the logs (lines, and the first number of each line added up)",
             table(["log", "message", "lines", "sum", "first text"], [(s, m, l, t, f[:90]) for s, m, l, t, f in logs])]
    if problems:
        text += ["", f"Buffers not traced ({len(problems)})"] + problems[:50]
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text[:60]))
    print(f"hold_trace: wrote {out / 'summary.txt'}")
    if problems:
        raise TraceError(f"{len(problems)} hold buffers not traced, such as {problems[0]}")


if __name__ == "__main__":
    try:
        main()
    except (TraceError, OSError, ValueError) as error:
        print(f"hold_trace: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
