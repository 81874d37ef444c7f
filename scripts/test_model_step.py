# ============================================================================
# test_model_step.py : model correction, wrong models and probe judging
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# A model as the writer leaves it: an output with an early (sdf_cond) and
# a late clock-to-output group and a setup arc, a clock-tree arc, and a
# reset input whose arcs differ with ideal clocks
MODEL = """library (mcif) {
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1.0, 2.0");
    index_2 ("1.0, 2.0");
  }
  cell (mcif) {
    pin (clk_pix) {
      direction : input;
      clock : true;
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("{TREE}");
        }
      }
    }
    bus (vo_data) {
      pin (vo_data[3]) {
        direction : output;
        timing () {
          related_pin : "clk_pix";
          timing_type : rising_edge;
          sdf_cond : "early";
          cell_rise (delay_template_2x2) {
            values ("100.0, 110.0", \\
                    "120.0, 130.0");
          }
          rise_transition (delay_template_2x2) {
            values ("10.0, 10.0", "10.0, 10.0");
          }
        }
        timing () {
          related_pin : "clk_pix";
          timing_type : rising_edge;
          cell_rise (delay_template_2x2) {
            values ("200.0, 210.0", "220.0, 230.0");
          }
        }
      }
    }
    pin (rst_pix_n) {
      direction : input;
      timing () {
        related_pin : "clk_pix";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("{RESET}");
        }
      }
    }
  }
}
"""


def write_model(path, tree="300.0", reset="50.0"):
    path.write_text(MODEL.replace("{TREE}", tree).replace("{RESET}", reset))
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, str(HERE / script), *map(str, args)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def correct(tmp_path, step_text):
    writer = write_model(tmp_path / "writer.lib")
    ideal = write_model(tmp_path / "ideal.lib", tree="0.0", reset="330.0")
    step = tmp_path / "model.step"
    step.write_text(step_text)
    out = tmp_path / "model.lib"
    code, output = run("correct_model.py", "--writer", writer, "--ideal", ideal, "--step", step, "--out", out)
    return code, output, out


# ----------------------------------------------------------------------------
# Model correction
# ----------------------------------------------------------------------------

def test_derates_go_on_their_side(tmp_path):
    code, output, out = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n")
    assert code == 0, output
    text = out.read_text()
    assert '"95.00, 104.50"' in text and '"114.00, 123.50"' in text, text
    assert '"210.00, 220.50"' in text, text
    assert '"315.00"' in text, text
    assert '"10.0, 10.0", "10.0, 10.0"' in text, text
    assert '"330.0"' in text and '"50.0"' not in text, text


def test_step_without_derate_fails(tmp_path):
    code, output, _ = correct(tmp_path, "late 1.05\nunclocked rst_pix_n\n")
    assert code != 0
    assert "no early line" in output, output


def test_unread_step_line_fails(tmp_path):
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked\nderate 1.0\n")
    assert code != 0
    assert "unread line" in output, output


def test_unknown_clockless_input_fails(tmp_path):
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_reg_n\n")
    assert code != 0
    assert "rst_reg_n is missing" in output, output


def test_group_on_one_line_fails(tmp_path):
    writer = write_model(tmp_path / "writer.lib")
    writer.write_text(writer.read_text().replace(
        'cell_rise (scalar) {\n          values ("300.0");\n        }', 'cell_rise (scalar) { values ("300.0"); }'))
    ideal = write_model(tmp_path / "ideal.lib")
    step = tmp_path / "model.step"
    step.write_text("early 0.95\nlate 1.05\nunclocked rst_pix_n\n")
    code, output = run("correct_model.py", "--writer", writer, "--ideal", ideal, "--step", step,
                       "--out", tmp_path / "model.lib")
    assert code != 0
    assert "a group on one line is not read" in output, output


# ----------------------------------------------------------------------------
# Wrong models
# ----------------------------------------------------------------------------

def test_slow_early_scales_early_arcs_alone(tmp_path):
    out = tmp_path / "bad.lib"
    code, output = run("bad_model.py", "slow-early", write_model(tmp_path / "good.lib"), "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert '"110.00, 121.00"' in text and '"200.0, 210.0"' in text, text


def test_drop_port_removes_its_arcs(tmp_path):
    out = tmp_path / "bad.lib"
    code, output = run("bad_model.py", "drop-port", write_model(tmp_path / "good.lib"), "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert "rising_edge" not in text and "pin (vo_data[3])" in text, text


def test_drop_of_unknown_port_fails(tmp_path):
    code, output = run("bad_model.py", "drop-port", write_model(tmp_path / "good.lib"),
                       "--out", tmp_path / "bad.lib", "--port", "vo_data[30]")
    assert code != 0
    assert "0 pins named vo_data[30]" in output, output


# ----------------------------------------------------------------------------
# Probe judging
# ----------------------------------------------------------------------------

PROBE_LOG = """check_handoff pins: 5 passed, 0 failed
PASS signed layout: the hand-off's
tolerance +10 / -20 ps, difference = black box - layout
FAIL func/slow video_out hold: {first}
check_handoff timing: 70 passed, 3 failed
tolerance +10 / -20 ps, difference = model - netlist
FAIL func/slow video_out hold: {second}
check_handoff chip: 70 passed, 2 failed
"""


def judge(tmp_path, probe, first, second, extra=""):
    log = tmp_path / "check.log"
    log.write_text(PROBE_LOG.format(first=first, second=second) + extra)
    return run("check_probe.py", log, "--probe", probe)


def test_probe_failing_on_ports_passes(tmp_path):
    code, output = judge(tmp_path, "slow-early",
                         "+70.10 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+69.80 ps from the netlist at vo_data[7], beyond +10 / -20 ps")
    assert code == 0, output


def test_probe_with_one_comparison_passing_fails(tmp_path):
    code, output = judge(tmp_path, "drop-port",
                         "vo_data[3] has no timed path in the black box, 390.00 ps in the layout",
                         "+1.00 ps from the netlist at vo_data[7], beyond +10 / -20 ps")
    assert code != 0
    assert "the chip comparison did not fault vo_data[3]" in output, output


def test_probe_with_unread_failure_fails(tmp_path):
    code, output = judge(tmp_path, "slow-early",
                         "+70.10 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+69.80 ps from the netlist at vo_data[7], beyond +10 / -20 ps",
                         extra="FAIL func/fast: no such report\n")
    assert code != 0
    assert "FAIL func/fast: no such report" in output, output


def test_probe_without_log_fails(tmp_path):
    code, output = run("check_probe.py", tmp_path / "none.log", "--probe", "drop-port")
    assert code != 0, output
