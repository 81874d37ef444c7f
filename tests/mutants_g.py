#!/usr/bin/env python3
# =============================================================================
# mutants_g.py : faults in the revision G changes against its benches
# =============================================================================

import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = os.path.join(ROOT, "tb", "runs_g.txt")
GATE_CHECK = os.path.join(ROOT, "tb", "sram_gate_check.sv")
WRAPPER_BENCH = os.path.join(ROOT, "tb", "sram_wrapper_tb.sv")

BENCH_TOP = "mcif_tb"
WRAPPER_TOP = "sram_wrapper_tb"
WRAPPER_RUN = "wrapper"
PERIOD = "+period_ns=0.7014"

# Lines that mark which check failed a run. The gating check reports each
# fault as it is seen, because its closing line is lost when the testbench
# stops the run on a failure of its own.
GATE_LINE = "SRAM GATE "
WRAPPER_LINE = "WRAPPER FAIL "
BENCH_FAIL = "BENCH FAIL"

# Both benches are built with the simulator command of tools/tools.mk,
# called through make in the same way as the rules of the Makefile.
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

REVISION = 0x47

WRAPPERS = [("line store", "mcif_ram_256x128.sv"), ("vector bank", "mcif_ram_256x64.sv")]

GATE_ENABLE = ".enable    (ce),"
GATE_SCAN = ".scan_en   (scan_en),"
GATE_CLOCK = ".clk       (clk),"
MACRO_CLOCK = ".clk     (ram_clk),"
MACRO_ENABLE = "assign ce_func = ce & ~scan_en;"


def revision_bit(bit):
    value = REVISION ^ (1 << bit)
    return ("mcif_regs.sv", f"REVISION      = 8'h{REVISION:02X};", f"REVISION      = 8'h{value:02X};")


def wrapper_mutants(unit, name):
    def edit(text, replacement):
        return [(name, text, replacement)]

    return [
        (f"{unit}: gate enable tied 1", edit(GATE_ENABLE, ".enable    (1'b1),")),
        (f"{unit}: gate enable tied 0", edit(GATE_ENABLE, ".enable    (1'b0),")),
        (f"{unit}: gate enable inverted", edit(GATE_ENABLE, ".enable    (~ce),")),
        (f"{unit}: gate enable from ce_func", edit(GATE_ENABLE, ".enable    (ce_func),")),
        (f"{unit}: gate enable on writes only", edit(GATE_ENABLE, ".enable    (ce & we),")),
        (f"{unit}: gate enable on reads only", edit(GATE_ENABLE, ".enable    (ce & ~we),")),
        (f"{unit}: gate scan_en tied 1", edit(GATE_SCAN, ".scan_en   (1'b1),")),
        (f"{unit}: gate scan_en tied 0", edit(GATE_SCAN, ".scan_en   (1'b0),")),
        (f"{unit}: gate clocked by inverted clk", edit(GATE_CLOCK, ".clk       (~clk),")),
        (f"{unit}: macro clocked by clk", edit(MACRO_CLOCK, ".clk     (clk),")),
        (f"{unit}: macro clocked by inverted gated clock", edit(MACRO_CLOCK, ".clk     (~ram_clk),")),
        (f"{unit}: ce_in without ~scan_en", edit(MACRO_ENABLE, "assign ce_func = ce;")),
    ]


# A hold register that loads a cycle off its macro's read takes a held word
# now that the gated macro no longer clocks an undefined one on idle cycles
READ_MUTANTS = [
    ("luma hold register enabled a cycle late",
     [("mcif_line_store.sv", ".enable    (luma_read_enable[m]),", ".enable    (luma_read_select[m]),")]),
    ("vector read register enabled a cycle early",
     [("mcif_vector_store.sv", ".enable    (bank_capture[bank]),", ".enable    (bank_ce[bank] & ~bank_we[bank]),")]),
]

