#!/usr/bin/env python3
"""Noise screen of a routed level"""

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import RESULTS, CheckError, need, open_text, read_def, run  # noqa: E402

UNITS = {"ps": 1.0, "ns": 1000.0, "ff": 1.0, "pf": 1000.0}
TIE_CELL = re.compile(r"^TIE(HI|LO)")


# SPEF reader

def node_owner(node):
    """Key of the net that a node lies on: a net's own number, or an instance pin or port to look up"""
    head, _, tail = node.rpartition(":")
    if head and tail.isdigit():
        return head
    return node


class Net:
    __slots__ = ("name", "total", "ground", "coupled", "aggressors", "driver", "loads")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupled = 0.0
        self.aggressors = Counter()
        self.driver = []
        self.loads = []


def read_spef(path):
    names = {}
    ports = {}
    nets = {}
    pin_net = {}
    header = {}
    section = None
    net = None
    scale = None
    couplings = 0
    number = 0
    line = ""
    try:
        with open_text(need(path, "SPEF")) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if net is None:
                    if key == "*NAME_MAP":
                        section = "names"
                    elif key == "*PORTS":
                        section = "ports"
                    elif key == "*D_NET":
                        if scale is None:
                            raise CheckError(f"{path}: no *C_UNIT before the first net")
                        if len(words) != 3:
                            raise CheckError(f"{path}:{number}: unparsed net line: {line.strip()}")
                        name = names.get(words[1], words[1])
                        net = Net(name, float(words[2]) * scale)
                        if name in nets:
                            raise CheckError(f"{path}:{number}: net {name} is listed twice")
                        nets[name] = net
                        section = None
                    elif key in ("*C_UNIT", "*DESIGN_FLOW", "*DESIGN", "*DIVIDER", "*DELIMITER"):
                        header[key] = words[1:]
                        if key == "*C_UNIT":
                            if len(words) != 3 or words[2].lower() not in UNITS:
                                raise CheckError(f"{path}:{number}: unknown capacitance unit: {line.strip()}")
                            scale = float(words[1]) * UNITS[words[2].lower()]
                    elif section == "names" and key[:1] == "*" and key[1:2].isdigit():
                        if len(words) != 2:
                            raise CheckError(f"{path}:{number}: unparsed name: {line.strip()}")
                        names[key] = words[1]
                    elif section == "ports" and (key[:1] != "*" or key[1:2].isdigit()):
                        if len(words) < 2 or words[1] not in ("I", "O", "B"):
                            raise CheckError(f"{path}:{number}: unparsed port: {line.strip()}")
                        ports[names.get(key, key)] = words[1]
                    elif key.startswith("*"):
                        section = None
                    elif section == "names":
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                    continue

                # Inside one net: connections, then capacitors and resistors
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    expected = net.ground + net.coupled
                    if abs(expected - net.total) > 0.01 * net.total + 1e-4:
                        raise CheckError(f"{path}:{number}: net {net.name} totals {net.total:.4f} fF, its capacitors "
                                         f"{expected:.4f} fF")
                    net = None
                    section = None
                elif section == "*CONN":
                    if key not in ("*I", "*P") or len(words) < 3:
                        raise CheckError(f"{path}:{number}: unparsed connection: {line.strip()}")
                    node = words[1]
                    direction = words[2]
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    if key == "*P":
                        node = names.get(node, node)
                        pin_net[node] = net.name
                        # an input port drives the net, an output port loads it
                        entry = ("port", node, None)
                        (net.driver if direction == "I" else net.loads).append(entry)
                    else:
                        instance, _, pin = node.rpartition(":")
                        instance = names.get(instance, instance)
                        pin_net[node] = net.name
                        entry = (instance, pin, cell)
                        if cell is None:
                            raise CheckError(f"{path}:{number}: instance pin {node} has no cell (*D)")
                        (net.driver if direction == "O" else net.loads).append(entry)
                elif section == "*CAP":
                    if len(words) == 3:
                        net.ground += float(words[2]) * scale
                    elif len(words) == 4:
                        value = float(words[3]) * scale
                        net.coupled += value
                        net.aggressors[node_owner(words[2])] += value
                        couplings += 1
                    else:
                        raise CheckError(f"{path}:{number}: unparsed capacitor: {line.strip()}")
                elif section == "*RES":
                    if len(words) != 4:
                        raise CheckError(f"{path}:{number}: unparsed resistor: {line.strip()}")
                else:
                    raise CheckError(f"{path}:{number}: unparsed line in net {net.name}: {line.strip()}")
    except ValueError:
        raise CheckError(f"{path}:{number}: unparsed number: {line.strip()}") from None
    if net is not None:
        raise CheckError(f"{path}: ends inside net {net.name}, with no *END")
    if not nets:
        raise CheckError(f"{path} holds no net")
    if couplings == 0:
        raise CheckError(f"{path} holds no coupling capacitor, so it came from an extraction that grounds them")
    if "NONE" not in " ".join(header.get("*DESIGN_FLOW", [])).upper().replace('"', " ").split():
        raise CheckError(f"{path}: *DESIGN_FLOW does not say PIN_CAP NONE, so pin loads may be counted twice")

    # Name each aggressor by its net: a net number, an instance pin or a port
    numbers = {number: name for number, name in names.items() if name in nets}
    for net in nets.values():
        named = Counter()
        for owner, value in net.aggressors.items():
            if owner in numbers:
                named[numbers[owner]] += value
            elif owner in pin_net:
                named[pin_net[owner]] += value
            else:
                instance, _, pin = owner.rpartition(":")
                key = f"{names.get(instance, instance)}:{pin}" if instance else names.get(owner, owner)
                if key in pin_net:
                    named[pin_net[key]] += value
                elif owner in names and names[owner] in ports:
                    named[pin_net.get(names[owner], names[owner])] += value
                else:
                    raise CheckError(f"{path}: net {net.name} couples to {owner}, which lies on no net of the file")
        net.aggressors = named
    return nets, couplings


