#!/usr/bin/env python3
"""Adds a block's power at the power virus to its typical Liberty view."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="typical view written by the layout tool")
    parser.add_argument("report", help="report.json of the block's sign-off run")
    parser.add_argument("output")
    parser.add_argument("--cell", default="attn_tile")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    try:
        period_ns = float(figures["period_ns"])
        leakage_mw = float(figures["leakage_power_mw"])
        dynamic_mw = float(figures["power_mw"]) - leakage_mw
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"liberty_power: FAIL no usable power figure in {args.report}: {error}")

    text = open(args.liberty).read()
    units = re.search(r"leakage_power_unit\s*:\s*1pW\s*;", text)
    scales = re.search(r"capacitive_load_unit\s*\(1,fF\)\s*;", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not scales:
        sys.exit("liberty_power: FAIL the view's units are not 1pW, 1fF and 1V")

    # Leakage in pW, and the dynamic power as energy in fJ at each rising edge of the clock.
    leakage_pw = leakage_mw * 1e9
    energy_fj = dynamic_mw * 1e-3 * period_ns * 1e-9 * 1e15
    cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{\n' % re.escape(args.cell), text)
    pin = re.search(r'\n(\s*)pin\s*\(\s*"?%s"?\s*\)\s*\{\n' % re.escape(args.clock), text)
    if not cell or not pin or pin.start() < cell.end():
        sys.exit(f"liberty_power: FAIL no cell {args.cell} with a pin {args.clock} in {args.liberty}")
    if "cell_leakage_power" in text or "internal_power" in text[pin.end():pin.end() + 4000]:
        sys.exit(f"liberty_power: FAIL {args.liberty} has power figures already")

    indent = pin.group(1) + "  "
    power = (f"{indent}internal_power() {{\n"
             f"{indent}  rise_power(scalar) {{ values(\"{energy_fj:.1f}\"); }}\n"
             f"{indent}  fall_power(scalar) {{ values(\"0\"); }}\n"
             f"{indent}}}\n")
    text = text[:pin.end()] + power + text[pin.end():]
    text = text[:cell.end()] + f"    cell_leakage_power : {leakage_pw:.0f};\n" + text[cell.end():]
    open(args.output, "w").write(text)
    print(f"liberty_power: {args.cell} leakage {leakage_mw:.4f} mW, {energy_fj:.1f} fJ a cycle "
          f"({dynamic_mw:.3f} mW at {1 / period_ns:.3f} GHz)")


if __name__ == "__main__":
    main()
