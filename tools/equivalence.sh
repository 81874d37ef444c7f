#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck proof of a netlist against the RTL
# ============================================================================
# tools/equivalence.sh NETLIST HINTS WORK FILE_LIST THREADS SECONDS TOP
set -euo pipefail

netlist=$1
hints=$2
work=$3
file_list=$4
threads=$5
seconds=$6
top=$7
nldm=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input copied one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Libraries
libraries=()
for flavour in LVT SLVT; do
    libraries+=("$nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    for family in INVBUF_${flavour}_SS_nldm_220122 SIMPLE_${flavour}_SS_nldm_211120 \
                  AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120; do
        libraries+=("$nldm/asap7sc7p5t_$family.lib.gz")
    done
done
libraries+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram_256x64.lib")

# Reference
# The scan outputs are tied low in the RTL and wired to the chains in layout,
# so they leave both designs. scan_en is held low in the job below.
sources=$(grep -v -E '^\s*(#|//|$)' "$file_list")
gatesyn ref --top $top $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/ref.found" --threads "$threads" -I rtl -o "$work/in/ref.v" $sources \
    > "$work/ref.log" 2>&1

# Candidate
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" --top $top --port scan_out
cp -r "$hints" "$work/in/hints"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_pix', 'clk_reg']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $seconds"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# Proof
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -E 'Verdict:' eqcheck.log || tail -5 eqcheck.log
exit $status
