# ============================================================================
# test_model_step.py : model correction, wrong models and probe judging
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# A model as the writer leaves it: an output with an early (sdf_cond) and
# a late clock-to-output group and a setup arc, a clock-tree arc, a reset
# input whose arcs differ with ideal clocks, and an input with setup and
# hold tables indexed by the clock's and its own slew
MODEL = """library (mcif) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.0, 20.0");
    index_2 ("0.0, 40.0");
  }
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
    pin (s_axi_araddr[5]) {
      direction : input;
      capacitance : 20.0;
      rise_capacitance_range (18.0, 20.0);
      fall_capacitance_range (18.0, 20.0);
      timing () {
        related_pin : "clk_reg";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("150.0, 142.0", \\
                  "160.0, 152.0");
        }
        fall_constraint (constraint_2x2) {
          values ("180.0, 170.0", "190.0, 180.0");
        }
      }
      timing () {
        related_pin : "clk_reg";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("-80.0, -72.0", "-90.0, -82.0");
        }
        fall_constraint (constraint_2x2) {
          values ("-100.0, -90.0", "-110.0, -100.0");
        }
      }
    }
    pin (rst_pix_n) {
      direction : input;
      capacitance : 0.5;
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


# The constraints' driving cell: 10 ps into no load and 50 ps into 20 fF
# when rising, with a slew of 4 to 44 ps
DRIVER = """library (drivers) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 10");
    index_2 ("0, 20");
  }
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("10, 50", "12, 52");
        }
        rise_transition (delay_2x2) {
          values ("4, 44", "5, 45");
        }
        cell_fall (delay_2x2) {
          values ("12, 42", "14, 44");
        }
        fall_transition (delay_2x2) {
          values ("4, 36", "5, 37");
        }
      }
    }
  }
}
"""

# Input slack of the view session without and with the driver
DRIVE = """mode\tfunc
corner\tslow
driver\tBUFx4_ASAP7_75t_R\tY\t0.0\t0.0\t{LIBRARY}
input\ts_axi_araddr[5]\tfall\thold\tclk_reg\t100.000\t122.000
input\ts_axi_araddr[5]\trise\thold\tclk_reg\t90.000\t120.000
input\ts_axi_araddr[5]\tfall\tsetup\tclk_reg\t720.000\t680.000
input\ts_axi_araddr[5]\trise\tsetup\tclk_reg\t700.000\t662.000
input\trst_pix_n\trise\tsetup\tclk_pix\t500.000\t499.000
"""


def write_model(path, tree="300.0", reset="50.0"):
    path.write_text(MODEL.replace("{TREE}", tree).replace("{RESET}", reset))
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, str(HERE / script), *map(str, args)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def write_drive(tmp_path, drive=DRIVE, driver=DRIVER):
    library = tmp_path / "drivers.lib"
    library.write_text(driver)
    path = tmp_path / "model.drive"
    path.write_text(drive.replace("{LIBRARY}", str(library)))
    return path


def correct(tmp_path, step_text, drive=DRIVE, driver=DRIVER):
    writer = write_model(tmp_path / "writer.lib")
    ideal = write_model(tmp_path / "ideal.lib", tree="0.0", reset="330.0")
    step = tmp_path / "model.step"
    step.write_text(step_text)
    out = tmp_path / "model.lib"
    code, output = run("correct_model.py", "--writer", writer, "--ideal", ideal, "--step", step,
                       "--drive", write_drive(tmp_path, drive, driver), "--out", out)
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
    assert '"329.95"' in text and '"50.0' not in text, text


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
                       "--drive", write_drive(tmp_path), "--out", tmp_path / "model.lib")
    assert code != 0
    assert "a group on one line is not read" in output, output


# Hold, fall: 0.95 x 27 ps into the 18 fF of the range's low end and a slew
# of 32.8 ps, where the table falls by 8.2 ps, so the chip reads 133.85 ps
# against the driven 122 ps. Setup, rise: 1.05 x 40 ps into 20 fF and a
# slew of 44 ps, beyond the table, which rises by 8.8 ps.
def test_inputs_move_for_the_driving_cell(tmp_path):
    code, output, out = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n")
    assert code == 0, output
    text = out.read_text()
    assert '"191.85, 181.85", "201.85, 191.85"' in text, text
    assert '"-92.80, -84.80", "-102.80, -94.80"' in text, text
    assert '"162.20, 154.20"' in text and '"-100.50, -90.50"' in text, text
    assert "5 setup and hold tables of the inputs moved for the driving cell BUFx4_ASAP7_75t_R" in text, text


def test_input_without_session_slack_fails(tmp_path):
    drive = DRIVE.replace("input\ts_axi_araddr[5]\tfall\thold\tclk_reg\t100.000\t122.000\n", "")
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n", drive=drive)
    assert code != 0
    assert "gave no hold slack of s_axi_araddr[5] fall at clk_reg" in output, output


def test_input_without_driven_slack_fails(tmp_path):
    drive = DRIVE.replace("\t90.000\t120.000", "\t90.000\tnone")
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n", drive=drive)
    assert code != 0
    assert "hold slack of s_axi_araddr[5] rise at clk_reg with driver" in output, output


def test_session_slack_without_arc_fails(tmp_path):
    drive = DRIVE + "input\tvi_data[4]\trise\thold\tclk_pix\t50.000\t51.000\n"
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n", drive=drive)
    assert code != 0
    assert "have no arc in the model, first vi_data[4] rise hold clk_pix" in output, output


def test_driver_in_other_units_fails(tmp_path):
    code, output, _ = correct(tmp_path, "early 0.95\nlate 1.05\nunclocked rst_pix_n\n",
                              driver=DRIVER.replace('"1ps"', '"1ns"'))
    assert code != 0
    assert "are not the model's" in output, output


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


def test_late_underated_divides_late_arcs_alone(tmp_path):
    out = tmp_path / "bad.lib"
    code, output = run("bad_model.py", "late-underated", write_model(tmp_path / "good.lib"), "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert '"190.48, 200.00"' in text and '"100.0, 110.0"' in text and '"300.0"' in text, text


def test_tree_underated_divides_tree_arcs_alone(tmp_path):
    code, output = run("bad_model.py", "tree-underated", write_model(tmp_path / "good.lib"),
                       "--out", tmp_path / "bad.lib")
    assert code != 0
    assert "no early tree arc" in output, output
    good = write_model(tmp_path / "good.lib")
    early_tree = ("      timing () {\n        timing_type : min_clock_tree_path;\n"
                  "        cell_rise (scalar) {\n          values (\"190.0\");\n        }\n      }\n")
    good.write_text(good.read_text().replace(
        "      timing () {\n        timing_type : max_clock_tree_path;",
        early_tree + "      timing () {\n        timing_type : max_clock_tree_path;"))
    out = tmp_path / "bad.lib"
    code, output = run("bad_model.py", "tree-underated", good, "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert '"200.00"' in text and '"285.71"' in text and '"200.0, 210.0"' in text, text


def test_swapped_derates_scale_both_sides(tmp_path):
    good = write_model(tmp_path / "good.lib")
    good.write_text(good.read_text().replace("max_clock_tree_path", "min_clock_tree_path"))
    code, output = run("bad_model.py", "swapped-derates", good, "--out", tmp_path / "bad.lib")
    assert code != 0
    assert "no late tree arc" in output, output


def test_writer_resets_take_the_writer_arcs(tmp_path):
    good = write_model(tmp_path / "good.lib", reset="330.0")
    writer = write_model(tmp_path / "writer.lib", reset="50.0")
    out = tmp_path / "bad.lib"
    code, output = run("bad_model.py", "writer-resets", good, "--writer", writer, "--ports", "rst_pix_n",
                       "--out", out)
    assert code == 0, output
    text = out.read_text()
    assert '"50.0"' in text and '"330.0"' not in text, text
    code, output = run("bad_model.py", "writer-resets", good, "--out", out)
    assert code != 0
    assert "needs --writer" in output, output


# ----------------------------------------------------------------------------
# Chip constraints
# ----------------------------------------------------------------------------

SDC = """current_design mcif
create_clock -name clk_pix -period 842.0000 [get_ports {clk_pix}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -library asap7sc7p5t_INVBUF_RVT_SS_220122 -pin {Y} [get_ports {vi_valid}]
set_input_delay 337.0000 -clock [get_clocks {clk_pix}] -max -add_delay \\
    -reference_pin [get_pins {u_a/CLK}] [get_ports {vi_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_pix}] -min -add_delay -reference_pin [get_pins {u_b/CLK}] [get_ports {vo_valid}]
"""


def chip_constraints(tmp_path, sdc=SDC, arrival="clock registers early late mean\nclk_pix 10 200.0 260.0 250.00\n"):
    (tmp_path / "mcif.sdc").write_text(sdc)
    (tmp_path / "mcif.arrival").write_text("# clock arrival\n" + arrival)
    out = tmp_path / "chip.sdc"
    code, output = run("chip_constraints.py", tmp_path / "mcif.sdc", "--arrival", tmp_path / "mcif.arrival",
                       "--out", out)
    return code, output, out


def test_chip_constraints_move_the_external_delays(tmp_path):
    code, output, out = chip_constraints(tmp_path)
    assert code == 0, output
    text = out.read_text()
    assert "current_design" not in text and "-reference_pin" not in text and "-library" not in text, text
    assert "set_input_delay 587.0000 -clock [get_clocks {clk_pix}] -max -add_delay [get_ports {vi_valid}]" \
        in text, text
    assert "set_output_delay -250.0000 -clock [get_clocks {clk_pix}] -min" in text, text


def test_chip_constraints_leave_the_block_derates_out(tmp_path):
    sdc = SDC + """set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
"""
    code, output, out = chip_constraints(tmp_path, sdc=sdc)
    assert code == 0, output
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    assert not any("set_timing_derate" in line for line in lines), lines


def test_chip_constraints_without_the_clock_arrival_fail(tmp_path):
    code, output, _ = chip_constraints(tmp_path, arrival="clk_reg 10 200.0 260.0 250.00\n")
    assert code != 0
    assert "no clock arrival for" in output, output


def test_chip_constraints_with_an_unread_arrival_fail(tmp_path):
    code, output, _ = chip_constraints(tmp_path, arrival="clk_pix 10 200.0 260.0\n")
    assert code != 0
    assert "unread clock arrival" in output, output


# ----------------------------------------------------------------------------
# Probe judging
# ----------------------------------------------------------------------------

PROBE_LOG = """check_handoff pins: 5 passed, 0 failed
PASS signed layout: the hand-off's
tolerance +10 / -20 ps, difference = black box - layout
FAIL func/slow video_out hold: {first}
check_handoff timing: 70 passed, 3 failed
clock tree tolerance +/-10 ps, difference = model - layout, at the port slew of the layout
{tree}check_handoff tree: {tree_summary}
tolerance +10 / -20 ps, difference = model - netlist
FAIL func/slow video_out hold: {second}
check_handoff chip: 70 passed, 2 failed
"""


def judge(tmp_path, probe, first, second, extra="", tree=""):
    log = tmp_path / "check.log"
    summary = "5 passed, 1 failed" if tree else "6 passed, 0 failed"
    log.write_text(PROBE_LOG.format(first=first, second=second, tree=tree, tree_summary=summary) + extra)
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


def test_late_probe_without_optimistic_setup_fails(tmp_path):
    code, output = judge(tmp_path, "late-underated",
                         "+70.10 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+69.80 ps from the netlist at vo_data[7], beyond +10 / -20 ps")
    assert code != 0
    assert "found no optimistic setup" in output, output


def test_reset_probe_needs_a_reset_fault(tmp_path):
    log = tmp_path / "check.log"
    log.write_text(PROBE_LOG.format(first="x", second="y", tree="", tree_summary="6 passed, 0 failed").replace(
        "FAIL func/slow video_out hold: x", "FAIL func/slow reset setup: -28.50 ps from the layout at "
        "rst_pix_n, beyond +10 / -20 ps").replace(
        "FAIL func/slow video_out hold: y", "FAIL func/slow video_out setup: +12.00 ps from the netlist at "
        "vo_valid, beyond +10 / -20 ps"))
    code, output = run("check_probe.py", log, "--probe", "writer-resets")
    assert code != 0
    assert "the chip comparison did not fault rst_pix_n or rst_reg_n" in output, output


TREE_FAULT = "FAIL func/slow: tree clk_pix max rise rise: -14.99 ps from the layout, beyond +/-10 ps\n"


def test_tree_probe_failing_on_the_tree_passes(tmp_path):
    code, output = judge(tmp_path, "tree-underated",
                         "+1.00 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+1.00 ps from the netlist at vo_data[7], beyond +10 / -20 ps", tree=TREE_FAULT)
    assert code == 0, output
    assert "tree comparison: 1 tree faults, largest -14.99 ps at clk_pix max rise" in output, output


def test_tree_probe_without_a_tree_fault_fails(tmp_path):
    code, output = judge(tmp_path, "tree-underated",
                         "+1.00 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+1.00 ps from the netlist at vo_data[7], beyond +10 / -20 ps")
    assert code != 0
    assert "the tree comparison found no tree fault" in output, output


def test_swapped_probe_needs_a_tree_fault(tmp_path):
    code, output = judge(tmp_path, "swapped-derates",
                         "+40.10 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                         "+39.80 ps from the netlist at vo_data[7], beyond +10 / -20 ps")
    assert code != 0
    assert "the tree comparison found no tree fault" in output, output


def test_probe_without_the_tree_summary_fails(tmp_path):
    log = tmp_path / "check.log"
    text = PROBE_LOG.format(first="+70.10 ps from the layout at vo_data[7], beyond +10 / -20 ps",
                            second="+69.80 ps from the netlist at vo_data[7], beyond +10 / -20 ps",
                            tree="", tree_summary="6 passed, 0 failed")
    log.write_text(text.replace("check_handoff tree: 6 passed, 0 failed\n", ""))
    code, output = run("check_probe.py", log, "--probe", "slow-early")
    assert code != 0
    assert "the tree comparison gave no summary" in output, output


def test_tree_fault_of_an_unread_kind_fails_the_probe(tmp_path):
    code, output = judge(tmp_path, "tree-underated", "x", "y",
                         tree="FAIL func/slow: tree clk_pix max rise rise: no model\n")
    assert code != 0
    assert "FAIL func/slow: tree clk_pix max rise rise: no model" in output, output
