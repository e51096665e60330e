#!/usr/bin/env python3
"""Layers changed between the GDS of a base and of its metal-only fix, cell by cell and exactly."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_FILE = Path(FLOW_HOME) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
ROUTING_LAYERS = ["M%d" % level for level in range(1, 10)] + ["V%d" % level for level in range(1, 9)]
ROUTING_PURPOSES = ("drawing", "pin", "label")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
SELFTEST_LAYER = "Active"
SHOWN = 20


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print("CHECK gds_layers FAIL usage: %s" % message)
        sys.exit(2)


# Layer names

def read_layer_names(tech):
    """{(layer, datatype): (name, purpose)} from the layer properties of the flow's KLayout technology,
    with the LEF/DEF layer map of the technology filling in numbers that the properties leave unnamed."""
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read the layer technology %s: %s" % (tech, error))
    properties_file = root.findtext("layer-properties_file")
    if not properties_file:
        raise CheckError("%s names no layer properties file" % tech)
    properties = Path(tech).parent / properties_file.strip()
    try:
        properties_root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read the layer properties %s: %s" % (properties, error))

    names = {}
    for entry in properties_root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not text:
            continue
        if len(text) > 1 and text[-1].lower() in PURPOSES:
            name, purpose = "_".join(text[:-1]), text[-1].lower()
        else:
            name, purpose = "_".join(text), "drawing"
        names.setdefault((int(source.group(1)), int(source.group(2))), (name, purpose))

    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            base, _, purpose = name.partition(".")
            purpose = purpose.lower() if purpose.lower() in PURPOSES else "drawing"
            names.setdefault((int(layer), int(datatype)), (base, purpose))

    if not names:
        raise CheckError("no layer names in %s or %s" % (tech, properties))
    return names


def layer_label(key, names):
    if key not in names:
        return "%d/%d" % key
    name, purpose = names[key]
    return name if purpose == "drawing" else "%s.%s" % (name, purpose)


def is_routing(key, names):
    return key in names and names[key][0] in ROUTING_LAYERS and names[key][1] in ROUTING_PURPOSES


# Layouts

def read_layout(path):
    if not Path(path).is_file():
        raise CheckError("%s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def top_cell(layout, path, top):
    tops = sorted(cell.name for cell in layout.top_cells())
    if top is None:
        if len(tops) != 1:
            raise CheckError("%s has %d top cells (%s), give --top" % (path, len(tops), " ".join(tops)))
        return tops[0]
    if layout.cell(top) is None:
        raise CheckError("%s has no cell %s" % (path, top))
    if top not in tops:
        raise CheckError("%s places cell %s inside another cell, so it is no top cell" % (path, top))
    return top


def properties_key(item, memo):
    """Properties by content, since their ids are numbered within each layout."""
    if not item.prop_id:
        return ()
    if item.prop_id not in memo:
        memo[item.prop_id] = tuple(sorted((repr(key), repr(value)) for key, value in item.properties().items()))
    return memo[item.prop_id]


def shape_key(shape, memo):
    if shape.is_box():
        box = shape.box
        key = ("box", box.left, box.bottom, box.right, box.top)
    elif shape.is_polygon():
        key = ("polygon", shape.polygon.to_s())
    elif shape.is_path():
        path = shape.path
        points = tuple((point.x, point.y) for point in path.each_point())
        # A path read backwards is the same wire, so the smaller direction is kept.
        forward = (points, path.bgn_ext, path.end_ext)
        backward = (points[::-1], path.end_ext, path.bgn_ext)
        key = ("path", path.width, path.round, min(forward, backward))
    elif shape.is_text():
        key = ("text", shape.text_string, shape.text_trans.to_s(), shape.text_size, shape.text_font,
               shape.text_halign, shape.text_valign)
    else:
        key = ("other", shape.to_s())
    return key + properties_key(shape, memo)


def shape_counts(shapes, memo):
    return Counter(shape_key(shape, memo) for shape in shapes.each())


def instance_key(layout, instance, memo):
    array = instance.cell_inst
    trans = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
    grid = ()
    if array.is_regular_array():
        # The GDS writer may swap the two steps of an array, so they are kept in sorted order.
        grid = tuple(sorted([(array.a.x, array.a.y, array.na), (array.b.x, array.b.y, array.nb)]))
    return (layout.cell(array.cell_index).name, trans, grid, properties_key(instance, memo))


def instance_counts(layout, cell, memo):
    return Counter(instance_key(layout, instance, memo) for instance in cell.each_inst())


def wiring_cells(layout, names):
    """Cells holding shapes on routing layers only, vias of the router among them."""
    layers = layer_indexes(layout)
    other = [index for key, index in layers.items() if not is_routing(key, names)]
    wiring = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.is_empty() or any(not cell.shapes(layer).is_empty() for layer in other):
            continue
        if all(layout.cell(child).name in wiring for child in cell.each_child_cell()):
            wiring.add(cell.name)
    return wiring


def flat_counts(layout, name, memo):
    """Shapes per layer that one placement of a cell puts down."""
    if name not in memo:
        cell = layout.cell(name)
        counts = Counter()
        for key, index in layer_indexes(layout).items():
            size = cell.shapes(index).size()
            if size:
                counts[key] += size
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            for key, size in flat_counts(layout, child, memo).items():
                counts[key] += size * instance.cell_inst.size()
        memo[name] = counts
    return memo[name]


def describe_instance(key):
    name, trans, grid, _ = key
    text = "%s %s" % (name, trans)
    if grid:
        text += " array %d x %d,%d and %d x %d,%d" % (grid[0][2], *grid[0][:2], grid[1][2], *grid[1][:2])
    return text


# Comparison

class Result:
    def __init__(self):
        self.layers = defaultdict(lambda: {"added": 0, "removed": 0, "cells": set()})
        self.problems = []
        self.details = []
        self.notes = []
        self.cells = 0

    def layer_change(self, key, added, removed, cell):
        entry = self.layers[key]
        entry["added"] += added
        entry["removed"] += removed
        entry["cells"].add(cell)


def compare(base_path, fixed_path, top, names):
    base = read_layout(base_path)
    fixed = read_layout(fixed_path)
    result = Result()

    # Units and top cell
    if base.dbu != fixed.dbu:
        result.problems.append("database unit %g um against %g um" % (base.dbu, fixed.dbu))
        return result
    top = top_cell(base, base_path, top)
    top_cell(fixed, fixed_path, top)
    base_tops = sorted(cell.name for cell in base.top_cells())
    fixed_tops = sorted(cell.name for cell in fixed.top_cells())
    if base_tops != fixed_tops:
        result.problems.append("top cells %s against %s" % (" ".join(base_tops), " ".join(fixed_tops)))

    # Cells
    base_wiring = wiring_cells(base, names)
    fixed_wiring = wiring_cells(fixed, names)
    base_names = {cell.name for cell in base.each_cell()}
    fixed_names = {cell.name for cell in fixed.each_cell()}
    wiring = {name for name in base_names | fixed_names
              if (name not in base_names or name in base_wiring) and (name not in fixed_names or name in fixed_wiring)}
    for name, side in [(name, "added") for name in sorted(fixed_names - base_names)] + \
                      [(name, "removed") for name in sorted(base_names - fixed_names)]:
        if name in wiring:
            result.notes.append("cell %s %s, holding routing layers only" % (name, side))
        else:
            result.problems.append("cell %s %s" % (name, side))
    result.cells = len(base_names & fixed_names)

    # Shapes and instances cell by cell
    base_layers = layer_indexes(base)
    fixed_layers = layer_indexes(fixed)
    base_properties, fixed_properties = {}, {}
    base_memo, fixed_memo = {}, {}
    changed_instances = Counter()
    for name in sorted(base_names & fixed_names):
        base_cell, fixed_cell = base.cell(name), fixed.cell(name)
        for key in sorted(base_layers.keys() | fixed_layers.keys()):
            before = shape_counts(base_cell.shapes(base_layers[key]), base_properties) \
                if key in base_layers else Counter()
            after = shape_counts(fixed_cell.shapes(fixed_layers[key]), fixed_properties) \
                if key in fixed_layers else Counter()
            if before != after:
                result.layer_change(key, sum((after - before).values()), sum((before - after).values()), name)

        before = instance_counts(base, base_cell, base_properties)
        after = instance_counts(fixed, fixed_cell, fixed_properties)
        if before == after:
            continue
        for side, keys, layout, memo in (("added", after - before, fixed, fixed_memo),
                                         ("removed", before - after, base, base_memo)):
            for key, count in sorted(keys.items()):
                placements = count * (key[2][0][2] * key[2][1][2] if key[2] else 1)
                if key[0] in wiring:
                    for layer, size in flat_counts(layout, key[0], memo).items():
                        shapes = size * placements
                        result.layer_change(layer, shapes if side == "added" else 0,
                                            shapes if side == "removed" else 0, name)
                else:
                    changed_instances[(name, side)] += count
                    result.details.append("instance in %s %s: %s" % (name, side, describe_instance(key)))
    for (name, side), count in sorted(changed_instances.items()):
        result.problems.append("%d instance%s %s in %s" % (count, "" if count == 1 else "s", side, name))
    return result


# Report

def layer_rows(result, names):
    rows = []
    for key in sorted(result.layers):
        entry = result.layers[key]
        cells = sorted(entry["cells"])
        rows.append((layer_label(key, names), "%d/%d" % key, entry["added"], entry["removed"], cells,
                     is_routing(key, names)))
    return rows


def layer_text(row):
    return row[1] if row[0] == row[1] else "%s %s" % (row[0], row[1])


def verdict(result, rows):
    forbidden = [layer_text(row) for row in rows if not row[5]]
    changed = [layer_text(row) for row in rows]
    reasons = []
    if forbidden:
        reasons.append("layers other than metal and via changed: %s" % ", ".join(forbidden))
    reasons += result.problems
    if reasons:
        return False, "CHECK gds_layers FAIL %s" % ", ".join(reasons)
    if not rows:
        return True, "CHECK gds_layers PASS no layer changed, %d cells equal" % result.cells
    touched = set().union(*(row[4] for row in rows))
    return True, "CHECK gds_layers PASS only metal and via layers changed: %s, in %d of %d cells" % (
        ", ".join(changed), len(touched), result.cells)


def write_report(path, base, fixed, rows, line):
    with open(path, "w") as report:
        report.write("# base %s\n# fixed %s\n" % (base, fixed))
        report.write("layer\tnumber\tadded\tremoved\tcells\tallowed\n")
        for name, number, added, removed, cells, allowed in rows:
            report.write("%s\t%s\t%d\t%d\t%s\t%s\n" % (name, number, added, removed, ",".join(cells),
                                                       "yes" if allowed else "no"))
        report.write("# %s\n" % line)


def show_rows(rows):
    for name, number, added, removed, cells, allowed in rows:
        shown = ", ".join(cells[:5]) + (" and %d more" % (len(cells) - 5) if len(cells) > 5 else "")
        print("layer %-10s %-7s added %6d removed %6d cells %d (%s)%s" % (
            name, number, added, removed, len(cells), shown, "" if allowed else " not allowed"))


# Self-test copy

def write_selftest_copy(fixed_path, output, top, names):
    layout = read_layout(fixed_path)
    top = top_cell(layout, fixed_path, top)
    keys = [key for key, (name, purpose) in sorted(names.items()) if name == SELFTEST_LAYER and purpose == "drawing"]
    if not keys:
        raise CheckError("the layer names hold no %s layer" % SELFTEST_LAYER)
    cell = layout.cell(top)
    centre = cell.bbox().center()
    side = max(1, int(round(0.1 / layout.dbu)))
    box = db.Box(centre.x, centre.y, centre.x + side, centre.y + side)
    cell.shapes(layout.layer(*keys[0])).insert(box)
    layout.write(str(output))
    print("wrote %s, a copy of %s with one %s %d/%d box %s added to %s" % (
        output, fixed_path, SELFTEST_LAYER, *keys[0], box.to_s(), top))


def failure(error):
    return str(error) if isinstance(error, CheckError) else "%s: %s" % (type(error).__name__, error)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--base", help="GDS of the base, such as its final GDS")
    parser.add_argument("--fixed", required=True, help="GDS after the metal-only fix")
    parser.add_argument("--top", help="top cell (default: the base's only top cell)")
    parser.add_argument("--report", help="changed-layer table (TSV) to write")
    parser.add_argument("--tech", default=str(TECH_FILE), help="KLayout technology naming the layers")
    parser.add_argument("--selftest-copy", metavar="OUT",
                        help="write a copy of the fixed GDS with one %s box added to its top, and stop" % SELFTEST_LAYER)
    arguments = parser.parse_args()

    if arguments.selftest_copy:
        try:
            names = read_layer_names(arguments.tech)
            write_selftest_copy(arguments.fixed, arguments.selftest_copy, arguments.top, names)
        except Exception as error:
            print("CHECK gds_layers FAIL self-test copy not written, %s" % failure(error))
            return 1
        return 0
    if not arguments.base:
        parser.error("--base is required")

    rows = []
    try:
        names = read_layer_names(arguments.tech)
        result = compare(arguments.base, arguments.fixed, arguments.top, names)
        rows = layer_rows(result, names)
        passed, line = verdict(result, rows)
        show_rows(rows)
        for note in result.notes:
            print(note)
        for detail in result.details[:SHOWN]:
            print(detail)
        if len(result.details) > SHOWN:
            print("%d more instances not shown" % (len(result.details) - SHOWN))
    except Exception as error:
        passed, line = False, "CHECK gds_layers FAIL %s" % failure(error)

    if arguments.report:
        try:
            write_report(arguments.report, arguments.base, arguments.fixed, rows, line)
        except OSError as error:
            passed, line = False, "CHECK gds_layers FAIL cannot write %s: %s" % (arguments.report, error)
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
