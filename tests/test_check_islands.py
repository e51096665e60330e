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

# Signal pins as (inputs, outputs)
PINS = {
    "INVx1_ASAP7_75t_SL": (["A"], ["Y"]),
    "BUFx2_ASAP7_75t_SL": (["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_SL": (["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_SL": (["A", "B"], ["Y"]),
    "AOI22x1_ASAP7_75t_SL": (["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22x1_ASAP7_75t_SL": (["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x1_ASAP7_75t_SL": (["A", "B"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": (["CLK", "D", "SE", "SI"], ["QN"]),
    "TIELOx1_ASAP7_75t_R": ([], ["L"]),
    "TIEHIx1_ASAP7_75t_R": ([], ["H"]),
    "NAND2x1_ASAP7_75t_R": (["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_L": (["A"], ["Y"]),
}
TIE_PIN = {"u_high": "H", "u_low": "L"}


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


# Connectivity

def wired_layout():
    """The layout above with an inverter reading each revision bit."""
    return layout() + [["u_read_%d" % bit, "INVx1_ASAP7_75t_L", "PLACED", 14580, 8100 + bit * ROW, "N"]
                       for bit in range(8)]


def wiring(value=0x03):
    """Nets of wired_layout(): the islands tied off and chained for scan, the revision pairs read for the value."""
    nets = {"clock": [("PIN", "clock")], "scan_enable": [("PIN", "scan_enable")]}
    for index, feed in ((0, "u_core_a"), (1, "u_core_b")):
        spare = "spare_%d_" % index
        low = nets[spare + "low"] = [(spare + "tielo", "L")]
        high = nets[spare + "high"] = [(spare + "tiehi", "H")]
        for role, master in ROLES.items():
            if role.startswith("flop"):
                low.append((spare + role, "D"))
                nets["clock"].append((spare + role, "CLK"))
                nets["scan_enable"].append((spare + role, "SE"))
            elif role not in ("tielo", "tiehi"):
                tie = high if role.startswith("nand") else low
                tie.extend((spare + role, pin) for pin in PINS[master][0])
        nets[spare + "scan_in"] = [(feed, "Y"), (spare + "flop_1", "SI")]
        nets[spare + "scan"] = [(spare + "flop_1", "QN"), (spare + "flop_0", "SI")]
        nets[spare + "scan_out"] = [(spare + "flop_0", "QN"), ("PIN", "scan_out_%d" % index)]
    for bit in range(8):
        read, idle = ("u_high", "u_low") if value >> bit & 1 else ("u_low", "u_high")
        cell = PREFIX + "[%d]." % bit
        nets["revision_%d" % bit] = [(cell + read, TIE_PIN[read]), ("u_read_%d" % bit, "A")]
        nets["revision_%d_idle" % bit] = [(cell + idle, TIE_PIN[idle])]
    return nets


def rewire(nets, component, pin, net):
    """Move one pin onto a net, made when new."""
    for connections in nets.values():
        if (component, pin) in connections:
            connections.remove((component, pin))
    nets.setdefault(net, []).append((component, pin))


PORTS = {"clock": "INPUT", "scan_enable": "INPUT", "scan_out_0": "OUTPUT", "scan_out_1": "OUTPUT",
         "spare_out": "OUTPUT"}


def net_lines(name, connections):
    """A net as the router writes it: connections over several lines, then its wiring."""
    pins = ["( %s %s )" % connection for connection in connections]
    lines = ["    - %s %s" % (name, " ".join(pins[:3]))]
    lines += ["      %s" % " ".join(pins[start:start + 3]) for start in range(3, len(pins), 3)]
    lines[-1] += " + USE SIGNAL"
    lines += ["      + ROUTED M2 ( 1000 2000 ) ( * 3000 )", "      NEW M3 ( 1000 3000 ) VIA23 ;"]
    return lines


def write_def(path, cells, sections=("COMPONENTS",), nets=None):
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
    if nets is not None:
        lines.append("PINS %d ;" % len(PORTS))
        for port, direction in PORTS.items():
            lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL ;" % (port, port, direction))
        lines += ["END PINS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 * ) ;", "END SPECIALNETS"]
        lines.append("NETS %d ;" % len(nets))
        for name, connections in nets.items():
            lines += net_lines(name, connections)
        lines.append("END NETS")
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
                text += ["MACRO %s" % master, "  CLASS %s ;" % kind, "  SIZE %s BY 0.27 ;" % size]
                inputs, outputs = PINS.get(master, ([], []))
                for pin, direction, use in ([(pin, "INPUT", "SIGNAL") for pin in inputs]
                                            + [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
                                            + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]):
                    text += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, "    USE %s ;" % use, "  END %s" % pin]
                text.append("END %s" % master)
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

def failure(flow_home, path, cells, sections=("COMPONENTS",), *options, nets=None):
    status, output = check(flow_home, write_def(path, cells, sections, nets), *options)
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


# Spare use and revision wiring

def patched_nets():
    """Two gates and a flop of island 0 and the buffer of island 1 taken into the logic."""
    nets = wiring()
    rewire(nets, "spare_0_xor", "A", "spare_0_scan_in")
    rewire(nets, "spare_0_nand_0", "Y", "fix_nand")
    rewire(nets, "u_core_b", "A", "fix_nand")
    rewire(nets, "spare_0_flop_1", "D", "fix_nand")
    rewire(nets, "spare_1_buf", "Y", "spare_out")
    rewire(nets, "PIN", "spare_out", "spare_out")
    rewire(nets, "spare_0_inv_1", "Y", "dangling")
    return nets


PATCHED = ["spare_0_nand_0", "spare_0_xor", "spare_0_flop_1", "spare_1_buf"]


def test_untouched_islands_report_no_use(flow_home, tmp_path):
    status, output = check(flow_home, write_def(tmp_path / "wired.def", wired_layout(), nets=wiring()),
                           "--expect-used", "")
    assert status == 0, output
    assert "used: 0 spare cells in use, 2 of 2 islands untouched" in output
    assert output.splitlines()[-1].endswith("no spares used, 8 revision pairs adjacent, revision 0x03 wired")


def test_used_spares_are_listed(flow_home, tmp_path):
    report = tmp_path / "islands.txt"
    status, output = check(flow_home, write_def(tmp_path / "patched.def", wired_layout(), nets=patched_nets()),
                           "--report", str(report))
    assert status == 0, output
    assert "used: island 0, spare_0_nand_0, spare_0_xor, spare_0_flop_1" in output
    assert "used: island 1, spare_1_buf" in output
    assert "4 spares used (%s)" % ", ".join(PATCHED) in output.splitlines()[-1]
    marks = {row.split()[4]: row.split()[-1] for row in report.read_text().splitlines()[1:]}
    assert [name for name, mark in marks.items() if mark == "yes"] == PATCHED
    assert marks["spare_0_inv_1"] == "no" and marks["spare_0_flop_0"] == "no" and marks["spare_0_tielo"] == "-"


def test_expected_use_passes(flow_home, tmp_path):
    status, output = check(flow_home, write_def(tmp_path / "patched.def", wired_layout(), nets=patched_nets()),
                           "--expect-used", ",".join(reversed(PATCHED)))
    assert status == 0, output
    assert "used: 4 expected in use" in output


def test_unexpected_use_fails(flow_home, tmp_path):
    output = failure(flow_home, tmp_path / "patched.def", wired_layout(), ("COMPONENTS",),
                     "--expect-used", ",".join(PATCHED[:3]), nets=patched_nets())
    assert "spare_1_buf is in use but not expected" in output


def test_missing_use_fails(flow_home, tmp_path):
    output = failure(flow_home, tmp_path / "patched.def", wired_layout(), ("COMPONENTS",),
                     "--expect-used", ",".join(PATCHED + ["spare_1_oai"]), nets=patched_nets())
    assert "spare_1_oai is expected in use but is not" in output


def test_floating_spare_input_fails(flow_home, tmp_path):
    nets = wiring()
    nets["spare_1_low"].remove(("spare_1_nor_1", "B"))
    output = failure(flow_home, tmp_path / "floating.def", wired_layout(), ("COMPONENTS",),
                     "--expect-used", "", nets=nets)
    assert "spare_1_nor_1 input B on no net" in output


def test_revision_value_passes(flow_home, tmp_path):
    status, output = check(flow_home, write_def(tmp_path / "wired.def", wired_layout(), nets=wiring(0x03)),
                           "--revision-value", "0x03")
    assert status == 0, output
    assert "revision: bit 0 read from u_high on revision_0, 1 load" in output
    assert "revision: bit 2 read from u_low on revision_2, 1 load" in output
    assert "revision: value 0x03 from the wiring, 0x03 expected" in output


def test_other_revision_value_fails(flow_home, tmp_path):
    output = failure(flow_home, tmp_path / "wired.def", wired_layout(), ("COMPONENTS",),
                     "--revision-value", "0x02", nets=wiring(0x03))
    assert "revision: bit 0 is read from u_high, 0x02 needs u_low" in output
    assert "bit 1" not in output.split("value 0x03")[1]


def test_both_revision_cells_loaded_fails(flow_home, tmp_path):
    nets = wiring(0x03)
    rewire(nets, "u_core_a", "B", "revision_5_idle")
    output = failure(flow_home, tmp_path / "both.def", wired_layout(), ("COMPONENTS",),
                     "--revision-value", "0x03", nets=nets)
    assert "revision: bit 5 has loads on both cells, u_high on revision_5_idle and u_low on revision_5" in output
    assert "revision: bit 5 has loads on both u_high and u_low" in output


def test_revision_cell_on_no_net_fails(flow_home, tmp_path):
    nets = wiring(0x03)
    del nets["revision_6_idle"]
    output = failure(flow_home, tmp_path / "open.def", wired_layout(), ("COMPONENTS",),
                     "--revision-value", "0x03", nets=nets)
    assert "revision: %s[6].u_high is on no net" % PREFIX in output


def test_missing_nets_section_fails(flow_home, tmp_path):
    output = failure(flow_home, tmp_path / "placed.def", wired_layout(), ("COMPONENTS",), "--expect-used", "")
    assert "no NETS section" in output


def test_unparsed_net_fails(flow_home, tmp_path):
    nets = wiring()
    nets["odd"] = [("u_core_a", "B )")]
    output = failure(flow_home, tmp_path / "odd.def", wired_layout(), ("COMPONENTS",), "--expect-used", "", nets=nets)
    assert "unparsed net statement: - odd" in output
