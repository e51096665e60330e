#!/usr/bin/env python3
"""Power of a tile sign-off run, taken apart by kind of cell, register and hold chain."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "internal_power_mw",
           "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.001
QUIET = 0.01
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_CELLS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
FILL_CELLS = ("FILLER", "DECAP", "TAPCELL")
FILL_INSTANCES = ("FILLER_", "TAP_", "PHY_EDGE_ROW_")
HOLD_PATH = {"hold buffers"}
PORT_PATH = {"hold buffers", "repair buffers: input"}


class Failure(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# Report figures

def read_figures(folder):
    path = need_file(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        if name not in figures:
            raise Failure(f"{path} has no figure {name}")
        values[name] = parse_number(str(figures[name]), f"{path} {name}")
    return values


# Instance power

def read_instances(folder):
    path = need_file(folder / "power" / "instances.tsv")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if len(fields) != len(COLUMNS):
                raise Failure(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise Failure(f"{where}: empty instance or cell")
            if name in rows:
                raise Failure(f"{where}: instance {name} appears twice")
            internal, switching, leakage, total = (parse_number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{where}: total_w is not the sum of its parts")
            rows[name] = {"cell": cell, "power": (internal, switching, leakage, total)}
    if not rows:
        raise Failure(f"{path} lists no instances")
    return rows


# Pin activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(folder):
    """{pin: (toggles per second, duty)} from the annotation script, with the pin as instance.PIN."""
    path = need_file(folder / "activity" / "activity.tcl")
    activity = {}
    applying = False
    with path.open() as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            where = f"{path} line {number}"
            if applying or not line.strip():
                continue
            # The script ends with the loop that applies the table to every pin and port.
            if line.startswith("foreach {objects setter}"):
                applying = True
                continue
            found = ACTIVITY_LINE.fullmatch(line)
            if not found:
                raise Failure(f"{where}: cannot parse '{line[:80]}'")
            pin = found[1].replace("\\", "")
            activity[pin] = (parse_number(found[2], where), parse_number(found[3], where))
    if "clk" not in activity:
        raise Failure(f"{path} has no activity for port clk")
    if activity["clk"][0] <= 0:
        raise Failure(f"{path}: port clk does not toggle")
    return activity


# Routed netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens_of(text):
    """(kind, text, offset) of every token."""
    for found in TOKEN.finditer(text):
        escaped, plain, constant, number, symbol = found.groups()
        if escaped is not None:
            yield "name", escaped, found.start()
        elif plain is not None:
            yield "name", plain, found.start()
        elif constant is not None:
            yield "constant", constant, found.start()
        elif number is not None:
            yield "number", number, found.start()
        else:
            yield "symbol", symbol, found.start()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_nets = {}
        # Comments are blanked with their line breaks kept, so that errors can give the line.
        self.text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found[0].count("\n"), need_file(path).read_text(),
                           flags=re.S)
        self.text = re.sub(r"//[^\n]*", "", self.text)
        self.stream = list(tokens_of(self.text))
        self.position = 0
        self.parse()

    def fail(self, message):
        if self.position < len(self.stream):
            kind, text, offset = self.stream[self.position]
            raise Failure(f"{self.path} line {self.text.count(chr(10), 0, offset) + 1}: {message} at '{text}'")
        raise Failure(f"{self.path}: {message} at the end of the file")

    def take(self, kind=None, text=None):
        if self.position >= len(self.stream):
            self.fail("unexpected end")
        token = self.stream[self.position]
        if (kind and token[0] != kind) or (text and token[1] != text):
            self.fail(f"expected {text or kind}")
        self.position += 1
        return token[1]

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def parse(self):
        self.take("name", "module")
        self.take("name")
        if self.peek() == "(":
            self.take("symbol", "(")
            while self.peek() != ")":
                self.take()
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self.declaration(word)
            elif word in ("wire", "supply0", "supply1"):
                self.declaration(None)
            else:
                self.instance()
        for net, pins in self.loads.items():
            if net not in self.driver and net not in self.inputs and net not in self.macro_nets:
                if not re.fullmatch(r"\d+'.*", net):
                    raise Failure(f"{self.path}: net {net} has loads ({pins[0][0]}.{pins[0][1]}) and no driver")

    def declaration(self, direction):
        self.take("name")
        bits = None
        if self.peek() == "[":
            self.take("symbol", "[")
            high = int(self.take("number"))
            self.take("symbol", ":")
            low = int(self.take("number"))
            self.take("symbol", "]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take("name")
            names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            if direction == "input":
                self.inputs.update(names)
            elif direction == "output":
                self.outputs.update(names)
            elif direction == "inout":
                self.fail("inout ports are not read")
            if self.peek() != ",":
                break
            self.take("symbol", ",")
        self.take("symbol", ";")

    def instance(self):
        cell = self.take("name")
        if self.peek() == "#":
            self.fail("parameters of an instance are not read")
        name = self.take("name")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.take("symbol", "(")
        pins = {}
        while self.peek() != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            net = ""
            while self.peek() != ")":
                token = self.take()
                if token in ("{", "}", ","):
                    self.fail("concatenations are not read")
                net += token
            self.take("symbol", ")")
            pins[pin] = net
            if self.peek() == ",":
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.cells[name] = cell
        self.pins[name] = pins
        standard = "_ASAP7_" in cell
        for pin, net in pins.items():
            if not net:
                continue
            if not standard:
                self.macro_nets[net] = name
            elif pin in OUTPUT_PINS:
                if net in self.driver:
                    raise Failure(f"{self.path}: net {net} is driven by {self.driver[net][0]} and {name}")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def fanout(self, net):
        return len(self.loads.get(net, [])) + (net in self.outputs)


# Kinds of cell

def flavour_of(cell):
    found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
    if not found:
        raise Failure(f"cell {cell} has no Vt suffix _R, _L or _SL")
    return found[1], FLAVOURS[found[2]]


def is_register(cell):
    return cell.startswith(REGISTER_CELLS)


def is_buffer(cell):
    # The kit's delay cells (HB*) are buffers too.
    return cell.startswith(("BUF", "INV", "HB"))


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]", "[]", name.split(".", 1)[0])


def repair_kind(name):
    """Kind of a cell that the layout added, from its name (rebuffer12 is rebuffer), else None."""
    found = re.fullmatch(r"([A-Za-z]+(?:_[A-Za-z]+)*)_?\d+", name)
    return found[1] if found and "." not in name else None


def kind_of(name, cell):
    if cell.startswith(FILL_CELLS) or name.startswith(FILL_INSTANCES):
        return "fill and taps"
    if "_ASAP7_" not in cell:
        return "macro"
    if name.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock tree"
    if is_register(cell):
        return "registers"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    kind = repair_kind(name)
    if kind:
        return f"repair: {kind}"
    unit = unit_of(name)
    return f"logic: {unit}" if unit else "logic: tile glue"


# Whole run

class Run:
    def __init__(self, folder):
        self.folder = folder
        self.figures = read_figures(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.netlist = Netlist(folder / "layout" / "final.v")
        self.clock_rate = self.activity["clk"][0]
        self.check_instances()
        self.kinds = {name: kind_of(name, row["cell"]) for name, row in self.instances.items()}

        # A kind of repair cell counts as buffers only if every cell of it is a buffer or an inverter.
        logic = {kind for name, kind in self.kinds.items()
                 if kind.startswith("repair") and not is_buffer(self.instances[name]["cell"])}
        for name, kind in self.kinds.items():
            if kind.startswith("repair"):
                self.kinds[name] = kind.replace("repair", "repair logic" if kind in logic else "repair buffers")
        self.buffer_path = PORT_PATH | {kind for kind in self.kinds.values() if kind.startswith("repair buffers")}

    def check_instances(self):
        listed = {name for name, row in self.instances.items()
                  if not (row["cell"].startswith(FILL_CELLS) or name.startswith(FILL_INSTANCES))}
        routed = set(self.netlist.cells)
        for missing, source, other in ((listed - routed, "instances.tsv", "final.v"),
                                       (routed - listed, "final.v", "instances.tsv")):
            if missing:
                raise Failure(f"{len(missing)} instances of {source} are not in {other}, "
                              f"for example {sorted(missing)[0]}")
        for name in routed:
            if self.netlist.cells[name] != self.instances[name]["cell"]:
                raise Failure(f"{name} is {self.netlist.cells[name]} in final.v and "
                              f"{self.instances[name]['cell']} in instances.tsv")

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Failure(f"no activity for pin {key}")
        return self.activity[key]

    def power(self, names):
        sums = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.instances[name]["power"]):
                sums[index] += value
        return sums

    def names_of(self, test):
        return [name for name, kind in self.kinds.items() if test(kind, name)]


# Tables

class Table:
    def __init__(self, title, headers, note=None):
        self.title = title
        self.headers = headers
        self.rows = []
        self.note = note

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def widths(self):
        return [max(len(row[index]) for row in self.rows + [self.headers]) for index in range(len(self.headers))]

    def text(self):
        widths = self.widths()
        lines = [self.title, "-" * len(self.title)]
        for row in [self.headers] + self.rows:
            cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
            lines.append("  ".join(cells).rstrip())
        if self.note:
            lines.append(self.note)
        return "\n".join(lines) + "\n"

    def rst(self):
        widths = self.widths()
        rule = "  ".join("=" * width for width in widths)
        lines = [self.title, "~" * len(self.title), "", rule]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(self.headers, widths)).rstrip())
        lines.append(rule)
        for row in self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        if self.note:
            lines += ["", self.note]
        return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "--"


def figure_table(run):
    figures = run.figures
    total = figures["power_mw"]
    table = Table("Figures of the report", ["figure", "mW", "share %"])
    for label, name in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                        ("combinational", "combinational_power_mw"),
                        ("macro (sensor's planning figure)", "macro_power_mw")):
        table.add(label, f"{figures[name]:.3f}", share(figures[name], total))
    for label, name in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")):
        table.add(label, f"{figures[name]:.3f}", share(figures[name], total))
    table.add("power_mw", f"{total:.3f}", "100.0")
    return table


def sum_check(run):
    figures = run.figures
    total = figures["power_mw"]
    instances = run.power(run.instances)[3] * 1e3
    sums = [
        ("instances plus macro figure", instances + figures["macro_power_mw"]),
        ("clock, sequential, combinational and macro",
         sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                        "macro_power_mw"))),
        ("internal, switching, leakage and macro",
         sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                        "macro_power_mw"))),
    ]
    table = Table("Sums against power_mw", ["sum", "mW", "off by %"])
    misses = []
    for label, value in sums:
        off = 100 * (value - total) / total
        table.add(label, f"{value:.4f}", f"{off:+.4f}")
        if abs(off) > 100 * SUM_TOLERANCE:
            misses.append(f"{label} is {value:.4f} mW against power_mw {total:.4f} mW ({off:+.3f} %)")
    table.add("power_mw", f"{total:.4f}", "")
    return table, misses


KIND_ORDER = ["clock tree", "registers", "hold buffers", "repair buffers", "repair logic", "tie cells", "logic",
              "macro", "fill and taps"]


def kind_rank(kind):
    for index, prefix in enumerate(KIND_ORDER):
        if kind.startswith(prefix):
            return index, kind
    raise Failure(f"kind {kind} has no place in the table")


def kind_power(run):
    groups = defaultdict(list)
    for name, kind in run.kinds.items():
        groups[kind].append(name)
    return {kind: (len(names), run.power(names)) for kind, names in groups.items()}


def kind_table(run):
    total = run.figures["power_mw"] * 1e-3
    macro = run.figures["macro_power_mw"] * 1e-3
    table = Table("Power by kind of cell", ["kind", "cells", "internal mW", "switching mW", "leakage mW",
                                            "total mW", "share %"])
    groups = kind_power(run)
    for kind in sorted(groups, key=kind_rank):
        count, (internal, switching, leakage, power) = groups[kind]
        if kind == "macro":
            table.add("macro (sensor's planning figure)", count, "", "", "", mw(macro), share(macro, total))
            continue
        table.add(kind, count, mw(internal), mw(switching), f"{leakage * 1e3:.4f}", mw(power),
                  share(power, total))
    internal, switching, leakage, power = run.power(run.instances)
    table.add("sum", len(run.instances), mw(internal), mw(switching), f"{leakage * 1e3:.4f}", mw(power + macro),
              share(power + macro, total))
    return table


def main_groups(run):
    """Ordered (label, mW) rows for the before-and-after comparison."""
    figures = run.figures
    rows = [("power_mw", figures["power_mw"])]
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        rows.append((name, figures[name]))
    groups = defaultdict(float)
    for kind, (count, power) in kind_power(run).items():
        if kind != "macro":
            groups[kind] += power[3] * 1e3
    for kind in sorted(groups, key=kind_rank):
        rows.append((kind, groups[kind]))
    return rows


# Registers

def register_names(run):
    names = run.names_of(lambda kind, name: kind == "registers")
    if not names:
        raise Failure("no registers found")
    return names


def register_activity(run, name):
    """(QN toggles per clock cycle, share of cycles that CLK is clocked)."""
    cycles = run.clock_rate / 2
    output = "QN" if "QN" in run.netlist.pins[name] else "Q"
    return run.pin_activity(name, output)[0] / cycles, run.pin_activity(name, "CLK")[0] / run.clock_rate


def flavour_table(run):
    table = Table("Registers by Vt flavour and cell", ["flavour / cell", "count", "share %", "mW", "uW each",
                                                        "leakage nW", "QN/cycle", "quiet", "quiet uW each"])
    table.note = (f"Quiet registers toggle QN less than {QUIET} times per clock cycle, so their power is "
                  "mostly that of the clock pin.")
    groups = defaultdict(list)
    names = register_names(run)
    for name in names:
        base, flavour = flavour_of(run.instances[name]["cell"])
        groups[flavour, base].append(name)
        groups[flavour, ""].append(name)

    def add(label, members):
        internal, switching, leakage, power = run.power(members)
        toggles = [register_activity(run, name)[0] for name in members]
        quiet = [name for name, value in zip(members, toggles) if value < QUIET]
        table.add(label, len(members), share(len(members), len(names)), mw(power), uw(power / len(members)),
                  f"{leakage / len(members) * 1e9:.3f}", f"{sum(toggles) / len(members):.3f}", len(quiet),
                  uw(run.power(quiet)[3] / len(quiet)) if quiet else "--")

    for flavour in FLAVOURS.values():
        if (flavour, "") not in groups:
            continue
        add(flavour, groups[flavour, ""])
        for (other, base) in sorted(groups):
            if other == flavour and base:
                add(f"  {base}", groups[flavour, base])
    add("all", names)
    return table


def register_group(name):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))


def register_table(run, limit=None):
    groups = defaultdict(list)
    for name in register_names(run):
        groups[register_group(name)].append(name)
    table = Table("Registers by name", ["register", "count", "mW", "uW each", "QN/cycle", "clocked %"])
    ranked = sorted(groups.items(), key=lambda item: -run.power(item[1])[3])
    shown = ranked if limit is None else ranked[:limit]
    for group, members in shown:
        power = run.power(members)[3]
        toggles, clocked = zip(*(register_activity(run, name) for name in members))
        table.add(group, len(members), mw(power), uw(power / len(members)), f"{sum(toggles) / len(members):.3f}",
                  f"{100 * sum(clocked) / len(members):.1f}")
    rest = [name for group, members in ranked[len(shown):] for name in members]
    if rest:
        power = run.power(rest)[3]
        toggles, clocked = zip(*(register_activity(run, name) for name in rest))
        table.add(f"{len(ranked) - len(shown)} other names", len(rest), mw(power), uw(power / len(rest)),
                  f"{sum(toggles) / len(rest):.3f}", f"{100 * sum(clocked) / len(rest):.1f}")
    all_clocked = [register_activity(run, name)[1] for name in register_names(run)]
    table.note = (f"Clock port clk toggles at {run.clock_rate:.5g} per second. Of {len(all_clocked)} registers, "
                  f"{sum(value < 0.99 for value in all_clocked)} are clocked in fewer than 99 % of cycles.")
    return table


# Clock tree

def clock_table(run):
    groups = defaultdict(list)
    for name in run.names_of(lambda kind, name: kind == "clock tree"):
        groups[run.instances[name]["cell"]].append(name)
    table = Table("Clock tree by cell", ["cell", "count", "mW", "uW each", "switching mW"])
    for cell, members in sorted(groups.items(), key=lambda item: -run.power(item[1])[3]):
        internal, switching, leakage, power = run.power(members)
        table.add(cell, len(members), mw(power), uw(power / len(members)), mw(switching))
    members = [name for names in groups.values() for name in names]
    internal, switching, leakage, power = run.power(members)
    table.add("all", len(members), mw(power), uw(power / len(members)), mw(switching))
    return table


def clock_stage_table(run):
    stages = defaultdict(list)
    for name in run.names_of(lambda kind, name: kind == "clock tree"):
        if run.instances[name]["cell"].startswith("ICG"):
            stages["clock gates"].append(name)
        elif name.startswith("clkbuf_leaf"):
            stages["leaf buffers"].append(name)
        else:
            stages["buffers above the leaves"].append(name)
    table = Table("Clock tree by stage", ["stage", "count", "mW", "uW each", "switching mW"])
    for stage in ("buffers above the leaves", "leaf buffers", "clock gates"):
        members = stages.get(stage, [])
        internal, switching, leakage, power = run.power(members)
        table.add(stage, len(members), mw(power), uw(power / len(members)) if members else "--", mw(switching))
    return table


# Hold buffers

def buffer_input(run, name):
    net = run.netlist.pins[name].get("A")
    if not net:
        raise Failure(f"buffer {name} has no connected input A")
    return net


def trace_back(run, net, through):
    """(net, cells passed) at the first net before net that no cell of the kinds through drives."""
    passed = 0
    while net in run.netlist.driver:
        source = run.netlist.driver[net][0]
        if run.kinds[source] not in through:
            break
        net = buffer_input(run, source)
        passed += 1
        if passed > len(run.netlist.cells):
            raise Failure(f"buffers before net {net} form a loop")
    return net, passed


def port_before(run, net, through):
    net, passed = trace_back(run, net, through)
    return net if net in run.netlist.inputs else None


def chain_start(run, name):
    """(class, source, buffers up to this one, whether the first gate has an input port's signal)."""
    netlist = run.netlist
    net, passed = trace_back(run, buffer_input(run, name), HOLD_PATH)
    length = passed + 1
    port = port_before(run, net, PORT_PATH)
    if port:
        return "input port", re.sub(r"\[\d+\]$", "", port), length, False
    if net not in netlist.driver:
        if net in netlist.macro_nets:
            return "other logic", netlist.macro_nets[net], length, False
        raise Failure(f"net {net} before hold buffer {name} has no driver")
    source = netlist.driver[net][0]
    kind = run.kinds[source]
    if kind == "registers":
        return "register", register_group(source), length, False
    fed = any(port_before(run, net, run.buffer_path) for pin, net in netlist.pins[source].items()
              if net and pin not in OUTPUT_PINS)
    unit = unit_of(source)
    label = kind.split(": ", 1)[-1]
    return "other logic", f"{label} ({unit})" if unit and unit not in label else label, length, fed


def chain_ends(run, name):
    """What the buffer's chain drives after its last hold buffer, as one label."""
    netlist = run.netlist
    ends = set()
    waiting = [name]
    seen = set()
    while waiting:
        current = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        for pin, net in netlist.pins[current].items():
            if pin not in OUTPUT_PINS or not net:
                continue
            if net in netlist.outputs:
                ends.add("output port")
            for load, load_pin in netlist.loads.get(net, []):
                if run.kinds[load] == "hold buffers":
                    waiting.append(load)
                elif run.kinds[load] == "registers":
                    ends.add(f"register {load_pin}")
                else:
                    ends.add("other logic")
    return " and ".join(sorted(ends)) or "nothing"


def hold_tables(run, limit=None):
    names = run.names_of(lambda kind, name: kind == "hold buffers")
    starts = {name: chain_start(run, name) for name in names}
    power = run.power(names)[3]

    cells = defaultdict(list)
    for name in names:
        cells[run.instances[name]["cell"]].append(name)
    by_cell = Table("Hold buffers by cell", ["cell", "count", "mW", "uW each"])
    for cell, members in sorted(cells.items()):
        part = run.power(members)[3]
        by_cell.add(cell, len(members), mw(part), uw(part / len(members)))
    if names:
        by_cell.add("all", len(names), mw(power), uw(power / len(names)))

    by_start = Table("Hold buffers by start of chain", ["chain starts at", "buffers", "mW", "share of hold %",
                                                        "longest chain"])

    def add(label, members):
        part = run.power(members)[3]
        longest = max((starts[name][2] for name in members), default=0)
        by_start.add(label, len(members), mw(part), share(part, power), longest)

    for start in ("input port", "register", "other logic"):
        add(start, [name for name in names if starts[name][0] == start])
    add("  of which gates with an input port's signal", [name for name in names if starts[name][3]])
    add("all", names)

    ends = defaultdict(list)
    for name in names:
        ends[chain_ends(run, name)].append(name)
    by_end = Table("Hold buffers by end of chain", ["chain ends at", "buffers", "mW", "share of hold %"])
    for end, members in sorted(ends.items(), key=lambda item: -len(item[1])):
        part = run.power(members)[3]
        by_end.add(end, len(members), mw(part), share(part, power))

    sources = defaultdict(list)
    for name, (start, source, length, fed) in starts.items():
        sources[start, source].append(name)
    by_source = Table("Hold buffers by source", ["source", "starts at", "buffers", "mW"])
    ranked = sorted(sources.items(), key=lambda item: -run.power(item[1])[3])
    shown = ranked if limit is None else ranked[:limit]
    for (start, source), members in shown:
        by_source.add(source, start, len(members), mw(run.power(members)[3]))
    rest = [name for key, members in ranked[len(shown):] for name in members]
    if rest:
        by_source.add(f"{len(ranked) - len(shown)} other sources", "", len(rest), mw(run.power(rest)[3]))
    return [by_cell, by_start, by_end, by_source]


# Repair buffers and tie cells

def repair_table(run):
    groups = defaultdict(lambda: defaultdict(list))
    for name, kind in run.kinds.items():
        if kind.startswith("repair"):
            groups[kind][run.instances[name]["cell"].split("_ASAP7_")[0]].append(name)
    table = Table("Repair buffers and logic by kind", ["kind", "count", "mW", "uW each", "cells"])
    for kind in sorted(groups, key=lambda kind: -run.power([n for m in groups[kind].values() for n in m])[3]):
        members = [name for names in groups[kind].values() for name in names]
        power = run.power(members)[3]
        common = sorted(groups[kind].items(), key=lambda item: -len(item[1]))
        cells = ", ".join(f"{cell} {len(names)}" for cell, names in common[:3])
        if len(common) > 3:
            cells += f", {len(common) - 3} more"
        table.add(kind.split(": ", 1)[1] + (" (logic)" if kind.startswith("repair logic") else ""), len(members),
                  mw(power), uw(power / len(members)), cells)
    return table


def tie_table(run):
    groups = defaultdict(list)
    fed = defaultdict(set)
    for name in run.names_of(lambda kind, name: kind == "tie cells"):
        nets = [net for pin, net in run.netlist.pins[name].items() if pin in OUTPUT_PINS and net]
        loads = [load for net in nets for load in run.netlist.loads.get(net, [])]
        if any(net in run.netlist.outputs for net in nets):
            drives = "an output port"
        elif not loads:
            drives = "nothing"
        elif all(run.kinds[load] == "registers" for load, pin in loads):
            drives = "registers only"
        else:
            drives = "other cells"
        groups[drives].append(name)
        fed[drives].update(load for load, pin in loads if run.kinds[load] == "registers")
    table = Table("Tie cells by what they drive", ["tie cells drive", "count", "mW", "registers fed",
                                                   "registers mW"])
    for drives, members in sorted(groups.items()):
        table.add(drives, len(members), mw(run.power(members)[3]), len(fed[drives]),
                  mw(run.power(fed[drives])[3]))
    members = [name for names in groups.values() for name in names]
    table.add("all", len(members), mw(run.power(members)[3]), "", "")
    return table


# Reports

def breakdown(run, limit):
    tables = [figure_table(run), kind_table(run), flavour_table(run), register_table(run, limit),
              clock_table(run), clock_stage_table(run), *hold_tables(run, limit), repair_table(run), tie_table(run)]
    check, misses = sum_check(run)
    return tables + [check], misses


def comparison(before, after):
    old = dict(main_groups(before))
    new = dict(main_groups(after))
    labels = [label for label, value in main_groups(before)]
    labels += [label for label, value in main_groups(after) if label not in old]
    table = Table("Before and after", ["group", "before mW", "after mW", "change mW", "change %"])
    for label in labels:
        was, now = old.get(label, 0.0), new.get(label, 0.0)
        table.add(label, f"{was:.3f}" if label in old else "--", f"{now:.3f}" if label in new else "--",
                  f"{now - was:+.3f}", f"{100 * (now - was) / was:+.2f}" if was else "--")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", type=Path, help="sign-off folder of the tile")
    parser.add_argument("--before", type=Path, help="sign-off folder before a change")
    parser.add_argument("--after", type=Path, help="sign-off folder after it")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText")
    parser.add_argument("--limit", type=int, default=25, help="rows of the per-name tables, 0 for all")
    args = parser.parse_args()
    if bool(args.before) != bool(args.after):
        parser.error("--before and --after go together")
    if bool(args.folder) == bool(args.before):
        parser.error("give either a folder or --before and --after")

    try:
        if args.folder:
            run = Run(args.folder)
            tables, misses = breakdown(run, args.limit or None)
        else:
            before, after = Run(args.before), Run(args.after)
            tables, misses = [comparison(before, after)], []
            for run in (before, after):
                misses += [f"{run.folder}: {miss}" for miss in sum_check(run)[1]]
    except Failure as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1

    print("\n".join(table.text() for table in tables))
    if args.rst:
        args.rst.write_text("\n".join(table.rst() for table in tables))
    if misses:
        for miss in misses:
            print(f"power_breakdown: FAIL {miss}", file=sys.stderr)
        return 1
    print("power_breakdown: sums within 0.1 % of power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
