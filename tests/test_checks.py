# ============================================================================
# test_checks.py : the project's own checks on good and bad inputs
# ============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
LIMITS = os.path.join(ROOT, "signoff", "mcif.limits.toml")


def make_variable(name):
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk",
         "--eval", f"print-variable: ; @echo $({name})", "print-variable"],
        cwd=ROOT, capture_output=True, text=True, check=True)
    value = result.stdout.strip()
    assert value, f"tools/tools.mk gives no {name}"
    return value


@pytest.fixture(scope="module")
def environment():
    values = dict(os.environ)
    values["PLATFORM_DIR"] = os.environ.get("PLATFORM_DIR") or make_variable("PLATFORM_DIR")
    values["GATE_SIM"] = make_variable("GATE_SIM")
    return values


def run(script, arguments, environment, folder):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + [str(a) for a in arguments],
                            cwd=folder, env=environment, capture_output=True, text=True, timeout=300)
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return result.returncode, lines


def passes(outcome):
    code, lines = outcome
    return code == 0 and lines[-1] == "PASS"


def fails(outcome):
    code, lines = outcome
    return code != 0 and lines[-1] == "FAIL"


# ----------------------------------------------------------------------------
# Small netlists
# ----------------------------------------------------------------------------

def flop(name, clock, data, output, vt="L"):
    return f"  DFFHQNx1_ASAP7_75t_{vt} {name} (.CLK({clock}), .D({data}), .QN({output}));"


