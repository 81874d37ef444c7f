# ============================================================================
# test_check_handoff.py : hand-off check on small made-up views
# ============================================================================

import fnmatch
import hashlib
import importlib.util
import json
import os
import re
import subprocess
import sys
import time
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
          "register": "s_axi_*", "scan": "scan_*", "reset": "rst_*"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# (group, check): slack in ps of the group's worst port, on both sides
FIGURES = {("video_in", "setup"): (250.0, "vi_valid"), ("video_in", "hold"): (40.0, "vi_valid"),
           ("vector", "setup"): (120.0, "mv_valid"), ("vector", "hold"): (50.0, "mv_valid"),
           ("video_out", "setup"): (330.0, "vo_valid"), ("video_out", "hold"): (86.0, "vo_valid"),
           ("register", "setup"): (420.0, "s_axi_wvalid"), ("register", "hold"): (33.0, "s_axi_wvalid"),
           ("scan", "setup"): (5700.0, "scan_in[0]"), ("scan", "hold"): (40.0, "scan_in[0]"),
           ("reset", "setup"): (700.0, "rst_pix_n")}

# Ports of both reports. A port other than its group's worst has 60 ps
# more, the functional mode cuts the scan ports, and the resets have no
# hold check.
PORTS = {"vi_valid": "input", "vi_data[0]": "input", "mv_valid": "input", "mv_ready": "output",
         "vo_valid": "output", "vo_data[0]": "output", "s_axi_wvalid": "input",
         "s_axi_rdata[0]": "output", "scan_in[0]": "input", "scan_out[0]": "output",
         "rst_pix_n": "input", "s_axi_wdata[31]": "input"}

# A port that no path reaches, in both reports
UNTIMED = "s_axi_wdata[31]"


SPEC = importlib.util.spec_from_file_location("check_handoff", SCRIPT)
CHECK = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(CHECK)


def layout_slack(mode, port, check):
    group = next(name for name, pattern in GROUPS.items() if fnmatch.fnmatchcase(port, pattern))
    if (mode == "func" and group == "scan") or (group, check) not in FIGURES or port == UNTIMED:
        return group, None
    slack, worst = FIGURES[(group, check)]
    return group, slack if port == worst else slack + 60.0


def port_line(port, check, slack, other):
    if slack is None:
        return f"port\t{port}\t{PORTS.get(port, 'input')}\t{check}\tnone"
    return f"port\t{port}\t{PORTS.get(port, 'input')}\t{check}\t{slack:.2f}\t{other}"


