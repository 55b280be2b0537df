# ============================================================================
# layout_reader.py -- DEF, LEF, make settings and limits for the checks
# ============================================================================

import json
import os
import re
import subprocess
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def transform(rect, width, height, x, y, orientation):
    llx, lly, urx, ury = rect
    corners = [(llx, lly), (urx, ury)]
    placed = []
    for px, py in corners:
        if orientation == "N":
            point = (px, py)
        elif orientation == "S":
            point = (width - px, height - py)
        elif orientation == "FN":
            point = (width - px, py)
        elif orientation == "FS":
            point = (px, height - py)
        elif orientation == "W":
            point = (height - py, px)
        elif orientation == "E":
            point = (py, width - px)
        elif orientation == "FW":
            point = (py, px)
        elif orientation == "FE":
            point = (height - py, width - px)
        else:
            raise CheckError(f"unknown orientation {orientation}")
        placed.append(point)
    (ax, ay), (bx, by) = placed
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def placed_size(width, height, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.sites = {}


def read_lef(paths):
    library = Library()
    masters = library.masters
    layers = library.layers
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        with open(path) as handle:
            text = handle.read()
        master = None
        pin = None
        layer = None
        site = None
        skip = None
        in_port = False
        port_layer = None
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if master is None and layer is None and site is None:
                if skip is not None:
                    if line.split()[:2] == ["END", skip]:
                        skip = None
                    continue
                block = re.match(r"(MACRO|LAYER|SITE|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)[^;]*$", line)
                if block:
                    kind, name = block.groups()
                    if kind == "MACRO":
                        master = Master(name)
                    elif kind == "LAYER":
                        layer = name
                    elif kind == "SITE":
                        site = name
                    else:
                        skip = name
                elif re.match(r"(PROPERTYDEFINITIONS|UNITS|SPACING)\s*$", line):
                    skip = line.split()[0]
                continue
            for statement in line.split(";"):
                words = statement.split()
                if not words:
                    continue
                key = words[0]
                if site is not None:
                    if key == "SIZE":
                        library.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if layer is not None:
                    if key == "TYPE" and words[1:2] == ["ROUTING"] and layer not in layers:
                        layers.append(layer)
                    elif key == "END" and words[1:2] == [layer]:
                        layer = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif key == "LAYER" and in_port:
                        port_layer = words[1]
                    elif key == "RECT" and in_port:
                        values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                        pin.rects.append((port_layer, tuple(values)))
                    elif key == "END" and len(words) == 1:
                        in_port = False
                        if pin.name == "__obs__":
                            pin = None
                    elif key == "END" and words[1] == pin.name:
                        master.pins[pin.name] = pin
                        pin = None
                    continue
                if key == "CLASS":
                    master.kind = " ".join(words[1:])
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = Pin(words[1])
                    in_port = False
                elif key == "OBS":
                    in_port = True
                    pin = Pin("__obs__")
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    if master.name not in masters:
                        masters[master.name] = master
                    master = None
    return library


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orientation = None
        self.halo = None


class PortPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Blockage:
    def __init__(self, kind):
        self.kind = kind
        self.rects = []


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = set()
        self.special_layers = set()

    def core(self):
        if not self.rows:
            raise CheckError(f"{self.path} has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def _point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise CheckError(f"point expected at {' '.join(words[index:index + 4])}")
    return int(float(words[index + 1])), int(float(words[index + 2]))


def read_def(path, sites=None):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()
    tokens = text.replace(";", " ; ").split()
    if tokens[-2:] != ["END", "DESIGN"]:
        raise CheckError(f"{path} does not end with END DESIGN")
    design = Design(path)

    sections = {}
    position = 0
    top_level = []
    while position < len(tokens):
        token = tokens[position]
        if token in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "REGIONS",
                     "VIAS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS",
                     "SCANCHAINS", "STYLES", "PINPROPERTIES") and position + 1 < len(tokens) \
                and (tokens[position + 1].isdigit() or token == "PROPERTYDEFINITIONS"):
            end = position + 1
            while not (tokens[end] == "END" and tokens[end + 1] == token):
                end += 1
            start = position + 3 if token != "PROPERTYDEFINITIONS" else position + 1
            sections[token] = tokens[start:end]
            position = end + 2
            continue
        top_level.append(token)
        position += 1

    for words in _statements(top_level):
        if not words:
            continue
        if words[0] == "DESIGN":
            design.name = words[1]
        elif words[0] == "UNITS":
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            llx, lly = _point(words, 1)
            urx, ury = _point(words, 5)
            design.die = (llx, lly, urx, ury)
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            step_y = int(words[12]) if len(words) > 12 else 0
            site = words[2]
            if sites is None:
                continue
            if site not in sites:
                raise CheckError(f"site {site} of {path} is in no LEF")
            width = round(sites[site][0] * design.units)
            height = round(sites[site][1] * design.units)
            design.rows.append((x, y, x + (count_x - 1) * step_x + width,
                                y + (count_y - 1) * step_y + height, site))

    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")

    for words in _statements(sections.get("COMPONENTS", [])):
        if not words or words[0] != "-":
            continue
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] in ("PLACED", "FIXED", "COVER"):
                component.status = words[index]
                component.x, component.y = _point(words, index + 1)
                component.orientation = words[index + 5]
                index += 6
            elif words[index] == "UNPLACED":
                component.status = "UNPLACED"
                index += 1
            elif words[index] == "HALO":
                index += 1
                if words[index] == "SOFT":
                    index += 1
                component.halo = tuple(int(value) for value in words[index:index + 4])
                index += 4
            else:
                index += 1
        design.components[component.name] = component

    for words in _statements(sections.get("PINS", [])):
        if not words or words[0] != "-":
            continue
        pin = PortPin(words[1])
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
                index += 2
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
                index += 2
            elif word == "USE":
                pin.use = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low = _point(words, index)
                high = _point(words, index + 4)
                pending.append((layer, low + high))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = _point(words, index + 1)
                orientation = words[index + 5]
                for layer, rect in pending:
                    placed = transform(rect, 0, 0, 0, 0, orientation)
                    pin.shapes.append((layer, (x + placed[0], y + placed[1],
                                               x + placed[2], y + placed[3])))
                pending = []
                index += 6
            else:
                index += 1
        design.pins[pin.name] = pin

    for words in _statements(sections.get("BLOCKAGES", [])):
        if not words or words[0] != "-":
            continue
        blockage = Blockage(words[1])
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                low = _point(words, index + 1)
                high = _point(words, index + 5)
                blockage.rects.append((min(low[0], high[0]), min(low[1], high[1]),
                                       max(low[0], high[0]), max(low[1], high[1])))
                index += 9
            else:
                index += 1
        design.blockages.append(blockage)

    for words in _statements(sections.get("NETS", [])):
        if not words or words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        design.nets[words[1]] = connections
        for position, word in enumerate(words[index:], index):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                design.net_layers.add(words[position + 1])

    for words in _statements(sections.get("SPECIALNETS", [])):
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON"):
                following = words[position + 1]
                if word == "SHIELD":
                    following = words[position + 2]
                design.special_layers.add(following)
    return design


