"""Check of spare-cell islands and revision tie pairs on small hand-made layouts."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_islands.py"
sys.path.insert(0, str(ROOT / "scripts"))

from check_islands import ROLES  # noqa: E402

UNITS = 1000
ROW = 270
PREFIX = "u_ahb_slave.u_revision.gen_bit"

# Kit sizes in um of the cells used here
CELLS = {
    "INVx1_ASAP7_75t_SL": ("CORE", 0.162),
    "BUFx2_ASAP7_75t_SL": ("CORE", 0.27),
    "NAND2x1_ASAP7_75t_SL": ("CORE", 0.324),
    "NOR2x1_ASAP7_75t_SL": ("CORE", 0.324),
    "AOI22x1_ASAP7_75t_SL": ("CORE", 0.54),
    "OAI22x1_ASAP7_75t_SL": ("CORE", 0.54),
    "XOR2x1_ASAP7_75t_SL": ("CORE", 0.648),
    "SDFHx1_ASAP7_75t_R": ("CORE", 1.35),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", 0.162),
    "TIEHIx1_ASAP7_75t_R": ("CORE TIEHIGH", 0.162),
    "NAND2x1_ASAP7_75t_R": ("CORE", 0.324),
    "INVx1_ASAP7_75t_L": ("CORE", 0.162),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", 0.108),
    "FILLERxp5_ASAP7_75t_R": ("CORE SPACER", 0.054),
}
ISLAND_AREA = sum(CELLS[master][1] for master in ROLES.values()) * 0.27


# Layout

def width(master):
    return round(CELLS[master][1] * UNITS)


def island(index, x, y):
    cells = []
    for role, master in ROLES.items():
        cells.append(["spare_%d_%s" % (index, role), master, "FIXED", x, y, "N"])
        x += width(master)
    return cells


def revision_pairs(x, y, escaped=False):
    cells = []
    for bit in range(8):
        row = y + bit * ROW
        name = PREFIX + ("\\[%d\\]" if escaped else "[%d]") % bit
        cells.append([name + ".u_high", "TIEHIx1_ASAP7_75t_R", "FIXED", x, row, "N"])
        cells.append([name + ".u_low", "TIELOx1_ASAP7_75t_R", "FIXED", x + width("TIEHIx1_ASAP7_75t_R"), row, "N"])
    return cells


def layout(escaped=False):
    """A 40 by 20 um die with two islands, a few ordinary cells and the revision pairs."""
    cells = island(0, 4050, 5400) + island(1, 24030, 5400)
    cells += [
        ["u_core_a", "NAND2x1_ASAP7_75t_R", "PLACED", 8100, 9720, "N"],
        ["u_core_b", "INVx1_ASAP7_75t_L", "PLACED", 30024, 2160, "N"],
        ["PHY_TAP_0", "TAPCELL_ASAP7_75t_R", "FIXED", 39000, 19170, "N"],
        ["FILLER_0", "FILLERxp5_ASAP7_75t_R", "PLACED", 39600, 19170, "N"],
    ]
    cells += revision_pairs(14040, 8100, escaped)
    return cells


def find(cells, name):
    return next(cell for cell in cells if cell[0] == name)


def write_def(path, cells, sections=("COMPONENTS",)):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mini ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( 40000 20000 ) ;"]
    for row in range(20000 // ROW):
        lines.append("ROW ROW_%d asap7sc7p5t 0 %d %s DO 740 BY 1 STEP 54 0 ;" % (row, row * ROW, "FS" if row % 2 else "N"))
    if "COMPONENTS" in sections:
        lines.append("COMPONENTS %d ;" % len(cells))
        for cell in cells:
            if isinstance(cell, str):
                lines.append(cell)
            else:
                name, master, status, x, y, orient = cell
                lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, x, y, orient))
        lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture
def flow_home(tmp_path):
    """Platform LEFs holding just the cells above, in the kit's file names."""
    folder = tmp_path / "flow" / "platforms" / "asap7" / "lef"
    folder.mkdir(parents=True)
    for flavour in ("R", "L", "SL"):
        text = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t"]
        for master, (kind, size) in CELLS.items():
            if master.rsplit("_", 1)[1] == flavour:
                text += ["MACRO %s" % master, "  CLASS %s ;" % kind, "  SIZE %s BY 0.27 ;" % size, "END %s" % master]
        text.append("END LIBRARY")
        (folder / ("asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)).write_text("\n".join(text) + "\n")
    return tmp_path / "flow"


def check(flow_home, design, *options):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(design), "--islands", "2", "--reach", "10", "--revision", *options],
        capture_output=True, text=True, env={"FLOW_HOME": str(flow_home), "PATH": "/usr/bin:/bin"})
    lines = result.stdout.splitlines()
    assert lines and lines[-1].startswith("CHECK islands "), result.stdout + result.stderr
    return result.returncode, result.stdout


# Passing layouts