# name, then (file, text, replacement) edits of the patched RTL
MUTANTS = ([mutant for unit, name in WRAPPERS for mutant in wrapper_mutants(unit, name)] +
           READ_MUTANTS +
           [(f"REVISION bit {bit} flipped", [revision_bit(bit)]) for bit in range(8)])

# Mutants equivalent to the design, each with its proof. They are built and
# run like the others. Only these may survive, and one of them that a bench
# fails points at the bench, so that fails the check too.
EQUIVALENT = {
    f"{unit}: gate enable from ce_func":
        "the latch of the gate takes ENA | SE, and with ENA = ce_func = ce & ~scan_en and "
        "SE = scan_en this is (ce & ~scan_en) | scan_en = ce | scan_en, the term of the design, "
        "so the macro clock is the same in every state"
    for unit, _ in WRAPPERS
}


# =============================================================================
# Build and runs
# =============================================================================

class Paths:
    def __init__(self, build):
        folder = build if os.path.isabs(build) else os.path.join(ROOT, build)
        self.revision = os.path.join(folder, "rev_g")
        self.rtl = os.path.join(self.revision, "rtl")
        self.file_list = os.path.join(self.revision, "files.g")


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


def model_files():
    return sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))


def bench_files():
    return model_files() + sorted(glob.glob(os.path.join(ROOT, "tb", "mcif_tb*.sv"))) + [GATE_CHECK]


def wrapper_sources(rtl):
    names = ["mcif_clock_gate.sv"] + [name for _, name in WRAPPERS]
    return [os.path.join(rtl, name) for name in names] + model_files() + [WRAPPER_BENCH]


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


def compile_bench(folder, prefix, top, rtl, sources, threads):
    obj = os.path.join(folder, f"{prefix}obj")
    result = make("bench", threads, OBJ=obj, TOP=top, RTL=rtl, SOURCES=" ".join(sources))
    with open(os.path.join(folder, f"{prefix}build.log"), "w") as handle:
        handle.write(result.stdout)
    program = os.path.join(obj, make("program", threads).stdout.strip())
    if result.returncode != 0 or not os.access(program, os.X_OK):
        return None
    return program


# Both benches of one copy of the RTL, or None if either does not build
def build(paths, folder, edits, threads):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(paths.rtl, rtl)
    apply_edits(rtl, edits)
    bench = compile_bench(folder, "", BENCH_TOP, rtl,
                          read_sources(paths.file_list, rtl) + bench_files(), threads)
    wrapper = compile_bench(folder, "wrapper_", WRAPPER_TOP, rtl, wrapper_sources(rtl), threads)
    if bench is None or wrapper is None:
        return None
    return bench, wrapper


# A run gives its verdict and the checks that failed it
def run_one(command, log, bench, timeout):
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "hang", set()
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    checks = set()
    if any(line.startswith(GATE_LINE) for line in lines):
        checks.add("gate check")
    if any(line.startswith(WRAPPER_LINE) for line in lines):
        checks.add("wrapper bench")
    if BENCH_FAIL in lines:
        checks.add(bench)
    return ("pass" if lines and lines[-1] == "BENCH PASS" else "fail"), checks


# The wrapper bench goes in the pool as one more run, named WRAPPER_RUN
def run_all(programs, runs, folder, jobs, timeout):
    bench, wrapper = programs
    commands = {}
    for run in runs:
        if run == WRAPPER_RUN:
            commands[run] = ([wrapper], os.path.join(folder, "wrapper.log"), "wrapper bench")
        else:
            name = run.lstrip("+").replace("=", "_")
            commands[run] = ([bench, run, PERIOD], os.path.join(folder, f"{name}.log"), "bench")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda run: run_one(*commands[run], timeout), runs)
        return dict(zip(runs, results))