# ----------------------------------------------------------------------------
# Make settings, limits and designs
# ----------------------------------------------------------------------------
def make_settings(config, names, extra=None):
    if not os.path.isfile(config):
        raise CheckError(f"flow configuration {config} not found")
    assignments = {"DESIGN_CONFIG": os.path.abspath(config)}
    assignments.update(extra or {})
    # The recipe is expanded after the configuration has been read.
    printer = "".join(f"$(info {name}=$({name}))" for name in names)
    command = ["make", "--no-print-directory", "-s", "-f", os.path.abspath(config),
               "--eval", "__settings:\n\t@:" + printer]
    command += [f"{key}={value}" for key, value in assignments.items()]
    command.append("__settings")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        if key in names:
            values[key] = value.strip()
    return values


def read_limits(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        raise CheckError(f"limits {path} not found")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def read_design(level):
    path = os.path.join(ROOT, "designs", f"{level}.json")
    if not os.path.isfile(path):
        raise CheckError(f"design description {path} not found")
    with open(path) as handle:
        return json.load(handle)


def partition_names():
    names = set()
    folder = os.path.join(ROOT, "designs")
    for entry in sorted(os.listdir(folder)):
        if entry.endswith(".json"):
            with open(os.path.join(folder, entry)) as handle:
                names.add(json.load(handle)["top"])
    return names


# ----------------------------------------------------------------------------
# RTL parameters
# ----------------------------------------------------------------------------
def _rtl_sources(level):
    design = read_design(level)
    sources = {}
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            raise CheckError(f"RTL file {name} not found")
        with open(path) as handle:
            sources[name] = re.sub(r"//.*", "", handle.read())
    parameters = {}
    for text in sources.values():
        for name, value in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", text):
            parameters[name] = value.strip()
    return design, sources, parameters


def _evaluate(expression, parameters, depth=0):
    if depth > 20:
        raise CheckError(f"parameter loop at {expression}")

    def substitute(match):
        name = match.group(0).split("::")[-1]
        if name not in parameters:
            return match.group(0)
        return f"({_evaluate(parameters[name], parameters, depth + 1)})"

    expanded = re.sub(r"[A-Za-z_]\w*(?:::\w+)?", substitute, expression)
    if not re.fullmatch(r"[\d\s()+\-*/]+", expanded):
        raise CheckError(f"cannot evaluate {expression}")
    return int(eval(expanded.replace("/", "//")))


def rtl_parameter(level, name):
    _, _, parameters = _rtl_sources(level)
    if name not in parameters:
        raise CheckError(f"no parameter {name} in the RTL of {level}")
    return _evaluate(parameters[name], parameters)


def rtl_port_width(level, port):
    design, sources, parameters = _rtl_sources(level)
    pattern = re.compile(r"module\s+" + re.escape(design["top"]) + r"\b(.*?)\);", re.S)
    for text in sources.values():
        header = pattern.search(text)
        if not header:
            continue
        declaration = re.search(r"(?:input|output)\s+(?:logic|wire)?\s*\[([^\]:]+):([^\]]+)\]\s*"
                                + re.escape(port) + r"\b", header.group(1))
        if declaration:
            return (_evaluate(declaration.group(1), parameters)
                    - _evaluate(declaration.group(2), parameters) + 1)
        if re.search(r"(?:input|output)\s+(?:logic|wire)?\s*" + re.escape(port) + r"\b",
                     header.group(1)):
            return 1
        raise CheckError(f"module {design['top']} has no port {port}")
    raise CheckError(f"module {design['top']} not found in the RTL of {level}")


def first_stage_registers():
    folder = os.path.join(ROOT, "rtl")
    cell = os.path.join(folder, "sync_cell.sv")
    if not os.path.isfile(cell):
        raise CheckError("rtl/sync_cell.sv not found")
    with open(cell) as handle:
        text = handle.read()
    header = re.search(r"module\s+sync_cell\s*\((.*?)\);", text, re.S)
    inputs = re.findall(r"input\s+(?:logic\s+)?(\w+)", header.group(1)) if header else []
    first = None
    for name in inputs:
        match = re.search(r"(\w+)\s*<=\s*" + name + r"\s*;", text)
        if match:
            first = match.group(1)
    if first is None:
        raise CheckError("no first stage found in sync_cell")
    instances = set()
    for entry in sorted(os.listdir(folder)):
        if entry.endswith(".sv"):
            with open(os.path.join(folder, entry)) as handle:
                instances.update(re.findall(r"\bsync_cell\s+(\w+)\s*\(", handle.read()))
    return instances, first

