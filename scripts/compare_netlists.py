#!/usr/bin/env python3
"""Compare two flat gate-level Verilog netlists of one top: cells, connections and register names.

Instances are paired by name and must have the same cell. Nets are compared by what they join, not by their
names: each net becomes the set of instance pins (with the bit of a bus pin) and port bits on it, after
joining the nets of every assign, and the two netlists must have the same sets. Registers are the instances
whose cell is a flop, a latch or a clock gate, and are counted on their own.

    compare_netlists.py [--name NAME] [--swap-first-data] REFERENCE.v CANDIDATE.v

--swap-first-data swaps the D nets of the candidate's first two registers by name, for the self-test. Prints
one line 'CHECK NAME PASS|FAIL ...' and exits 1 on any difference, or on a line that it can't read.
"""
import argparse
import re
import sys
from collections import Counter

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET_REF = re.compile(r"^(" + IDENT + r")\s*(?:\[(\d+)\])?$")
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, sep):
    """Split on sep outside parentheses and braces."""
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(text):
        if ch in "({":
            depth += 1
        elif ch in ")}":
            depth -= 1
        elif ch == sep and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts


def net_name(ref):
    ref = ref.strip()
    if CONSTANT.match(ref):
        return "const:" + ref
    m = NET_REF.match(ref)
    if not m:
        raise NetlistError("can't read net reference %r" % ref)
    name = m.group(1)
    if name.startswith("\\"):
        name = name[1:]
    return name if m.group(2) is None else "%s[%s]" % (name, m.group(2))


def expression_bits(expr):
    """Nets of a pin expression, most significant first."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise NetlistError("can't read concatenation %r" % expr[:60])
        return [net_name(part) for part in split_top(expr[1:-1], ",")]
    return [net_name(expr)]


def read_netlist(path, top=None):
    text = strip_comments(open(path).read())
    modules = re.findall(r"\bmodule\s+(" + IDENT + r")\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise NetlistError("%s: no module" % path)
    if top is None:
        name, _, body = modules[-1]
    else:
        matches = [m for m in modules if m[0] == top]
        if not matches:
            raise NetlistError("%s: no module %s" % (path, top))
        name, _, body = matches[0]
    instances = {}
    pins = {}
    ports = []
    assigns = []
    for statement in split_top(body, ";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "inout"):
            m = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            for port in m.group(4).split(","):
                port = port.strip().lstrip("\\")
                if m.group(2) is None:
                    ports.append(port)
                else:
                    hi, lo = int(m.group(2)), int(m.group(3))
                    step = 1 if hi >= lo else -1
                    ports.extend("%s[%d]" % (port, i) for i in range(lo, hi + step, step))
            continue
        if head == "wire":
            continue
        if head == "assign":
            m = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if not m:
                raise NetlistError("%s: can't read %r" % (path, statement[:80]))
            left, right = expression_bits(m.group(1)), expression_bits(m.group(2))
            if len(left) != len(right):
                raise NetlistError("%s: widths differ in %r" % (path, statement[:80]))
            assigns.extend(zip(left, right))
            continue
        m = re.match(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", statement)
        if not m:
            raise NetlistError("%s: can't read %r" % (path, statement[:80]))
        cell, inst, connections = m.group(1), m.group(2).lstrip("\\"), m.group(3)
        if inst in instances:
            raise NetlistError("%s: instance %s twice" % (path, inst))
        instances[inst] = cell
        pins[inst] = {}
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pm = re.match(r"^\.(" + IDENT + r")\s*\((.*)\)$", connection, flags=re.S)
            if not pm:
                raise NetlistError("%s: can't read pin %r of %s" % (path, connection[:60], inst))
            pins[inst][pm.group(1)] = expression_bits(pm.group(2))
    return {"name": name, "instances": instances, "pins": pins, "ports": ports, "assigns": assigns}


def connection_sets(netlist):
    parent = {}

    def find(x):
        parent.setdefault(x, x)
        while parent[x] != x:
            parent[x] = parent[parent[x]]
            x = parent[x]
        return x

    for a, b in netlist["assigns"]:
        parent[find(a)] = find(b)
    members = {}
    for port in netlist["ports"]:
        members.setdefault(find(port), set()).add("port " + port)
    for inst, pinmap in netlist["pins"].items():
        for pin, bits in pinmap.items():
            width = len(bits)
            for pos, net in enumerate(bits):
                endpoint = "%s/%s" % (inst, pin) if width == 1 else "%s/%s[%d]" % (inst, pin, width - 1 - pos)
                key = find(net)
                if key.startswith("const:"):
                    endpoint += "=" + key
                members.setdefault(key, set()).add(endpoint)
    return Counter(frozenset(m) for k, m in members.items() if not k.startswith("const:") or len(m) > 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--name", default="netlist_compare")
    parser.add_argument("--top", default=None)
    parser.add_argument("--swap-first-data", action="store_true")
    args = parser.parse_args()
    try:
        ref = read_netlist(args.reference, args.top)
        cand = read_netlist(args.candidate, args.top)
    except (OSError, NetlistError) as error:
        print("CHECK %s FAIL %s" % (args.name, error))
        return 1
    if args.swap_first_data:
        regs = sorted(i for i, c in cand["instances"].items() if REGISTER_CELL.match(c) and "D" in cand["pins"][i])
        if len(regs) < 2:
            print("CHECK %s FAIL fewer than two registers to swap" % args.name)
            return 1
        a, b = regs[0], regs[1]
        cand["pins"][a]["D"], cand["pins"][b]["D"] = cand["pins"][b]["D"], cand["pins"][a]["D"]
        print("swapped the D nets of %s and %s" % (a, b))

    problems = []
    ri, ci = ref["instances"], cand["instances"]
    only_ref = sorted(set(ri) - set(ci))
    only_cand = sorted(set(ci) - set(ri))
    other_cell = sorted(i for i in set(ri) & set(ci) if ri[i] != ci[i])
    registers_ref = sorted(i for i, c in ri.items() if REGISTER_CELL.match(c))
    registers_cand = sorted(i for i, c in ci.items() if REGISTER_CELL.match(c))
    if only_ref:
        problems.append("%d instances only in the reference, such as %s" % (len(only_ref), only_ref[0]))
    if only_cand:
        problems.append("%d instances only in the candidate, such as %s" % (len(only_cand), only_cand[0]))
    if other_cell:
        problems.append("%d instances with another cell, such as %s" % (len(other_cell), other_cell[0]))
    if registers_ref != registers_cand:
        problems.append("register names differ")
    if sorted(ref["ports"]) != sorted(cand["ports"]):
        problems.append("ports differ")
    sets_ref, sets_cand = connection_sets(ref), connection_sets(cand)
    missing = sets_ref - sets_cand
    extra = sets_cand - sets_ref
    if missing or extra:
        sample = sorted(sorted(s) for s in missing)[:1]
        problems.append("%d nets of the reference joined otherwise in the candidate%s"
                        % (sum(missing.values()), ", such as %s" % ", ".join(sample[0][:4]) if sample else ""))
    print("%s: %d instances (%d registers), %d nets, %d ports; %s: %d instances (%d registers), %d nets"
          % (args.reference, len(ri), len(registers_ref), sum(sets_ref.values()), len(ref["ports"]),
             args.candidate, len(ci), len(registers_cand), sum(sets_cand.values())))
    if problems:
        print("CHECK %s FAIL %s" % (args.name, "; ".join(problems)))
        return 1
    print("CHECK %s PASS cells, connections and register names equal (%d instances, %d registers, %d nets)"
          % (args.name, len(ri), len(registers_ref), sum(sets_ref.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