# Liberty reader

STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*(?P<end>\{|;)?
  | (?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))
  )""", re.X)
CELL = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")


class Group:
    __slots__ = ("kind", "args", "attributes", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args.strip().strip('"')


def parse_groups(text, path, start=0, end=None):
    """Groups and attributes of a region of Liberty, as a tree"""
    end = len(text) if end is None else end
    root = Group("root", "")
    stack = [root]
    position = start
    while position < end:
        found = STATEMENT.match(text, position, end)
        if not found or found.end() == position:
            rest = text[position:end].strip()
            if not rest:
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed Liberty: {rest[:60]!r}")
        position = found.end()
        if found.group("close"):
            if len(stack) == 1:
                break
            stack.pop()
        elif found.group("group"):
            group = Group(found.group("group"), found.group("args").replace("\\", " "))
            stack[-1].children.append(group)
            if found.group("end") == "{":
                stack.append(group)
        else:
            stack[-1].attributes[found.group("attribute")] = found.group("value").strip().strip('"')
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path):
        self.path = path
        text = open_text(need(path, "Liberty")).read()
        self.text = re.sub(r"\\[ \t]*\r?\n", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
        starts = [found for found in CELL.finditer(self.text)]
        if not starts:
            raise CheckError(f"{path} has no cell")
        head = self.text[:starts[0].start()]
        time_unit = re.search(r"time_unit\s*:\s*\"?1\s*(ps|ns)\"?", head, re.I)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", head, re.I)
        if not time_unit or not load_unit:
            raise CheckError(f"{path}: no time_unit or capacitive_load_unit of 1 ps, ns, fF or pF")
        self.time = UNITS[time_unit.group(1).lower()]
        self.load = UNITS[load_unit.group(1).lower()]
        lower = re.search(r"slew_lower_threshold_pct_rise\s*:\s*([\d.]+)", head)
        upper = re.search(r"slew_upper_threshold_pct_rise\s*:\s*([\d.]+)", head)
        if not lower or not upper:
            raise CheckError(f"{path}: no slew thresholds")
        self.slew_share = (float(upper.group(1)) - float(lower.group(1))) / 100.0
        self.slew_log = math.log((100.0 - float(lower.group(1))) / (100.0 - float(upper.group(1))))
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        self.voltage = float(voltage.group(1)) if voltage else None
        self.templates = {}
        for found in re.finditer(r"lu_table_template\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{([^}]*)\}", head):
            body = found.group(2)
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
            indexes = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
            self.templates[found.group(1)] = (variables, indexes)
        self.spans = {}
        for index, found in enumerate(starts):
            stop = starts[index + 1].start() if index + 1 < len(starts) else len(self.text)
            self.spans.setdefault(found.group(1), (found.end(), stop))

    def cell(self, name):
        start, stop = self.spans[name]
        root = parse_groups(self.text, self.path, start, stop)
        pins = {}
        for group in root.children:
            if group.kind == "pin":
                pins[group.name()] = self.pin(group, {})
            elif group.kind == "bus":
                common = self.pin(group, {})
                pins[group.name()] = common
                for child in group.children:
                    if child.kind == "pin":
                        pins[child.name()] = self.pin(child, common)
        return pins

    def pin(self, group, inherited):
        direction = group.attributes.get("direction", inherited.get("direction"))
        keys = ("capacitance", "rise_capacitance", "fall_capacitance")
        loads = [float(group.attributes[key]) * self.load for key in keys if key in group.attributes]
        capacitance = max(loads) if loads else inherited.get("capacitance", 0.0)
        clock = group.attributes.get("clock", "false") == "true" or inherited.get("clock", False)
        delays = list(inherited.get("delays", []))
        transitions = list(inherited.get("transitions", []))
        for timing in (child for child in group.children if child.kind == "timing"):
            for table in timing.children:
                if table.kind in ("cell_rise", "cell_fall"):
                    delays += self.by_load(table)
                elif table.kind in ("rise_transition", "fall_transition"):
                    transitions += self.by_load(table)
        return {"direction": direction, "capacitance": capacitance, "clock": clock, "delays": delays,
                "transitions": transitions, "function": group.attributes.get("function", inherited.get("function")),
                "library": self}

    def by_load(self, table):
        """A table's values against load at its smallest input transition, in ps and fF"""
        variables, indexes = self.templates.get(table.name(), ({}, {}))
        indexes = dict(indexes)
        values = []
        for child in table.children:
            if child.kind.startswith("index_"):
                indexes[child.kind] = numbers(child.args)
            elif child.kind == "values":
                values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", child.args)]
        axis = [key for key, variable in variables.items() if variable == "total_output_net_capacitance"]
        if not values or not axis:
            return []
        loads = indexes.get("index_" + axis[0][-1])
        if axis[0] == "variable_1" and len(values) == 1 and len(values[0]) == len(loads or []):
            row = values[0]
        elif axis[0] == "variable_1":
            row = [line[0] for line in values]
        else:
            row = values[0]
        if not loads or len(loads) != len(row) or len(loads) < 2:
            raise CheckError(f"{self.path}: table {table.kind} ({table.name()}) has {len(row)} values "
                             f"for {len(loads or [])} loads")
        return [([load * self.load for load in loads], [value * self.time for value in row])]


