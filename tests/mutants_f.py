#!/usr/bin/env python3
# =============================================================================
# mutants_f.py : faults in the revision F changes against its runs
# =============================================================================

import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = os.path.join(ROOT, "tb", "runs_f.txt")

BENCH_TOP = "mcif_tb"
PERIOD = "+period_ns=0.7014"

# The bench is built with the simulator command of tools/tools.mk, called
# through make in the same way as the rules of the Makefile.
BUILD_RULES = """\
include tools/tools.mk

.PHONY: bench program
bench:
\t$(SIM_BUILD) $(OBJ) --top-module $(TOP) -I$(RTL) $(SOURCES)

program:
\t@echo $(SIM_PROGRAM)
"""


# =============================================================================
# Mutants
# =============================================================================

REVISION = 0x46
CONDITION = "rel_low_seen <= block_load & (block_rel != 4'd0) & (block_rel < line_rel_min);"


def condition(text):
    return ("mcif_filter.sv", CONDITION, f"rel_low_seen <= {text};")


def revision_bit(bit):
    value = REVISION ^ (1 << bit)
    return ("mcif_regs.sv", f"REVISION      = 8'h{REVISION:02X};", f"REVISION      = 8'h{value:02X};")


# name, then (file, text, replacement) edits of the patched RTL
MUTANTS = [
    # REL_LOW condition
    ("block_load dropped", [condition("(block_rel != 4'd0) & (block_rel < line_rel_min)")]),
    ("block_load inverted",
     [condition("~block_load & (block_rel != 4'd0) & (block_rel < line_rel_min)")]),
    ("rel != 0 dropped", [condition("block_load & (block_rel < line_rel_min)")]),
    ("rel != 0 inverted",
     [condition("block_load & ~(block_rel != 4'd0) & (block_rel < line_rel_min)")]),
    ("rel != 0 made ==",
     [condition("block_load & (block_rel == 4'd0) & (block_rel < line_rel_min)")]),
    ("rel < REL_MIN dropped", [condition("block_load & (block_rel != 4'd0)")]),
    ("rel < REL_MIN inverted",
     [condition("block_load & (block_rel != 4'd0) & ~(block_rel < line_rel_min)")]),
    ("rel < REL_MIN made <=",
     [condition("block_load & (block_rel != 4'd0) & (block_rel <= line_rel_min)")]),
    ("REL_LOW output tied low",
     [("mcif_filter.sv", "assign rel_low = rel_low_seen;", "assign rel_low = 1'b0;")]),

    # STATUS bit 5 set, hold and clear
    ("bit 5 never set",
     [("mcif_frame_ctrl.sv", "assign error_set[5] = rel_low;", "assign error_set[5] = 1'b0;")]),
    ("bit 5 always set",
     [("mcif_frame_ctrl.sv", "assign error_set[5] = rel_low;", "assign error_set[5] = 1'b1;")]),
    ("bit 5 not held",
     [("mcif_frame_ctrl.sv", "status     <= error_set | (status & ~clear_ok);",
       "status     <= error_set | (status & ~clear_ok & 6'h1F);")]),
    ("bit 5 never cleared",
     [("mcif_frame_ctrl.sv", "logic [5:0] clear_ok;", "logic [4:0] clear_ok;")]),
    ("bit 5 without set_recent guard",
     [("mcif_frame_ctrl.sv", "logic [5:0] set_recent;", "logic [4:0] set_recent;")]),
    ("bit 5 without set_older guard",
     [("mcif_frame_ctrl.sv", "logic [5:0] set_older;", "logic [4:0] set_older;")]),
    ("bit 5 without either guard",
     [("mcif_frame_ctrl.sv", "logic [5:0] set_recent;", "logic [4:0] set_recent;"),
      ("mcif_frame_ctrl.sv", "logic [5:0] set_older;", "logic [4:0] set_older;")]),
    ("frame control STATUS output narrowed",
     [("mcif_frame_ctrl.sv", "output logic [5:0]  status,", "output logic [4:0]  status,")]),
    ("frame control clear input narrowed",
     [("mcif_frame_ctrl.sv", "input  logic [5:0]  status_clear,",
       "input  logic [4:0]  status_clear,")]),
    ("REL_LOW not connected to frame control",
     [("mcif.sv", ".rel_low           (rel_low),", ".rel_low           (1'b0),")]),
    ("top STATUS net narrowed",
     [("mcif.sv", "logic [5:0]  status;", "logic [4:0]  status;")]),
    ("top clear net narrowed",
     [("mcif.sv", "logic [5:0]  status_clear;", "logic [4:0]  status_clear;")]),

    # status_clear and the STATUS read
    ("status_clear bit 5 dropped",
     [("mcif_regs.sv", "status_clear <= write_data[5:0];",
       "status_clear <= {1'b0, write_data[4:0]};")]),
    ("status_clear bit 5 from data bit 4",
     [("mcif_regs.sv", "status_clear <= write_data[5:0];",
       "status_clear <= {write_data[4], write_data[4:0]};")]),
    ("register file clear output narrowed",
     [("mcif_regs.sv", "output logic [5:0]  status_clear", "output logic [4:0]  status_clear")]),
    ("register file STATUS input narrowed",
     [("mcif_regs.sv", "input  logic [5:0]  status,", "input  logic [4:0]  status,")]),
    ("STATUS read without bit 5",
     [("mcif_regs.sv", "INDEX_STATUS: read_value[5:0]   = status;",
       "INDEX_STATUS: read_value[4:0]   = status[4:0];")]),

    # INFO.REVISION
] + [(f"REVISION bit {bit} flipped", [revision_bit(bit)]) for bit in range(8)]


