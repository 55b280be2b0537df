#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- floorplan and scan targets of a placed level
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (ROOT, CheckError, first_stage_registers, make_settings,
                           overlap, partition_names, placed_size, read_def, read_design,
                           read_lef, read_limits, rtl_port_width, transform)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET = 54.0

# The target holds for the netlist with its scan flops, taps and SRAMs.
# Placement adds port buffers, timing-driven rebuffering and upsized drivers,
# which came to about one point on the lane (703 port buffers and 621 others).
# A placed figure more than two points over the target means the netlist no
# longer fits its core, which must then be sized again.
PLACED_TOLERANCE = 2.0

CHAIN_LIMIT = 600

# A keep-out narrower than this leaves the router too few M4 and M5 tracks
# to reach the macro pins from the side.
MIN_KEEPOUT_UM = 1.0

CHECKS = ["utilization", "sram_orientation", "keepouts", "pin_sides", "pin_order", "scan_chains",
          "routing_layers"]

SETTINGS = ["ADDITIONAL_LEFS", "CORE_AREA", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"]


def byte_interleave(first, second, byte_count):
    order = []
    for byte in range(byte_count):
        order += [f"{first}[{bit}]" for bit in range(8 * byte, 8 * byte + 8)]
        order += [f"{second}[{bit}]" for bit in range(8 * byte, 8 * byte + 8)]
    return order


def lane_north(names):
    byte_count = sum(1 for name in names if name.startswith("wr_data[")) // 8
    return byte_interleave("wr_data", "result", byte_count), None


def top_north(names):
    byte_count = sum(1 for name in names if name.startswith("load_data[")) // 8
    control = r"(issue_|load_(valid|reg|beat)|result_(valid|ready))"
    center = [name for name in names if re.match(control, name)]
    return byte_interleave("load_data", "result_data", byte_count), (center, byte_count // 2)


# Edge of each pin by name: north_names first, then the edges in order, and
# the north edge for the rest
LEVELS = {
    "match_lane": {
        "srams":  True,
        "north":  lane_north,
        "edges":  {"south": r".*"},
        "north_names": r"(wr_data|result)\[",
    },
    "string_match_unit": {
        "srams":  False,
        "north":  top_north,
        "edges":  {"west":  r"ring_(in|out|shift|update)\b",
                   "east":  r"match_",
                   "south": r"(core_clk|core_rst_n|ring_clk|ring_rst_n|scan_)"},
        "north_names": None,
    },
}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0
        self.chosen = CHECKS

    def result(self, name, passed, text):
        if name not in self.chosen:
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"     {text}")


def bus_index(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def check_utilization(report, level, design, library, settings, partition):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} of {component.name} is in no LEF")
        if master.kind and master.kind.startswith("CORE SPACER"):
            continue
        area = master.width * master.height
        if master.kind and master.kind.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area

    configured = settings.get("CORE_AREA", "").split()
    if len(configured) == 4:
        expected = [round(float(value) * design.units) for value in configured]
        row_height = max(row[3] - row[1] for row in design.rows)
        if any(abs(a - b) > row_height for a, b in zip(expected, core)):
            report.result("utilization", False,
                          f"rows span {[value / design.units for value in core]} um, CORE_AREA is {configured}")
            return

    figure = 100.0 * (cell_area + macro_area) / core_area
    text = (f"{figure:.1f}% ({cell_area:.1f} um2 of cells and taps, {macro_area:.1f} um2 of macros, "
            f"core {core_area:.1f} um2)")
    if partition:
        bound = UTILIZATION_TARGET + PLACED_TOLERANCE
        report.result("utilization", figure <= bound,
                      f"{text}, target {UTILIZATION_TARGET:.0f}%, bound at placement {bound:.0f}%")
    else:
        report.result("utilization", True, f"{text}, no target at the top level")


# ----------------------------------------------------------------------------
# SRAMs: orientation, pin edges and keep-outs
# ----------------------------------------------------------------------------
def pin_edge(master, component, design):
    units = design.units
    width = master.width * units
    height = master.height * units
    placed_width, placed_height = placed_size(width, height, component.orientation)
    box = (component.x, component.y, component.x + placed_width, component.y + placed_height)
    edges = {"west": True, "east": True, "south": True, "north": True}
    count = 0
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.name == "__obs__":
            continue
        for _, rect in pin.rects:
            scaled = tuple(value * units for value in rect)
            placed = transform(scaled, width, height, component.x, component.y, component.orientation)
            count += 1
            edges["west"] &= abs(placed[0] - box[0]) < 1
            edges["east"] &= abs(placed[2] - box[2]) < 1
            edges["south"] &= abs(placed[1] - box[1]) < 1
            edges["north"] &= abs(placed[3] - box[3]) < 1
    found = [edge for edge, touching in edges.items() if touching]
    if count == 0 or len(found) != 1:
        raise CheckError(f"cannot tell the pin edge of {component.name}")
    return found[0], box


def covered(strip, rects):
    spans = sorted((rect[1], rect[3]) for rect in rects
                   if rect[0] <= strip[0] and rect[2] >= strip[2])
    reach = strip[1]
    for low, high in spans:
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= strip[3]


def check_srams(report, design, library, settings):
    partitions = partition_names()
    srams = [component for component in design.components.values()
             if library.masters[component.master].kind.startswith("BLOCK")
             and component.master not in partitions]
    if not srams:
        report.result("sram_orientation", False, "no SRAM macro in the design")
        return

    core = design.core()
    middle = (core[0] + core[2]) / 2
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if not halo:
        report.result("keepouts", False, "MACRO_PLACE_HALO is not set in the flow configuration")
        keepout = None
    else:
        keepout = float(halo[0])
        if keepout < MIN_KEEPOUT_UM:
            report.result("keepouts", False, f"MACRO_PLACE_HALO gives {keepout} um, under {MIN_KEEPOUT_UM} um")
            keepout = None

    blockage_rects = [rect for blockage in design.blockages if blockage.kind == "PLACEMENT"
                      for rect in blockage.rects]
    for component in design.components.values():
        if component.halo and component.x is not None:
            master = library.masters[component.master]
            width, height = placed_size(master.width * design.units, master.height * design.units,
                                        component.orientation)
            left, below, right, above = component.halo
            blockage_rects.append((component.x - left, component.y - below,
                                   component.x + width + right, component.y + height + above))

    cells = []
    for component in design.components.values():
        master = library.masters[component.master]
        if master.kind.startswith("BLOCK") or component.x is None:
            continue
        width, height = placed_size(master.width * design.units, master.height * design.units,
                                    component.orientation)
        cells.append((component.name, (component.x, component.y, component.x + width, component.y + height)))

    orientation_faults = []
    keepout_faults = []
    for component in sorted(srams, key=lambda item: item.name):
        master = library.masters[component.master]
        edge, box = pin_edge(master, component, design)
        west = (box[0] + box[2]) / 2 < middle
        wanted = ("FN", "east") if west else ("N", "west")
        side = "west" if west else "east"
        state = f"{component.name} in the {side} column, {component.orientation}, pins on its {edge} edge"
        report.note(state)
        if component.orientation != wanted[0] or edge != wanted[1]:
            orientation_faults.append(f"{component.name} wants {'MY' if west else 'R0'} with pins to the {wanted[1]}")
        if component.status not in ("FIXED", "FIRM", "COVER"):
            orientation_faults.append(f"{component.name} is {component.status}, not fixed")

        if keepout is None:
            continue
        depth = round(keepout * design.units)
        if edge == "east":
            strip = (box[2], box[1], box[2] + depth, box[3])
        elif edge == "west":
            strip = (box[0] - depth, box[1], box[0], box[3])
        elif edge == "north":
            strip = (box[0], box[3], box[2], box[3] + depth)
        else:
            strip = (box[0], box[1] - depth, box[2], box[1])
        if edge in ("north", "south"):
            turned = [(rect[1], rect[0], rect[3], rect[2]) for rect in blockage_rects]
            is_covered = covered((strip[1], strip[0], strip[3], strip[2]), turned)
        else:
            is_covered = covered(strip, blockage_rects)
        if not is_covered:
            keepout_faults.append(f"{component.name}: no blockage or halo covers {keepout} um along its pin edge")
        intruders = [name for name, cell in cells if overlap(cell, strip)]
        if intruders:
            keepout_faults.append(f"{component.name}: {len(intruders)} cells in the keep-out, "
                                  f"first {intruders[0]}")

    report.result("sram_orientation", not orientation_faults,
                  "; ".join(orientation_faults) or
                  f"{len(srams)} SRAMs, west column MY and east column R0, pins facing the centre")
    if keepout is not None:
        report.result("keepouts", not keepout_faults,
                      "; ".join(keepout_faults) or
                      f"{keepout} um kept out along every SRAM pin edge, no cell inside")


# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------
def pin_side(design, pin):
    if not pin.shapes:
        raise CheckError(f"port {pin.name} is not placed")
    llx = min(shape[1][0] for shape in pin.shapes)
    lly = min(shape[1][1] for shape in pin.shapes)
    urx = max(shape[1][2] for shape in pin.shapes)
    ury = max(shape[1][3] for shape in pin.shapes)
    die = design.die
    sides = []
    if ury >= die[3]:
        sides.append("north")
    if lly <= die[1]:
        sides.append("south")
    if llx <= die[0]:
        sides.append("west")
    if urx >= die[2]:
        sides.append("east")
    if len(sides) != 1:
        raise CheckError(f"port {pin.name} is not on one edge of the die")
    return sides[0], (llx + urx) / 2, (lly + ury) / 2


def check_pins(report, level, design):
    rules = LEVELS[level]
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    if not signal:
        report.result("pin_sides", False, "the design has no signal ports")
        return

    placed = {name: pin_side(design, pin) for name, pin in signal.items()}
    wanted = {}
    for name in signal:
        edge = "north"
        if rules["north_names"] is None or not re.match(rules["north_names"], name):
            for side, pattern in rules["edges"].items():
                if re.match(pattern, name):
                    edge = side
                    break
        wanted[name] = edge

    misplaced = [f"{name} on {placed[name][0]}, wanted {wanted[name]}"
                 for name in sorted(signal, key=bus_index) if placed[name][0] != wanted[name]]
    counts = {side: sum(1 for value in wanted.values() if value == side)
              for side in ("north", "south", "west", "east")}
    report.result("pin_sides", not misplaced,
                  "; ".join(misplaced[:5]) + (f"; {len(misplaced)} in all" if len(misplaced) > 5 else "")
                  if misplaced else
                  ", ".join(f"{count} {side}" for side, count in counts.items() if count))

    north = [name for name in sorted(signal, key=lambda name: placed[name][1]) if wanted[name] == "north"]
    data_order, center = rules["north"](list(signal))
    data_set = set(data_order)
    data_seen = [name for name in north if name in data_set]
    faults = []
    if not data_order or data_seen != data_order:
        if set(data_seen) != data_set:
            faults.append(f"north data pins {len(data_seen)} of {len(data_order)}")
        else:
            first = next(index for index, (seen, want) in enumerate(zip(data_seen, data_order))
                         if seen != want)
            faults.append(f"north pin {first} west to east is {data_seen[first]}, wanted {data_order[first]}")

    if center is not None:
        center_names, half = center
        positions = {name: index for index, name in enumerate(north)}
        indexes = sorted(positions[name] for name in center_names if name in positions)
        if len(indexes) != len(center_names):
            faults.append("issue and control pins missing from the north edge")
        elif indexes[-1] - indexes[0] + 1 != len(indexes):
            faults.append("issue and control pins are not together on the north edge")
        else:
            boundary = len(data_order) // 2
            west_neighbour = north[indexes[0] - 1] if indexes[0] > 0 else None
            if west_neighbour != data_order[boundary - 1]:
                faults.append(f"issue and control pins stand after {west_neighbour}, "
                              f"wanted after {data_order[boundary - 1]} (byte {half - 1})")
            issue = [name for name in north if name.startswith("issue_op[")]
            if issue != sorted(issue, key=bus_index):
                faults.append("issue_op is not in bit order west to east")

    if rules["north"] is not None:
        report.result("pin_order", not faults,
                      "; ".join(faults) or f"{len(north)} north pins in byte order, byte 0 west")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def check_chains(report, level, design, library):
    partitions = partition_names()
    width = rtl_port_width(level, "scan_in")
    synchronizers, first_stage = first_stage_registers()

    def role(component):
        master = library.masters.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} is in no LEF")
        pins = master.pins
        inputs = [name for name, pin in pins.items()
                  if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND", "CLOCK")]
        outputs = [name for name, pin in pins.items()
                   if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]
        if component.master in partitions:
            return "partition", None
        if "SI" in pins and "SE" in pins and len(outputs) == 1:
            return "scan", outputs[0]
        if not master.kind.startswith("BLOCK") and len(inputs) == 1 and len(outputs) == 1:
            return "pass", (inputs[0], outputs[0])
        return "other", None

    roles = {name: role(component) for name, component in design.components.items()}
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_stops(net):
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin))
                    continue
                kind, detail = roles[instance]
                if kind == "scan" and pin == "SI":
                    stops.append(("scan", instance))
                elif kind == "pass" and pin == detail[0]:
                    following = net_of.get((instance, detail[1]))
                    if following:
                        queue.append(following)
                elif kind == "partition" and pin.startswith("scan_in["):
                    stops.append(("partition", (instance, pin)))
        return stops

    faults = []
    chained = set()
    lengths = []
    through = 0
    for chain in range(width):
        port = design.pins.get(f"scan_in[{chain}]")
        if port is None or port.net is None:
            faults.append(f"scan_in[{chain}] has no net")
            continue
        net = port.net
        count = 0
        last = None
        ending = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} after {last or 'its port'} reaches {len(stops)} scan inputs")
                break
            kind, detail = stops[0]
            if kind == "port":
                ending = detail
                break
            if kind == "scan":
                if detail in chained:
                    faults.append(f"chain {chain} meets {detail} twice")
                    break
                chained.add(detail)
                count += 1
                last = detail
                net = net_of.get((detail, roles[detail][1]))
            else:
                instance, pin = detail
                through += 1
                net = net_of.get((instance, pin.replace("scan_in[", "scan_out[")))
                last = f"{instance}/{pin.replace('scan_in[', 'scan_out[')}"
            if net is None:
                faults.append(f"chain {chain} stops at {last}")
                break
        if ending is None:
            continue
        if ending != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {ending}")
        if count > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {count} registers, over {CHAIN_LIMIT}")
        if last is not None and "/" not in last:
            plain = last.replace("\\", "").split("$", 1)[0]
            for synchronizer in synchronizers:
                if re.search(r"(^|\.)" + re.escape(synchronizer) + r"\." + re.escape(first_stage) + r"(\[|$)",
                             plain):
                    faults.append(f"chain {chain} ends on the first synchronizer stage {plain}")
        lengths.append(count)

    unchained = [name for name, (kind, _) in roles.items() if kind == "scan" and name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan registers on no chain, first {unchained[0]}")
    text = (f"{len(lengths)} chains for a scan port of {width}, "
            f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} registers each"
            + (f", {through} through partitions" if through else ""))
    report.result("scan_chains", not faults and len(lengths) == width,
                  "; ".join(faults[:5]) if faults else text)


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def check_layers(report, level, design, library, settings):
    limits = read_limits(level)
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer", top)
    layers = library.layers
    faults = []
    if top not in layers or supply not in layers:
        raise CheckError(f"limits name layers {top} and {supply}, not both in the technology LEF")

    def rank(name):
        return layers.index(name) if name in layers else None

    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if rank(settings.get(key)) is None:
            faults.append(f"{key} is '{settings.get(key)}', not a routing layer")
    if not faults:
        if rank(high) > rank(top):
            faults.append(f"MAX_ROUTING_LAYER {high} is above the limit {top}")
        if rank(low) > rank(high):
            faults.append(f"MIN_ROUTING_LAYER {low} is above MAX_ROUTING_LAYER {high}")
        for key in ("MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
            value = settings.get(key)
            if value and (rank(value) is None or not rank(low) <= rank(value) <= rank(high)):
                faults.append(f"{key} {value} is outside {low} to {high}")

    pin_layers = {shape[0] for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                  for shape in pin.shapes}
    for layer in sorted(pin_layers | design.net_layers):
        if rank(layer) is not None and rank(layer) > rank(top):
            faults.append(f"signal pins or wires on {layer}, above {top}")
    for layer in sorted(design.special_layers):
        if rank(layer) is not None and rank(layer) > rank(supply):
            faults.append(f"supply wires on {layer}, above {supply}")

    report.result("routing_layers", not faults,
                  "; ".join(faults) or f"signals {low} to {high} (limit {top}), supply up to "
                  f"{max(design.special_layers, key=lambda name: rank(name) or 0, default='none')} "
                  f"(limit {supply})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "platform", "asap7"))
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--only", default=",".join(CHECKS),
                        help=f"checks to run, with commas between them: {','.join(CHECKS)}")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable for reading the flow configuration")
    arguments = parser.parse_args()

    if arguments.level not in LEVELS:
        print(f"FAIL: no floorplan rules for level {arguments.level}")
        return 1
    report = Report()
    try:
        platform = os.path.abspath(arguments.platform)
        overrides = {"PLATFORM_DIR": platform}
        overrides.update(item.split("=", 1) for item in arguments.set)
        settings = make_settings(arguments.config, SETTINGS, overrides)
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            raise CheckError(f"no LEF in {platform}/lef")
        tech = [path for path in lefs if "_tech_" in os.path.basename(path)]
        lefs = tech + [path for path in lefs if path not in tech]
        lefs += settings.get("ADDITIONAL_LEFS", "").split() + arguments.lef
        library = read_lef(lefs)
        design = read_def(arguments.def_file, library.sites)
        if design.name != read_design(arguments.level)["top"]:
            raise CheckError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        partition = any(arguments.level in read_design(os.path.basename(path)[:-5]).get("macros", [])
                        for path in glob.glob(os.path.join(ROOT, "designs", "*.json")))

        chosen = arguments.only.split(",")
        unknown = [name for name in chosen if name not in CHECKS]
        if unknown:
            raise CheckError(f"unknown checks {', '.join(unknown)}")
        report.chosen = chosen
        print(f"Floorplan of {arguments.level} from {arguments.def_file}")
        if "utilization" in chosen:
            check_utilization(report, arguments.level, design, library, settings, partition)
        if LEVELS[arguments.level]["srams"] and ({"sram_orientation", "keepouts"} & set(chosen)):
            check_srams(report, design, library, settings)
        if {"pin_sides", "pin_order"} & set(chosen):
            check_pins(report, arguments.level, design)
        if "scan_chains" in chosen:
            check_chains(report, arguments.level, design, library)
        if "routing_layers" in chosen:
            check_layers(report, arguments.level, design, library, settings)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL: cannot read the layout: {type(error).__name__} {error}")
        return 1

    if report.failures:
        print(f"FAIL: {report.failures} floorplan checks failed")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