def slope(table):
    loads, values = table
    return (values[-1] - values[-2]) / (loads[-1] - loads[-2])


def interpolate(table, load):
    loads, values = table
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
    return max(1.0, values[index - 1] + share * (values[index] - values[index - 1]))


def read_cells(paths, wanted):
    libraries = [Library(path) for path in paths]
    cells = {}
    for name in sorted(wanted):
        for library in libraries:
            if name in library.spans:
                cells[name] = (library, library.cell(name))
                break
        else:
            raise CheckError(f"cell {name} is in no Liberty file given")
    return cells, libraries


def driving_cell(sdc):
    text = open(need(sdc, "constraint file")).read()
    found = re.findall(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{sdc} has {len(found)} set_driving_cell lines on all inputs, where the screen needs one")
    return found[0]


def coupling_sums(path):
    text = open(need(path, "coupling sums")).read()
    found = re.search(r"Wires have (\d+(?:\.\d+)?) fF, coupled (\d+(?:\.\d+)?), unnamed (\d+(?:\.\d+)?)", text)
    if not found:
        raise CheckError(f"{path} has no line of coupling sums")
    return tuple(float(value) for value in found.groups())


# Receivers' noise immunity

class Immunity:
    """Curves of glitch height against width, read from the committed table of checks/noise/curves.py"""

    def __init__(self, path):
        self.path = path
        self.curves = {}
        lines = open(need(path, "noise immunity table")).read().splitlines()
        if not lines or not lines[0].startswith("# generated by checks/noise/curves.py"):
            raise CheckError(f"{path}: the first line does not name its generator")
        fields = {}
        closing = None
        for number, line in enumerate(lines[1:], 2):
            words = line.split("\t")
            try:
                if words[0] in ("supply_mv", "margin_mv") and len(words) == 2:
                    fields[words[0]] = float(words[1])
                elif words[0] == "widths_ps":
                    fields["widths"] = [float(word) for word in words[1:]]
                elif words[0] in ("transfer", "curve") and words[1] == "cell":
                    continue
                elif words[0] == "transfer" and len(words) == 11:
                    continue
                elif words[0] == "curve" and "widths" in fields and len(words) == 6 + len(fields["widths"]):
                    heights = [None if word == "none" else float(word) for word in words[6:]]
                    self.curves.setdefault((words[1], words[2], words[3]), {})[words[4]] = heights
                elif words[0] == "end" and len(words) == 2:
                    closing = int(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line}") from None
        missing = [key for key in ("supply_mv", "margin_mv", "widths") if key not in fields]
        if missing:
            raise CheckError(f"{path} gives no {', '.join(missing)}")
        count = sum(len(polarities) for polarities in self.curves.values())
        if closing is None or closing != count:
            raise CheckError(f"{path}: {count} curves, but its closing line says {closing}")
        if any(set(polarities) != {"rise", "fall"} for polarities in self.curves.values()):
            raise CheckError(f"{path}: a receiver lacks one of its two polarities")
        self.supply_mv = fields["supply_mv"]
        self.margin_mv = fields["margin_mv"]
        self.widths = fields["widths"]
        # each receiver holds its more sensitive polarity; a receiver that no glitch up to the supply upsets
        # holds at the supply
        self.bars = {key: [min(self.supply_mv if value is None else value for value in heights)
                           for heights in zip(polarities["rise"], polarities["fall"])]
                     for key, polarities in self.curves.items()}
        for key, bars in self.bars.items():
            if any(later > earlier for earlier, later in zip(bars, bars[1:])):
                raise CheckError(f"{path}: the curve of {' '.join(key)} rises with width, so no column bounds it")
        self.envelope = [min(bars[index] for bars in self.bars.values()) for index in range(len(self.widths))]

    def bar(self, key, width):
        """Height that a glitch of this width must exceed to upset the receiver; None takes the envelope"""
        bars = self.bars.get(key, self.envelope) if key else self.envelope
        # A curve falls with width, so a width between two columns takes the wider column, and one past the
        # last column takes the DC margin
        for column, value in zip(self.widths, bars):
            if column >= width:
                return value
        return self.margin_mv


VT_SUFFIX = {"R": "rvt", "L": "lvt"}


def receiver_key(cell, pin):
    """Key of a receiver's curve: its cell without the library suffix, its pin and its threshold"""
    found = re.match(r"^(.+)_ASAP7_75t_(R|L|SL)$", cell or "")
    if not found or found.group(2) not in VT_SUFFIX:
        return None
    return found.group(1), pin, VT_SUFFIX[found.group(2)]


# Glitch model

def glitch_width(tau, ramps, weights):
    """Time above half its own peak of the summed glitch of aligned aggressors, each ramping fully in its ramp"""
    if tau <= 0 or not len(ramps):
        return 0.0
    ramps = numpy.maximum(numpy.asarray(ramps, dtype=float), 0.1)
    weights = numpy.asarray(weights, dtype=float)
    # The peak lies where one of the ramps ends, so sample there and on an even grid through the decay
    moments = numpy.union1d(numpy.linspace(0.0, ramps.max() + 6.0 * tau, 400), ramps)
    ramp = ramps[:, None]
    held = numpy.minimum(moments[None, :], ramp)
    rising = (tau / ramp) * (1.0 - numpy.exp(-held / tau))
    wave = (weights[:, None] * rising * numpy.exp(-numpy.maximum(moments[None, :] - ramp, 0.0) / tau)).sum(axis=0)
    half = wave.max() / 2.0
    above = numpy.nonzero(wave >= half)[0]
    first, last = above[0], above[-1]
    start = moments[first] if first == 0 else numpy.interp(half, wave[first - 1:first + 1], moments[first - 1:first + 1])
    if last + 1 < len(moments):
        end = numpy.interp(half, wave[last:last + 2][::-1], moments[last:last + 2][::-1])
    else:
        end = moments[last]
    return float(end - start)


def glitch_factor(tau, ramp):
    """Peak over charge sharing of a held victim, for one aggressor ramp: (tau / ramp) (1 - exp(-ramp / tau))"""
    if tau <= 0:
        return 0.0
    ratio = ramp / tau
    return (1.0 - math.exp(-ratio)) / ratio


# Cures of the nets over their bar

DRIVE = re.compile(r"^([A-Z][A-Z0-9]*?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L)$")
# receivers further apart than this get a cure buffer each
CLUSTER_UM = 10.0


def holding_of(found):
    """Holding resistance of a driver pin by the screen's rule, in kOhm, or None"""
    delay = max((slope(table) for table in found["delays"]), default=0.0)
    transition = max((slope(table) for table in found["transitions"]), default=0.0)
    if delay > 0:
        return delay / math.log(2.0)
    if transition > 0:
        return transition / found["library"].slew_log
    return None


def signature(pins):
    return sorted((name, pin["direction"], (pin["function"] or "").replace(" ", "")) for name, pin in pins.items())


def stronger_drives(libraries, cells, cell, pin, hold):
    """Cells of the same function and pins as the driver that hold its output harder, own threshold first"""
    found = DRIVE.match(cell)
    if not found:
        return []
    family, vt = found.group(1), found.group(3)
    own = signature(cells[cell][1])
    candidates = []
    for library in libraries:
        for name in library.spans:
            other = DRIVE.match(name)
            # the flow uses no SLVT, nor the xp and x1p sizes
            if not other or other.group(1) != family or name == cell or other.group(2).startswith(("xp", "x1p")):
                continue
            if name not in cells:
                cells[name] = (library, library.cell(name))
            pins = cells[name][1]
            if signature(pins) != own or pin not in pins:
                continue
            value = holding_of(pins[pin])
            if value is not None and value < hold:
                candidates.append((other.group(3) != vt, -value, name, value))
    return [(name, value) for _, _, name, value in sorted(set(candidates))]


def read_slacks(folder):
    """Worst coupled setup at SS and hold at SS and FF through each followed net, in ps, or None"""
    slacks = {}
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"nets_on_{corner}.tsv")
        lines = open(need(path, "coupled slack of the followed nets")).read().splitlines()
        if not lines or lines[0].split("\t")[:3] != ["net", "setup_ps", "hold_ps"] or not lines[-1].startswith("end\t"):
            raise CheckError(f"{path} has no header or no closing line")
        for line in lines[1:-1]:
            words = line.split("\t")
            if len(words) != 3:
                raise CheckError(f"{path}: unparsed line: {line}")
            try:
                setup, hold = (None if word == "-" else float(word) for word in words[1:])
            except ValueError:
                raise CheckError(f"{path}: unparsed line: {line}") from None
            before = slacks.get(words[0], (None, None))
            setup = before[0] if corner == "fast" else setup
            holds = [value for value in (before[1], hold) if value is not None]
            slacks[words[0]] = (setup, min(holds) if holds else None)
    return slacks


