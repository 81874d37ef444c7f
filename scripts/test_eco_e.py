# ============================================================================
# test_eco_e.py : scripts of the metal-only change on good and bad inputs
# ============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                          cwd=ROOT, capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

RECORD = """chain\tdomain\tposition\tinstance
0\tclk_pix\t0\tu_a.q\\[0\\]$_DFF_P_
0\tclk_pix\t1\tu_a.q\\[1\\]$_DFF_P_
0\tclk_pix\t2\tu_a.q\\[2\\]$_DFF_P_
"""


def test_join_chains_puts_the_spare_in_its_hop(tmp_path):
    (tmp_path / "record.tsv").write_text(RECORD)
    (tmp_path / "joins.tsv").write_text("spare_01_flop u_a.q[0]$_DFF_P_ u_a.q[1]$_DFF_P_ net1\n")
    result = run("join_chains.py", str(tmp_path / "record.tsv"), str(tmp_path / "joins.tsv"),
                 "--output", str(tmp_path / "out.tsv"))
    assert result.returncode == 0, result.stdout + result.stderr
    rows = (tmp_path / "out.tsv").read_text().splitlines()
    assert rows[2] == "0\tclk_pix\t1\tspare_01_flop"
    assert rows[3].endswith("q\\[1\\]$_DFF_P_") and rows[3].split("\t")[2] == "2"


def test_join_chains_fails_on_a_hop_that_is_not_there(tmp_path):
    (tmp_path / "record.tsv").write_text(RECORD)
    (tmp_path / "joins.tsv").write_text("spare_01_flop u_a.q[0]$_DFF_P_ u_a.q[2]$_DFF_P_ net1\n")
    result = run("join_chains.py", str(tmp_path / "record.tsv"), str(tmp_path / "joins.tsv"),
                 "--output", str(tmp_path / "out.tsv"))
    assert result.returncode != 0
    assert "does not follow" in result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------

def small_def(master_of_gate, tie_loads, gate_net):
    loads = " ".join(f"( spare_01_{name} A )" for name in tie_loads)
    spare_load = "" if "inv" in tie_loads else "( spare_01_inv A )"
    return f"""VERSION 5.8 ;
DESIGN top ;
UNITSDISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - spare_01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - spare_01_inv INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - spare_01_buf BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_gate {master_of_gate} + PLACED ( 3000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_01_tie0_low ( spare_01_tie0 L ) {loads} + USE SIGNAL ;
    - {gate_net} ( u_gate Y ) {spare_load} + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 100 ) ;
END NETS
END DESIGN
"""


def test_eco_record_lists_spares_pins_and_ties(tmp_path):
    before = tmp_path / "before.def"
    after = tmp_path / "after.def"
    before.write_text(small_def("INVx1_ASAP7_75t_R", ["inv", "buf"], "n1"))
    after.write_text(small_def("INVx1_ASAP7_75t_R", ["buf"], "n1"))
    result = run("eco_record.py", "--before", str(before), "--after", str(after),
                 "--out", str(tmp_path / "record.tsv"), "--used", str(tmp_path / "used.txt"))
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "record.tsv").read_text()
    assert "spare\t01\tinv\tspare_01_inv" in text
    assert "pin\tspare_01_inv\tA\tspare_01_tie0_low\tn1\ttie cut" in text
    assert (tmp_path / "used.txt").read_text() == "spare_01_inv\n"


def test_eco_record_fails_on_a_resized_cell(tmp_path):
    before = tmp_path / "before.def"
    after = tmp_path / "after.def"
    before.write_text(small_def("INVx1_ASAP7_75t_R", ["inv", "buf"], "n1"))
    after.write_text(small_def("INVx2_ASAP7_75t_R", ["inv", "buf"], "n1"))
    result = run("eco_record.py", "--before", str(before), "--after", str(after),
                 "--out", str(tmp_path / "record.tsv"), "--used", str(tmp_path / "used.txt"))
    assert result.returncode == 1
    assert "u_gate changed from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R" in result.stdout


# ----------------------------------------------------------------------------
# Layers of two GDS files
# ----------------------------------------------------------------------------

def write_gds(path, boxes):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(str(path))


@pytest.fixture()
def tech(tmp_path):
    path = tmp_path / "map.lyt"
    path.write_text("<layer-map>layer_map('M2 : 20/0';'M5 : 50/0')</layer-map>\n")
    return str(path)


def test_mask_diff_names_the_changed_layer(tmp_path, tech):
    write_gds(tmp_path / "a.gds", [((20, 0), (0, 0, 100, 100)), ((50, 0), (0, 0, 100, 100))])
    write_gds(tmp_path / "b.gds", [((20, 0), (0, 0, 200, 100)), ((50, 0), (0, 0, 100, 100))])
    result = run("mask_diff.py", str(tmp_path / "a.gds"), str(tmp_path / "b.gds"), "--tech", tech,
                 "--report", str(tmp_path / "masks.tsv"), "--frozen", "M5")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: M2" in result.stdout


def test_mask_diff_fails_on_a_frozen_layer(tmp_path, tech):
    write_gds(tmp_path / "a.gds", [((50, 0), (0, 0, 100, 100))])
    write_gds(tmp_path / "b.gds", [((50, 0), (0, 0, 100, 120))])
    result = run("mask_diff.py", str(tmp_path / "a.gds"), str(tmp_path / "b.gds"), "--tech", tech,
                 "--report", str(tmp_path / "masks.tsv"), "--frozen", "M5")
    assert result.returncode == 1
    assert "FAIL  frozen layer M5 differs" in result.stdout
