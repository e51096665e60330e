"""Base-layer comparison of two DEFs, on small hand-made layouts."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_base_layers.py"

CELLS = [
    ("spare_0_nand_0", "NAND2x1_ASAP7_75t_SL", "FIXED", 1080, 270, "FS"),
    ("spare_0_flop_0", "SDFHx1_ASAP7_75t_R", "FIXED", 1080, 0, "N"),
    ("u_core.state\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", "PLACED", 2700, 0, "N"),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 0, "N"),
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", "PLACED", 4050, 0, "N"),
]


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 5400 540 ) ;", "COMPONENTS %d ;" % len(cells)]
    for name, master, status, x, y, orientation in cells:
        # The filler's statement is split over two lines, as writers do with long ones.
        if name.startswith("FILLER"):
            lines += ["    - %s %s + SOURCE DIST" % (name, master),
                      "      + %s ( %d %d ) %s ;" % (status, x, y, orientation)]
        else:
            lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, x, y, orientation))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def compare(tmp_path, final_cells, start_cells=CELLS):
    start = write_def(tmp_path / "start.def", start_cells)
    final = write_def(tmp_path / "final.def", final_cells)
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(final)], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def changed(index, **fields):
    cells = [list(cell) for cell in CELLS]
    order = ["name", "master", "status", "x", "y", "orientation"]
    for key, value in fields.items():
        cells[index][order.index(key)] = value
    return [tuple(cell) for cell in cells]


def test_same_layout_passes(tmp_path):
    code, verdict = compare(tmp_path, list(CELLS))
    assert code == 0
    assert verdict.startswith("CHECK base_layers PASS 5 components")


def test_moved_cell_fails(tmp_path):
    code, verdict = compare(tmp_path, changed(2, x=2754))
    assert code == 1
    assert verdict.startswith("CHECK base_layers FAIL")
    assert "moved 1" in verdict


def test_added_cell_fails(tmp_path):
    code, verdict = compare(tmp_path, CELLS + [("eco_buffer_0", "BUFx2_ASAP7_75t_R", "PLACED", 3240, 0, "N")])
    assert code == 1
    assert "added 1" in verdict


def test_removed_fill_fails(tmp_path):
    code, verdict = compare(tmp_path, CELLS[:-1])
    assert code == 1
    assert "removed 1" in verdict


def test_resized_turned_and_released_cells_fail(tmp_path):
    for fields, figure in ((dict(master="NAND2x2_ASAP7_75t_SL"), "master 1"), (dict(orientation="N"), "orientation 1"),
                           (dict(status="PLACED"), "status 1")):
        code, verdict = compare(tmp_path, changed(0, **fields))
        assert code == 1
        assert figure in verdict


def test_unreadable_def_fails(tmp_path):
    start = write_def(tmp_path / "start.def", CELLS)
    broken = tmp_path / "broken.def"
    broken.write_text(start.read_text().replace("END COMPONENTS", ""))
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(broken)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "CHECK base_layers FAIL" in result.stdout
