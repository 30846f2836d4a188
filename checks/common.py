"""Shared readers and verdicts of the checks"""

import glob
import gzip
import os
import re
import shutil
import sys
import traceback

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
RESULTS = os.environ.get("CHECK_RESULTS", os.path.join("build", "checks"))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "logic"}
# Physical cells that hold no logic and count as no cell
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|FILLERx)")


class CheckError(Exception):
    """A check that cannot decide"""


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []
        self.lines = []

    def measure(self, what, value, limit, ok):
        status = "PASS" if ok else "FAIL"
        text = f"{what}: {value} (limit {limit}) {status}"
        print(f"{self.name}: {text}", flush=True)
        self.lines.append(text)
        if not ok:
            self.misses.append(f"{what} {value}, limit {limit}")
        return ok

    def finish(self, summary):
        os.makedirs(RESULTS, exist_ok=True)
        status = "FAIL" if self.misses else "PASS"
        line = f"{self.name} {status}: {summary}"
        if self.misses:
            shown = self.misses[:4] + ([f"{len(self.misses) - 4} more"] if len(self.misses) > 4 else [])
            line += "; missed: " + "; ".join(shown)
        with open(os.path.join(RESULTS, f"{self.name}.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line, flush=True)
        return 1 if self.misses else 0


def run(name, body):
    """Run a check body; a crash or an undecided input is a failure"""
    verdict = Verdict(name)
    try:
        return body(verdict)
    except Exception as error:
        if not isinstance(error, (CheckError, OSError)):
            traceback.print_exc()
        os.makedirs(RESULTS, exist_ok=True)
        line = f"{name} FAIL: cannot decide: {error}"
        with open(os.path.join(RESULTS, f"{name}.txt"), "w") as handle:
            handle.write(line + "\n")
        print(line, flush=True)
        return 1


def need(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    return path


def snapshot(paths, folder):
    """Copies of inputs that another stage may rewrite while a check reads them"""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for index, path in enumerate(paths):
        copy = os.path.join(folder, f"{index}_{os.path.basename(need(path, 'input'))}")
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def netlist_modules(path):
    """Instances of each module of a structural netlist: {module: [(master, instance)]}"""
    modules = {}
    current = None
    statement = ""
    for line in open_text(need(path, "netlist")):
        line = line.split("//")[0]
        if current is None:
            found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if found:
                current = found.group(1)
                modules[current] = []
            continue
        if re.match(r"\s*endmodule\b", line):
            current = None
            statement = ""
            continue
        statement += line
        if ";" not in line:
            continue
        found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
        if found and found.group(1) not in KEYWORDS:
            modules[current].append((found.group(1), found.group(2).lstrip("\\")))
        statement = ""
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def module_ports(path, module):
    """Direction and width of each port of one module, from an RTL header or a netlist"""
    ports = {}
    inside = False
    for line in open_text(need(path, "source")):
        line = line.split("//")[0]
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
            continue
        if re.match(r"\s*endmodule\b", line):
            break
        found = re.match(r"\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)", line)
        if found:
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
            ports[found.group(4)] = (found.group(1), width)
    if not ports:
        raise CheckError(f"no ports of {module} in {path}")
    return ports


def lef_macros(paths):
    """Size and class of each LEF macro: {name: (width, height, class)}"""
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        for line in open_text(need(path, "LEF")):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and name not in kinds:
                kinds[name] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    return {name: (width, height, kinds.get(name, "")) for name, (width, height) in sizes.items()}


def cell_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        raise CheckError(f"no cell LEF under {PLATFORM}/lef")
    return paths


def read_def(path):
    """Units, die, rows and components of a DEF"""
    design = {"components": {}, "rows": []}
    section = None
    statement = ""
    for line in open_text(need(path, "DEF")):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                       int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            continue
        if stripped.startswith("END COMPONENTS"):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5], keyword)
        design["components"][name] = (words[2], place)
    if "units" not in design or "die" not in design:
        raise CheckError(f"{path} has no units or die area")
    return design


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[found.group(1)] if found else None


def fail_usage(message):
    print(message, file=sys.stderr)
    sys.exit(2)
