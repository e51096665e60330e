#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder from the files in it and the results of its checks."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = (("SS", "slow", "ss"), ("TT", "typical", "tt"), ("FF", "fast", "ff"))

# File, contents, what made it, the checks that read it
FILES = [
    ("attn_cluster.gds", "Cluster layout with the eight tiles merged",
     "``cluster-final``, GDS merge of the routed cluster and the tile's GDS", ["handoff_gds"]),
    ("attn_cluster.lef", "Cluster abstract: signal pins, M9 supply pins, obstructions",
     "``cluster-abstract``, abstract of the final database", ["readback_attn_cluster"]),
    *[(f"attn_cluster_{view}.lib", f"Cluster timing view at {corner}",
       f"``cluster-views``, timing model with the {corner} libraries and the flow's parasitics",
       ["readback_attn_cluster"]) for corner, view, _ in CORNERS],
    ("attn_cluster.v", "Cluster netlist (tiles as ``attn_tile`` instances)", "``cluster-final``, routed netlist",
     ["readback_sdc_func", "readback_sdc_shift", "handoff_activity", "handoff_saif"]),
    *[(f"attn_cluster_{corner}.spef", f"Cluster parasitics at {corner}",
       "``signoff``, extraction step of the cluster's sign-off run", ["readback_spef_cluster"])
      for corner, _, _ in CORNERS],
    *[(f"attn_cluster_{mode}.sdc", f"Cluster constraints, {text} mode, as plain numbers",
       f"``handoff-sdc``, constraints/cluster_{mode}.sdc read on the netlist and written out",
       [f"write_sdc_{mode}", "handoff_sdc", f"readback_sdc_{mode}"]) for mode, text in (("func", "functional"), ("shift", "scan shift"))],
    ("attn_tile.gds", "Tile layout", "``tile-final``, GDS merge of the routed tile", ["handoff_gds"]),
    ("attn_tile.lef", "Tile abstract", "``tile-abstract``, abstract of the final database", ["readback_attn_tile"]),
    *[(f"attn_tile_{view}.lib", f"Tile timing view at {corner}",
       f"``tile-views``, timing model with the {corner} libraries", ["readback_attn_tile"])
      for corner, view, _ in CORNERS],
    ("attn_tile.v", "Tile netlist", "``tile-final``, routed netlist",
     ["handoff_activity", "handoff_saif"]),
    *[(f"attn_tile_{corner}.spef", f"Tile parasitics at {corner}",
       "``signoff``, extraction step of the tile's sign-off run", ["readback_spef_tile"]) for corner, _, _ in CORNERS],
    ("thermal_sensor.lef", "Sensor abstract", "In the repository (``views/``)", ["readback_thermal_sensor"]),
    *[(f"thermal_sensor_{suffix}.lib", f"Sensor timing view at {corner}, without arcs",
       "In the repository (``views/``)", ["readback_thermal_sensor"]) for corner, _, suffix in CORNERS],
    ("thermal_sensor_model.sv", "Behavioural model of the sensor", "In the repository (``tb/``)",
     ["handoff_activity"]),
    ("attn_cluster_virus.saif", "Power-virus activity of the final netlists",
     "``handoff-activity``, bench run ``+test=virus`` on the gates", ["handoff_activity", "handoff_saif"]),
]
# The base of release 1.5 also hands off the 888.8 ps constraints, its scan chains and its spare cells.
BASE_FILES = [
    *[(f"attn_cluster_{mode}_1125.sdc", f"Cluster constraints at 888.8 ps, {text} mode, as plain numbers",
       f"``handoff-sdc``, constraints/cluster_{mode}.sdc read on the netlist and written out",
       [f"write_sdc_{mode}_1125", "handoff_sdc_1125", f"readback_sdc_{mode}_1125"])
      for mode, text in (("func", "functional"), ("shift", "scan shift"))],
    ("attn_cluster_chains.txt", "Scan chains of the cluster, tiles included: chain, position and flop",
     "``checks-spare``, traced from the final netlists of the sign-off run", ["chain_list_cluster"]),
    ("attn_tile_chains.txt", "Scan chains of the tile: chain, position and flop",
     "``checks-spare``, traced from the final netlist of the sign-off run", ["chain_list_tile"]),
    ("attn_cluster_islands.txt", "Spare islands and revision tie cells of the cluster, with sites and cells",
     "``islands-cluster`` on the final DEF of the sign-off run", ["islands_cluster"]),
    ("attn_tile_islands.txt", "Spare islands of the tile, with sites and cells",
     "``islands-tile`` on the final DEF of the sign-off run", ["islands_tile"]),
]
# Release 1.6, a metal fix of the base, adds its change file and the layers that it changed.
METAL_FILES = [
    ("attn_cluster_changes.txt", "Change file of the metal fix: instance, pin, net before and after",
     "In the repository (``flow/metal``)", ["islands_cluster"]),
    ("attn_cluster_layers_changed.txt", "Layers of the GDS that the fix changed, against release 1.5's",
     "``metal-gds-layers`` on the hand-off's GDS", ["gds_layers"]),
]
# Its abstract and chains are also compared with release 1.5's.
METAL_CHECKS = {"attn_cluster.lef": ["abstract_base"], "attn_cluster_chains.txt": ["chain_list_base"]}
# Release 1.7 also fixes the tile in metal: its change file and layers, and its abstract and chains against
# release 1.5's.
TILE_FIX_FILES = [
    ("attn_tile_changes.txt", "Change file of the tile's metal fix: instance, pin, net before and after",
     "In the repository (``flow/metal``)", ["islands_tile"]),
    ("attn_tile_layers_changed.txt", "Layers of the tile's GDS that the fix changed, against release 1.5's",
     "``nan-gds-layers`` on the hand-off's GDS", ["gds_layers_tile"]),
]
TILE_FIX_CHECKS = {"attn_tile.lef": ["abstract_tile_base"], "attn_tile_chains.txt": ["chain_list_tile_base"]}
FIGURE = ("IR drop map, copied from doc/figures", "``handoff-files``, copy")
MANIFEST = "MANIFEST.rst"