def write_timing(folder, shift=None, model=None, drop_group=None, drop_port=None, extra_port=None,
                 verdict="PASS", timed=None, signed_again=False, layout_figures=None, untimed=(UNTIMED,)):
    """Black-box and layout reports, a hand-off folder and a sign-off run
    that agree but for the faults asked for. A shift moves the worst port
    of a group in the black box, and model and layout_figures set the slack
    of one port, keyed by (mode, corner, port, check)."""
    shift = shift or {}
    model = model or {}
    layout_figures = layout_figures or {}
    signoff = folder / "signoff"
    boundary = folder / "boundary"
    layout = folder / "layout"
    handoff = folder / "handoff"
    for path in (boundary, layout, handoff):
        path.mkdir(parents=True)
    (folder / "untimed.txt").write_text("# ports that no path reaches\n" + "".join(f"{port}\n" for port in untimed))
    database = folder / "finish" / "mcif.odb"
    database.parent.mkdir()
    database.write_bytes(b"routed layout")
    layout_def = folder / "finish" / "mcif.def"
    layout_def.write_text("DESIGN mcif ;\n")
    digests = {path: hashlib.sha256(path.read_bytes()).hexdigest() for path in (database, layout_def)}

    items = []
    for mode in ("func", "shift"):
        for corner, signoff_corner in CORNERS.items():
            lines = [f"mode\t{mode}", f"corner\t{corner}"]
            lines += [f"group\t{group}\t{pattern}" for group, pattern in GROUPS.items()
                      if (mode, corner, group) != drop_group]
            ports = [f"mode\t{mode}", f"corner\t{corner}",
                     f"layout\t{timed or signoff / 'layout' / 'final.odb'}",
                     f"parasitics\t{signoff / 'parasitics' / (signoff_corner + '.spef')}"]
            for port in list(PORTS) + ([extra_port] if extra_port else []):
                for check in ("setup", "hold"):
                    if port == extra_port:
                        group, slack = None, 500.0
                    else:
                        group, slack = layout_slack(mode, port, check)
                    key = (mode, corner, port, check)
                    reference = layout_figures.get(key, slack)
                    black_box = slack
                    worst = FIGURES.get((group, check), (None, None))[1]
                    if port == worst and slack is not None:
                        black_box = slack + shift.get((mode, corner, group, check), 0.0)
                    black_box = model.get(key, black_box)
                    lines.append(port_line(port, check, black_box, "clk_pix"))
                    if port != drop_port:
                        ports.append(port_line(port, check, reference, "u_reg/D"))
            (boundary / f"{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")
            (layout / f"layout_{mode}_{corner}.tsv").write_text("\n".join(ports) + "\n")
            items += [{"name": f"{check}/{mode}/{signoff_corner}", "status": "pass", "text": ""}
                      for check in ("setup", "hold")]
    report = {"verdict": verdict, "checks": {"slack": {"status": "pass", "items": items}},
              "inputs": {str(layout_def): digests[layout_def]}}
    exported = [signoff / "layout" / "final.odb"] \
        + [signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS.values()]
    for path in exported:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"exported by sign-off as {path.name}\n")
    spefs = {f"mcif_{corner}.spef": hashlib.sha256((signoff / "parasitics" / f"{signoff_corner}.spef").read_bytes())
             .hexdigest() for corner, signoff_corner in CORNERS.items()}
    (handoff / "manifest.txt").write_text(
        "# mcif revision D: hand-off views\n"
        + f"{'file':26} {'sha256':64} {'stage':10} source\n"
        + "".join(f"{path.name:26} {digest} finish-d   {path}\n" for path, digest in digests.items())
        + "".join(f"{name:26} {digest} views-d    views/{name}\n" for name, digest in spefs.items()))
    (signoff / "report.json").write_text(json.dumps(report))

    # Sign-off exports, then reports, and the reference is timed after it
    now = time.time()
    for path in exported:
        os.utime(path, (now - 200, now - 200))
    for path in layout.iterdir():
        os.utime(path, (now - 100, now - 100))
    finished = now if signed_again else now - 150
    os.utime(signoff / "report.json", (finished, finished))
    return folder


def run_timing(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "timing", "--boundary", str(folder / "boundary"),
         "--layout", str(folder / "layout"), "--database", str(folder / "finish" / "mcif.odb"),
         "--handoff", str(folder / "handoff"), "--signoff", str(folder / "signoff"),
         "--untimed", str(folder / "untimed.txt")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_matching_timing_passes(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "good", shift={("func", "slow", "vector", "hold"): 3.0}))
    assert code == 0, output
    assert "73 passed, 0 failed" in output


def test_timing_beyond_tolerance_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "far", shift={("func", "slow", "vector", "hold"): 25.0}))
    assert code != 0, output
    assert "FAIL func/slow vector hold" in output, output


def test_optimistic_group_fails(tmp_path):
    shift = {("func", "slow", "video_out", "setup"): CHECK.OPTIMISM_PS + 5.0}
    code, output = run_timing(write_timing(tmp_path / "optimistic", shift=shift))
    assert code != 0, output
    assert f"FAIL func/slow video_out setup: +{CHECK.OPTIMISM_PS + 5.0:.2f} ps from the layout" in output, output
    assert "72 passed, 1 failed" in output, output


