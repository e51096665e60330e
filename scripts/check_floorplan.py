#!/usr/bin/env python3
"""Holds a placed tile and its layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

from check_islands import group_islands, island_gaps

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_LENGTH = 250
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_LAYER = "M6"
CLOCK_TOLERANCE = 1.0


def read_settings(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2)
    reference = re.compile(r"\$\(([A-Z0-9_]+)\)")
    for _ in range(4):
        values = {name: reference.sub(lambda m: values.get(m.group(1), m.group(0)), value)
                  for name, value in values.items()}
    return values


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def sections(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    components = {}
    for words in sections(text, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "place": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["place"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in sections(text, "PINS"):
        entry = {"layers": [], "place": None, "direction": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["place"] is None:
                entry["place"] = (int(words[index + 2]), int(words[index + 3]))
        pins[words[1]] = entry
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\b[^;]*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement and "RECT" in statement:
                numbers = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                blockages.append(tuple(numbers[:4]))
    design["blockages"] = blockages

    nets = {}
    for words in sections(text, "NETS"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        nets[words[1]] = members
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS\b[^;]*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"\b(M\d+|Pad)\b", special.group(1))) if special else set()
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def scan_ends(design, net, buffers, scan_pins):
    """The scan inputs and scan output pins that a net reaches, through buffers and inverters."""
    ends = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and pin in scan_pins:
                ends.append(("port", pin))
            elif pin == "SI":
                ends.append(("flop", component))
            elif pin == "A" and component in buffers:
                pending.append(buffers[component])
    return ends


def trace_chain(design, net, outputs, buffers, scan_pins):
    """Follows one chain from its scan input's net, flop by flop, to a scan output."""
    flops = []
    while net is not None and len(flops) <= len(outputs):
        ends = scan_ends(design, net, buffers, scan_pins)
        if len(ends) != 1:
            return flops, None
        kind, name = ends[0]
        if kind == "port":
            return flops, name
        flops.append(name)
        net = outputs.get(name)
    return flops, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the tile's config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed tile as DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros beyond the platform's")
    parser.add_argument("--islands", type=int, help="number of spare-cell islands the tile must hold")
    arguments = parser.parse_args()

    check = Check()
    settings = read_settings(arguments.settings)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    macros = read_macros(lefs + arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    x_min, y_min, x_max, y_max = design["die"]
    width = x_max - x_min
    height = y_max - y_min

    # Settings
    check(float(settings.get("TILE_UTILIZATION", "nan")) == UTILIZATION,
          "settings: TILE_UTILIZATION is %s%%, the target is %g%%" % (settings.get("TILE_UTILIZATION"), UTILIZATION))
    die_setting = [round(float(value) * units) for value in settings.get("DIE_AREA", "").split()]
    check(die_setting == [x_min, y_min, x_max, y_max],
          "settings: DIE_AREA %s matches the DEF's die" % settings.get("DIE_AREA"))
    check(abs(width - height) <= 0.05 * max(width, height),
          "outline: %.2f by %.2f um is near-square" % (width / units, height / units))
    top_layer = settings.get("MAX_ROUTING_LAYER")
    bottom_layer = settings.get("MIN_ROUTING_LAYER")
    check(top_layer == TOP_LAYER and bottom_layer in LAYERS,
          "settings: routing layers %s to %s, within M1 to M6" % (bottom_layer, top_layer))
    check(int(settings.get("TILE_CHAIN_LENGTH", "0")) <= CHAIN_LENGTH,
          "settings: TILE_CHAIN_LENGTH %s, at most %d" % (settings.get("TILE_CHAIN_LENGTH"), CHAIN_LENGTH))

    # Notch
    site = 54 * units // 1000
    row = 270 * units // 1000
    notch = (x_min + width * 3 // 4 // site * site, y_min + height * 3 // 4 // row * row, x_max, y_max)
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    intruders = []
    cell_area = 0.0
    flops = []
    plain_flops = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            check(False, "component %s: master %s has no LEF" % (name, component["master"]))
            continue
        if component["place"] is None:
            continue
        size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
        if component["orient"] in ("W", "E", "FW", "FE"):
            size = (size[1], size[0])
        box = (component["place"][0], component["place"][1],
               component["place"][0] + size[0], component["place"][1] + size[1])
        if macro["class"] and macro["class"].startswith("CORE"):
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            if notch[0] <= centre[0] < notch[2] and notch[1] <= centre[1] < notch[3]:
                intruders.append(name)
            if macro["class"] == "CORE":
                cell_area += macro["size"][0] * macro["size"][1]
            if component["master"].startswith("SDFH"):
                flops.append(name)
            elif component["master"].startswith(("DFF", "ASYNC_DFF")):
                plain_flops.append(name)
    check(not intruders, "notch: no standard cell in the north-east quarter (%d found%s)"
          % (len(intruders), ", such as " + intruders[0] if intruders else ""))
    covered = any(b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]
                  for b in design["blockages"])
    check(covered, "notch: a placement blockage covers it")

    placeable = (width * height - notch_area) / float(units * units)

    # Islands
    # The area above takes class CORE alone, which leaves out the islands' tie cells (CORE TIEHIGH and
    # CORE TIELOW), so their area is added here. The design's own tie cells stay out as before.
    with_islands = ""
    if arguments.islands is not None:
        components = design["components"]
        islands, strays = group_islands(components)
        gaps = [gap for index in sorted(islands) for gap in island_gaps(index, islands[index], components)]
        gaps += ["%s does not follow spare_<k>_<role>" % name for name in strays]
        complete = sum(1 for index in islands if not island_gaps(index, islands[index], components))
        island_cells = {name for island in islands.values() for names in island.values() for name in names}
        island_cells.update(strays)
        island_area = 0.0
        for name in island_cells:
            macro = macros.get(components[name]["master"])
            if macro is None:
                continue
            area = macro["size"][0] * macro["size"][1]
            island_area += area
            if components[name]["place"] is not None and macro["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
                cell_area += area
        check(sorted(islands) == list(range(arguments.islands)) and not gaps,
              "islands: %d found, %d expected, %d complete, %.2f um2 (%.2f%% of the L-shape)%s"
              % (len(islands), arguments.islands, complete, island_area, 100.0 * island_area / placeable,
                 ", such as: " + gaps[0] if gaps else ""))
        with_islands = " with the islands"

    utilization = 100.0 * cell_area / placeable
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization: %.1f%% of the %.1f um2 L-shape%s, target %g%% within %g points"
          % (utilization, placeable, with_islands, UTILIZATION, UTILIZATION_TOLERANCE))

    # Sensor
    halo = round(float(settings.get("TILE_HALO", "0")) * units)
    sensors = [(name, c) for name, c in design["components"].items() if c["master"] == "thermal_sensor"]
    check(len(sensors) == 1, "sensor: one thermal_sensor instance (%d found)" % len(sensors))
    for name, sensor in sensors:
        size = macros["thermal_sensor"]["size"]
        place = sensor["place"] or (0, 0)
        corner = (place[0] + round(size[0] * units), place[1] + round(size[1] * units))
        check(sensor["status"] in ("FIXED", "PLACED") and sensor["orient"] == "N",
              "sensor: %s placed in orientation R0 (%s %s)" % (name, sensor["status"], sensor["orient"]))
        check(corner == (x_max, y_max), "sensor: its north-east corner is the die's")
        check(place[0] >= notch[0] + halo and place[1] >= notch[1] + halo,
              "sensor: inside the notch with a halo of %.2f um" % (halo / units))

    # Pins
    pins = design["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_layer = [name for name, pin in pins.items() if not pin["layers"] or not set(pin["layers"]) <= set(LAYERS)]
    check(not wrong_layer, "pins: all on M1 to M6 (%d not)" % len(wrong_layer))
    supply_layers = {layer for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check(supply_layers == {TOP_LAYER}, "pins: supply pins on %s (%s)" % (TOP_LAYER, " ".join(sorted(supply_layers))))
    check(not design["special_layers"] - set(LAYERS),
          "grid: supply wires on M1 to M6 alone (%s)" % " ".join(sorted(design["special_layers"])))

    def edge(pin):
        x, y = pin["place"]
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        return min(distances, key=distances.get)

    unplaced = [name for name, pin in signal_pins.items() if pin["place"] is None]
    check(not unplaced, "pins: every signal pin placed (%d not)" % len(unplaced))
    wrong_side = []
    unpaired = []
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            continue
        side = name.split("_", 1)[0]
        if side in ("west", "east", "north", "south"):
            if edge(pin) != side:
                wrong_side.append(name)
            x, y = pin["place"]
            if side in ("west", "east") and y > notch[1]:
                wrong_side.append(name)
            if side in ("north", "south") and x > notch[0]:
                wrong_side.append(name)
            partner = {"west": "east", "east": "west", "north": "south", "south": "north"}[side]
            other = signal_pins.get(partner + name[len(side):])
            if other and other["place"]:
                same = 1 if side in ("west", "east") else 0
                if other["place"][same] != pin["place"][same]:
                    unpaired.append(name)
        elif name == "sensor_p" or name == "sensor_n":
            if edge(pin) != "north" or not notch[0] <= pin["place"][0] <= notch[0] + halo:
                wrong_side.append(name)
        elif edge(pin) != "west":
            wrong_side.append(name)
    check(not wrong_side, "pins: lanes west, east, north and south in their three quarters, controls west (%d wrong%s)"
          % (len(wrong_side), ", such as " + wrong_side[0] if wrong_side else ""))
    check(not unpaired, "pins: inputs and outputs of a lane face each other (%d apart)" % len(unpaired))
    clock = signal_pins.get("clk")
    check(clock is not None and clock["place"] is not None and edge(clock) == "west"
          and abs(clock["place"][1] - (y_min + height / 2)) <= CLOCK_TOLERANCE * units,
          "pins: clk on the west edge at half height")

    # Scan chains
    outputs = {}
    buffers = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            master = design["components"].get(component, {}).get("master", "")
            if master.startswith("SDFH") and pin == "QN":
                outputs[component] = net
            elif re.match(r"(BUF|INV|HB)", master) and pin == "Y":
                buffers[component] = net
    scan_inputs = sorted((name for name in signal_pins if name.startswith("scan_in")),
                         key=lambda name: int(re.sub(r"\D", "", name)))
    scan_outputs = {name for name in signal_pins if name.startswith("scan_out")}
    chained = []
    for name in scan_inputs:
        start = next((net for net, members in design["nets"].items() if ("PIN", name) in members), None)
        chain, end = trace_chain(design, start, outputs, buffers, scan_outputs)
        chained.extend(chain)
        expected = name.replace("scan_in", "scan_out")
        check(end == expected and 0 < len(chain) <= CHAIN_LENGTH,
              "scan: %s runs through %d flops to %s" % (name, len(chain), end))
    check(len(chained) == len(set(chained)) == len(flops),
          "scan: chains hold every scan flop once (%d of %d)" % (len(set(chained)), len(flops)))
    check(not plain_flops, "scan: no flop left out of scan (%d)" % len(plain_flops))

    print("%s: %d failed" % (arguments.def_file, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
