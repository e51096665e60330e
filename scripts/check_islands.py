#!/usr/bin/env python3
"""Spare-cell islands and revision tie pairs of a placed or routed DEF."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROLES = {
    "inv_0": "INVx1_ASAP7_75t_SL",
    "inv_1": "INVx1_ASAP7_75t_SL",
    "buf": "BUFx2_ASAP7_75t_SL",
    "nand_0": "NAND2x1_ASAP7_75t_SL",
    "nand_1": "NAND2x1_ASAP7_75t_SL",
    "nor_0": "NOR2x1_ASAP7_75t_SL",
    "nor_1": "NOR2x1_ASAP7_75t_SL",
    "aoi": "AOI22x1_ASAP7_75t_SL",
    "oai": "OAI22x1_ASAP7_75t_SL",
    "xor": "XOR2x1_ASAP7_75t_SL",
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
TIE_ROLES = {"tielo": "low", "tiehi": "high"}
ISLAND_NAME = re.compile(r"spare_(\d+)_(.+)$")

REVISION_PREFIX = "u_ahb_slave.u_revision.gen_bit"
REVISION_BITS = 8
REVISION_MASTERS = {"u_high": "TIEHIx1_ASAP7_75t_R", "u_low": "TIELOx1_ASAP7_75t_R"}
PAIR_GAP_UM = 0.162
REVISION_SPREAD_UM = 10.0

PLATFORM_LEFS = ["platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FAULTS_SHOWN = 20

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
NET_SECTIONS = ("SPECIALNETS", "NETS")
TOKEN = re.compile(r"[()]|[^\s()]+")


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    pin = None
                    macros[name] = {"class": None, "size": None, "pins": {}}
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": None}
                elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    macros[name]["pins"][pin][words[0].lower()] = words[1]
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def signal_pins(macro, direction):
    return [pin for pin, entry in macro["pins"].items()
            if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND")]


def parse_component(statement):
    """One COMPONENTS statement as (name, entry), or None when it does not parse."""
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        return None
    entry = {"master": words[2], "status": "UNPLACED", "place": None, "orient": None}
    tokens = re.findall(r"[()]|[^\s()]+", " ".join(words[3:]))
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            return None
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                return None
            try:
                entry["place"] = (int(fields[1]), int(fields[2]))
            except ValueError:
                return None
            entry["status"] = keyword
            entry["orient"] = fields[4]
            index += 5
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return words[1], entry


def def_statements(file):
    """Statements as (section, words), comment lines dropped and the wiring of nets skipped."""
    section = None
    words = []
    depth = 0
    wiring = False
    for line in file:
        text = line.strip()
        if not text or text[0] == "#":
            continue
        if text.startswith("END") and text.split()[0] == "END":
            if words:
                yield section, words
                words, depth, wiring = [], 0, False
            parts = text.replace(";", " ").split()
            if parts[1:2] == ["DESIGN"]:
                section = None
            yield section, parts
            if section and parts[1:2] == [section]:
                section = None
            continue
        if wiring and ";" not in text:
            continue

        pieces = text.split(";")
        for number, piece in enumerate(pieces):
            if not wiring:
                if section in NET_SECTIONS:
                    # A net keeps only its connections, up to the first + outside parentheses
                    for token in TOKEN.findall(piece):
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if token == "+" and depth == 0 and words[:1] == ["-"]:
                            words.append("+")
                            wiring = True
                            break
                        words.append(token)
                else:
                    words.extend(piece.split())
            if number < len(pieces) - 1:
                if words:
                    yield section, words
                    if section is None and words[0] in SECTIONS:
                        section = words[0]
                words, depth, wiring = [], 0, False
    if words:
        yield section, words


def parse_net(words):
    """One NETS statement as (name, [(component or PIN, pin)]), or None when it does not parse."""
    if len(words) < 2 or words[0] != "-":
        return None
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        try:
            end = words.index(")", index)
        except ValueError:
            return None
        if words[index] != "(" or end < index + 3 or (end > index + 3 and words[index + 3] != "+"):
            return None
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    return words[1], connections


def read_def(path, wanted=lambda name: False):
    """Header, components, ports and the nets that touch a wanted component, read in one pass."""
    design = {"faults": [], "name": "(unnamed)", "units": None, "die": None, "components": {},
              "ports": {}, "nets": None, "net_faults": []}
    components = design["components"]
    declared = {}
    held = {}
    closed = set()
    named = False
    kept = None
    nets = {}
    with open(path) as file:
        for section, words in def_statements(file):
            if section is None:
                if words[0] == "DESIGN" and len(words) == 2 and not named:
                    design["name"] = words[1]
                    named = True
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4 and words[3].isdigit() \
                        and design["units"] is None:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA" and design["die"] is None:
                    numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[1:]))]
                    if len(numbers) < 4:
                        raise DefError("a DIEAREA without two points")
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in SECTIONS:
                    declared[words[0]] = int(words[1]) if len(words) == 2 and words[1].isdigit() else None
                    held[words[0]] = 0
                continue
            if words[0] == "END" and words[1:2] == [section]:
                closed.add(section)
                continue
            held[section] += 1

            if section == "COMPONENTS":
                statement = " ".join(words)
                parsed = parse_component(statement)
                if parsed is None:
                    design["faults"].append("unparsed component statement: %s" % statement[:120])
                    continue
                name, entry = parsed
                if name in components:
                    design["faults"].append("component %s appears twice" % name)
                components[name] = entry
            elif section == "PINS" and len(words) > 1 and words[0] == "-":
                direction = words.index("DIRECTION") if "DIRECTION" in words[:-1] else None
                design["ports"][words[1]] = words[direction + 1] if direction is not None else None
            elif section == "NETS":
                if kept is None:
                    kept = {name for name in components if wanted(name)}
                parsed = parse_net(words)
                if parsed is None:
                    design["net_faults"].append("unparsed net statement: %s" % " ".join(words)[:120])
                    continue
                name, connections = parsed
                for component, pin in connections:
                    if component == "*":
                        design["net_faults"].append("net %s joins pin %s of every component" % (name, pin))
                if any(component in kept for component, pin in connections):
                    if name in nets:
                        design["net_faults"].append("net %s appears twice" % name)
                    nets[name] = connections

    if design["units"] is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if design["die"] is None:
        raise DefError("no DIEAREA statement")
    if declared.get("COMPONENTS") is None or "COMPONENTS" not in closed:
        raise DefError("no COMPONENTS section")
    if declared["COMPONENTS"] != held["COMPONENTS"]:
        design["faults"].append("COMPONENTS header gives %d, the section holds %d statements"
                                % (declared["COMPONENTS"], held["COMPONENTS"]))
    if "NETS" in declared:
        design["nets"] = nets
        if "NETS" not in closed:
            design["net_faults"].append("NETS section has no END NETS")
        elif declared["NETS"] != held["NETS"]:
            design["net_faults"].append("NETS header gives %s, the section holds %d statements"
                                        % (declared["NETS"], held["NETS"]))
    return design


def group_islands(names):
    """Island cells by index and role, and the island-like names that do not follow the pattern."""
    islands = {}
    strays = []
    for name in names:
        plain = unescape(name)
        if not plain.startswith("spare_"):
            continue
        match = ISLAND_NAME.match(plain)
        if not match:
            strays.append(name)
            continue
        islands.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
    return islands, strays


def island_gaps(index, island, components):
    """What keeps one island from being complete: missing or unknown roles, wrong masters, unplaced cells."""
    gaps = []
    for role, master in ROLES.items():
        names = island.get(role, [])
        if not names:
            gaps.append("island %d has no %s cell" % (index, role))
        for name in names:
            component = components[name]
            if component["master"] != master:
                gaps.append("%s is %s, not %s" % (name, component["master"], master))
            if component["place"] is None:
                gaps.append("%s is unplaced" % name)
        if len(names) > 1:
            gaps.append("island %d has %d %s cells" % (index, len(names), role))
    for role, names in island.items():
        if role not in ROLES:
            gaps.extend("%s has an unknown role %s" % (name, role) for name in names)
    return gaps


def box(component, macro, units):
    width, height = (round(value * units) for value in macro["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def centre(rectangle):
    return ((rectangle[0] + rectangle[2]) / 2.0, (rectangle[1] + rectangle[3]) / 2.0)


def micron(value, units):
    return "%.3f" % (value / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the tile or the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's cells, such as a block abstract")
    parser.add_argument("--name", default="islands", help="name on the CHECK line")
    parser.add_argument("--islands", type=int, required=True, help="expected number of islands")
    parser.add_argument("--reach", type=float, help="largest allowed distance in um from a placed cell to an island centre")
    parser.add_argument("--revision", action="store_true", help="check the revision tie pairs too")
    parser.add_argument("--revision-prefix", default=REVISION_PREFIX)
    parser.add_argument("--pair-gap", type=float, default=PAIR_GAP_UM, help="largest gap in um within a revision pair")
    parser.add_argument("--revision-spread", type=float, default=REVISION_SPREAD_UM,
                        help="largest distance in um between two of the revision cells")
    parser.add_argument("--expect-used", help="comma-separated spare cells that must be exactly the ones in use")
    parser.add_argument("--revision-value", help="revision byte in hex that the tie pairs must be wired for")
    parser.add_argument("--report", type=Path, help="file for the island list")
    arguments = parser.parse_args()

    try:
        lines, faults, summary = run(arguments)
    except (OSError, ValueError, DefError) as error:
        lines, faults, summary = [], ["%s: %s" % (type(error).__name__, error)], ""

    for line in lines:
        print(line)
    for fault in faults[:FAULTS_SHOWN]:
        print("fault: " + fault)
    if len(faults) > FAULTS_SHOWN:
        print("fault: %d more not shown" % (len(faults) - FAULTS_SHOWN))
    if faults:
        print("CHECK %s FAIL %d faults, such as: %s" % (arguments.name, len(faults), faults[0]))
        return 1
    print("CHECK %s PASS %s" % (arguments.name, summary))
    return 0


def run(arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow_home, path) for path in PLATFORM_LEFS] + arguments.lef
    macros = read_macros(lefs)
    prefix = unescape(arguments.revision_prefix)
    design = read_def(arguments.def_file,
                      lambda name: unescape(name).startswith("spare_") or unescape(name).startswith(prefix))
    components = design["components"]
    units = design["units"]
    faults = list(design["faults"])
    lines = []
    x_min, y_min, x_max, y_max = design["die"]
    lines.append("design: %s, die %s by %s um, %d components"
                 % (design["name"], micron(x_max - x_min, units), micron(y_max - y_min, units), len(components)))

    # Masters
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    for master in unknown:
        count = sum(1 for c in components.values() if c["master"] == master)
        faults.append("master %s of %d components has no LEF" % (master, count))
    sizeless = sorted({c["master"] for c in components.values()
                       if c["master"] in macros and macros[c["master"]]["size"] is None})
    faults.extend("master %s has no SIZE in its LEF" % master for master in sizeless)

    def known(name):
        master = components[name]["master"]
        return master in macros and macros[master]["size"] is not None

    # Islands
    islands, strays = group_islands(components)
    faults.extend("%s is named like an island cell but is not spare_<k>_<role>" % name for name in strays)
    island_cells = {name for island in islands.values() for names in island.values() for name in names}
    island_cells.update(strays)
    indices = sorted(islands)
    lines.append("islands: %d found (%s), %d expected"
                 % (len(indices), ", ".join(str(index) for index in indices) or "none", arguments.islands))
    if len(indices) != arguments.islands:
        faults.append("%d islands found, %d expected" % (len(indices), arguments.islands))
    missing = [index for index in range(arguments.islands) if index not in islands]
    if missing:
        faults.append("no cells of island %s" % ", ".join(str(index) for index in missing))
    extra = [index for index in indices if index >= arguments.islands]
    if extra:
        faults.append("island index %s beyond 0 to %d" % (", ".join(str(index) for index in extra), arguments.islands - 1))

    complete = 0
    centres = {}
    for index in indices:
        gaps = island_gaps(index, islands[index], components)
        faults.extend(gaps)
        if not gaps:
            complete += 1
        boxes = [box(components[name], macros[components[name]["master"]], units)
                 for names in islands[index].values() for name in names
                 if components[name]["place"] is not None and known(name)]
        if boxes:
            outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            centres[index] = centre(outline)
    lines.append("islands: %d of %d complete" % (complete, len(indices)))
    sizes = sorted({sum(len(names) for names in islands[index].values()) for index in indices})
    lines.append("islands: %s cells per island, %d roles expected"
                 % (" or ".join(str(size) for size in sizes) or "no", len(ROLES)))

    fixed = 0
    area = 0.0
    for name in sorted(island_cells):
        component = components[name]
        if component["status"] == "FIXED":
            fixed += 1
        elif component["status"] != "UNPLACED":
            faults.append("%s is %s, not FIXED" % (name, component["status"]))
        if known(name):
            width, height = macros[component["master"]]["size"]
            area += width * height
    lines.append("islands: %d of %d cells FIXED" % (fixed, len(island_cells)))
    lines.append("islands: %.2f um2 in all, %.2f um2 per island"
                 % (area, area / len(indices) if indices else 0.0))

    # Reach
    farthest = None
    measured = 0
    for name, component in components.items():
        if name in island_cells or component["place"] is None or component["status"] == "COVER" or not known(name):
            continue
        macro_class = macros[component["master"]]["class"] or ""
        if not macro_class.startswith("CORE") or macro_class in EXCLUDED_CLASSES:
            continue
        measured += 1
        if not centres:
            continue
        x, y = centre(box(component, macros[component["master"]], units))
        index, distance = min(((index, math.hypot(x - cx, y - cy)) for index, (cx, cy) in centres.items()),
                              key=lambda pair: pair[1])
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name, x, y, index)
    if farthest:
        distance, name, x, y, index = farthest
        lines.append("reach: %.2f um at most from a placed cell's centre to an island centre, %s at (%s, %s) to island %d"
                     % (distance / units, name, micron(x, units), micron(y, units), index))
        lines.append("reach: %d placed standard cells measured" % measured)
    else:
        lines.append("reach: not measured (%d placed standard cells, %d islands placed)" % (measured, len(centres)))
    if arguments.reach is not None:
        if farthest is None:
            faults.append("reach: no distance to measure against the bar of %g um" % arguments.reach)
        elif farthest[0] / units > arguments.reach:
            faults.append("reach: %s is %.2f um from island %d, over %g um"
                          % (farthest[1], farthest[0] / units, farthest[4], arguments.reach))

    # Revision pairs
    revision_summary = ""
    revision_cells = {}
    if arguments.revision:
        revision_lines, revision_faults, revision_cells = check_revision(arguments, components, macros, units)
        lines.extend(revision_lines)
        faults.extend(revision_faults)
        revision_summary = ", %d revision pairs adjacent" % REVISION_BITS

    # Connectivity
    expected = None
    if arguments.expect_used is not None:
        expected = [name.strip() for name in arguments.expect_used.split(",") if name.strip()]
    value = None
    if arguments.revision_value is not None:
        value = int(arguments.revision_value, 16)
        if not 0 <= value < 1 << REVISION_BITS:
            raise ValueError("revision value %s does not fit in %d bits" % (arguments.revision_value, REVISION_BITS))
        if not arguments.revision:
            faults.append("--revision-value is given without --revision")
    nets = design["nets"]
    strict = expected is not None or value is not None
    used = None
    used_names = []
    if nets is None:
        lines.append("nets: none in the DEF, spare use and revision wiring not read")
        if strict:
            faults.append("no NETS section, so spare use and revision wiring cannot be decided")
    else:
        lines.append("nets: %d touch an island or revision cell" % len(nets))
        if strict:
            faults.extend(design["net_faults"])
        elif design["net_faults"]:
            lines.append("nets: %d problems, such as: %s" % (len(design["net_faults"]), design["net_faults"][0]))
        pins = pin_nets(nets)

        # Spare use
        used, doubts = spare_use(islands, design, pins, macros)
        for index in indices:
            if used.get(index):
                lines.append("used: island %d, %s" % (index, ", ".join(used[index])))
        untouched = sum(1 for index in indices if not used.get(index))
        used_names = [name for index in indices for name in used.get(index, [])]
        lines.append("used: %d spare cells in use, %d of %d islands untouched"
                     % (len(used_names), untouched, len(indices)))
        if doubts and expected is None:
            lines.append("used: %d cells not decided, such as: %s" % (len(doubts), doubts[0]))
        if expected is not None:
            faults.extend(doubts)
            spares = {unescape(name) for island in islands.values() for role, names in island.items()
                      if role in ROLES and role not in TIE_ROLES for name in names}
            in_use = {unescape(name) for name in used_names}
            faults.extend("%s is in use but not expected" % name
                          for name in used_names if unescape(name) not in expected)
            for name in expected:
                if name not in spares:
                    faults.append("%s is expected in use but is no spare gate or flop" % name)
                elif name not in in_use:
                    faults.append("%s is expected in use but is not" % name)
            lines.append("used: %d expected in use%s" % (len(expected), ": " + ", ".join(expected) if expected else ""))

        # Revision wiring
        if arguments.revision:
            wiring_lines, wiring_faults, wired = check_wiring(revision_cells, design, pins, macros, value)
            lines.extend(wiring_lines)
            faults.extend(wiring_faults)
            if wired is not None:
                revision_summary += ", revision 0x%02X wired" % wired

    # Hand-off list
    if arguments.report:
        rows = ["island centre_x centre_y role instance master x y orient status used"]
        for index in indices:
            cx, cy = centres.get(index, (None, None))
            for role in sorted(islands[index], key=lambda role: list(ROLES).index(role) if role in ROLES else len(ROLES)):
                for name in islands[index][role]:
                    component = components[name]
                    place = component["place"]
                    rows.append(" ".join([
                        str(index),
                        micron(cx, units) if cx is not None else "-",
                        micron(cy, units) if cy is not None else "-",
                        role, name, component["master"],
                        micron(place[0], units) if place else "-",
                        micron(place[1], units) if place else "-",
                        component["orient"] or "-", component["status"], use_mark(used, index, role, name)]))
        arguments.report.write_text("\n".join(rows) + "\n")
        lines.append("report: %s, %d cells" % (arguments.report, len(rows) - 1))

    summary = "%d islands of %d cells, %d FIXED, %.2f um2" % (len(indices), len(ROLES), fixed, area)
    if farthest:
        summary += ", reach %.2f um" % (farthest[0] / units)
    if used_names:
        summary += ", %d spares used (%s)" % (len(used_names), ", ".join(used_names))
    elif used is not None:
        summary += ", no spares used"
    return lines, faults, summary + revision_summary


def pin_nets(nets):
    """Net on each pin of the cells that the kept nets touch."""
    pins = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pins.setdefault(component, {})[pin] = net
    return pins


def loads(net, driver, design, macros):
    """Pins and ports that read a net, besides its driver, and the pins whose direction is not known."""
    readers = []
    unknown = []
    for component, pin in design["nets"][net]:
        if (component, pin) == driver:
            continue
        if component == "PIN":
            if design["ports"].get(pin) != "INPUT":
                readers.append("port " + pin)
            continue
        master = design["components"].get(component, {}).get("master")
        entry = macros.get(master, {}).get("pins", {}).get(pin)
        if entry is None or entry["direction"] is None:
            unknown.append("net %s: pin %s of %s has no direction in the LEF" % (net, pin, component))
        elif entry["direction"] in ("INPUT", "INOUT"):
            readers.append("%s %s" % (component, pin))
    return readers, unknown


def spare_use(islands, design, pins, macros):
    """Spare gates and flops in use by island, and the cells whose use could not be decided."""
    components = design["components"]
    used = {}
    doubts = []
    for index in sorted(islands):
        island = islands[index]
        tie_nets = {kind: "spare_%d_%s" % (index, kind) for kind in TIE_ROLES.values()}

        # Tie cells drive the island's own nets
        for role, kind in TIE_ROLES.items():
            for name in island.get(role, []):
                macro = macros.get(components[name]["master"])
                outputs = signal_pins(macro, "OUTPUT") if macro else []
                driven = {pins[name][pin] for pin in outputs if pin in pins.get(name, {})}
                if (driven or tie_nets[kind] in design["nets"]) and driven != {tie_nets[kind]}:
                    doubts.append("%s drives %s, not %s"
                                  % (name, ", ".join(sorted(driven)) or "no net", tie_nets[kind]))

        for role in ROLES:
            if role in TIE_ROLES:
                continue
            for name in island.get(role, []):
                macro = macros.get(components[name]["master"])
                if macro is None or not macro["pins"]:
                    doubts.append("%s: no pins of %s in the LEF" % (name, components[name]["master"]))
                    continue
                on = pins.get(name, {})

                # Flops are chained for scan, so only D tells whether one is in use
                if role.startswith("flop"):
                    if "D" not in macro["pins"]:
                        doubts.append("%s: %s has no pin D" % (name, components[name]["master"]))
                    elif "D" not in on:
                        doubts.append("%s pin D is on no net" % name)
                    elif on["D"] != tie_nets["low"]:
                        used.setdefault(index, []).append(name)
                    continue

                inputs = signal_pins(macro, "INPUT")
                floating = [pin for pin in inputs if pin not in on]
                if floating:
                    doubts.append("%s input %s on no net" % (name, ", ".join(floating)))
                    continue
                in_use = any(on[pin] not in tie_nets.values() for pin in inputs)
                for pin in signal_pins(macro, "OUTPUT"):
                    if pin in on:
                        readers, unknown = loads(on[pin], (name, pin), design, macros)
                        doubts.extend(unknown)
                        in_use = in_use or bool(readers)
                if in_use:
                    used.setdefault(index, []).append(name)
    return used, doubts


def use_mark(used, index, role, name):
    if used is None or role in TIE_ROLES or role not in ROLES:
        return "-"
    return "yes" if name in used.get(index, []) else "no"


def check_revision(arguments, components, macros, units):
    lines = []
    faults = []
    prefix = unescape(arguments.revision_prefix)
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]\.(u_high|u_low)$")
    cells = {}
    for name, component in components.items():
        plain = unescape(name)
        if not plain.startswith(prefix):
            continue
        match = pattern.match(plain)
        if not match or int(match.group(1)) >= REVISION_BITS:
            faults.append("revision: unexpected cell %s" % name)
            continue
        cells[(int(match.group(1)), match.group(2))] = name
    lines.append("revision: %d cells under %s, %d expected" % (len(cells), prefix, 2 * REVISION_BITS))

    boxes = {}
    for bit in range(REVISION_BITS):
        for kind, master in REVISION_MASTERS.items():
            name = cells.get((bit, kind))
            if name is None:
                faults.append("revision: no %s[%d].%s" % (prefix, bit, kind))
                continue
            component = components[name]
            if component["master"] != master:
                faults.append("revision: %s is %s, not %s" % (name, component["master"], master))
            if component["status"] != "FIXED":
                faults.append("revision: %s is %s, not FIXED" % (name, component["status"]))
            macro = macros.get(component["master"])
            if component["place"] is not None and macro and macro["size"]:
                boxes[(bit, kind)] = box(component, macro, units)

    gap_limit = round(arguments.pair_gap * units)
    for bit in range(REVISION_BITS):
        high, low = boxes.get((bit, "u_high")), boxes.get((bit, "u_low"))
        if high is None or low is None:
            lines.append("revision: bit %d pair not measured" % bit)
            continue
        left, right = sorted((high, low))
        gap = right[0] - left[2]
        same_row = high[1] == low[1]
        lines.append("revision: bit %d pair %s um apart%s"
                     % (bit, micron(gap, units), " in the row at y %s" % micron(high[1], units) if same_row
                        else ", rows at y %s and %s" % (micron(high[1], units), micron(low[1], units))))
        if not same_row:
            faults.append("revision: bit %d pair in two rows" % bit)
        elif gap < 0:
            faults.append("revision: bit %d pair overlaps by %s um" % (bit, micron(-gap, units)))
        elif gap > gap_limit:
            faults.append("revision: bit %d pair %s um apart, over %g um" % (bit, micron(gap, units), arguments.pair_gap))

    if boxes:
        points = [centre(rectangle) for rectangle in boxes.values()]
        spread = max(math.hypot(a[0] - b[0], a[1] - b[1]) for a in points for b in points)
        lines.append("revision: %d cells within %s by %s um, %.2f um at most between two centres"
                     % (len(boxes), micron(max(b[2] for b in boxes.values()) - min(b[0] for b in boxes.values()), units),
                        micron(max(b[3] for b in boxes.values()) - min(b[1] for b in boxes.values()), units),
                        spread / units))
        if spread / units > arguments.revision_spread:
            faults.append("revision: cells %.2f um apart, over %g um" % (spread / units, arguments.revision_spread))
    return lines, faults, cells


def check_wiring(cells, design, pins, macros, value):
    """Which cell of each revision pair is read, the value that gives, and what is wrong against an expected value."""
    lines = []
    faults = []
    doubts = []
    wired = 0
    for bit in range(REVISION_BITS):
        loaded = {}
        named = {}
        for kind in REVISION_MASTERS:
            name = cells.get((bit, kind))
            if name is None:
                doubts.append("revision: bit %d has no %s cell to read" % (bit, kind))
                continue
            macro = macros.get(design["components"][name]["master"])
            driven = [(pin, pins[name][pin]) for pin in signal_pins(macro, "OUTPUT") if pin in pins.get(name, {})] \
                if macro else []
            if len(driven) != 1:
                doubts.append("revision: %s is on %s" % (name, "no net" if not driven else "%d nets" % len(driven)))
                continue
            pin, net = driven[0]
            readers, unknown = loads(net, (name, pin), design, macros)
            doubts.extend("revision: " + problem for problem in unknown)
            named[kind] = net
            loaded[kind] = len(readers)
        if len(named) < len(REVISION_MASTERS):
            lines.append("revision: bit %d wiring not decided" % bit)
            wired = None
            continue

        readers = [kind for kind in REVISION_MASTERS if loaded[kind]]
        if len(readers) == 1:
            kind = readers[0]
            lines.append("revision: bit %d read from %s on %s, %d load%s"
                         % (bit, kind, named[kind], loaded[kind], "" if loaded[kind] == 1 else "s"))
            if wired is not None and kind == "u_high":
                wired |= 1 << bit
        else:
            lines.append("revision: bit %d has %s, u_high on %s and u_low on %s"
                         % (bit, "loads on both cells" if readers else "no load on either cell",
                            named["u_high"], named["u_low"]))
            wired = None
        if value is None:
            continue
        wanted = "u_high" if value >> bit & 1 else "u_low"
        if len(readers) == 2:
            faults.append("revision: bit %d has loads on both u_high and u_low" % bit)
        elif not readers:
            faults.append("revision: bit %d has no load on u_high or u_low" % bit)
        elif readers[0] != wanted:
            faults.append("revision: bit %d is read from %s, 0x%02X needs %s" % (bit, readers[0], value, wanted))

    lines.append("revision: value %s from the wiring%s"
                 % ("0x%02X" % wired if wired is not None else "not decided",
                    ", 0x%02X expected" % value if value is not None else ""))
    if value is not None:
        faults.extend(doubts)
    elif doubts:
        lines.append("revision: %d problems reading the wiring, such as: %s" % (len(doubts), doubts[0]))
    return lines, faults, wired


if __name__ == "__main__":
    sys.exit(main())
