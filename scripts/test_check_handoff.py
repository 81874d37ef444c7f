# ============================================================================
# test_check_handoff.py : hand-off check on small made-up views
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_handoff.py")

# A 200 x 100 um L with the notch at x > 100, y > 50
DIE_W, DIE_H = 200.0, 100.0
LAYERS = {"north": "M7", "south": "M7", "east": "M4", "west": "M4"}

PIN_ORDER = [("south", "clk_pix"), ("south", "scan_in[0]"), ("south", "scan_out[0]"),
             ("east", "vo_valid"), ("east", "vo_data[0]"),
             ("north", "s_axi_wvalid"), ("north", "s_axi_rdata[0]"),
             ("west", "vi_valid"), ("west", "mv_valid")]


def pin_rect(edge, index):
    """A pin shape on its edge, counter-clockwise in the order of the list."""
    if edge == "south":
        x = 120.0 + 10.0 * index
        return (x, 0.0, x + 0.032, 0.07)
    if edge == "east":
        y = 10.0 + 10.0 * index
        return (DIE_W - 0.084, y, DIE_W, y + 0.024)
    if edge == "north":
        x = 80.0 - 10.0 * index
        return (x, DIE_H - 0.07, x + 0.032, DIE_H)
    y = 90.0 - 10.0 * index
    return (0.0, y, 0.084, y + 0.024)


def write_views(folder, moves=None, layer_of=None, drop=None):
    """Settings, pin order and LEF that agree, with one fault on request."""
    folder.mkdir(parents=True, exist_ok=True)
    layers = "\n".join(f"set pin_layers({edge}) {{{layer}}}" for edge, layer in LAYERS.items())
    (folder / "settings.tcl").write_text(f"set die_height {DIE_H}\nset die_width {DIE_W}\n{layers}\n")
    (folder / "mcif.pins").write_text(
        "# edge and port, counter-clockwise\n"
        + "".join(f"{edge:6} {port}\n" for edge, port in PIN_ORDER))

    moves = moves or {}
    lines = ["VERSION 5.8 ;", "MACRO mcif", "  CLASS BLOCK ;", f"  SIZE {DIE_W} BY {DIE_H} ;"]
    count = {}
    for edge, port in PIN_ORDER:
        if port == drop:
            continue
        place = moves.get(port, edge)
        index = count.setdefault(edge, 0)
        count[edge] += 1
        layer = (layer_of or {}).get(port, LAYERS[place])
        rect = " ".join(f"{v:g}" for v in pin_rect(place, index if place == edge else 3))
        lines += [f"  PIN {port}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {port}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT",
              "      LAYER M9 ;", "        RECT 10 10 12 90 ;", "    END", "  END VDD",
              "END mcif", "END LIBRARY"]
    (folder / "mcif.lef").write_text("\n".join(lines) + "\n")
    return folder


def run_pins(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "pins", "--lef", str(folder / "mcif.lef"),
         "--pins", str(folder / "mcif.pins"), "--settings", str(folder / "settings.tcl")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_good_pins_pass(tmp_path):
    code, output = run_pins(write_views(tmp_path / "good"))
    assert code == 0, output
    assert "5 passed, 0 failed" in output


@pytest.mark.parametrize("fault, check", [
    ({"moves": {"vo_valid": "south"}}, "FAIL pin sides"),
    ({"layer_of": {"vi_valid": "M5"}}, "FAIL pin layers"),
    ({"drop": "mv_valid"}, "FAIL pin set"),
])
def test_bad_pins_fail(tmp_path, fault, check):
    code, output = run_pins(write_views(tmp_path / "bad", **fault))
    assert code != 0, output
    assert check in output, output


def test_missing_lef_fails(tmp_path):
    folder = write_views(tmp_path / "missing")
    (folder / "mcif.lef").unlink()
    code, output = run_pins(folder)
    assert code != 0, output
    assert "FAIL inputs" in output, output


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

GROUPS = {"video_in": "vi_*", "vector": "mv_*", "video_out": "vo_*",
          "register": "s_axi_*", "scan": "scan_*"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# (group, check): slack in ps and the port, on both sides
FIGURES = {("video_in", "setup"): (250.0, "vi_valid"), ("video_in", "hold"): (40.0, "vi_valid"),
           ("vector", "setup"): (120.0, "mv_valid"), ("vector", "hold"): (50.0, "mv_valid"),
           ("video_out", "setup"): (330.0, "vo_valid"), ("video_out", "hold"): (86.0, "vo_valid"),
           ("register", "setup"): (420.0, "s_axi_wvalid"), ("register", "hold"): (33.0, "s_axi_wvalid"),
           ("scan", "setup"): (5700.0, "scan_in[0]"), ("scan", "hold"): (40.0, "scan_in[0]")}


def write_timing(folder, shift=0.0, drop_row=None):
    """Black-box reports and a sign-off folder that agree, but for a shift."""
    boundary = folder / "boundary"
    boundary.mkdir(parents=True)
    items = []
    for mode in ("func", "shift"):
        for corner, signoff_corner in CORNERS.items():
            lines = [f"mode\t{mode}", f"corner\t{corner}"]
            lines += [f"group\t{group}\t{pattern}" for group, pattern in GROUPS.items()]
            rows = ["sdc\tcreate_clock\t-name\tclk_pix"]
            for (group, check), (slack, port) in FIGURES.items():
                if mode == "func" and group == "scan":
                    lines.append(f"slack\t{group}\t{check}\tnone")
                    continue
                model = slack + (shift if (group, check) == ("vector", "hold") else 0.0)
                lines.append(f"slack\t{group}\t{check}\t{model:.2f}\t{port}")
                if (group, check) == drop_row:
                    continue
                side = "max" if check == "setup" else "min"
                rows.append(f"slack\t{side}\t{check}\t0\t{slack / 1000:.6f}\tu_reg/D\t{port}")
            (boundary / f"{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")
            timing = folder / "signoff" / "timing" / mode / signoff_corner
            timing.mkdir(parents=True)
            (timing / "sta.tsv").write_text("\n".join(rows) + "\n")
            items += [{"name": f"{check}/{mode}/{signoff_corner}", "status": "pass", "text": ""}
                      for check in ("setup", "hold")]
    report = {"verdict": "PARTIAL", "checks": {"slack": {"status": "pass", "items": items}}}
    (folder / "signoff" / "report.json").write_text(json.dumps(report))
    return folder


def run_timing(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "timing", "--boundary", str(folder / "boundary"),
         "--signoff", str(folder / "signoff")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_matching_timing_passes(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "good", shift=3.0))
    assert code == 0, output
    assert "60 passed, 0 failed" in output


def test_timing_beyond_tolerance_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "far", shift=25.0))
    assert code != 0, output
    assert "FAIL func/slow vector hold" in output, output


def test_optimistic_model_fails_where_pessimistic_passes(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "optimistic", shift=12.0))
    assert code != 0 and "FAIL func/slow vector hold" in output, output
    code, output = run_timing(write_timing(tmp_path / "pessimistic", shift=-18.0))
    assert code == 0, output


def test_missing_signoff_figure_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "gap", drop_row=("video_out", "hold")))
    assert code != 0, output
    assert "no timed path in the sign-off figures" in output, output


def test_missing_report_fails(tmp_path):
    folder = write_timing(tmp_path / "lost")
    (folder / "boundary" / "shift_fast.tsv").unlink()
    code, output = run_timing(folder)
    assert code != 0, output
    assert "FAIL shift/fast" in output, output