def test_optimistic_model_fails_where_pessimistic_passes(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "optimistic",
                                           shift={("func", "slow", "vector", "hold"): 12.0}))
    assert code != 0 and "FAIL func/slow vector hold" in output, output
    code, output = run_timing(write_timing(tmp_path / "pessimistic",
                                           shift={("func", "slow", "vector", "hold"): -18.0}))
    assert code == 0, output


def test_missing_group_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "gap", drop_group=("shift", "fast", "register")))
    assert code != 0, output
    assert "FAIL shift/fast register: the black-box report has no such group" in output, output


def test_port_missing_from_layout_fails(tmp_path):
    for port in ("mv_ready", "mv_valid"):
        code, output = run_timing(write_timing(tmp_path / port, drop_port=port))
        assert code != 0, output
        assert f"FAIL func/slow vector setup: {port} is not in the layout report" in output, output


def test_port_without_arcs_fails(tmp_path):
    """vo_data[0] is not the worst port of video_out, so the group's summary
    still agrees."""
    model = {("func", "slow", "vo_data[0]", "setup"): None, ("func", "slow", "vo_data[0]", "hold"): None}
    code, output = run_timing(write_timing(tmp_path / "arcs", model=model))
    assert code != 0, output
    assert re.search(r"func +slow +video_out +setup +330\.00 +330\.00 +\+0\.00  vo_valid / vo_valid", output), output
    assert "FAIL func/slow video_out setup: vo_data[0] has no timed path in the black box, " \
        "390.00 ps in the layout" in output, output
    assert "FAIL func/slow video_out hold: vo_data[0] has no timed path in the black box" in output, output
    assert "71 passed, 2 failed" in output, output


@pytest.mark.parametrize("offset", [30.0, -30.0])
def test_port_beyond_tolerance_fails(tmp_path, offset):
    model = {("func", "slow", "vo_data[0]", "setup"): 390.0 + offset}
    code, output = run_timing(write_timing(tmp_path / "port", model=model))
    assert code != 0, output
    assert re.search(r"func +slow +video_out +setup +330\.00 +330\.00 +\+0\.00  vo_valid / vo_valid +"
                     + re.escape(f"{offset:+.2f}  vo_data[0]  FAIL"), output), output
    assert f"FAIL func/slow video_out setup: {offset:+.2f} ps from the layout at vo_data[0]" in output, output
    assert "72 passed, 1 failed" in output, output


def test_port_timed_by_model_only_fails(tmp_path):
    layout_figures = {("shift", "fast", "s_axi_rdata[0]", "hold"): None}
    code, output = run_timing(write_timing(tmp_path / "model_only", layout_figures=layout_figures))
    assert code != 0, output
    assert "FAIL shift/fast register hold: s_axi_rdata[0] has no timed path in the layout" in output, output


def test_cut_group_timed_fails(tmp_path):
    layout_figures = {("func", "typical", "scan_out[0]", "setup"): 400.0}
    code, output = run_timing(write_timing(tmp_path / "cut", layout_figures=layout_figures))
    assert code != 0, output
    assert "FAIL func/typical scan setup: the constraints cut this group, yet the layout times scan_out[0]" \
        in output, output


def test_port_in_no_group_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "loose", extra_port="test_mode"))
    assert code != 0, output
    assert "ports are in no group of the black-box report, first test_mode" in output, output


def test_missing_report_fails(tmp_path):
    folder = write_timing(tmp_path / "lost")
    (folder / "boundary" / "shift_fast.tsv").unlink()
    code, output = run_timing(folder)
    assert code != 0, output
    assert "FAIL shift/fast" in output, output


def test_missing_layout_report_fails(tmp_path):
    folder = write_timing(tmp_path / "lost")
    (folder / "layout" / "layout_func_typical.tsv").unlink()
    code, output = run_timing(folder)
    assert code != 0, output
    assert "FAIL func/typical" in output, output


def test_failed_signoff_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "verdict", verdict="FAIL"))
    assert code != 0, output
    assert "FAIL signed layout: sign-off gave FAIL, not PASS" in output, output


