"""Self-tests of the hand-off manifest's file list: a picture named with --figure must be in the folder."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "handoff_manifest.py"


def run(folder, work, *flags):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), str(work), *flags],
                          capture_output=True, text=True)


def problems(result):
    return [line.removeprefix("MANIFEST problem: ") for line in result.stdout.splitlines()
            if line.startswith("MANIFEST problem: ")]


def test_missing_named_figure_is_a_problem(tmp_path):
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    result = run(folder, work, "--figure", "cluster_metal_ir.png")
    assert result.returncode == 1
    assert "cluster_metal_ir.png is missing" in problems(result)
    assert "MISSING from the folder" in (folder / "MANIFEST.rst").read_text()


def test_present_named_figure_is_listed(tmp_path):
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    (folder / "cluster_metal_ir.png").write_bytes(b"\x89PNG")
    result = run(folder, work, "--figure", "cluster_metal_ir.png")
    assert not [problem for problem in problems(result) if "cluster_metal_ir.png" in problem]
    assert "``cluster_metal_ir.png``" in (folder / "MANIFEST.rst").read_text()


def test_figure_not_named_is_listed_when_present(tmp_path):
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    (folder / "tile_spare_ir.png").write_bytes(b"\x89PNG")
    result = run(folder, work)
    assert not [problem for problem in problems(result) if "tile_spare_ir.png" in problem]


def test_without_flag_a_missing_figure_goes_unseen(tmp_path):
    # The list as it was before --figure: a picture that was never made is not asked for.
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    result = run(folder, work)
    assert not [problem for problem in problems(result) if problem.endswith("_ir.png is missing")]


def test_tile_fix_asks_for_the_tile_change_file_and_checks(tmp_path):
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    (folder / "attn_tile.lef").write_text("")
    result = run(folder, work, "--metal", "--tile-fix")
    found = problems(result)
    assert result.returncode == 1
    assert "attn_tile_changes.txt is missing" in found
    assert "attn_tile_layers_changed.txt is missing" in found
    assert "abstract_tile_base NOT RUN for attn_tile.lef" in found


def test_tile_fix_passes_its_checks(tmp_path):
    folder, work = tmp_path / "handoff", tmp_path / "work"
    folder.mkdir()
    work.mkdir()
    for name in ("attn_tile.lef", "attn_tile_changes.txt", "attn_tile_layers_changed.txt"):
        (folder / name).write_text("")
    for check in ("abstract_tile_base", "islands_tile", "gds_layers_tile", "readback_attn_tile"):
        (work / f"{check}.check").write_text(f"CHECK {check} PASS\n")
    result = run(folder, work, "--metal", "--tile-fix")
    tile_fix = ("attn_tile.lef", "attn_tile_changes.txt", "attn_tile_layers_changed.txt")
    assert not [problem for problem in problems(result) if problem.split()[0] in tile_fix or "tile_base" in problem]
