"""Layer comparison of two GDS files, on small hand-made layouts and on the trial metal-only fix."""

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_gds_layers.py"
REAL_BASE = ROOT / "build" / "cluster_spare" / "final.gds"
REAL_FIXED = ROOT / "build" / "spare_trial" / "cluster" / "final.gds"

TOP = "attn_cluster"
INVERTER = "INVx1_ASAP7_75t_R"
VIA = "VIA_VIA12"
ACTIVE, GATE, BOUNDARY = (11, 0), (7, 0), (100, 0)
M1, M1_PIN, M1_LABEL, V1, M2, M2_LABEL, M3 = (19, 0), (19, 251), (19, 2), (21, 0), (20, 0), (20, 2), (30, 0)


# Layouts

def build(reverse=False):
    """Top with inverters, a via and some wires, in units of 0.25 nm as the flow writes them."""
    layout = db.Layout()
    layout.dbu = 0.00025

    inverter = layout.create_cell(INVERTER)
    shapes = [(ACTIVE, db.Box(0, 100, 648, 980)), (GATE, db.Box(300, 0, 348, 1080)),
              (M1, db.Box(100, 200, 172, 880)), (M1_PIN, db.Box(100, 200, 172, 880)),
              (M1_LABEL, db.Text("A", db.Trans(136, 540))), (BOUNDARY, db.Box(0, 0, 648, 1080))]
    via = layout.create_cell(VIA)
    via_shapes = [(M1, db.Box(-36, -44, 36, 44)), (V1, db.Box(-36, -36, 36, 36)), (M2, db.Box(-56, -36, 56, 36))]
    top = layout.create_cell(TOP)
    wire = [db.Point(400, 1500), db.Point(4000, 1500), db.Point(4000, 3000)]
    outline = [db.Point(0, 5000), db.Point(0, 6000), db.Point(800, 6000), db.Point(800, 5400), db.Point(400, 5000)]
    top_shapes = [(M2, db.Path(wire, 72, 36, 0, False)), (M3, db.Box(3964, 1000, 4036, 4000)),
                  (M3, db.Polygon(outline)), (M2_LABEL, db.Text("clock", db.Trans(400, 1500))),
                  (BOUNDARY, db.Box(0, 0, 8000, 8000))]
    if reverse:
        # Same shapes, written in another order, with the path and the polygon given from their other ends
        top_shapes[0] = (M2, db.Path(wire[::-1], 72, 0, 36, False))
        top_shapes[2] = (M3, db.Polygon(outline[2:] + outline[:2]))
        for group in (shapes, via_shapes, top_shapes):
            group.reverse()
    for cell, group in ((inverter, shapes), (via, via_shapes), (top, top_shapes)):
        for layer, shape in group:
            cell.shapes(layout.layer(*layer)).insert(shape)

    instances = [db.CellInstArray(inverter.cell_index(), db.Trans(1080, 0)),
                 db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 2160, 2160)),
                 db.CellInstArray(inverter.cell_index(), db.Trans(0, 4320), db.Vector(648, 0), db.Vector(0, 1080), 4, 2),
                 db.CellInstArray(via.cell_index(), db.Trans(400, 1500)),
                 db.CellInstArray(via.cell_index(), db.Trans(4000, 3000))]
    for instance in reversed(instances) if reverse else instances:
        top.insert(instance)
    return layout


def write(layout, path):
    layout.write(str(path))
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, lines[-1] if lines else ""


def compare(tmp_path, change=None, *options):
    base = write(build(), tmp_path / "base.gds")
    fixed = build()
    if change:
        change(fixed)
    write(fixed, tmp_path / "fixed.gds")
    return run("--base", base, "--fixed", tmp_path / "fixed.gds", *options)


def add_shape(cell_name, layer, shape):
    def change(layout):
        layout.cell(cell_name).shapes(layout.layer(*layer)).insert(shape)
    return change