def test_rebuilt_layout_fails(tmp_path):
    folder = write_timing(tmp_path / "rebuilt")
    (folder / "finish" / "mcif.odb").write_bytes(b"routed layout, rebuilt")
    code, output = run_timing(folder)
    assert code != 0, output
    assert "is not the database of the hand-off folder" in output, output


def test_other_database_fails(tmp_path):
    folder = write_timing(tmp_path / "elsewhere", timed=tmp_path / "elsewhere" / "finish" / "mcif.odb")
    code, output = run_timing(folder)
    assert code != 0, output
    assert "not the layout of the sign-off run" in output, output


def test_signoff_run_after_timing_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path / "again", signed_again=True))
    assert code != 0, output
    assert "was timed before the sign-off report was written" in output, output


def test_def_not_signed_off_fails(tmp_path):
    folder = write_timing(tmp_path / "unsigned")
    report = json.loads((folder / "signoff" / "report.json").read_text())
    report["inputs"] = {name: "0" * 64 for name in report["inputs"]}
    (folder / "signoff" / "report.json").write_text(json.dumps(report))
    code, output = run_timing(folder)
    assert code != 0, output
    assert "is not the DEF that sign-off passed" in output, output


def test_changed_parasitics_fail(tmp_path):
    folder = write_timing(tmp_path / "spef")
    extracted = folder / "signoff" / "parasitics" / "TT.spef"
    written = os.path.getmtime(extracted)
    extracted.write_text("exported by sign-off as TT.spef, one value changed\n")
    os.utime(extracted, (written, written))
    code, output = run_timing(folder)
    assert code != 0, output
    assert "mcif_typical.spef of the hand-off folder is not sign-off's" in output, output


def test_parasitics_missing_from_manifest_fail(tmp_path):
    folder = write_timing(tmp_path / "unlisted")
    manifest = folder / "handoff" / "manifest.txt"
    manifest.write_text("".join(line for line in manifest.read_text().splitlines(True)
                                if not line.startswith("mcif_fast.spef")))
    code, output = run_timing(folder)
    assert code != 0, output
    assert "the manifest lists no mcif_fast.spef" in output, output


# ----------------------------------------------------------------------------
# Chip context
# ----------------------------------------------------------------------------

def write_chip(folder, stale=None, other_model=False, offset=None, other_constraints=False):
    """Chip reports made from the layout reports of write_timing: the model
    side from the black box, the netlist side from the layout, each naming
    its model or parasitics. A stale report is older than the sign-off
    report, and an offset moves one port of the model side."""
    write_timing(folder)
    chip = folder / "chip"
    chip.mkdir()
    handoff = folder / "handoff"
    now = time.time()
    for mode in ("func", "shift"):
        name = "mcif" if mode == "func" else "mcif_shift"
        for corner, signoff_corner in CORNERS.items():
            library = handoff / f"{name}_{corner}.lib"
            library.write_text("library (mcif) {\n}\n")
            os.utime(library, (now - 120, now - 120))
            boundary = (folder / "boundary" / f"{mode}_{corner}.tsv").read_text().splitlines()
            layout = (folder / "layout" / f"layout_{mode}_{corner}.tsv").read_text().splitlines()
            named = folder / "other.lib" if other_model else library
            constraints = handoff / (f"mcif_{mode}.sdc" if other_constraints else f"{name}_{corner}_chip.sdc")
            model_lines = [f"mode\t{mode}", f"corner\t{corner}", "view\tmodel",
                           f"constraints\t{constraints}", f"model\t{named}"]
            for line in boundary:
                if line.startswith("port\t"):
                    fields = line.split("\t")
                    if offset and (mode, corner, fields[1], fields[3]) == offset[0] and fields[4] != "none":
                        fields[4] = f"{float(fields[4]) + offset[1]:.2f}"
                    model_lines.append("\t".join(fields[:5] + ["model"] if fields[4] != "none" else fields))
            netlist_lines = [f"mode\t{mode}", f"corner\t{corner}", "view\tnetlist",
                             f"constraints\t{constraints}",
                             f"parasitics\t{folder / 'signoff' / 'parasitics' / (signoff_corner + '.spef')}"]
            netlist_lines += [line.rsplit("\t", 1)[0] + "\tnetlist" if not line.endswith("none") else line
                              for line in layout if line.startswith("port\t")]
            for view, lines in (("model", model_lines), ("netlist", netlist_lines)):
                path = chip / f"chip_{view}_{mode}_{corner}.tsv"
                path.write_text("\n".join(lines) + "\n")
                age = now - 300 if stale == (view, mode, corner) else now - 60
                os.utime(path, (age, age))
    return folder