def gating_netlist(ungated=0, clock_cell="BUFx2_ASAP7_75t_L"):
    pins = 40
    lines = ["module mcif (clk_pix, clk_reg, enable, d, q);",
             "  input clk_pix;", "  input clk_reg;", "  input enable;", "  input d;",
             f"  output [{pins + 9}:0] q;",
             "  wire tree, gated_pix, gated_reg;",
             f"  {clock_cell} \\u_tree.root  (.A(clk_pix), .B(enable), .Y(tree));"
             if clock_cell.startswith("NAND") else
             f"  {clock_cell} \\u_tree.root  (.A(clk_pix), .Y(tree));",
             "  ICGx1_ASAP7_75t_L u_gate_pix (.CLK(tree), .ENA(enable), .SE(1'b0), .GCLK(gated_pix));",
             "  ICGx1_ASAP7_75t_L u_gate_reg (.CLK(clk_reg), .ENA(enable), .SE(1'b0), .GCLK(gated_reg));"]
    for k in range(pins):
        lines.append(flop(f"\\u_pix.bank[{k}]$_DFFE_PP_ ", "tree" if k < ungated else "gated_pix", "d", f"q[{k}]"))
    for k in range(10):
        lines.append(flop(f"u_reg_{k}", "gated_reg", "d", f"q[{pins + k}]"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scan_netlist(fault=None):
    """Two chains: five gated clk_pix flops with a buffer and inverters on the
    links, and two clk_reg flops that shift into two clk_pix flops through a
    lockup latch."""
    lines = ["module mcif (clk_pix, clk_reg, rst_pix_n, scan_en, scan_in, scan_out, q);",
             "  input clk_pix;", "  input clk_reg;", "  input rst_pix_n;", "  input scan_en;",
             "  input [1:0] scan_in;", "  output [1:0] scan_out;", "  output q;",
             "  wire gated, link_a, link_c;",
             "  wire [4:0] pix;", "  wire [3:0] reg_q;"]
    test_enable = "1'b0" if fault == "tie" else "scan_en"
    lines.append(f"  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_pix), .ENA(rst_pix_n), .SE({test_enable}), .GCLK(gated));")
    chain0 = ["scan_in[0]", "pix[0]", "link_a", "pix[2]", "link_c"]
    if fault == "cut":
        chain0[3] = "1'b0"
    for k in range(5):
        lines.append(f"  SDFHx1_ASAP7_75t_L \\u_pix.data[{k}]$_DFF_P_  (.CLK(gated), .D(1'b0), "
                     f".SE(scan_en), .SI({chain0[k]}), .QN(pix[{k}]));")
    lines.append("  INVx1_ASAP7_75t_L u_link_a (.A(pix[1]), .Y(link_a));")
    lines.append("  BUFx2_ASAP7_75t_L u_link_c (.A(pix[3]), .Y(link_c));")
    lines.append("  INVx1_ASAP7_75t_L u_out (.A(pix[4]), .Y(scan_out[0]));")
    chain1 = ["scan_in[1]", "reg_q[0]", "lockup", "reg_q[2]"]
    if fault == "swap":
        chain1 = ["reg_q[1]", "scan_in[1]", "lockup", "reg_q[2]"]
    if fault == "no_latch":
        chain1[2] = "reg_q[1]"
    latch = "DHLx1" if fault == "latch_high" else "DLLx1"
    launch = "reg_q[0]" if fault == "swap" else "reg_q[1]"
    lines.append("  wire lockup;")
    lines.append(f"  {latch}_ASAP7_75t_L scan_lockup_1 (.CLK(clk_reg), .D({launch}), .Q(lockup));")
    for k in range(4):
        clock = "clk_reg" if k < 2 else "clk_pix"
        lines.append(f"  SDFHx1_ASAP7_75t_SL u_reg_{k} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                     f".SI({chain1[k]}), .QN(reg_q[{k}]));")
    if fault == "spare":
        lines.append("  SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(clk_pix), .D(1'b0), .SE(1'b0), .SI(1'b0));")
    lines.append("  assign scan_out[1] = reg_q[3];")
    lines.append("  assign q = pix[0];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scan_record():
    rows = ["chain\tdomain\tposition\tinstance"]
    rows += [f"0\tclk_pix\t{k}\tu_pix.data[{k}]$_DFF_P_" for k in range(5)]
    rows += [f"1\t{'clk_reg' if k < 2 else 'clk_pix'}\t{k}\tu_reg_{k}" for k in range(4)]
    return "\n".join(rows) + "\n"


RESET_OUTPUTS = ["mv_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                 "s_axi_arready", "s_axi_rvalid", "vo_valid", "vo_sof", "vo_eol"]


def reset_netlist(held=None):
    """Every output comes from a flop that loads 0; a held one keeps its value."""
    ports = [("input", "clk_pix", 1), ("input", "clk_reg", 1), ("input", "rst_pix_n", 1),
             ("input", "rst_reg_n", 1), ("input", "vi_valid", 1), ("input", "vi_sof", 1),
             ("input", "vi_eol", 1), ("input", "vi_data", 20), ("input", "mv_valid", 1),
             ("input", "mv_data", 24), ("output", "mv_ready", 1), ("input", "s_axi_awaddr", 12),
             ("input", "s_axi_awvalid", 1), ("output", "s_axi_awready", 1),
             ("input", "s_axi_wdata", 32), ("input", "s_axi_wstrb", 4), ("input", "s_axi_wvalid", 1),
             ("output", "s_axi_wready", 1), ("output", "s_axi_bresp", 2), ("output", "s_axi_bvalid", 1),
             ("input", "s_axi_bready", 1), ("input", "s_axi_araddr", 12), ("input", "s_axi_arvalid", 1),
             ("output", "s_axi_arready", 1), ("output", "s_axi_rdata", 32), ("output", "s_axi_rresp", 2),
             ("output", "s_axi_rvalid", 1), ("input", "s_axi_rready", 1), ("output", "vo_valid", 1),
             ("output", "vo_sof", 1), ("output", "vo_eol", 1), ("output", "vo_data", 20),
             ("input", "scan_en", 1), ("input", "scan_in", 16), ("output", "scan_out", 16)]
    lines = [f"module mcif ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {span}{name};")
    lines.append("  wire zero_q, zero;")
    lines.append(flop("u_zero", "clk_pix", "1'b0", "zero_q"))
    lines.append("  INVx1_ASAP7_75t_L u_zero_out (.A(zero_q), .Y(zero));")
    for name in RESET_OUTPUTS:
        clock = "clk_reg" if name.startswith("s_axi_") else "clk_pix"
        data = name if name == held else "1'b0"
        lines.append(f"  wire {name}_q;")
        lines.append(flop(f"u_{name}", clock, data, f"{name}_q"))
        lines.append(f"  INVx1_ASAP7_75t_L u_{name}_out (.A({name}_q), .Y({name}));")
    for name, width in (("s_axi_bresp", 2), ("s_axi_rresp", 2), ("s_axi_rdata", 32),
                        ("vo_data", 20), ("scan_out", 16)):
        lines.append(f"  assign {name} = {{{width}{{zero}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

def vt_netlist(slvt, lvt):
    lines = ["module mcif (a, y);", "  input a;", "  output y;", "  wire n;"]
    lines += [f"  INVx1_ASAP7_75t_SL u_fast_{k} (.A(a), .Y(n));" for k in range(slvt)]
    lines += [f"  INVx1_ASAP7_75t_L u_slow_{k} (.A(a), .Y(y));" for k in range(lvt)]
    lines += ["  fakeram_256x64 u_ram (.clk(a));", "  TAPCELL_ASAP7_75t_L u_tap ();", "endmodule"]
    return "\n".join(lines) + "\n"


def test_vt_mix_at_the_limit_passes(tmp_path, environment):
    (tmp_path / "good.v").write_text(vt_netlist(1, 3))
    outcome = run("check_vt_mix.py", ["good.v"], environment, tmp_path)
    assert passes(outcome), outcome


def test_vt_mix_over_the_limit_fails(tmp_path, environment):
    (tmp_path / "bad.v").write_text(vt_netlist(2, 3))
    outcome = run("check_vt_mix.py", ["bad.v"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any(line.startswith("SLVT share 40.00%") for line in outcome[1])


def test_vt_mix_reads_def_and_fails_without_components(tmp_path, environment):
    good = ("VERSION 5.8 ;\nDESIGN mcif ;\nCOMPONENTS 3 ;\n"
            "    - u_a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n"
            "    - u_b INVx1_ASAP7_75t_SL\n      + PLACED ( 54 0 ) N ;\n"
            "    - u_c FILLER_ASAP7_75t_R + SOURCE DIST ;\nEND COMPONENTS\nEND DESIGN\n")
    (tmp_path / "good.def").write_text(good)
    outcome = run("check_vt_mix.py", ["good.def"], environment, tmp_path)
    assert fails(outcome), outcome
    assert "SLVT share 50.00% of 2 cells, at most 25%   FAIL" in outcome[1]
    (tmp_path / "empty.def").write_text("VERSION 5.8 ;\nDESIGN mcif ;\nEND DESIGN\n")
    assert fails(run("check_vt_mix.py", ["empty.def"], environment, tmp_path))


def test_vt_mix_fails_on_unknown_cell_and_bad_line(tmp_path, environment):
    (tmp_path / "odd.v").write_text(vt_netlist(0, 3).replace("TAPCELL_ASAP7_75t_L", "MYSTERY"))
    assert fails(run("check_vt_mix.py", ["odd.v"], environment, tmp_path))
    (tmp_path / "broken.v").write_text(vt_netlist(0, 3).replace("(.A(a), .Y(y));", "(.A(a) .Y(y));", 1))
    outcome = run("check_vt_mix.py", ["broken.v"], environment, tmp_path)
    assert fails(outcome) and "broken.v:" in outcome[1][0], outcome
    assert fails(run("check_vt_mix.py", ["missing.v"], environment, tmp_path))


# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

def test_clock_gating_full_coverage_passes(tmp_path, environment):
    (tmp_path / "good.v").write_text(gating_netlist())
    outcome = run("check_clock_gating.py", ["good.v"], environment, tmp_path)
    assert passes(outcome), outcome


def test_clock_gating_lost_gate_fails(tmp_path, environment):
    (tmp_path / "bad.v").write_text(gating_netlist(ungated=3))
    outcome = run("check_clock_gating.py", ["bad.v"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any(line.startswith("clk_pix") and "92.5%" in line and line.endswith("FAIL")
               for line in outcome[1])


def test_clock_gating_lockup_latch_passes_and_other_latch_fails(tmp_path, environment):
    latch = "  DLLx1_ASAP7_75t_L {} (.CLK(clk_reg), .D(d), .Q(q[49]));\nendmodule\n"
    text = gating_netlist().replace("endmodule\n", "")
    (tmp_path / "good.v").write_text(text + latch.format("scan_lockup_7"))
    (tmp_path / "bad.v").write_text(text + latch.format("u_regs_hold"))
    outcome = run("check_clock_gating.py", ["good.v"], environment, tmp_path)
    assert passes(outcome), outcome
    assert "scan lockup latches: 1" in outcome[1]
    outcome = run("check_clock_gating.py", ["bad.v"], environment, tmp_path)
    assert fails(outcome), outcome
    assert "FAIL  1 latches besides the scan lockup latches" in outcome[1]


def test_clock_gating_listed_ungated_register_left_out(tmp_path, environment):
    (tmp_path / "good.v").write_text(gating_netlist(ungated=3))
    (tmp_path / "ungated.txt").write_text("# held off gates\nu_pix.bank\n")
    outcome = run("check_clock_gating.py", ["good.v", "--ungated", "ungated.txt"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any("listed as ungated, but behind" in line for line in outcome[1]), outcome
    (tmp_path / "gated.v").write_text(gating_netlist())
    (tmp_path / "none.txt").write_text("u_pix.missing\n")
    outcome = run("check_clock_gating.py", ["gated.v", "--ungated", "none.txt"], environment, tmp_path)
    assert fails(outcome), outcome
    assert "FAIL  u_pix.missing is listed as ungated, but no flop has its name" in outcome[1]


def test_clock_gating_spare_flops_left_out_only_when_named(tmp_path, environment):
    text = gating_netlist().replace("endmodule\n", "")
    extra = "".join(f"  wire spare_q_{k};\n" + flop(f"spare_{k:02d}_flop", "clk_pix", "1'b0", f"spare_q_{k}")
                    + "\n" for k in range(8))
    (tmp_path / "spares.v").write_text(text + extra + "endmodule\n")
    outcome = run("check_clock_gating.py", ["spares.v"], environment, tmp_path)
    assert fails(outcome), outcome
    outcome = run("check_clock_gating.py", ["spares.v", "--spares", "spare_*"], environment, tmp_path)
    assert passes(outcome), outcome
    assert "spare flops: 8, left out of the shares" in outcome[1]


def test_clock_gating_ungated_bank_passes_when_listed(tmp_path, environment):
    text = gating_netlist().replace("endmodule\n", "")
    extra = "".join(f"  wire extra_{k};\n" + flop(f"\\u_regs.extra[{k}]$_DFF_P_ ", "clk_reg", "d", f"extra_{k}")
                    + "\n" for k in range(8))
    (tmp_path / "bad.v").write_text(text + extra + "endmodule\n")
    outcome = run("check_clock_gating.py", ["bad.v"], environment, tmp_path)
    assert fails(outcome), outcome
    (tmp_path / "ungated.txt").write_text("u_regs.extra\n")
    outcome = run("check_clock_gating.py", ["bad.v", "--ungated", "ungated.txt"], environment, tmp_path)
    assert passes(outcome), outcome
    assert "ungated by design: u_regs.extra, 8 flops, left out of the shares" in outcome[1]


def test_clock_gating_clock_through_logic_fails(tmp_path, environment):
    (tmp_path / "bad.v").write_text(gating_netlist(clock_cell="NAND2xp33_ASAP7_75t_L"))
    outcome = run("check_clock_gating.py", ["bad.v"], environment, tmp_path)
    assert fails(outcome), outcome


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

def scan_run(tmp_path, environment, fault=None, record=True, spares=None):
    (tmp_path / "mcif.v").write_text(scan_netlist(fault))
    (tmp_path / "chains.tsv").write_text(scan_record())
    arguments = ["--netlist", "mcif.v", "--work", "work"]
    if record:
        arguments += ["--chains", "chains.tsv"]
    if spares:
        arguments += ["--spares", spares]
    return run("scan_shift.py", arguments, environment, tmp_path)


def test_scan_shift_passes(tmp_path, environment):
    outcome = scan_run(tmp_path, environment)
    assert passes(outcome), outcome
    assert "      SCAN PASS" in outcome[1]
    assert any("through latch scan_lockup_1 after position 1" in line for line in outcome[1])


@pytest.mark.parametrize("fault", ["latch_high", "no_latch"])
def test_scan_shift_crossing_without_lockup_fails(tmp_path, environment, fault):
    outcome = scan_run(tmp_path, environment, fault=fault)
    assert fails(outcome), outcome
    assert "      SCAN FAIL" in outcome[1]


def test_scan_shift_passes_without_record(tmp_path, environment):
    outcome = scan_run(tmp_path, environment, record=False)
    assert passes(outcome), outcome


def test_scan_shift_swapped_flops_fail(tmp_path, environment):
    outcome = scan_run(tmp_path, environment, fault="swap")
    assert fails(outcome), outcome
    assert any("differs from the record" in line for line in outcome[1])
    assert "      SCAN FAIL" in outcome[1]


def test_scan_shift_cut_link_fails(tmp_path, environment):
    outcome = scan_run(tmp_path, environment, fault="cut")
    assert fails(outcome), outcome
    assert "      SCAN FAIL" in outcome[1]
    outcome = scan_run(tmp_path, environment, fault="cut", record=False)
    assert fails(outcome), outcome


def test_scan_shift_spare_flop_passes_only_when_named(tmp_path, environment):
    outcome = scan_run(tmp_path, environment, fault="spare", spares="spare_*")
    assert passes(outcome), outcome
    assert "spare flops 1, left out of the chains" in outcome[1]
    outcome = scan_run(tmp_path, environment, fault="spare")
    assert fails(outcome), outcome
    outcome = scan_run(tmp_path, environment, fault="spare", spares="other_*")
    assert fails(outcome), outcome


def test_scan_shift_gate_without_test_enable_fails(tmp_path, environment):
    outcome = scan_run(tmp_path, environment, fault="tie")
    assert fails(outcome), outcome
    assert "      SCAN FAIL" in outcome[1]


# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

def timing_facts(worst_hold):
    rows = ["sdc\tset_input_delay\t0.1\t-clock\tclocks:clk_pix\t-max\tports:d",
            "slack\tmax\tsetup\t0\t0.300\tu_pix_b/D\tu_pix_a/Q",
            "slack\tmax\tsetup\t0\t0.500\tu_pix_a/D\td",
            "slack\tmax\tsetup\t0\t0.700\tu_reg_a/D\tu_pix_b/Q",
            "slack\tmin\thold\t0\t0.020\tu_pix_b/D\tu_pix_a/Q",
            "slack\tmin\thold\t0\t0.010\tu_reg_a/D\tu_pix_b/Q",
            "worst\tmax\t0.300", f"worst\tmin\t{worst_hold}"]
    return "\n".join(rows) + "\n"


def groups_run(tmp_path, environment, worst_hold):
    netlist = ["module mcif (clk_pix, clk_reg, d, q);", "  input clk_pix;", "  input clk_reg;",
               "  input d;", "  output q;", "  wire a, b;",
               flop("u_pix_a", "clk_pix", "d", "a"), flop("u_pix_b", "clk_pix", "a", "b"),
               flop("u_reg_a", "clk_reg", "b", "q"), "endmodule"]
    (tmp_path / "mcif.v").write_text("\n".join(netlist) + "\n")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            folder = tmp_path / "timing" / mode / corner
            folder.mkdir(parents=True)
            (folder / "sta.tsv").write_text(timing_facts(worst_hold))
    return run("clock_groups.py", ["timing", "--netlist", "mcif.v"], environment, tmp_path)


def test_clock_groups_passes(tmp_path, environment):
    outcome = groups_run(tmp_path, environment, "0.010")
    assert passes(outcome), outcome
    assert any(line.split()[:2] == ["clk_pix", "clk_reg"] and "10.0" in line for line in outcome[1])


def test_clock_groups_disagreeing_worst_fails(tmp_path, environment):
    outcome = groups_run(tmp_path, environment, "0.005")
    assert fails(outcome), outcome


# ----------------------------------------------------------------------------
# Unit table
# ----------------------------------------------------------------------------

UNIT_REPORT = """=== mcif_resampler__1 ===

       10        2.000 cells
        4        1.000   DFFHQNx1_ASAP7_75t_L
        6        1.000   AND2x2_ASAP7_75t_L

=== mcif_resampler__2 ===

       12        2.500 cells
        5        1.200   DFFHQNx1_ASAP7_75t_L
        7        1.300   AND2x2_ASAP7_75t_L

=== design hierarchy ===

       22        4.500 cells
"""


def test_unit_table_adds_copies(tmp_path, environment):
    (tmp_path / "units.rpt").write_text(UNIT_REPORT)
    code, lines = run("unit_table.py", ["units.rpt"], environment, tmp_path)
    assert code == 0, lines
    assert lines[1].split()[:5] == ["mcif_resampler", "2", "22", "100.0%", "9"], lines


def test_unit_table_without_totals_fails(tmp_path, environment):
    (tmp_path / "units.rpt").write_text(UNIT_REPORT.replace(" cells\n", "\n"))
    assert fails(run("unit_table.py", ["units.rpt"], environment, tmp_path))


# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

def reset_run(tmp_path, environment, held=None):
    (tmp_path / "mcif.v").write_text(reset_netlist(held))
    return run("reset_x.py", ["--netlist", "mcif.v", "--work", "work"], environment, tmp_path)


def test_reset_x_passes(tmp_path, environment):
    outcome = reset_run(tmp_path, environment)
    assert passes(outcome), outcome


def test_reset_x_output_without_reset_fails(tmp_path, environment):
    outcome = reset_run(tmp_path, environment, held="s_axi_arready")
    assert fails(outcome), outcome
    assert any(line.startswith("FAIL  s_axi_arready unknown") for line in outcome[1])


# ----------------------------------------------------------------------------
# IR by region
# ----------------------------------------------------------------------------

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
REGIONS = ["--region", "west=0,0,100,100", "--region", "east=100,0,200,100"]


def write_rails(folder, vdd_east, vss_east):
    (folder / "VDD.voltage.csv").write_text(
        HEADER + f"u_a,VDD,M1,10.0,10.0,0.6250\nu_b,VDD,M1,150.0,50.0,{vdd_east}\n")
    (folder / "VSS.voltage.csv").write_text(
        HEADER + f"u_a,VSS,M1,10.0,10.0,0.0040\nu_b,VSS,M1,150.0,50.0,{vss_east}\n")


def test_ir_regions_within_limit_passes(tmp_path, environment):
    write_rails(tmp_path, 0.6150, 0.0100)
    outcome = run("ir_regions.py", [tmp_path, "--limits", LIMITS] + REGIONS, environment, tmp_path)
    assert passes(outcome), outcome
    assert any(line.startswith("VDD    east") and "15.00" in line for line in outcome[1])


def test_ir_regions_over_limit_fails(tmp_path, environment):
    write_rails(tmp_path, 0.6150, 0.0200)
    outcome = run("ir_regions.py", [tmp_path, "--limits", LIMITS] + REGIONS, environment, tmp_path)
    assert fails(outcome), outcome
    assert any(line.startswith("VSS    east") and line.endswith("FAIL") for line in outcome[1])


def test_ir_regions_bad_inputs_fail(tmp_path, environment):
    write_rails(tmp_path, 0.6150, 0.0100)
    arguments = [tmp_path, "--limits", LIMITS]
    assert fails(run("ir_regions.py", arguments + REGIONS + ["--region", "north=0,100,200,200"],
                     environment, tmp_path))
    assert fails(run("ir_regions.py", arguments, environment, tmp_path))
    (tmp_path / "VSS.voltage.csv").write_text("Instance,Voltage\nu_a,0.001\n")
    assert fails(run("ir_regions.py", arguments + REGIONS, environment, tmp_path))
    (tmp_path / "VSS.voltage.csv").write_text(HEADER + "u_a,VSS,M1,10.0,ten,0.001\n")
    assert fails(run("ir_regions.py", arguments + REGIONS, environment, tmp_path))


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def clock_report(corner, pix_mean, reg_mean, srams=14, row=None):
    lines = [f"Clock latency at the {corner} corner (ps)",
             "clock      sinks      count      min     mean      max   spread    early     late",
             f"clk_pix    flops      11680    251.1    {pix_mean:.1f}    303.5     52.4    230.9    323.1",
             f"clk_pix    SRAMs      {srams:5d}    171.7    262.0    321.5    149.9    161.0    344.2",
             row or f"clk_reg    flops        148    247.0    {reg_mean:.1f}    264.7     17.7    229.7    281.3",
             "", "Skew between connected registers"]
    for kind in ("setup", "hold"):
        for clock in ("clk_pix", "clk_reg"):
            lines += [f"Clock {clock}", " 280.96 source latency a/CLK ^", "--------------",
                      f"  97.91 {kind} skew", ""]
    return "\n".join(lines) + "\n"


def write_clock_reports(folder, slow, fast):
    (folder / "clock_slow.rpt").write_text(slow)
    (folder / "clock_fast.rpt").write_text(fast)
    return ["clock_slow.rpt", "clock_fast.rpt"]


def test_clock_tree_balanced_passes(tmp_path, environment):
    reports = write_clock_reports(tmp_path, clock_report("slow", 267.3, 255.9),
                                  clock_report("fast", 156.8, 153.7))
    outcome = run("check_clock_tree.py", reports, environment, tmp_path)
    assert passes(outcome), outcome


def test_clock_tree_imbalance_fails(tmp_path, environment):
    reports = write_clock_reports(tmp_path, clock_report("slow", 267.3, 240.0),
                                  clock_report("fast", 156.8, 153.7))
    outcome = run("check_clock_tree.py", reports, environment, tmp_path)
    assert fails(outcome), outcome
    assert any(line.startswith("slow") and line.endswith("FAIL") for line in outcome[1])


def test_clock_tree_sram_off_the_tree_fails(tmp_path, environment):
    reports = write_clock_reports(tmp_path, clock_report("slow", 267.3, 255.9, srams=13),
                                  clock_report("fast", 156.8, 153.7))
    assert fails(run("check_clock_tree.py", reports, environment, tmp_path))


def test_clock_tree_bad_inputs_fail(tmp_path, environment):
    slow = clock_report("slow", 267.3, 255.9)
    reports = write_clock_reports(tmp_path, slow, clock_report("fast", 156.8, 153.7))
    assert fails(run("check_clock_tree.py", reports[:1], environment, tmp_path))
    assert fails(run("check_clock_tree.py", reports + ["missing.rpt"], environment, tmp_path))
    row = "clk_reg    flops        148    247.0    n/a    264.7     17.7    229.7    281.3"
    reports = write_clock_reports(tmp_path, clock_report("slow", 267.3, 255.9, row=row),
                                  clock_report("fast", 156.8, 153.7))
    assert fails(run("check_clock_tree.py", reports, environment, tmp_path))
    reports = write_clock_reports(tmp_path, slow.replace("97.91 hold skew", "97.91 hold"),
                                  clock_report("fast", 156.8, 153.7))
    assert fails(run("check_clock_tree.py", reports, environment, tmp_path))


# ----------------------------------------------------------------------------
# Recovery figures
# ----------------------------------------------------------------------------

def power_table(hold_cells=2, cut=False):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            "u_ram\tfakeram_256x64\t1e-3\t0\t1e-4\t1.1e-3",
            "spare_00_nand2\tNAND2x1_ASAP7_75t_L\t0\t0\t1e-8\t1e-8",
            "u_logic\tNAND2x1_ASAP7_75t_R\t1e-6\t1e-6\t2e-8\t2.02e-6"]
    rows += [f"hold{k}\tHB1xp67_ASAP7_75t_L\t1e-7\t1e-7\t5e-9\t2.05e-7" for k in range(hold_cells)]
    text = "\n".join(rows) + "\n"
    return text[:-20] if cut else text


def recovery_run(tmp_path, environment, **table):
    (tmp_path / "instances.tsv").write_text(power_table(**table))
    return run("recovery_figures.py", ["instances.tsv", "--hold-max", "2", "--leakage-max-mw", "0.2",
                                       "--macros", "1"], environment, tmp_path)


def test_recovery_figures_within_bars_pass(tmp_path, environment):
    outcome = recovery_run(tmp_path, environment)
    assert passes(outcome), outcome
    assert "hold cells 2: HB1xp67_ASAP7_75t_L 2" in outcome[1]
    assert "spare cells 1, leakage 0.0000 mW" in outcome[1]


def test_recovery_figures_over_hold_bar_fails(tmp_path, environment):
    outcome = recovery_run(tmp_path, environment, hold_cells=3)
    assert fails(outcome), outcome
    assert "FAIL hold cells: 3 against at most 2" in outcome[1]


def test_recovery_figures_cut_table_fails(tmp_path, environment):
    outcome = recovery_run(tmp_path, environment, cut=True)
    assert fails(outcome), outcome


def test_clock_tree_leaf_spread_bound(tmp_path, environment):
    reports = write_clock_reports(tmp_path, clock_report("slow", 267.3, 255.9),
                                  clock_report("fast", 156.8, 153.7))
    assert passes(run("check_clock_tree.py", reports + ["--leaf-spread", "slow=60", "fast=60"],
                      environment, tmp_path))
    outcome = run("check_clock_tree.py", reports + ["--leaf-spread", "slow=50", "fast=60"],
                  environment, tmp_path)
    assert fails(outcome), outcome
    assert any("leaf spread 52.4 ps, bound 50.0 ps   FAIL" in line for line in outcome[1])
    assert fails(run("check_clock_tree.py", reports + ["--leaf-spread", "typical=60"], environment, tmp_path))
    assert fails(run("check_clock_tree.py", reports + ["--leaf-spread", "slow=sixty"], environment, tmp_path))


def test_vt_mix_own_bound(tmp_path, environment):
    (tmp_path / "mix.v").write_text(vt_netlist(1, 19))
    assert passes(run("check_vt_mix.py", ["mix.v", "--max-slvt", "5"], environment, tmp_path))
    outcome = run("check_vt_mix.py", ["mix.v", "--max-slvt", "4"], environment, tmp_path)
    assert fails(outcome), outcome
    assert fails(run("check_vt_mix.py", ["mix.v", "--max-slvt", "30"], environment, tmp_path))


# ----------------------------------------------------------------------------
# SRAM clock leads
# ----------------------------------------------------------------------------

def sram_report(corner, leads):
    lines = [f"{'SRAM (' + corner + ')':<40} {'clock':>10} {'registers':>12} {'lead':>10} {'mean lead':>10}"]
    for index, lead in enumerate(leads):
        lines.append(f"{'u_ram_' + str(index):<40} {250.0:10.1f} {250.0 + lead:12.1f} {lead:10.1f} {lead - 10:10.1f}")
    return "\n".join(lines) + "\n"


def test_sram_leads(tmp_path, environment):
    (tmp_path / "slow.rpt").write_text(sram_report("slow", [20.0] * 13 + [55.0]))
    (tmp_path / "fast.rpt").write_text(sram_report("fast", [5.0] * 13 + [-8.0]))
    bounds = ["--min-lead", "-10", "--max-lead", "60"]
    assert passes(run("check_sram_leads.py", ["slow.rpt", "fast.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "late.rpt").write_text(sram_report("fast", [5.0] * 13 + [-12.0]))
    outcome = run("check_sram_leads.py", ["slow.rpt", "late.rpt"] + bounds, environment, tmp_path)
    assert fails(outcome), outcome
    assert any("-12.0 ps   FAIL" in line for line in outcome[1])
    (tmp_path / "short.rpt").write_text(sram_report("fast", [5.0] * 12))
    assert fails(run("check_sram_leads.py", ["slow.rpt", "short.rpt"] + bounds, environment, tmp_path))
    assert fails(run("check_sram_leads.py", ["slow.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "bad.rpt").write_text(sram_report("fast", [5.0] * 14) + "u_ram_x 1.0 two\n")
    assert fails(run("check_sram_leads.py", ["slow.rpt", "bad.rpt"] + bounds, environment, tmp_path))


# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

def spef(nets):
    lines = ["*SPEF \"IEEE 1481-1998\"", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "", "*NAME_MAP"]
    lines += [f"*{index + 1} {name}" for index, (name, _, _) in enumerate(nets)]
    lines += ["", "*PORTS"]
    for index, (name, total, port) in enumerate(nets):
        lines += [f"*D_NET *{index + 1} {total}", "*CONN"]
        lines += [f"*P *{index + 1} I" if port else f"*I u_{index}:A I", "*END", ""]
    return "\n".join(lines) + "\n"


def test_port_net_caps(tmp_path, environment):
    (tmp_path / "good.spef").write_text(spef([("vi_data[0]", 0.0185, True), ("n_1", 0.050, False)]))
    outcome = run("port_net_caps.py", ["good.spef", "--max-ff", "20"], environment, tmp_path)
    assert passes(outcome), outcome
    assert any(line.startswith("vi_data[0]") and line.endswith("18.50") for line in outcome[1])
    outcome = run("port_net_caps.py", ["good.spef", "--max-ff", "18"], environment, tmp_path)
    assert fails(outcome), outcome
    (tmp_path / "none.spef").write_text(spef([("n_1", 0.050, False)]))
    assert fails(run("port_net_caps.py", ["none.spef"], environment, tmp_path))
    (tmp_path / "unitless.spef").write_text(spef([("vi_data[0]", 0.0185, True)]).replace("*C_UNIT 1 PF\n", ""))
    assert fails(run("port_net_caps.py", ["unitless.spef"], environment, tmp_path))


# ----------------------------------------------------------------------------
# Revision G's bounds
# ----------------------------------------------------------------------------

def test_clock_tree_port_skew_bound(tmp_path, environment):
    ports = "clk_pix    ports         73    255.3    272.5    {late:.1f}     38.0    238.2    313.5"
    slow = clock_report("slow", 267.3, 255.9).replace(
        "clk_pix    SRAMs", ports.format(late=291.3) + "\nclk_pix    SRAMs")
    fast = clock_report("fast", 156.8, 153.7).replace(
        "clk_pix    SRAMs", ports.format(late=170.0) + "\nclk_pix    SRAMs")
    reports = write_clock_reports(tmp_path, slow, fast)
    assert passes(run("check_clock_tree.py", reports + ["--port-skew", "25"], environment, tmp_path))
    outcome = run("check_clock_tree.py", reports + ["--port-skew", "20"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any("+24.0 ps from the flops' mean, bound 20.0 ps   FAIL" in line for line in outcome[1])
    plain = write_clock_reports(tmp_path, clock_report("slow", 267.3, 255.9), clock_report("fast", 156.8, 153.7))
    assert fails(run("check_clock_tree.py", plain + ["--port-skew", "25"], environment, tmp_path))


def early_sram_report(corner, early_leads):
    lines = [f"{'SRAM (' + corner + ')':<40} {'clock':>10} {'registers':>12} {'lead':>10} {'mean lead':>10}"
             f" {'earliest':>10} {'early lead':>10}"]
    for index, lead in enumerate(early_leads):
        lines.append(f"{'u_ram_' + str(index):<40} {250.0:10.1f} {280.0:12.1f} {30.0:10.1f} {20.0:10.1f}"
                     f" {250.0 + lead:10.1f} {lead:10.1f}")
    return "\n".join(lines) + "\n"


def test_sram_leads_against_the_earliest_register(tmp_path, environment):
    (tmp_path / "slow.rpt").write_text(early_sram_report("slow", [10.0] * 14))
    (tmp_path / "fast.rpt").write_text(early_sram_report("fast", [5.0] * 13 + [-9.0]))
    bounds = ["--min-lead", "-10", "--max-lead", "60", "--against", "earliest"]
    assert passes(run("check_sram_leads.py", ["slow.rpt", "fast.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "early.rpt").write_text(early_sram_report("fast", [5.0] * 13 + [-15.0]))
    outcome = run("check_sram_leads.py", ["slow.rpt", "early.rpt"] + bounds, environment, tmp_path)
    assert fails(outcome), outcome
    assert any("-15.0 ps   FAIL" in line for line in outcome[1])
    (tmp_path / "mean.rpt").write_text(sram_report("fast", [5.0] * 14))
    assert fails(run("check_sram_leads.py", ["slow.rpt", "mean.rpt"] + bounds, environment, tmp_path))


def stage_report(func_slow=19.5, func_fast_hold=4.0, rows=None):
    lines = ["instances, macros and fill aside     58171", "",
             "scene          WNS (ps)   TNS (ps)  hold (ps)",
             f"func_slow      {func_slow:8.1f}        0.0       24.8",
             f"func_fast         199.4        0.0   {func_fast_hold:8.1f}"]
    lines += rows if rows is not None else ["shift_slow        767.5        0.0       24.8",
                                            "shift_fast        804.9        0.0        4.0"]
    return "\n".join(lines + ["", "fill cells                           137843"]) + "\n"


def test_margins(tmp_path, environment):
    bounds = ["--setup-min", "15", "--hold-min", "3"]
    (tmp_path / "good.rpt").write_text(stage_report())
    assert passes(run("check_margins.py", ["good.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "setup.rpt").write_text(stage_report(func_slow=12.2))
    assert fails(run("check_margins.py", ["setup.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "hold.rpt").write_text(stage_report(func_fast_hold=1.1))
    assert fails(run("check_margins.py", ["hold.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "short.rpt").write_text(stage_report(rows=["shift_slow        767.5        0.0       24.8"]))
    assert fails(run("check_margins.py", ["short.rpt"] + bounds, environment, tmp_path))
    (tmp_path / "bad.rpt").write_text(stage_report(rows=["shift_slow        767.5        0.0       x"]))
    assert fails(run("check_margins.py", ["bad.rpt"] + bounds, environment, tmp_path))


def area_layout(folder, hold_cells):
    (folder / "cells.lef").write_text(
        "MACRO BUFx2_ASAP7_75t_L\n  SIZE 0.27 BY 0.27 ;\nEND BUFx2_ASAP7_75t_L\n"
        "MACRO TAPCELL_ASAP7_75t_L\n  SIZE 0.108 BY 0.27 ;\nEND TAPCELL_ASAP7_75t_L\n")
    lines = ["VERSION 5.8 ;", f"COMPONENTS {hold_cells + 1} ;"]
    lines += [f"    - hold{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(hold_cells)]
    lines += ["    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;", "END COMPONENTS", "END DESIGN"]
    (folder / "layout.def").write_text("\n".join(lines) + "\n")


def test_cell_area(tmp_path, environment):
    area_layout(tmp_path, 100)
    arguments = ["layout.def", "--lef", "cells.lef", "--max-area"]
    assert passes(run("check_cell_area.py", arguments + ["7.3"], environment, tmp_path))
    outcome = run("check_cell_area.py", arguments + ["7.2"], environment, tmp_path)
    assert fails(outcome), outcome
    (tmp_path / "layout.def").write_text("COMPONENTS 1 ;\n    - a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n"
                                         "END COMPONENTS\n")
    assert fails(run("check_cell_area.py", arguments + ["7.3"], environment, tmp_path))


def hold_netlist(cells):
    lines = ["module mcif (clk_pix, d, q);", "  input clk_pix;", "  input d;", "  output q;",
             "  wire launch, " + ", ".join(f"pad{k}" for k in range(cells + 1)) + ";",
             flop("u_launch", "clk_pix", "d", "pad0")]
    for k in range(cells):
        lines.append(f"  HB1xp67_ASAP7_75t_L hold{k + 1} (.A(pad{k}), .Y(pad{k + 1}));")
    lines += [flop("u_capture", "clk_pix", f"pad{cells}", "q"), "endmodule"]
    return "\n".join(lines) + "\n"


def test_hold_cell_bound(tmp_path, environment):
    (tmp_path / "hold.v").write_text(hold_netlist(3))
    assert passes(run("hold_classes.py", ["hold.v", "--max-cells", "3"], environment, tmp_path))
    outcome = run("hold_classes.py", ["hold.v", "--max-cells", "2"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any("hold cells 3, bound 2   FAIL" in line for line in outcome[1])


def test_hold_cells_on_scan_enable(tmp_path, environment):
    lines = ["module mcif (clk_pix, scan_en, d, q);", "  input clk_pix;", "  input scan_en;", "  input d;",
             "  output q;", "  wire pad1, pad2;",
             "  HB1xp67_ASAP7_75t_L hold1 (.A(scan_en), .Y(pad1));",
             "  HB1xp67_ASAP7_75t_L hold2 (.A(pad1), .Y(pad2));",
             "  SDFHx1_ASAP7_75t_L u_capture (.CLK(clk_pix), .D(d), .SE(pad2), .SI(d), .QN(q));",
             "endmodule"]
    (tmp_path / "hold.v").write_text("\n".join(lines) + "\n")
    outcome = run("hold_classes.py", ["hold.v", "--max-cells", "2"], environment, tmp_path)
    assert passes(outcome), outcome
    assert any("scan enable (SE), shift" in line for line in outcome[1]), outcome
    (tmp_path / "clock.v").write_text("\n".join(lines).replace(".CLK(clk_pix)", ".CLK(pad2)")
                                      .replace(".SE(pad2)", ".SE(scan_en)") + "\n")
    assert fails(run("hold_classes.py", ["clock.v", "--max-cells", "2"], environment, tmp_path))


def sram_hold_facts(folder, worst_data):
    lines = ["sdc\tcreate_clock\t-name\tclk_pix\t-period\t0.701400\tports:clk_pix"]
    for index in range(14):
        data = worst_data if index == 3 else 0.0123
        lines += [f"slack\tmin\thold\t0\t{data:.6f}\tu_ram_{index}.u_ram/wd_in[7]\treg/QN",
                  f"slack\tmin\thold\t0\t0.009000\tu_ram_{index}.u_ram/addr_in[1]\treg/QN",
                  f"slack\tmin\thold\t0\t0.020000\tu_ram_{index}.u_ram/ce_in\treg/QN",
                  f"slack\tmax\tsetup\t0\t0.001000\tu_ram_{index}.u_ram/wd_in[7]\treg/QN"]
    (folder / "sta.tsv").write_text("\n".join(lines) + "\n")


def test_sram_hold_bound(tmp_path, environment):
    sram_hold_facts(tmp_path, 0.0051)
    assert passes(run("check_sram_hold.py", ["sta.tsv", "--min-slack", "5"], environment, tmp_path))
    sram_hold_facts(tmp_path, 0.0025)
    outcome = run("check_sram_hold.py", ["sta.tsv", "--min-slack", "5"], environment, tmp_path)
    assert fails(outcome), outcome
    assert any("worst at data and address +2.5 ps" in line for line in outcome[1])
    assert fails(run("check_sram_hold.py", ["sta.tsv", "--min-slack", "5", "--srams", "15"], environment, tmp_path))
    (tmp_path / "sta.tsv").write_text("slack\tmin\thold\t0\tfast\tu_ram_0.u_ram/wd_in[1]\treg/QN\n")
    assert fails(run("check_sram_hold.py", ["sta.tsv", "--min-slack", "5"], environment, tmp_path))