def first_instance(layout, child):
    top = layout.cell(TOP)
    return next(instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == child)


# Passing changes

def test_identical_files_pass(tmp_path):
    code, lines, verdict = compare(tmp_path)
    assert code == 0
    assert verdict == "CHECK gds_layers PASS no layer changed, 3 cells equal"
    assert lines == [verdict]


def test_order_of_shapes_and_instances_does_not_matter(tmp_path):
    base = write(build(), tmp_path / "base.gds")
    fixed = write(build(reverse=True), tmp_path / "fixed.gds")
    code, _, verdict = run("--base", base, "--fixed", fixed, "--top", TOP)
    assert code == 0
    assert "no layer changed" in verdict


def test_metal_change_passes_and_names_the_layer(tmp_path):
    path = db.Path([db.Point(1000, 7000), db.Point(6000, 7000)], 72, 36, 36, False)
    code, lines, verdict = compare(tmp_path, add_shape(TOP, M3, path))
    assert code == 0
    assert verdict == "CHECK gds_layers PASS only metal and via layers changed: M3 30/0, in 1 of 3 cells"
    assert lines[0].split()[:8] == ["layer", "M3", "30/0", "added", "1", "removed", "0", "cells"]


def test_rerouted_wire_with_new_vias_passes(tmp_path):
    def change(layout):
        top = layout.cell(TOP)
        top.shapes(layout.layer(*M2)).clear()
        first_instance(layout, VIA).delete()
        via = layout.cell(VIA).cell_index()
        for x in (1000, 2000):
            top.insert(db.CellInstArray(via, db.Trans(x, 1500)))
        top.shapes(layout.layer(*M2)).insert(db.Path([db.Point(1000, 1500), db.Point(2000, 1500)], 72, 36, 36, False))

    code, lines, verdict = compare(tmp_path, change, "--report", tmp_path / "layers.tsv")
    assert code == 0
    assert verdict.startswith("CHECK gds_layers PASS only metal and via layers changed: M1 19/0, M2 20/0, V1 21/0,")
    rows = [line.split("\t") for line in (tmp_path / "layers.tsv").read_text().splitlines() if not line.startswith("#")]
    assert rows[0] == ["layer", "number", "added", "removed", "cells", "allowed"]
    assert rows[1:] == [["M1", "19/0", "2", "1", TOP, "yes"], ["M2", "20/0", "3", "2", TOP, "yes"],
                        ["V1", "21/0", "2", "1", TOP, "yes"]]


def test_pin_and_label_change_in_a_cell_passes(tmp_path):
    def change(layout):
        inverter = layout.cell(INVERTER)
        for layer in (M1_PIN, M1_LABEL):
            inverter.shapes(layout.layer(*layer)).clear()
        inverter.shapes(layout.layer(*M1_PIN)).insert(db.Box(100, 200, 172, 800))
        inverter.shapes(layout.layer(*M1_LABEL)).insert(db.Text("A", db.Trans(136, 500)))

    code, lines, verdict = compare(tmp_path, change)
    assert code == 0
    assert "M1.label 19/2, M1.pin 19/251, in 1 of 3 cells" in verdict
    assert "(%s)" % INVERTER in lines[0]


def test_new_via_cell_passes(tmp_path):
    def change(layout):
        via = layout.create_cell("VIA_VIA23")
        for layer, box in ((M2, db.Box(-56, -36, 56, 36)), ((25, 0), db.Box(-36, -36, 36, 36)),
                           (M3, db.Box(-36, -56, 36, 56))):
            via.shapes(layout.layer(*layer)).insert(box)
        layout.cell(TOP).insert(db.CellInstArray(via.cell_index(), db.Trans(4000, 1500)))

    code, lines, verdict = compare(tmp_path, change)
    assert code == 0
    assert "cell VIA_VIA23 added, holding routing layers only" in lines
    assert "M2 20/0, V2 25/0, M3 30/0" in verdict