def read_checks(work):
    """{name: (verdict, detail, [detail lines])} from the .check files of the work folder."""
    checks = {}
    for path in sorted(work.glob("*.check")):
        lines = path.read_text().splitlines()
        verdicts = [line for line in lines if line.startswith("CHECK ")]
        if not verdicts:
            continue
        _, name, verdict, *rest = verdicts[-1].split(" ", 3)
        details = [line.removeprefix("READBACK ") for line in lines if line.startswith("READBACK ")]
        checks[name] = (verdict, rest[0] if rest else "", details)
    return checks


def table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the hand-off folder")
    parser.add_argument("work", type=Path, help="folder with the checks' results (*.check)")
    parser.add_argument("--activity", type=Path, help="figures of the activity run")
    parser.add_argument("--base", action="store_true", help="the spare-cell base's hand-off, with its extra files")
    parser.add_argument("--metal", action="store_true", help="a metal fix's hand-off, with its change file and layers")
    parser.add_argument("--tile-fix", action="store_true",
                        help="a metal fix of the tile as well, with the tile's change file and layers")
    parser.add_argument("--figure", action="append", default=[],
                        help="a picture that the folder must hold (repeatable); a missing one is a problem")
    args = parser.parse_args()

    checks = read_checks(args.work)
    present = {path.name for path in args.folder.iterdir() if path.is_file()} - {MANIFEST}
    figures = sorted(set(args.figure) | {name for name in present if re.search(r"(^|_)ir(_|\.png$)", name)})
    listed = (list(FILES) + (BASE_FILES if args.base else []) + (METAL_FILES if args.metal else [])
              + (TILE_FIX_FILES if args.tile_fix else []) + [(name, *FIGURE, []) for name in figures])
    names = {name for name, *_ in listed}
    problems = []

    rows = [["File", "Contents", "Made by", "Checked by"]]
    for name, contents, made, wanted in listed:
        if args.metal:
            wanted = wanted + METAL_CHECKS.get(name, [])
        if args.tile_fix:
            wanted = wanted + TILE_FIX_CHECKS.get(name, [])
        if name not in present:
            problems.append(f"{name} is missing")
            rows.append([f"``{name}``", contents, made, "MISSING from the folder"])
            continue
        verdicts = []
        for check in wanted:
            verdict = checks.get(check, ("NOT RUN", "", []))[0]
            verdicts.append(f"``{check}`` {verdict}")
            if verdict != "PASS":
                problems.append(f"{check} {verdict} for {name}")
        rows.append([f"``{name}``", contents, made, ", ".join(verdicts) if verdicts else "not checked"])
    for name in sorted(present - names):
        problems.append(f"{name} is not in the list of views")
        rows.append([f"``{name}``", "Unknown", "Unknown", "not checked"])

    if checks.get("handoff_gds", ("",))[0] == "PASS":
        merged = "The cluster's GDS holds the tiles' own layout, placed eight times (check ``handoff_gds``)."
    else:
        merged = "The tiles' layout in the cluster's GDS is NOT confirmed (check ``handoff_gds``)."
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            cwd=Path(__file__).resolve().parent).stdout.strip() or "unknown"
    lines = ["Furlong-ATTN hand-off views", "===========================", "",
             f"Generated by ``scripts/handoff_manifest.py`` in ``make views-check``, the last step of ``make views``, "
             f"at commit {commit}. Do not edit.", "",
             "Every file of the folder is listed with the make target and step that made it and the checks that read "
             "it. " + merged + " The SPEF files come from the last sign-off run of each level, not from "
             "``make views``.", "", "Files", "-----", ""]
    lines += table(rows, [24, 30, 28, 18])

    lines += ["", "Checks", "------", "",
              "The lines under each check are what it read and found. The layout tool's checks each ran in a fresh "
              "session.", ""]
    for name, (verdict, detail, details) in sorted(checks.items()):
        lines += [f"``{name}`` {verdict}", f"   {detail}", ""]
        lines += [f"   * {line}" for line in details]
        if details:
            lines.append("")
    activity = args.activity
    if activity and activity.is_file():
        lines += ["Activity run", "------------", "", "::", ""]
        lines += [f"   {line}" for line in activity.read_text().splitlines()]
        lines.append("")

    unchecked = [name for name, _, _, wanted in listed if not wanted and name in present]
    lines += ["Not checked", "-----------", ""]
    lines += [f"* ``{name}``: copied as it is." for name in unchecked]
    lines += ["* The GDS files are not run through DRC or LVS here, and the timing of the Liberty views is not "
              "compared with a timing run of the netlists. The sign-off runs do both."]
    lines += ["", "Problems", "--------", ""]
    lines += [f"* {problem}" for problem in problems] or ["None."]

    (args.folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"MANIFEST {len(listed)} files listed, {len(problems)} problems")
    for problem in problems:
        print(f"MANIFEST problem: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