# =============================================================================
# Build and runs
# =============================================================================

class Paths:
    def __init__(self, build):
        folder = build if os.path.isabs(build) else os.path.join(ROOT, build)
        self.revision = os.path.join(folder, "rev_f")
        self.rtl = os.path.join(self.revision, "rtl")
        self.file_list = os.path.join(self.revision, "files.f")


def read_runs():
    runs = []
    with open(RUNS) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                runs.append(line)
    return runs


def read_sources(file_list, rtl):
    sources = []
    with open(file_list) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//") and not line.startswith("#"):
                sources.append(os.path.join(rtl, os.path.basename(line)))
    return sources


def bench_files():
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    return models + sorted(glob.glob(os.path.join(ROOT, "tb", "mcif_tb*.sv")))


def make(target, threads, **values):
    command = ["make", "-s", "--no-print-directory", "-f", "-", target, f"THREADS={threads}"]
    command += [f"{key}={value}" for key, value in values.items()]
    return subprocess.run(command, input=BUILD_RULES, cwd=ROOT, text=True,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT)


def apply_edits(rtl, edits):
    for name, text, replacement in edits:
        path = os.path.join(rtl, name)
        with open(path) as handle:
            source = handle.read()
        count = source.count(text)
        if count != 1:
            raise RuntimeError(f"{name}: '{text}' found {count} times")
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))


def build(paths, folder, edits, threads):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(paths.rtl, rtl)
    apply_edits(rtl, edits)
    obj = os.path.join(folder, "obj")
    sources = " ".join(read_sources(paths.file_list, rtl) + bench_files())
    result = make("bench", threads, OBJ=obj, TOP=BENCH_TOP, RTL=rtl, SOURCES=sources)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    program = os.path.join(obj, make("program", threads).stdout.strip())
    if result.returncode != 0 or not os.access(program, os.X_OK):
        return None
    return program


def run_one(program, arguments, folder, timeout):
    name = arguments.lstrip("+").replace("=", "_")
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        try:
            subprocess.run([program, arguments, PERIOD], cwd=ROOT, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "hang"
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    return "pass" if lines and lines[-1] == "BENCH PASS" else "fail"


def run_all(program, runs, folder, jobs, timeout):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda arguments: run_one(program, arguments, folder, timeout), runs)
        return dict(zip(runs, results))


def short(arguments):
    return arguments.replace("+test=", "")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Mutants of the revision F changes")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"),
                        help="build folder that holds rev_f (make rtl-f), BUILD by default")
    parser.add_argument("--work", help="folder for the mutated copies, BUILD/rev_f/mutants by default")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--jobs", type=int, default=2, help="runs at the same time")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds before a run hangs")
    parser.add_argument("--only", nargs="*", help="names of the mutants to try")
    arguments = parser.parse_args()

    paths = Paths(arguments.build)
    work = arguments.work or os.path.join(paths.revision, "mutants")
    if not os.path.isfile(paths.file_list):
        print(f"FAIL  {paths.file_list} missing: make rtl-f writes it")
        return 2
    runs = read_runs()
    if not runs:
        print(f"FAIL  {RUNS} lists no run")
        return 2
    selected = [m for m in MUTANTS if not arguments.only or m[0] in arguments.only]
    if not selected:
        print("FAIL  no mutant selected")
        return 2
    os.makedirs(work, exist_ok=True)

    # Unmutated copy. A run that fails here cannot judge a mutant.
    original = os.path.join(work, "original")
    program = build(paths, original, [], arguments.threads)
    if program is None:
        print("FAIL  the unmutated bench did not build")
        return 2
    baseline = run_all(program, runs, original, arguments.jobs, arguments.timeout)
    judges = [run for run in runs if baseline[run] == "pass"]
    for run in runs:
        print(f"original  {short(run):16s} {baseline[run]}")
    if not judges:
        print("FAIL  no run passes on the unmutated RTL")
        return 2
    excluded = [short(run) for run in runs if run not in judges]
    if excluded:
        print(f"NOTE  runs that fail unmutated and judge no mutant: {' '.join(excluded)}")

    rows = []
    for index, (name, edits) in enumerate(selected):
        folder = os.path.join(work, f"m{index:02d}")
        program = build(paths, folder, edits, arguments.threads)
        if program is None:
            rows.append((name, "not built", []))
            continue
        results = run_all(program, judges, folder, arguments.jobs, arguments.timeout)
        failing = [f"{short(run)}{' (hang)' if results[run] == 'hang' else ''}"
                   for run in judges if results[run] != "pass"]
        rows.append((name, "caught" if failing else "SURVIVED", failing))

    # Table
    print()
    width = max(len(name) for name, _, _ in rows)
    print(f"{'Mutant':{width}s}  {'Result':9s}  Failing runs")
    for name, result, failing in rows:
        print(f"{name:{width}s}  {result:9s}  {' '.join(failing)}")
    caught = sum(result == "caught" for _, result, _ in rows)
    print(f"\n{caught} of {len(rows)} mutants caught by {len(judges)} runs")

    # A run that fails unmutated fails the check too, because its faults go unjudged.
    return 0 if caught == len(rows) and not excluded else 1


if __name__ == "__main__":
    sys.exit(main())