def test_good_layout_passes(flow_home, tmp_path):
    report = tmp_path / "islands.txt"
    status, output = check(flow_home, write_def(tmp_path / "good.def", layout()), "--report", str(report))
    assert status == 0, output
    assert "CHECK islands PASS" in output
    assert "islands: 2 found (0, 1), 2 expected" in output
    assert "islands: 2 of 2 complete" in output
    assert "islands: 28 of 28 cells FIXED" in output
    assert "islands: %.2f um2 in all" % (2 * ISLAND_AREA) in output
    assert "revision: 16 cells under %s" % PREFIX in output
    assert "revision: bit 7 pair 0.000 um apart" in output
    rows = report.read_text().splitlines()
    assert len(rows) == 1 + 2 * len(ROLES)
    assert rows[1].split()[:6] == ["0", "7.371", "5.535", "inv_0", "spare_0_inv_0", "INVx1_ASAP7_75t_SL"]


def test_escaped_brackets_pass(flow_home, tmp_path):
    status, output = check(flow_home, write_def(tmp_path / "escaped.def", layout(escaped=True)))
    assert status == 0, output


def test_fill_and_tap_are_not_measured(flow_home, tmp_path):
    status, output = check(flow_home, write_def(tmp_path / "good.def", layout()))
    assert status == 0, output
    assert "PHY_TAP_0" not in output and "FILLER_0" not in output
    assert "reach: 18 placed standard cells measured" in output


def test_pair_within_one_cell_width_passes(flow_home, tmp_path):
    cells = layout()
    find(cells, PREFIX + "[2].u_low")[3] += 162
    status, output = check(flow_home, write_def(tmp_path / "gap.def", cells))
    assert status == 0, output
    assert "revision: bit 2 pair 0.162 um apart" in output


# Failing layouts

def failure(flow_home, path, cells, sections=("COMPONENTS",)):
    status, output = check(flow_home, write_def(path, cells, sections))
    assert status == 1, output
    assert "CHECK islands FAIL" in output
    return output


def test_removed_island_cell_fails(flow_home, tmp_path):
    cells = [cell for cell in layout() if cell[0] != "spare_1_xor"]
    output = failure(flow_home, tmp_path / "removed.def", cells)
    assert "island 1 has no xor cell" in output
    assert "islands: 1 of 2 complete" in output


def test_placed_island_cell_fails(flow_home, tmp_path):
    cells = layout()
    find(cells, "spare_0_flop_1")[2] = "PLACED"
    output = failure(flow_home, tmp_path / "placed.def", cells)
    assert "spare_0_flop_1 is PLACED, not FIXED" in output


def test_far_cell_fails(flow_home, tmp_path):
    cells = layout() + [["u_core_far", "NAND2x1_ASAP7_75t_R", "PLACED", 38000, 18900, "N"]]
    output = failure(flow_home, tmp_path / "far.def", cells)
    assert "reach: u_core_far is" in output


def test_pair_moved_apart_fails(flow_home, tmp_path):
    cells = layout()
    find(cells, PREFIX + "[3].u_low")[3] += 1000
    output = failure(flow_home, tmp_path / "apart.def", cells)
    assert "revision: bit 3 pair 1.000 um apart, over 0.162 um" in output


def test_pair_in_two_rows_fails(flow_home, tmp_path):
    cells = layout()
    find(cells, PREFIX + "[4].u_high")[4] += 3 * ROW
    output = failure(flow_home, tmp_path / "rows.def", cells)
    assert "revision: bit 4 pair in two rows" in output


def test_missing_revision_cell_fails(flow_home, tmp_path):
    cells = [cell for cell in layout() if cell[0] != PREFIX + "[5].u_high"]
    output = failure(flow_home, tmp_path / "missing.def", cells)
    assert "revision: no %s[5].u_high" % PREFIX in output


def test_wrong_master_fails(flow_home, tmp_path):
    cells = layout()
    find(cells, "spare_0_buf")[1] = "INVx1_ASAP7_75t_SL"
    output = failure(flow_home, tmp_path / "master.def", cells)
    assert "spare_0_buf is INVx1_ASAP7_75t_SL, not BUFx2_ASAP7_75t_SL" in output


def test_unknown_role_fails(flow_home, tmp_path):
    cells = layout() + [["spare_1_mux", "INVx1_ASAP7_75t_SL", "FIXED", 27000, 5400, "N"]]
    output = failure(flow_home, tmp_path / "role.def", cells)
    assert "spare_1_mux has an unknown role mux" in output


def test_island_count_fails(flow_home, tmp_path):
    cells = layout() + island(2, 4050, 15120)
    output = failure(flow_home, tmp_path / "count.def", cells)
    assert "3 islands found, 2 expected" in output


def test_unparsed_component_fails(flow_home, tmp_path):
    cells = layout() + ["    - u_core_odd NAND2x1_ASAP7_75t_R + PLACED ( 100 ) N ;"]
    output = failure(flow_home, tmp_path / "odd.def", cells)
    assert "unparsed component statement" in output


def test_missing_components_section_fails(flow_home, tmp_path):
    output = failure(flow_home, tmp_path / "bare.def", layout(), sections=())
    assert "no COMPONENTS section" in output