# Failing changes

@pytest.mark.parametrize("cell, layer, name", [(INVERTER, GATE, "Gate 7/0"), (INVERTER, ACTIVE, "Active 11/0"),
                                               (TOP, ACTIVE, "Active 11/0"), (TOP, (1, 0), "well 1/0"),
                                               (TOP, BOUNDARY, "BOUNDARY 100/0"), (TOP, (31, 0), "31/0")])
def test_base_layer_change_fails_naming_the_layer(tmp_path, cell, layer, name):
    code, lines, verdict = compare(tmp_path, add_shape(cell, layer, db.Box(200, 200, 300, 300)))
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL layers other than metal and via changed: %s" % name
    assert lines[0].endswith("not allowed")


def test_removed_gate_shape_fails(tmp_path):
    code, lines, verdict = compare(tmp_path, lambda layout: layout.cell(INVERTER).shapes(layout.layer(*GATE)).clear())
    assert code == 1
    assert "Gate 7/0" in verdict
    assert "added      0 removed      1 cells 1 (%s)" % INVERTER in lines[0]


def test_metal_beside_a_base_layer_change_still_fails(tmp_path):
    def change(layout):
        add_shape(TOP, M3, db.Box(6000, 6000, 6072, 7000))(layout)
        add_shape(INVERTER, ACTIVE, db.Box(0, 0, 100, 100))(layout)

    code, _, verdict = compare(tmp_path, change)
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL layers other than metal and via changed: Active 11/0"


def test_moved_instance_fails(tmp_path):
    code, lines, verdict = compare(tmp_path, lambda layout: first_instance(layout, INVERTER).transform(db.Trans(54, 0)))
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL 1 instance added in %s, 1 instance removed in %s" % (TOP, TOP)
    assert "instance in %s added: %s r0 1134,0" % (TOP, INVERTER) in lines


def test_turned_instance_fails(tmp_path):
    code, _, verdict = compare(tmp_path, lambda layout: first_instance(layout, INVERTER).transform(db.Trans.M0))
    assert code == 1
    assert "1 instance added in %s, 1 instance removed in %s" % (TOP, TOP) in verdict


def test_added_and_removed_instances_fail(tmp_path):
    def add(layout):
        layout.cell(TOP).insert(db.CellInstArray(layout.cell(INVERTER).cell_index(), db.Trans(6480, 0)))

    code, _, verdict = compare(tmp_path, add)
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL 1 instance added in %s" % TOP
    code, _, verdict = compare(tmp_path, lambda layout: first_instance(layout, INVERTER).delete())
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL 1 instance removed in %s" % TOP


def test_changed_array_fails(tmp_path):
    def change(layout):
        array = next(instance for instance in layout.cell(TOP).each_inst() if instance.is_regular_array())
        array.na = 3

    code, lines, verdict = compare(tmp_path, change)
    assert code == 1
    assert "1 instance added in %s, 1 instance removed in %s" % (TOP, TOP) in verdict
    assert "instance in %s added: %s r0 0,4320 array 2 x 0,1080 and 3 x 648,0" % (TOP, INVERTER) in lines


def test_added_cell_fails(tmp_path):
    def change(layout):
        spare = layout.create_cell("NAND2x1_ASAP7_75t_R")
        spare.shapes(layout.layer(*ACTIVE)).insert(db.Box(0, 100, 972, 980))
        layout.cell(TOP).insert(db.CellInstArray(spare.cell_index(), db.Trans(6480, 0)))

    code, _, verdict = compare(tmp_path, change)
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL cell NAND2x1_ASAP7_75t_R added, 1 instance added in %s" % TOP


