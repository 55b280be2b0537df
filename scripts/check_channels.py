#!/usr/bin/env python3
# ============================================================================
# check_channels.py -- lane row and channel widths of the top
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (ROOT, CheckError, make_settings, partition_names, read_def,
                           read_design, read_lef, rtl_parameter)

CHANNEL_LIMIT_UM = 12.0

LEVEL = "string_match_unit"

# place_macro lines as the macro placement step writes them
PLACE_MACRO = re.compile(r"place_macro\s+-macro_name\s+\{?(\S+?)\}?\s+-location\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}"
                         r"\s+-orientation\s+(\w+)")

DEF_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def lane_number(name):
    match = re.search(r"(\d+)\D*$", name)
    if match is None:
        raise CheckError(f"lane {name} has no number in its name")
    return int(match.group(1))


def partition_size(master, lefs):
    if lefs:
        library = read_lef(lefs)
        if master in library.masters:
            found = library.masters[master]
            return found.width, found.height
        raise CheckError(f"{master} is in none of {' '.join(lefs)}")
    config = os.path.join(ROOT, read_design(master)["flow"]["config"])
    die = make_settings(config, ["DIE_AREA"])["DIE_AREA"].split()
    if len(die) != 4:
        raise CheckError(f"no DIE_AREA in {config}")
    return float(die[2]) - float(die[0]), float(die[3]) - float(die[1])


def lanes_of_def(path, partitions):
    design = read_def(path)
    if design.name != LEVEL:
        raise CheckError(f"{path} holds {design.name}, not {LEVEL}")
    lanes = []
    for component in design.components.values():
        if component.master in partitions:
            if component.x is None:
                raise CheckError(f"lane {component.name} is not placed")
            lanes.append((component.name, component.master, component.x / design.units,
                          component.y / design.units, component.orientation))
    return lanes


def lanes_of_script(path, partitions):
    with open(path) as handle:
        text = handle.read()
    master = sorted(partitions - {LEVEL})
    if len(master) != 1:
        raise CheckError("cannot tell the lane master for a placement script")
    lanes = []
    for name, x, y, orientation in PLACE_MACRO.findall(text):
        lanes.append((name.replace("\\", ""), master[0], float(x), float(y),
                      DEF_ORIENTATION.get(orientation, orientation)))
    return lanes


def main():
    parser = argparse.ArgumentParser(description="Lane row and channels of the top.")
    parser.add_argument("layout", help="the top's DEF, or its macro placement script")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the lane; else its flow's die")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.layout):
            raise CheckError(f"{arguments.layout} not found")
        partitions = partition_names()
        if arguments.layout.endswith(".def"):
            lanes = lanes_of_def(arguments.layout, partitions)
        else:
            lanes = lanes_of_script(arguments.layout, partitions)
        expected = rtl_parameter(LEVEL, "LANES")
        if len(lanes) != expected:
            raise CheckError(f"{len(lanes)} lanes placed, the RTL has {expected}")
        width, _ = partition_size(lanes[0][1], arguments.lef)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL: cannot read the layout: {type(error).__name__} {error}")
        return 1

    lanes.sort(key=lambda lane: lane_number(lane[0]))
    faults = []
    if [lane_number(lane[0]) for lane in lanes] != list(range(len(lanes))):
        faults.append(f"lane numbers are not 0 to {len(lanes) - 1}")
    turned = [lane[0] for lane in lanes if lane[4] != "N"]
    if turned:
        faults.append(f"not R0: {', '.join(turned)}")
    if len({round(lane[3], 3) for lane in lanes}) != 1:
        faults.append("lanes are not in one row")

    channels = []
    for west, east in zip(lanes, lanes[1:]):
        channel = east[2] - (west[2] + width)
        channels.append(channel)
        print(f"Channel {lane_number(west[0])}-{lane_number(east[0])}: {channel:.3f} um")
        if channel <= 0:
            faults.append(f"{east[0]} does not stand east of {west[0]}")
        elif channel > CHANNEL_LIMIT_UM + 1e-6:
            faults.append(f"channel {lane_number(west[0])}-{lane_number(east[0])} of {channel:.3f} um "
                          f"is over {CHANNEL_LIMIT_UM:.0f} um")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1
    print(f"PASS: {len(lanes)} lanes R0 in one row from lane 0 at the west, channels "
          f"{min(channels):.3f} to {max(channels):.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
