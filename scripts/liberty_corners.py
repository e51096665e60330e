#!/usr/bin/env python3
"""Corner order of a block's timing views: clock-to-output must fall from the slow view to the fast one.

A view written with several corners loaded in one session can carry the slow corner's delays in the fast
view, which hides hold misses in the timing of the level above. This check reads the slow, typical and
fast Liberty views of one cell, takes every output pin's clock-to-output arc (timing_type rising_edge or
falling_edge), and requires for each pin that the least value of its cell_rise and cell_fall tables is
strictly smaller at each faster corner, by at least --min-ratio of the slower one's. A pin with an arc in
one view and not in another, a view with no such arc, or a table that cannot be read fails the check.

Usage: liberty_corners.py --name NAME SLOW.lib TYPICAL.lib FAST.lib [--out FILE]
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def groups(text):
    """Yield (kind, name, body) for every group at any depth, body as text between its braces."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            kind, name, start = stack.pop()
            yield kind, name.strip().strip('"'), text[start:match.start()], len(stack)
        else:
            stack.append((match.group(1), match.group(2), match.end()))
    if stack:
        raise ValueError("unclosed group at end of file")


def time_unit(path):
    found = re.search(r"time_unit\s*:\s*\"?([\w.]+)", Path(path).read_text()[:20000])
    return found.group(1) if found else "library time units"


def clock_to_output(path):
    """{pin: least delay in the library's time unit} over the pin's edge-triggered arcs, from one Liberty file."""
    text = Path(path).read_text()
    pins, current = {}, {}
    # Groups close innermost first: a table closes before its timing group, and that before its pin.
    arcs = []
    for kind, name, body, depth in groups(text):
        if kind in ("cell_rise", "cell_fall"):
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
            if not values:
                raise ValueError(f"{path}: a {kind} table without values")
            numbers = [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values.group(1))]
            if not numbers:
                raise ValueError(f"{path}: an empty {kind} table")
            arcs.append((depth, min(numbers)))
        elif kind == "timing":
            kind_match = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
            inner = [value for d, value in arcs if d > depth]
            arcs = [(d, value) for d, value in arcs if d <= depth]
            if kind_match and kind_match.group(1) in ("rising_edge", "falling_edge") and inner:
                current.setdefault("arcs", []).append(min(inner))
        elif kind in ("pin", "bus"):
            arcs = [(d, value) for d, value in arcs if d <= depth]
            if current.get("arcs") and re.search(r"direction\s*:\s*\"?output", body):
                pins[name] = min(current["arcs"])
            current = {}
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--min-ratio", type=float, default=0.03,
                        help="least step between corners, as a fraction of the slower corner's delay")
    parser.add_argument("views", nargs=3, type=Path, help="slow, typical and fast views")
    args = parser.parse_args()

    lines, faults = [], []
    tables = []
    for view in args.views:
        found = {}
        if not view.is_file():
            faults.append(f"no view {view}")
        else:
            try:
                found = clock_to_output(view)
            except (ValueError, OSError) as error:
                faults.append(f"{view.name}: {error}")
            else:
                if not found:
                    faults.append(f"{view.name}: no clock-to-output arc")
        tables.append(found)
    slow, typical, fast = tables
    names = sorted(set(slow) | set(typical) | set(fast))
    for pin in names:
        values = [table.get(pin) for table in tables]
        if None in values:
            faults.append(f"{pin}: an arc in some views only ({', '.join('-' if v is None else f'{v:.4f}' for v in values)})")
            continue
        for (slower, faster, label) in ((values[0], values[1], "typical"), (values[1], values[2], "fast")):
            if not faster < slower * (1 - args.min_ratio):
                faults.append(f"{pin}: {label} clock-to-output {faster:.4f} not below {slower:.4f} "
                              f"by {args.min_ratio:.0%}")
    if names and all(pin in slow and pin in fast for pin in names):
        ratios = sorted(fast[pin] / slow[pin] for pin in names if slow[pin] > 0)
        if ratios:
            lines.append(f"{len(names)} output pins; fast/slow clock-to-output from {ratios[0]:.3f} to {ratios[-1]:.3f}, "
                         f"median {ratios[len(ratios) // 2]:.3f}")
        worst = max(names, key=lambda pin: slow[pin])
        unit = time_unit(args.views[0])
        if unit != time_unit(args.views[2]):
            faults.append(f"time units differ: {unit} and {time_unit(args.views[2])}")
        lines.append(f"slowest pin {worst}: slow {slow[worst]:.4f} typical {typical[worst]:.4f} fast {fast[worst]:.4f} "
                     f"({unit})")
    lines += faults[:20]
    passed = bool(names) and not faults
    detail = (f"{len(names)} pins in corner order" if passed else
              f"{len(faults)} faults, such as: {faults[0] if faults else 'no pins'}")
    verdict = f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {detail}"
    for line in lines:
        print(line)
    print(verdict)
    if args.out:
        args.out.write_text("".join(f"{line}\n" for line in lines + [verdict]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
