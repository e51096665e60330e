#!/usr/bin/env python3
"""Base layers of a metal-only change: the COMPONENTS of two DEFs, fill included, must agree."""

import argparse
import re
import sys

PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 20


class DefError(Exception):
    pass


def parse_component(statement):
    """(name, (master, status, x, y, orientation)) of one statement, or None when it does not parse."""
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    if len(tokens) < 3 or tokens[0] != "-":
        return None
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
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
                x, y = int(fields[1]), int(fields[2])
            except ValueError:
                return None
            status, orientation = keyword, fields[4]
            index += 5
        elif keyword == "UNPLACED":
            status = keyword
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return name, (master, status, x, y, orientation)


def read_components(path):
    """Units and components of a DEF, read line by line, since a top's DEF runs to tens of MB."""
    units = None
    declared = None
    components = {}
    statement = ""
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[0] == "COMPONENTS" and len(words) > 1:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            while ";" in statement:
                text, statement = statement.split(";", 1)
                parsed = parse_component(text)
                if parsed is None:
                    raise DefError("%s: unparsed component statement: %s" % (path, " ".join(text.split())[:120]))
                name, entry = parsed
                if name in components:
                    raise DefError("%s: component %s appears twice" % (path, name))
                components[name] = entry
        else:
            raise DefError("%s: no complete COMPONENTS section" % path)
    if statement.strip():
        raise DefError("%s: a component statement without its ';'" % path)
    if units is None:
        raise DefError("%s: no UNITS DISTANCE MICRONS statement" % path)
    if declared != len(components):
        raise DefError("%s: COMPONENTS gives %d, the section holds %d" % (path, declared, len(components)))
    return units, components


def compare(start, final):
    start_units, start_cells = read_components(start)
    final_units, final_cells = read_components(final)
    if start_units != final_units:
        raise DefError("units differ: %d against %d" % (start_units, final_units))
    differences = {"added": [], "removed": [], "master": [], "moved": [], "orientation": [], "status": []}
    for name in sorted(final_cells.keys() - start_cells.keys()):
        differences["added"].append("%s %s" % (name, final_cells[name][0]))
    for name in sorted(start_cells.keys() - final_cells.keys()):
        differences["removed"].append("%s %s" % (name, start_cells[name][0]))
    for name in sorted(start_cells.keys() & final_cells.keys()):
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            differences["master"].append("%s %s to %s" % (name, before[0], after[0]))
        if before[2:4] != after[2:4]:
            differences["moved"].append("%s (%s %s) to (%s %s)" % (name, *before[2:4], *after[2:4]))
        if before[4] != after[4]:
            differences["orientation"].append("%s %s to %s" % (name, before[4], after[4]))
        if before[1] != after[1]:
            differences["status"].append("%s %s to %s" % (name, before[1], after[1]))
    return len(start_cells), len(final_cells), differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start, such as the base's final DEF")
    parser.add_argument("final", help="DEF after the change")
    arguments = parser.parse_args()

    try:
        start_count, final_count, differences = compare(arguments.start, arguments.final)
    except (OSError, ValueError, DefError) as error:
        print("CHECK base_layers FAIL %s: %s" % (type(error).__name__, error))
        return 1

    lines = ["%s: %s" % (kind, line) for kind, found in differences.items() for line in found]
    for line in lines[:SHOWN]:
        print(line)
    if len(lines) > SHOWN:
        print("%d more not shown" % (len(lines) - SHOWN))
    counts = ", ".join("%s %d" % (kind, len(found)) for kind, found in differences.items())
    if lines:
        print("CHECK base_layers FAIL %d components against %d: %s" % (final_count, start_count, counts))
        return 1
    print("CHECK base_layers PASS %d components with the same names, masters, places, orientations and status"
          % final_count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