def test_removed_cell_fails(tmp_path):
    def change(layout):
        for instance in list(layout.cell(TOP).each_inst()):
            if layout.cell(instance.cell_index).name == INVERTER:
                instance.delete()
        layout.delete_cell(layout.cell(INVERTER).cell_index())

    code, _, verdict = compare(tmp_path, change)
    assert code == 1
    assert verdict.startswith("CHECK gds_layers FAIL cell %s removed, 3 instances removed in %s" % (INVERTER, TOP))


def test_other_database_unit_fails(tmp_path):
    def change(layout):
        layout.dbu = 0.001

    code, _, verdict = compare(tmp_path, change)
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL database unit 0.00025 um against 0.001 um"


def test_other_top_cell_fails(tmp_path):
    code, _, verdict = compare(tmp_path, lambda layout: layout.rename_cell(layout.cell(TOP).cell_index(), "attn_top"))
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL %s has no cell %s" % (tmp_path / "fixed.gds", TOP)


# Checks that cannot run

def test_missing_file_fails(tmp_path):
    base = write(build(), tmp_path / "base.gds")
    code, _, verdict = run("--base", base, "--fixed", tmp_path / "absent.gds", "--report", tmp_path / "layers.tsv")
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL %s does not exist" % (tmp_path / "absent.gds")
    assert (tmp_path / "layers.tsv").read_text().splitlines()[-1] == "# " + verdict


def test_unreadable_file_fails(tmp_path):
    base = write(build(), tmp_path / "base.gds")
    broken = tmp_path / "broken.gds"
    broken.write_bytes(base.read_bytes()[:600])
    code, _, verdict = run("--base", base, "--fixed", broken)
    assert code == 1
    assert verdict.startswith("CHECK gds_layers FAIL cannot read %s" % broken)


def test_missing_top_cell_fails(tmp_path):
    code, _, verdict = compare(tmp_path, None, "--top", "attn_tile")
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL %s has no cell attn_tile" % (tmp_path / "base.gds")


def test_cell_below_the_top_given_as_top_fails(tmp_path):
    code, _, verdict = compare(tmp_path, None, "--top", INVERTER)
    assert code == 1
    assert "so it is no top cell" in verdict


def test_missing_layer_names_fail(tmp_path):
    code, _, verdict = compare(tmp_path, None, "--tech", tmp_path / "absent.lyt")
    assert code == 1
    assert verdict.startswith("CHECK gds_layers FAIL cannot read the layer technology")


def test_missing_option_fails(tmp_path):
    fixed = write(build(), tmp_path / "fixed.gds")
    code, _, verdict = run("--fixed", fixed)
    assert code == 2
    assert verdict == "CHECK gds_layers FAIL usage: --base is required"


# Self-test copy

def test_selftest_copy_fails_on_active(tmp_path):
    base = write(build(), tmp_path / "base.gds")
    code, _, _ = run("--fixed", base, "--top", TOP, "--selftest-copy", tmp_path / "active.gds")
    assert code == 0
    code, lines, verdict = run("--base", base, "--fixed", tmp_path / "active.gds", "--top", TOP)
    assert code == 1
    assert verdict == "CHECK gds_layers FAIL layers other than metal and via changed: Active 11/0"
    assert len(lines) == 2


# Trial metal-only fix of the spare-cell base

@pytest.mark.skipif(not (REAL_BASE.is_file() and REAL_FIXED.is_file()), reason="trial fix not built")
def test_trial_fix_changes_metal_and_via_only(tmp_path):
    report = tmp_path / "layers.tsv"
    code, lines, verdict = run("--base", REAL_BASE, "--fixed", REAL_FIXED, "--top", TOP, "--report", report)
    assert code == 0, "\n".join(lines)
    assert verdict.startswith("CHECK gds_layers PASS only metal and via layers changed: ")
    rows = [line.split("\t") for line in report.read_text().splitlines()[3:-1]]
    assert rows
    for name, number, added, removed, cells, allowed in rows:
        assert name[0] in "MV" and allowed == "yes"
        assert int(added) + int(removed) > 0
