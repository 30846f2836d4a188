"""DEF and LEF reading for the ECO scripts"""

import re

SITE_WIDTH = 54
ROW_HEIGHT = 270
PHYSICAL = ("FILLER", "TAPCELL")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                master = None
    return sizes


class Layout:
    """Rows, cells, fences and blockages of a placed DEF"""

    def __init__(self, path, sizes):
        self.path = path
        self.rows = []
        self.cells = {}
        self.regions = {}
        self.blockages = []
        self.die = None
        section = None
        component = re.compile(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
        for line in open(path):
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif line.startswith("ROW "):
                words = line.split()
                self.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                  "sites": int(words[7])})
            elif line.startswith(("COMPONENTS", "REGIONS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.cells[name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                        "orient": orient, "width": width, "height": height}
            elif section == "REGIONS":
                match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    self.regions[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            elif section == "BLOCKAGES":
                match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    self.blockages.append(tuple(int(value) for value in match.groups()))

    def standard_cells(self):
        """Logic cells: no filler, tap, macro or block"""
        for name, cell in self.cells.items():
            if cell["height"] == ROW_HEIGHT and not cell["master"].startswith(PHYSICAL):
                yield name, cell


def center(cell):
    return (cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2)


def box_distance(point, box):
    """Distance from a point to a box, 0 inside it"""
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def low_wiring(path, layers=("M1", "M2")):
    """Segments of the signal wiring on the lowest layers: (layer, x0, y0, x1, y1)"""
    segments = []
    inside = False
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
        if "NEW" not in words:
            continue
        layer = words[words.index("NEW") + 1]
        if layer not in layers:
            continue
        points = []
        for x, y in point.findall(line):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            segments.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return segments