def run_chip(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "chip", "--boundary", str(folder / "boundary"),
         "--chip", str(folder / "chip"), "--signoff", str(folder / "signoff"),
         "--handoff", str(folder / "handoff"), "--untimed", str(folder / "untimed.txt")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_matching_chip_reports_pass(tmp_path):
    code, output = run_chip(write_chip(tmp_path))
    assert code == 0, output


def test_chip_port_beyond_tolerance_fails(tmp_path):
    folder = write_chip(tmp_path, offset=(("func", "slow", "vo_valid", "hold"), 12.0))
    code, output = run_chip(folder)
    assert code != 0
    assert "FAIL func/slow video_out hold: +12.00 ps from the netlist at vo_valid" in output, output


def test_stale_chip_report_fails(tmp_path):
    code, output = run_chip(write_chip(tmp_path, stale=("model", "shift", "fast")))
    assert code != 0
    assert "chip_model_shift_fast.tsv is older than the sign-off report or the model" in output, output


def test_chip_report_of_other_model_fails(tmp_path):
    code, output = run_chip(write_chip(tmp_path, other_model=True))
    assert code != 0
    assert "not the model of the hand-off folder" in output, output


def test_chip_report_under_other_constraints_fails(tmp_path):
    code, output = run_chip(write_chip(tmp_path, other_constraints=True))
    assert code != 0
    assert "not the chip constraints of the hand-off folder" in output, output


def test_untimed_port_off_the_list_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path, untimed=("s_axi_wdata[30]",)))
    assert code != 0
    assert "s_axi_wdata[31] has no timed path in either report and is not on the list" in output, output


def test_listed_port_that_is_timed_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path, untimed=(UNTIMED, "s_axi_wvalid")))
    assert code != 0
    assert "s_axi_wvalid is on the list of untimed ports, yet timed in both reports" in output, output


def test_empty_list_of_untimed_ports_fails(tmp_path):
    code, output = run_timing(write_timing(tmp_path, untimed=()))
    assert code != 0
    assert "untimed.txt: no port" in output, output


# ----------------------------------------------------------------------------
# Clock tree arcs
# ----------------------------------------------------------------------------

TREE_LATENCY = {("clk_pix", "rise", "min"): 136.06, ("clk_pix", "rise", "max"): 315.35,
                ("clk_pix", "fall", "min"): 139.30, ("clk_pix", "fall", "max"): 325.35}


def tree_library(values, drop=None, scalar=False):
    """A model with the clock tree arcs of clk_pix, each table made from its
    latency at zero slew rising 0.3 ps a ps of slew."""
    lines = ["library (mcif_slow) {", "  lu_table_template(template_2) {",
             "    variable_1 : input_net_transition;", '    index_1("0,10,40");', "  }",
             "  cell (mcif) {", '    pin("clk_pix") {', "      direction : input;", "      clock : true;"]
    for side in ("min", "max"):
        if drop == side:
            continue
        lines += ["      timing() {", "        timing_sense : positive_unate;",
                  f"        timing_type : {side}_clock_tree_path;"]
        for edge in ("rise", "fall"):
            value = values[("clk_pix", edge, side)]
            if scalar:
                lines += [f"        cell_{edge}(scalar) {{", f'          values("{value:.2f}");', "        }"]
            else:
                lines += [f"        cell_{edge}(template_2) {{",
                          f'          values("{value:.2f},{value + 3:.2f},{value + 12:.2f}");', "        }"]
        lines.append("      }")
    lines += ["    }", "  }", "}"]
    return "\n".join(lines) + "\n"