def short(arguments):
    return arguments.replace("+test=", "")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Mutants of the revision G changes")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"),
                        help="build folder that holds rev_g (make rtl-g), BUILD by default")
    parser.add_argument("--work", help="folder for the mutated copies, BUILD/rev_g/mutants by default")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--jobs", type=int, default=2, help="runs at the same time")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds before a run hangs")
    parser.add_argument("--only", nargs="*", help="names of the mutants to try")
    arguments = parser.parse_args()

    paths = Paths(arguments.build)
    work = arguments.work or os.path.join(paths.revision, "mutants")
    if not os.path.isfile(paths.file_list):
        print(f"FAIL  {paths.file_list} missing: make rtl-g writes it")
        return 2
    runs = read_runs()
    if not runs:
        print(f"FAIL  {RUNS} lists no run")
        return 2
    runs.append(WRAPPER_RUN)
    selected = [m for m in MUTANTS if not arguments.only or m[0] in arguments.only]
    if not selected:
        print("FAIL  no mutant selected")
        return 2
    os.makedirs(work, exist_ok=True)

    # Unmutated copy. A run that fails here cannot judge a mutant.
    original = os.path.join(work, "original")
    programs = build(paths, original, [], arguments.threads)
    if programs is None:
        print("FAIL  the unmutated benches did not build")
        return 2
    baseline = run_all(programs, runs, original, arguments.jobs, arguments.timeout)
    judges = [run for run in runs if baseline[run][0] == "pass"]
    for run in runs:
        print(f"original  {short(run):16s} {baseline[run][0]}")
    if not judges:
        print("FAIL  no run passes on the unmutated RTL")
        return 2
    if WRAPPER_RUN not in judges:
        print("FAIL  the wrapper bench fails on the unmutated RTL")
        return 2
    excluded = [short(run) for run in runs if run not in judges]
    if excluded:
        print(f"NOTE  runs that fail unmutated and judge no mutant: {' '.join(excluded)}")

    rows = []
    for index, (name, edits) in enumerate(selected):
        folder = os.path.join(work, f"m{index:02d}")
        programs = build(paths, folder, edits, arguments.threads)
        if programs is None:
            rows.append((name, "not built", "", []))
            continue
        results = run_all(programs, judges, folder, arguments.jobs, arguments.timeout)
        failing = [f"{short(run)}{' (hang)' if results[run][0] == 'hang' else ''}"
                   for run in judges if results[run][0] != "pass"]
        checks = set().union(*(results[run][1] for run in judges))
        if not failing:
            checks = set()
        rows.append((name, "caught" if failing else "SURVIVED", ", ".join(sorted(checks)), failing))

    # Table
    print()
    width = max(len(name) for name, _, _, _ in rows)
    checks_width = max([len("Failed by")] + [len(checks) for _, _, checks, _ in rows])
    print(f"{'Mutant':{width}s}  {'Result':9s}  {'Failed by':{checks_width}s}  Failing runs")
    for name, result, checks, failing in rows:
        print(f"{name:{width}s}  {result:9s}  {checks:{checks_width}s}  {' '.join(failing)}")
    caught = sum(result == "caught" for _, result, _, _ in rows)
    print(f"\n{caught} of {len(rows)} mutants caught by {len(judges) - 1} runs and the wrapper bench")

    survivors = [name for name, result, _, _ in rows if result == "SURVIVED"]
    for name in survivors:
        print(f"SURVIVED  {name}: {EQUIVALENT.get(name, 'not listed as equivalent')}")
    unexplained = [name for name in survivors if name not in EQUIVALENT]
    flagged = [name for name, result, _, _ in rows if result == "caught" and name in EQUIVALENT]
    for name in flagged:
        print(f"FAIL  {name} is listed as equivalent but a bench fails it")
    unbuilt = [name for name, result, _, _ in rows if result == "not built"]
    for name in unbuilt:
        print(f"FAIL  {name} did not build")

    # A run that fails unmutated fails the check too, because its faults go unjudged.
    failed = unexplained or flagged or unbuilt or excluded
    print("mutants_g: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