def write_cures(args, verdict, over, begin, nets, cells, libraries, pin_of, holding, ramps, pins_ff, clock,
                immunity, supply_mv, receiver_bar):
    slacks = read_slacks(args.slacks)
    design = read_def(args.layout)
    scale = float(design["units"])

    def figure(name, hold, pins, loads):
        """Peak, width and bar of a net with another holding resistance or other receivers"""
        net = nets[name]
        total = net.total + pins
        tau = hold * total
        weighed = 0.0
        edges = []
        weights = []
        for aggressor, value in net.aggressors.items():
            ramp = ramps[aggressor]
            if ramp is not None:
                weighed += value * glitch_factor(tau, ramp)
                edges.append(ramp)
                weights.append(value)
        peak = supply_mv * weighed / total if total > 0 else 0.0
        width = glitch_width(tau, edges, weights) if weighed > 0 else 0.0
        if name in clock:
            return peak, width, immunity.margin_mv, "clock net"
        bar, setter = min(receiver_bar(instance, pin, cell, width, counted=False)
                          for instance, pin, cell in loads)
        return peak, width, bar, setter

    # Cure buffers: the swept buffers, RVT first and the smallest first
    buffers = []
    for key in sorted(immunity.bars, key=lambda key: (key[2] != "rvt", int(re.sub(r"\D", "", key[0]) or 0))):
        if key[0].startswith("BUF") and key[1] == "A":
            name = f"{key[0]}_ASAP7_75t_{'R' if key[2] == 'rvt' else 'L'}"
            library = next((library for library in libraries if name in library.spans), None)
            if library:
                cells.setdefault(name, (library, library.cell(name)))
                buffers.append(name)
    if not buffers:
        raise CheckError(f"{args.curves} has no buffer curve in a Liberty file given")

    rows = []
    counts = Counter()
    for row in over:
        peak, name, kind, driver, hold = row[0], row[1], row[2], row[3], row[4]
        net = nets[name]
        instance, pin, cell = net.driver[0]
        # the figure of the net as it stands must be the screen's own
        again = figure(name, hold, pins_ff[name], net.loads)
        if abs(again[0] - peak) > 0.05:
            raise CheckError(f"net {name}: the cure figure {again[0]:.2f} mV differs from the screen's {peak:.2f} mV")
        if name not in slacks:
            raise CheckError(f"net {name} has no row in the coupled slack of {args.slacks}")
        setup, hold_slack = slacks[name]

        # Stronger driver of the same function: the weakest that clears the bar, else the strongest
        stronger = None
        if instance != "port" and holding.get((cell, pin)):
            options = stronger_drives(libraries, cells, cell, pin, holding[(cell, pin)])
            for option, value in options:
                result = figure(name, value, pins_ff[name], net.loads)
                stronger = (option, value) + result
                if result[0] <= result[2]:
                    break
            if stronger and stronger[2] > stronger[4] and options:
                option, value = min(options, key=lambda item: item[1])
                stronger = (option, value) + figure(name, value, pins_ff[name], net.loads)
        # a stronger driver is faster by the change of its holding resistance times the net's load
        speedup = math.log(2.0) * (hold - stronger[1]) * (net.total + pins_ff[name]) if stronger else 0.0

        # Receivers' places, and a cure buffer beside them
        places = []
        groups = sorted({receiver for receiver, _, _ in net.loads})
        for receiver in groups:
            component = design["components"].get(receiver.replace("\\", ""))
            if component and component[1]:
                places.append((component[1][0] / scale, component[1][1] / scale))
        spread = max((abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in places for b in places), default=0.0)
        count = 1 if spread <= CLUSTER_UM else len(groups)
        cure_buffer = None
        for option in buffers:
            input_pin = cells[option][1]["A"]
            result = figure(name, hold, count * input_pin["capacitance"],
                            [(f"cure{index}", "A", option) for index in range(count)])
            load = pins_ff[name] / count
            delay = max(interpolate(table, load) for table in cells[option][1]["Y"]["delays"])
            cure_buffer = (option, count) + result + (delay,)
            if result[0] <= result[2]:
                break

        # One cure: a stronger driver, else a cure buffer, else the reason
        if kind == "clock":
            cure_buffer = None
        reasons = []
        if stronger and stronger[2] <= stronger[4] and (hold_slack is None or hold_slack - speedup >= 0):
            cure = f"stronger driver {stronger[0]}"
            if DRIVE.match(stronger[0]).group(3) != DRIVE.match(cell).group(3):
                reasons.append("a threshold swap, at the cost of leakage")
            if kind == "clock":
                reasons.append(f"no data path runs through a clock net, so the sinks' {speedup:.1f} ps earlier "
                               "clock is unchecked against skew and hold")
        elif cure_buffer and cure_buffer[2] <= cure_buffer[4] and (setup is None or setup >= cure_buffer[6]):
            cure = f"cure buffer {cure_buffer[0]}" + (f" at each of {count} receivers" if count > 1 else "")
            if any(receiver == "port" for receiver, _, _ in net.loads):
                reasons.append("the buffer goes beside the output port, and the parent's wire is screened there")
        else:
            cure = "listed"
            if not stronger:
                reasons.append("no stronger driver of the same function")
            elif stronger[2] > stronger[4]:
                reasons.append(f"{stronger[0]} still gives {stronger[2]:.0f} mV against {stronger[4]:.0f} mV")
            elif hold_slack is not None and hold_slack - speedup < 0:
                reasons.append(f"{stronger[0]} is {speedup:.1f} ps faster with {hold_slack:.1f} ps of coupled hold")
            if kind == "clock":
                reasons.append("a clock net keeps the DC margin behind any buffer")
            elif cure_buffer[2] > cure_buffer[4]:
                reasons.append(f"{cure_buffer[0]} still sees {cure_buffer[2]:.0f} mV against {cure_buffer[4]:.0f} mV")
            else:
                reasons.append(f"{cure_buffer[0]} adds {cure_buffer[6]:.1f} ps to {setup:.1f} ps of coupled setup")
        if kind != "clock" and setup is None and hold_slack is None:
            reasons.append("the coupled timing found no constrained path through the net")
        counts["listed" if cure == "listed" else " ".join(cure.split(" ")[:2])] += 1

        def shown(value):
            return "-" if value is None else f"{value:.1f}"

        receivers = [f"{receiver_pin} (port)" if receiver == "port" else f"{receiver}/{receiver_pin} ({receiver_cell})"
                     for receiver, receiver_pin, receiver_cell in net.loads]
        rows.append([name, kind, driver.split(" (")[0], cell or "-", f"{peak:.1f}", f"{row[14]:.1f}",
                     f"{row[15]:.0f}", row[16], stronger[0] if stronger else "none",
                     f"{stronger[1]:.2f}" if stronger else "-", f"{stronger[2]:.1f}" if stronger else "-",
                     f"{stronger[4]:.0f}" if stronger else "-", f"{speedup:.1f}" if stronger else "-",
                     cure_buffer[0] if cure_buffer else "-", str(cure_buffer[1]) if cure_buffer else "-",
                     f"{cure_buffer[2]:.1f}" if cure_buffer else "-", f"{cure_buffer[4]:.0f}" if cure_buffer else "-",
                     f"{cure_buffer[6]:.1f}" if cure_buffer else "-", shown(setup), shown(hold_slack),
                     str(len(groups)), f"{spread:.1f}" if places else "-", cure, "; ".join(reasons) or "-",
                     " ".join(receivers)])

    os.makedirs(os.path.dirname(os.path.abspath(args.cures)), exist_ok=True)
    with open(args.cures, "w") as handle:
        handle.write("# generated by checks/noise_screen.py --cures from the screen and the coupled timing of the "
                     "nets over their bar\n")
        handle.write("net\tkind\tdriver\tdriver_cell\tpeak_mv\twidth_ps\tbar_mv\tbar_from\tstronger_cell\t"
                     "stronger_hold_kohm\tstronger_peak_mv\tstronger_bar_mv\tstronger_speedup_ps\tbuffer_cell\t"
                     "buffers\tbuffer_peak_mv\tbuffer_bar_mv\tbuffer_delay_ps\tsetup_ps\thold_ps\t"
                     "receiver_cells\treceiver_spread_um\tcure\tnote\treceivers\n")
        for line in rows:
            handle.write("\t".join(line) + "\n")
        handle.write(f"end\t{len(rows)}\n")
    for line in rows:
        print(f"{args.name}: {line[0]} ({line[1]}), driver {line[2]} ({line[3]}), peak {line[4]} mV against "
              f"{line[6]} mV; {line[22]}" + (f" ({line[23]})" if line[23] != "-" else ""), flush=True)
    shown = ", ".join(f"{what} {count}" for what, count in sorted(counts.items()))
    return verdict.finish(f"{len(rows)} nets over their bar in {args.cures}: {shown or 'none'}, "
                          f"in {time.time() - begin:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the slow corner's files")
    parser.add_argument("--sdc", required=True, help="the constraints whose set_driving_cell drives the inputs")
    parser.add_argument("--sums", help="the sums that the timing run's extraction printed, to compare with")
    parser.add_argument("--curves", required=True, help="the receivers' noise immunity table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", default="noise-screen")
    parser.add_argument("--cures", help="write a cure for each net over its bar into this table, instead of judging")
    parser.add_argument("--slacks", help="folder of the coupled timing's worst slack through each net over its bar")
    parser.add_argument("--def", dest="layout", help="the level's final DEF, for the receivers' places")
    args = parser.parse_args()

    def body(verdict):
        begin = time.time()
        immunity = Immunity(args.curves)
        margin_mv = immunity.margin_mv
        nets, couplings = read_spef(args.spef)
        print(f"{args.name}: {args.spef}: {len(nets)} nets, {couplings} coupling capacitors, "
              f"read in {time.time() - begin:.0f} s", flush=True)
        wire = sum(net.total for net in nets.values())
        coupled = sum(net.coupled for net in nets.values())
        if args.sums:
            # The file must hold the wires that the coupled timing read
            total, named, unnamed = coupling_sums(args.sums)
            print(f"{args.name}: wires {wire:.1f} fF, coupled {coupled:.1f} fF; the timing run's extraction "
                  f"{total:.1f} fF, coupled {named:.1f} and unnamed {unnamed:.1f}", flush=True)
            if abs(wire - total) > 0.005 * total:
                raise CheckError(f"{args.spef} has {wire:.1f} fF of wire, the timing run's extraction {total:.1f}")
            if not 0.98 * named <= coupled <= 1.02 * (named + unnamed):
                raise CheckError(f"{args.spef} couples {coupled:.1f} fF, outside {named:.1f} to "
                                 f"{named + unnamed:.1f} of the timing run's extraction")

        input_cell, input_pin = driving_cell(args.sdc)
        wanted = {input_cell}
        for net in nets.values():
            if len(net.driver) != 1:
                raise CheckError(f"net {net.name} has {len(net.driver)} drivers")
            wanted.update(cell for _, _, cell in net.driver + net.loads if cell)
        cells, libraries = read_cells(args.liberty, wanted)
        supply = cells[input_cell][0].voltage
        if not supply:
            raise CheckError(f"{cells[input_cell][0].path} gives no nom_voltage")
        supply_mv = 1000.0 * supply
        if abs(supply_mv - immunity.supply_mv) > 1.0:
            raise CheckError(f"the Liberty's supply is {supply_mv:.0f} mV, the curves' {immunity.supply_mv:.0f} mV")

        def pin_of(cell, pin):
            pins = cells[cell][1]
            if pin in pins:
                return pins[pin]
            bus = re.sub(r"\[\d+\]$", "", pin)
            if bus in pins:
                return pins[bus]
            raise CheckError(f"cell {cell} has no pin {pin} in {cells[cell][0].path}")

        def driver_pin(net):
            instance, pin, cell = net.driver[0]
            return (input_cell, input_pin) if instance == "port" else (cell, pin)

        # Holding resistance of each driver: the delay's growth with load over ln 2, else the transition's over
        # the log of its thresholds, as the macros' views have delays that do not grow with load
        holding = {}
        for net in nets.values():
            cell, pin = driver_pin(net)
            if (cell, pin) in holding:
                continue
            found = pin_of(cell, pin)
            delay = max((slope(table) for table in found["delays"]), default=0.0)
            transition = max((slope(table) for table in found["transitions"]), default=0.0)
            if delay > 0:
                holding[(cell, pin)] = delay / math.log(2.0)
            elif transition > 0:
                holding[(cell, pin)] = transition / found["library"].slew_log
            else:
                holding[(cell, pin)] = None
        measured = [value for value in holding.values() if value]
        if not measured:
            raise CheckError("no driver of the level has a delay or transition that grows with its load")
        weakest = max(measured)
        stand_ins = sorted(f"{cell}/{pin}" for (cell, pin), value in holding.items() if value is None)
        if stand_ins:
            print(f"{args.name}: {len(stand_ins)} driver pins have no table that grows with load and hold at the "
                  f"weakest driver's {weakest:.2f} kOhm: {', '.join(stand_ins)}", flush=True)

        # Total capacitance of each net, with its receivers' pins; output ports add none
        pins_ff = {name: sum(pin_of(cell, pin)["capacitance"] for _, pin, cell in net.loads if cell)
                   for name, net in nets.items()}

        # Full ramp of each aggressor: the fastest edge that its driver gives its load, from the fastest input
        # transition of the tables; constant drivers never switch, so their couplings hold like ground
        ramps = {}
        for name, net in nets.items():
            cell, pin = driver_pin(net)
            found = pin_of(cell, pin)
            function = (found["function"] or "").strip()
            if function in ("0", "1"):
                ramps[name] = None
                continue
            if not found["transitions"]:
                raise CheckError(f"driver {cell}/{pin} of net {name} has no transition table")
            load = net.total + pins_ff[name]
            edge = min(interpolate(table, load) for table in found["transitions"])
            ramps[name] = edge / found["library"].slew_share

        # Clock nets: loads on clock pins, and the buffers and inverters ahead of them
        single = {}
        for cell, (_, pins) in cells.items():
            inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
            outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
            function = pins[outputs[0]]["function"] if len(outputs) == 1 else None
            if len(inputs) == 1 and function and function.replace("!", "").replace(" ", "").strip("()") == inputs[0]:
                single[cell] = inputs[0]
        output_net = {net.driver[0][0]: name for name, net in nets.items() if net.driver[0][0] != "port"}
        clock = {name for name, net in nets.items()
                 if any(cell and pin_of(cell, pin)["clock"] for _, pin, cell in net.loads)}
        upstream = defaultdict(list)
        for name, net in nets.items():
            for instance, pin, cell in net.loads:
                if single.get(cell) == pin and instance in output_net:
                    upstream[output_net[instance]].append(name)
        frontier = list(clock)
        while frontier:
            for before in upstream.get(frontier.pop(), []):
                if before not in clock:
                    clock.add(before)
                    frontier.append(before)

        # Bar of one receiver at a glitch width: the DC margin on a clock pin, else its curve or the envelope
        unswept = Counter()

        def receiver_bar(instance, pin, cell, width, counted=True):
            if instance == "port" or cell is None:
                unswept["output port"] += counted
                return immunity.bar(None, width), "envelope"
            if pin_of(cell, pin)["clock"]:
                return margin_mv, "clock pin"
            key = receiver_key(cell, pin)
            if key in immunity.bars:
                return immunity.bar(key, width), f"{key[0]} {key[1]} {key[2]}"
            unswept[cell] += counted
            return immunity.bar(None, width), "envelope"

        # Screen every net that has a receiver: each aggressor's share of the total, weighed by its ramp, against
        # its receivers' immunity at the glitch's width
        rows = []
        unloaded = 0
        for name, net in nets.items():
            if not net.loads:
                unloaded += 1
                continue
            cell, pin = driver_pin(net)
            instance = net.driver[0][0]
            driver = f"{net.driver[0][1]} (port, {cell})" if instance == "port" else f"{instance}/{pin} ({cell})"
            hold = holding[(cell, pin)]
            if hold is None:
                hold = weakest
                driver += " stand-in"
            total = net.total + pins_ff[name]
            tau = hold * total
            switching = 0.0
            weighed = 0.0
            ramped = 0.0
            edges = []
            weights = []
            for aggressor, value in net.aggressors.items():
                ramp = ramps[aggressor]
                if ramp is not None:
                    switching += value
                    weighed += value * glitch_factor(tau, ramp)
                    ramped += value * ramp
                    edges.append(ramp)
                    weights.append(value)
            share = net.coupled / total if total > 0 else 0.0
            peak = supply_mv * weighed / total if total > 0 else 0.0
            allowed = margin_mv * switching / (supply_mv * weighed) if weighed > 0 else math.inf
            aggressor, largest = net.aggressors.most_common(1)[0] if net.aggressors else ("-", 0.0)
            kind = "clock" if name in clock else "tie" if ramps[name] is None else "signal"
            ramp = ramped / switching if switching > 0 else 0.0
            width = glitch_width(tau, edges, weights) if weighed > 0 else 0.0
            if kind == "clock":
                bar, setter = margin_mv, "clock net"
            else:
                bar, setter = min((receiver_bar(instance, pin, cell, width) + (f"{instance}/{pin}",)
                                   for instance, pin, cell in net.loads), key=lambda found: found[0])[:2]
            receivers = [f"{pin} (port)" if instance == "port" else f"{instance}/{pin} ({cell})"
                         for instance, pin, cell in net.loads]
            rows.append((peak, name, kind, driver, hold, net.total, pins_ff[name], total, net.coupled, share,
                         allowed, aggressor, largest, ramp, width, bar, setter, receivers))
        if not rows:
            raise CheckError(f"{args.spef} has no net with a receiver")
        rows.sort(key=lambda row: (row[15] - row[0], row[1]))
        over = [row for row in rows if row[0] > row[15]]
        over_margin = [row for row in rows if row[0] > margin_mv]

        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("net\tkind\tdriver\thold_kohm\twire_ff\tpins_ff\ttotal_ff\tcoupled_ff\tshare_pct\t"
                         "allowed_pct\tpeak_mv\twidth_ps\tbar_mv\tbar_from\tover\tover_dc_margin\t"
                         "largest_aggressor\taggressor_ff\tramp_ps\treceivers\n")
            for (peak, name, kind, driver, hold, wire_ff, pins, total, coupled_ff, share, allowed, aggressor,
                 largest, ramp, width, bar, setter, receivers) in rows:
                allowed_text = f"{100 * allowed:.1f}" if allowed != math.inf else "-"
                handle.write(f"{name}\t{kind}\t{driver}\t{hold:.2f}\t{wire_ff:.3f}\t{pins:.3f}\t{total:.3f}\t"
                             f"{coupled_ff:.3f}\t{100 * share:.1f}\t{allowed_text}\t{peak:.1f}\t{width:.1f}\t"
                             f"{bar:.0f}\t{setter}\t{'yes' if peak > bar else 'no'}\t"
                             f"{'yes' if peak > margin_mv else 'no'}\t{aggressor}\t{largest:.3f}\t{ramp:.1f}\t"
                             f"{' '.join(receivers)}\n")
            handle.write(f"end\t{len(rows)}\n")

        # List the nets over their bar, least headroom first, and the nearest of those under it
        def describe(row):
            peak, name, kind, driver, _, _, _, total, coupled_ff, share, _, aggressor, largest, _, width, bar, \
                setter, receivers = row
            shown = ", ".join(receivers[:3]) + (f" and {len(receivers) - 3} more" if len(receivers) > 3 else "")
            return (f"{name} ({kind}), driver {driver}, receivers {shown}, share {100 * share:.1f}%, "
                    f"coupled {coupled_ff:.2f} of {total:.2f} fF, peak {peak:.0f} mV, width {width:.0f} ps, "
                    f"bar {bar:.0f} mV ({setter}), worst aggressor {aggressor} {largest:.2f} fF")

        for row in over:
            print(f"{args.name}: over: {describe(row)}", flush=True)
        for row in [row for row in rows if row[0] <= row[15]][:5]:
            print(f"{args.name}: nearest: {describe(row)}", flush=True)
        if unswept:
            shown = ", ".join(f"{cell} {count}" for cell, count in unswept.most_common(8))
            print(f"{args.name}: {sum(unswept.values())} receiver pins of unswept kinds take the envelope of all "
                  f"curves, most of {shown}", flush=True)
        kinds = Counter(row[2] for row in over)
        print(f"{args.name}: {len(rows)} nets screened ({len([row for row in rows if row[2] == 'clock'])} clock), "
              f"{unloaded} without a receiver left out; supply {supply_mv:.0f} mV; table {args.table}", flush=True)
        print(f"noise-screen: {len(over_margin)} nets over the {margin_mv:g} mV DC margin, {len(over)} over their "
              f"receivers' noise immunity ({kinds['clock']} clock, {kinds['tie']} tie, {kinds['signal']} signal) of "
              f"{len(rows)} in {args.spef}", flush=True)
        worst = rows[0]
        if args.cures:
            if not args.slacks or not args.layout:
                raise CheckError("--cures needs --slacks and --def")
            return write_cures(args, verdict, over, begin, nets, cells, libraries, pin_of, holding, ramps, pins_ff,
                               clock, immunity, supply_mv, receiver_bar)
        verdict.measure("nets over their receivers' noise immunity", len(over), 0, not over)
        return verdict.finish(f"{len(over)} of {len(rows)} nets over their receivers' noise immunity "
                              f"({len(over_margin)} over the {margin_mv:g} mV DC margin); least headroom {worst[1]}, "
                              f"peak {worst[0]:.0f} mV against {worst[15]:.0f} mV at {worst[14]:.0f} ps, "
                              f"in {time.time() - begin:.0f} s")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())