def write_tree(folder, shift=None, drop=None, slew=0.0, stale=False, extra=None, scalar=False):
    """Layout clock tree reports and models of every mode and corner, which
    agree unless one arc is moved, dropped or the report is older."""
    write_timing(folder)
    handoff = folder / "handoff"
    layout = folder / "layout"
    now = time.time()
    for mode in ("func", "shift"):
        name = "mcif" if mode == "func" else "mcif_shift"
        for corner, signoff_corner in CORNERS.items():
            values = dict(TREE_LATENCY)
            if shift and shift[0] == (mode, corner):
                values[shift[1]] += shift[2]
            library = handoff / f"{name}_{corner}.lib"
            library.write_text(tree_library(values, drop if (mode, corner) == ("func", "slow") else None,
                                            scalar))
            os.utime(library, (now - 120, now - 120))
            lines = [f"mode\t{mode}", f"corner\t{corner}",
                     f"layout\t{folder / 'signoff' / 'layout' / 'final.odb'}",
                     f"parasitics\t{folder / 'signoff' / 'parasitics' / (signoff_corner + '.spef')}"]
            for (port, edge, side), latency in TREE_LATENCY.items():
                lines.append(f"tree\t{port}\t{port}\t{edge}\t{edge}\t{side}\t{latency + 0.3 * slew:.3f}\t{slew:.3f}")
            if extra:
                lines.append(extra)
            path = layout / f"tree_{mode}_{corner}.tsv"
            path.write_text("\n".join(lines) + "\n")
            age = now - 130 if stale else now - 60
            os.utime(path, (age, age))
    return folder


def run_tree(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "tree", "--layout", str(folder / "layout"),
         "--signoff", str(folder / "signoff"), "--handoff", str(folder / "handoff")],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_matching_clock_tree_passes(tmp_path):
    code, output = run_tree(write_tree(tmp_path))
    assert code == 0, output
    assert "check_handoff tree: 6 passed, 0 failed" in output, output


def test_clock_tree_read_at_the_port_slew_passes(tmp_path):
    code, output = run_tree(write_tree(tmp_path, slew=25.0))
    assert code == 0, output


def test_scalar_clock_tree_passes(tmp_path):
    code, output = run_tree(write_tree(tmp_path, scalar=True))
    assert code == 0, output


@pytest.mark.parametrize("offset", [-10.5, 10.5])
def test_clock_tree_arc_off_either_way_fails(tmp_path, offset):
    folder = write_tree(tmp_path, shift=(("shift", "typical"), ("clk_pix", "fall", "max"), offset))
    code, output = run_tree(folder)
    assert code != 0
    assert f"FAIL shift/typical: tree clk_pix max fall fall: {offset:+.2f} ps from the layout" in output, output


def test_clock_tree_arc_missing_from_the_model_fails(tmp_path):
    code, output = run_tree(write_tree(tmp_path, drop="min"))
    assert code != 0
    assert "FAIL func/slow: tree clk_pix min rise rise: the model has no min clock tree arc" in output, output


def test_clock_tree_report_with_an_unread_line_fails(tmp_path):
    code, output = run_tree(write_tree(tmp_path, extra="tree\tclk_pix\t315.0"))
    assert code != 0
    assert "unread line" in output, output


def test_clock_tree_report_older_than_the_model_fails(tmp_path):
    code, output = run_tree(write_tree(tmp_path, stale=True))
    assert code != 0
    assert "is older than the model" in output, output


def test_clock_tree_report_missing_fails(tmp_path):
    folder = write_tree(tmp_path)
    (folder / "layout" / "tree_shift_fast.tsv").unlink()
    code, output = run_tree(folder)
    assert code != 0
    assert "FAIL shift/fast" in output, output
