# ============================================================================
# Makefile : build, layout and checks of mcif
# ============================================================================

include tools/tools.mk

TOP       := mcif
BUILD     := build
THREADS   := 8
FILE_LIST := rtl/files.f
RTL       := $(shell sed -E -e '/^\s*(#|\/\/|$$)/d' $(FILE_LIST) 2>/dev/null)
FUNC_SDC  := constraints/mcif_func.sdc
SHIFT_SDC := constraints/mcif_shift.sdc
CONFIG    := signoff/mcif.toml
ECO_CONFIG := signoff/mcif_eco.toml
SIGNOFF   := signoff run -j $(THREADS)
PYTHON    ?= python3

# Equivalence proof of the last netlist of the CI flow
EQUIV_SECONDS := 1200

export THREADS

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DELETE_ON_ERROR:
.PHONY: FORCE help model-test cases bench synth early equivalence check-floorplan \
        ci ci-signoff ci-signoff-c ci-signoff-d ci-place ci-place-d signoff clean

FORCE:

help:
	@echo "make ci | synth | floorplan | place | cts | route | fix | finish | signoff"
	@echo "make model-test | cases | bench | early | equivalence | check-floorplan"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or its settings changes. The
# stamp keeps its date while the hash stays the same, whatever the files'
# dates are. Inputs that are products of an earlier stage are made first.

.SECONDEXPANSION:
$(BUILD)/stamps/%.sha: FORCE $$(INPUTS.$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(INPUTS.$*)) && echo '$(SETTINGS.$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

BENCH_TOP   := mcif_tb
BENCH_FILES  = $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard tb/mcif_tb*.sv))

INPUTS.bench   = $(FILE_LIST) $(RTL) $(BENCH_FILES)
SETTINGS.bench = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/bench/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench.sha
	rm -rf $(BUILD)/bench
	mkdir -p $(BUILD)/bench
	$(SIM_BUILD) $(BUILD)/bench/obj --top-module $(BENCH_TOP) -Irtl $(RTL) $(BENCH_FILES) \
	    > $(BUILD)/bench/build.log 2>&1 || { tail -20 $(BUILD)/bench/build.log; exit 1; }

# Every run of tb/runs.txt and tb/runs_more.txt must end with BENCH PASS.
bench: $(BUILD)/bench/obj/$(SIM_PROGRAM)
	@failed=0; \
	while read -r arguments; do \
	    case "$$arguments" in ""|\#*) continue;; esac; \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_=]/_/g'); \
	    log=$(BUILD)/bench/$$name.log; \
	    $< $$arguments +period_ns=0.842 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$arguments"; \
	    else \
	        echo "FAIL $$arguments (see $$log)"; failed=1; \
	    fi; \
	done < <(cat tb/runs.txt tb/runs_more.txt); \
	exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

INPUTS.synth   = $(FILE_LIST) $(RTL) $(FUNC_SDC) tools/synth.tcl
SETTINGS.synth = $(SYNTH) $(THREADS) $(SYNTH_VERSION)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(FILE_LIST) $(FUNC_SDC) $(THREADS) $(TOP) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# flow/layout.mk gives floorplan and place, with CI_DEF and CI_NETLIST naming
# the placed DEF and netlist that CI stops at. flow/backend.mk gives cts,
# route, fix and finish.

-include flow/layout.mk
-include flow/backend.mk
-include flow/revision_c.mk
-include flow/revision_d.mk
-include flow/revision_e.mk
-include flow/revision_f.mk
-include flow/bench_f.mk
-include flow/revision_g.mk
-include flow/bench_g.mk

ci-place: $(CI_DEF) $(CI_NETLIST)
	@test -n "$(CI_DEF)" -a -n "$(CI_NETLIST)" || { echo "flow/layout.mk names no CI_DEF or CI_NETLIST"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(CI_DEF)
	$(SIGNOFF) $(CONFIG) --early $(CI_DEF)

equivalence: $(CI_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV) $(CI_NETLIST) $(BUILD)/synth/hints $(BUILD)/equivalence $(FILE_LIST) \
	    $(THREADS) $(EQUIV_SECONDS) $(TOP)

check-floorplan: $(CI_DEF)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS)

# Tests of the project's own check scripts, each fed a bad input
script-test:
	$(PYTHON) -m pytest -q scripts/test_check_floorplan.py scripts/test_check_handoff.py scripts/test_model_step.py tests/test_checks.py

# Checks of the finished layout that the sign-off command does not make.
# They name their inputs without dependencies, so a missing file fails.
FINAL_NETLIST := $(BUILD)/finish/mcif.v
FINAL_DEF     := $(BUILD)/finish/mcif.def
CHAIN_RECORD  := $(BUILD)/place/mcif.scan_chains.tsv
MACRO_MODELS  := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
IR_REGIONS    := --region line_store=0,0,155,196.29 --region vector_regs=155,98.145,196.29,196.29 \
                 --region crossbar=155,0,330,98.145 --region boost_output=330,0,392.58,98.145
CHECKS        := check-vt check-cg check-scan check-reset check-ir check-clocks

.PHONY: script-test checks eco-checks bumps whatif-b eco-ports region-report clock-groups eco-clock-groups \
        unit-counts drc-draw eco-drc-draw drc-windows eco-drc-windows check-handoff check-handoff-a check-handoff-b $(CHECKS) $(ECO_CHECKS)

check-vt:
	$(PYTHON) scripts/check_vt_mix.py $(FINAL_DEF)

check-cg:
	$(PYTHON) scripts/check_clock_gating.py $(FINAL_NETLIST)

check-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_RECORD) \
	    --work $(BUILD)/checks/scan --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(FINAL_NETLIST) --work $(BUILD)/checks/reset \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

check-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(BUILD)/finish/clock_slow.rpt $(BUILD)/finish/clock_fast.rpt

# Cells by unit, from a synthesis that keeps the units apart
unit-counts:
	mkdir -p $(BUILD)/units
	$(UNIT_COUNTS) $(BUILD)/units $(FILE_LIST) $(FUNC_SDC) $(THREADS) $(TOP) > $(BUILD)/units/units.log 2>&1 \
	    || { tail -20 $(BUILD)/units/units.log; exit 1; }
	$(PYTHON) scripts/unit_table.py $(BUILD)/units/units.rpt

# Worst slack by launch and capture clock, from the timing facts of the
# last sign-off run of each revision
clock-groups:
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif/timing --netlist $(FINAL_NETLIST)

eco-clock-groups:
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_eco/timing --netlist $(BUILD)/eco/mcif.v

eco-c-clock-groups:
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_c/timing --netlist $(ECO_C_DIR)/mcif.v

# Further draws of the sampled DRC windows (make drc-draw SEED=2), and the
# windows judged by all draws over the crossbar's densest windows, the macro
# channel crossings and, in revision B, the rerouted video out nets
SEED ?= 2
CROSSBAR_BOX := 155,0,330,98.145

drc-draw:
	$(SIGNOFF) $(CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_seed$(SEED)

eco-drc-draw:
	$(SIGNOFF) $(ECO_CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_eco_seed$(SEED)

eco-c-drc-draw:
	$(SIGNOFF) $(REV_C_CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_c_seed$(SEED)

drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(FINAL_DEF) --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --drc $(BUILD)/signoff/mcif/drc $(wildcard $(BUILD)/signoff/mcif_seed*/drc)

eco-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(BUILD)/eco/mcif.def --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --nets 'vo_*' --drc $(BUILD)/signoff/mcif_eco/drc $(wildcard $(BUILD)/signoff/mcif_eco_seed*/drc)

# Revision C: the windows of the ECO's cells and rerouted nets, and those of
# the video out nets that it keeps from revision B
eco-c-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(ECO_C_DIR)/mcif.def --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --nets 'vo_*' --changed $(ECO_C_DIR)/changed.txt \
	    --drc $(BUILD)/signoff/mcif_c/drc $(wildcard $(BUILD)/signoff/mcif_c_seed*/drc)

# Utilization and congestion of the standard-cell block over the crossbar,
# beside the empty east end of the south strip, after make route-pictures
REPORT_REGIONS := --region crossbar=180,0,280,100 --region east_strip=280,0,392.58,98.145

region-report:
	$(PYTHON) scripts/region_report.py --def $(BUILD)/route/mcif.def --settings flow/settings.tcl \
	    --congestion $(BUILD)/route/congestion.csv $(REPORT_REGIONS)

# Revision B shares the netlist and the clock tree of revision A, so only
# the pins and the supplies are checked again on its layout.
ECO_CHECKS := check-eco-floorplan check-eco-ir

check-eco-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/eco/mcif.def --pins pins/mcif_b.pins \
	    --settings flow/settings.tcl

check-eco-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_eco/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

eco-checks:
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision B checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Revision C has a netlist, chains and supplies of its own, so every check
# of the finished layout runs on it again.
C_CHECKS := check-c-floorplan check-c-vt check-c-cg check-c-scan check-c-reset check-c-ir check-c-clocks

.PHONY: checks-c eco-c-clock-groups eco-c-drc-draw eco-c-drc-windows $(C_CHECKS)

check-c-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_C_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(ECO_DIR)/mcif.def

check-c-vt:
	$(PYTHON) scripts/check_vt_mix.py $(ECO_C_DIR)/mcif.def

check-c-cg:
	$(PYTHON) scripts/check_clock_gating.py $(ECO_C_DIR)/mcif.v --ungated $(REV_C_UNGATED)

check-c-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_C_DIR)/mcif.v --chains $(ECO_C_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_c --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-c-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(ECO_C_DIR)/mcif.v --work $(BUILD)/checks/reset_c \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-c-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_c/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

check-c-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(ECO_C_DIR)/clock_slow.rpt $(ECO_C_DIR)/clock_fast.rpt

checks-c:
	@passed=0; failed=0; \
	for check in $(C_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision C checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of each revision: the abstract's pins against the pin order,
# the timing models as black boxes against the port slack of the layout as
# its sign-off run times it, the models' clock tree arcs against the
# layout's clock latency, and the models in a chip wrapper. Every revision that names a sign-off folder
# gets a check, and the folders can be given on the command line.
HANDOFF_SIGNOFF.a ?= $(BUILD)/signoff/mcif
HANDOFF_SIGNOFF.b ?= $(BUILD)/signoff/mcif_eco
HANDOFF_SIGNOFF.c ?= $(BUILD)/signoff/mcif_c
HANDOFF_SIGNOFF.d ?= $(BUILD)/signoff/mcif_d
HANDOFF_SDC.a      = $(FUNC_SDC)
HANDOFF_SDC.b      = $(ECO_SDC)
HANDOFF_SDC.c      = $(ECO_SDC)
HANDOFF_SDC.d      = $(ECO_SDC)
HANDOFF_PINS.a     = mcif_a.pins
HANDOFF_PINS.b     = mcif_b.pins
HANDOFF_PINS.c     = mcif_b.pins
HANDOFF_PINS.d     = mcif_b.pins
HANDOFF_LAYOUT.a   = $(FINISH_DIR)
HANDOFF_LAYOUT.b   = $(ECO_DIR)
HANDOFF_LAYOUT.c   = $(ECO_C_DIR)
HANDOFF_LAYOUT.d   = $(D_FINISH_DIR)

# Ports that no path reaches, the same in every revision
HANDOFF_UNTIMED   = doc/mcif_untimed_ports.txt

HANDOFF_REVISIONS = $(sort $(patsubst HANDOFF_SIGNOFF.%,%,$(filter HANDOFF_SIGNOFF.%,$(.VARIABLES))))
HANDOFF_CHECKS    = $(addprefix check-handoff-,$(HANDOFF_REVISIONS))

.PHONY: $(HANDOFF_CHECKS)

# The reference of each port is the worst path through it in sign-off's own
# timer, loaded as sign-off loads it from the layout, libraries and
# parasitics that its run left in its folder, one corner a session. A second
# session of each mode and corner measures the clock latency from each clock
# port without the constraints' driving cells, since a model's clock tree
# arcs start at the block's clock pin, after the chip's driver. The twelve
# sessions of a revision run side by side, one thread each. The layout
# tool's timer is not used, because its output budgets differed from
# sign-off's by 31.7 ps on revision D. The sign-off report vouches that its
# run passed the layout of the hand-off folder.
HANDOFF_TIMER := openroad -no_splash -no_init -threads 1 -exit

# The chip-level comparison times a wrapper top with the block as one
# instance, once with the timing model and once with the final netlist and
# the sign-off run's parasitics under the instance path, in the open timer
# that sign-off runs. Each mode and corner is a session of its own.
CHIP_TIMER := sta -no_splash -no_init -threads 1 -exit

# HANDOFF_FOLDER and HANDOFF_WORK point a check at another hand-off folder,
# as the probes below do.
$(HANDOFF_CHECKS): check-handoff-%:
	@folder=$(or $(HANDOFF_FOLDER),$(BUILD)/handoff/mcif_$*); work=$(or $(HANDOFF_WORK),$(BUILD)/checks/handoff/mcif_$*); \
	layout=$(HANDOFF_LAYOUT.$*); signoff=$(HANDOFF_SIGNOFF.$*); \
	rm -rf $$work; mkdir -p $$work; \
	$(PYTHON) scripts/check_handoff.py pins --lef $$folder/mcif.lef --pins $$folder/$(HANDOFF_PINS.$*) \
	    --settings flow/settings.tcl || status=1; \
	jobs=""; \
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(HANDOFF_SDC.$*); model=mcif; else sdc=$(SHIFT_SDC); model=mcif_shift; fi; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$$work/layout_$${mode}_$$corner.log; \
	        ( SIGNOFF=$$signoff SDC=$$sdc MODE=$$mode CORNER=$$corner REPORT=$$work/layout_$${mode}_$$corner.tsv \
	            $(HANDOFF_TIMER) -log $$log scripts/port_timing.tcl > /dev/null || { tail -5 $$log; exit 1; } ) & \
	        jobs="$$jobs $$!"; \
	        log=$$work/tree_$${mode}_$$corner.log; \
	        ( SIGNOFF=$$signoff SDC=$$sdc MODE=$$mode CORNER=$$corner REPORT=$$work/layout_$${mode}_$$corner.tsv \
	            TREE_REPORT=$$work/tree_$${mode}_$$corner.tsv \
	            $(HANDOFF_TIMER) -log $$log scripts/port_timing.tcl > /dev/null || { tail -5 $$log; exit 1; } ) & \
	        jobs="$$jobs $$!"; \
	    done; \
	done; \
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(HANDOFF_SDC.$*); model=mcif; else sdc=$(SHIFT_SDC); model=mcif_shift; fi; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$$work/boundary_$${mode}_$$corner.log; \
	        LIBERTY=$$folder/$${model}_$$corner.lib ARRIVAL=$$folder/$${model}_$$corner.arrival \
	            NETLIST=$$folder/mcif.v SDC=$$sdc MODE=$$mode CORNER=$$corner RESULTS=$$work \
	            REPORT=$$work/$${mode}_$$corner.tsv $(PNR) -log $$log flow/boundary.tcl > /dev/null \
	            || { tail -5 $$log; status=1; }; \
	    done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	$(PYTHON) scripts/check_handoff.py timing --boundary $$work --layout $$work --database $$layout/mcif.odb \
	    --handoff $$folder --signoff $$signoff --untimed $(HANDOFF_UNTIMED) || status=1; \
	$(PYTHON) scripts/check_handoff.py tree --layout $$work --signoff $$signoff --handoff $$folder || status=1; \
	jobs=""; \
	for spef in SS TT FF; do \
	    $(PYTHON) scripts/port_parasitics.py $$signoff/parasitics/$$spef.spef --instance u_block \
	        --out $$work/ports_$$spef.spef || status=1; \
	done; \
	for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	        case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; esac; \
	        for view in model netlist; do \
	            log=$$work/chip_$${view}_$${mode}_$$corner.log; \
	            ( VIEW=$$view MODE=$$mode CORNER=$$corner HANDOFF=$$folder SIGNOFF=$$signoff RESULTS=$$work \
	                PORT_SPEF=$$work/ports_$$spef.spef REPORT=$$work/chip_$${view}_$${mode}_$$corner.tsv \
	                $(CHIP_TIMER) scripts/chip_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; } ) & \
	            jobs="$$jobs $$!"; \
	        done; \
	    done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	$(PYTHON) scripts/check_handoff.py chip --boundary $$work --chip $$work --signoff $$signoff \
	    --handoff $$folder --untimed $(HANDOFF_UNTIMED) || status=1; \
	exit $${status:-0}

# The probes: a copy of a hand-off folder whose models are made wrong on
# purpose, each in one way: early clock-to-output arcs 10 % too slow, the
# arcs of one port removed, each correction of the model step undone (late
# and clock-tree derates, the clockless resets) and the derates swapped.
# Each must fail both comparisons on the ports, with its pins and its
# signed-layout guard passing.
PROBE_REVISION ?= e
PROBE_VIEWS    ?= $(E_VIEWS_DIR)
PROBES         := slow-early drop-port late-underated tree-underated swapped-derates writer-resets

.PHONY: check-handoff-probes
check-handoff-probes:
	@status=0; \
	for probe in $(PROBES); do \
	    dir=$(BUILD)/checks/probes/$$probe; folder=$$dir/handoff; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r $(BUILD)/handoff/mcif_$(PROBE_REVISION) $$folder; \
	    for model in mcif mcif_shift; do \
	        for corner in $(VIEW_CORNERS); do \
	            writer=""; \
	            if [ $$probe = writer-resets ]; then writer="--writer $(PROBE_VIEWS)/$${model}_$$corner.writer.lib"; fi; \
	            $(PYTHON) scripts/bad_model.py $$probe $(BUILD)/handoff/mcif_$(PROBE_REVISION)/$${model}_$$corner.lib \
	                $$writer --out $$folder/$${model}_$$corner.lib || status=1; \
	        done; \
	    done; \
	    $(MAKE) --no-print-directory check-handoff-$(PROBE_REVISION) HANDOFF_FOLDER=$$folder HANDOFF_WORK=$$dir/work \
	        > $$dir/check.log 2>&1 && { echo "probe $$probe: the hand-off check passed a wrong model"; status=1; }; \
	    $(PYTHON) scripts/check_probe.py $$dir/check.log --probe $$probe || status=1; \
	done; \
	exit $$status

check-handoff:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "hand-off checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check runs and counts once, whatever the others gave
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs whatever the others gave, and counts once.

CI_STEPS := model-test script-test ci-signoff ci-signoff-c ci-signoff-d ci-signoff-e ci-signoff-f \
            ci-signoff-g mutants-e mutants-f mutants-g synth ci-place early equivalence check-floorplan \
            ci-place-d

# Mutants run from the first landing whose testbench passes, and coverage
# from the RTL freeze (commit 97c6588) on.
ci-signoff:
	$(SIGNOFF) $(CONFIG) --only lock,design,bench,coverage,mutants

# Revision C's patched RTL and its twelve runs
ci-signoff-c: $(REV_C_LIST)
	$(SIGNOFF) $(REV_C_CONFIG) --only lock,design,bench

# Revision D shares revision C's design and bench
ci-signoff-d: $(REV_C_LIST)
	$(SIGNOFF) $(REV_D_CONFIG) --only lock,design

# Revision E's patched RTL and its twelve runs
ci-signoff-e: $(REV_E_LIST)
	$(SIGNOFF) $(REV_E_CONFIG) --only lock,design,bench

# Revision D's placement with its spare islands, every logic cell in reach
ci-place-d: $(D_PLACE_DIR)/mcif_global.odb
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_list.py --def $(D_PLACE_DIR)/mcif_global.def --out $(BUILD)/checks/mcif_d_spares_placed.tsv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "==== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Revision A's finished layout timed with revision B's port budgets
whatif-b:
	$(call built,$(BUILD)/finish/mcif.odb $(BUILD)/finish/mcif_slow.spef)
	mkdir -p $(BUILD)/whatif
	INPUT=$(BUILD)/finish/mcif.odb SPEF=$(BUILD)/finish/mcif_slow.spef SDC=constraints/mcif_b_func.sdc \
	    RESULTS=$(BUILD)/whatif $(PNR) -log $(BUILD)/whatif/whatif.log flow/whatif.tcl > /dev/null
	cat $(BUILD)/whatif/whatif.rpt

# Port slack of revision B on its own layout, as the what-if reports it
eco-ports:
	$(call built,$(BUILD)/eco/mcif.odb $(BUILD)/eco/mcif_slow.spef)
	mkdir -p $(BUILD)/eco_ports
	INPUT=$(BUILD)/eco/mcif.odb SPEF=$(BUILD)/eco/mcif_slow.spef SDC=constraints/mcif_b_func.sdc \
	    RESULTS=$(BUILD)/eco_ports $(PNR) -log $(BUILD)/eco_ports/whatif.log flow/whatif.tcl > /dev/null
	cat $(BUILD)/eco_ports/whatif.rpt

# Bump landings that the IR analysis feeds from, written by the floorplan
bumps: $(BUILD)/floorplan/mcif.odb
	{ echo "# Generated by 'make bumps' from the floorplan stage's bump landings; do not edit"; \
	  cat $(BUILD)/floorplan/mcif.sources.toml; } > signoff/mcif_bumps.toml

# scan_en's arrival from the port at the scan flop enables, the clock gates'
# test enables and the SRAM pins, in scan shift, on each revision's layout
# and the parasitics of its last sign-off run, one corner a session
SCAN_ENABLE_RUNS := a:$(FINISH_DIR):mcif b:$(ECO_DIR):mcif_eco c:$(ECO_C_DIR):mcif_c d:$(D_FINISH_DIR):mcif_d:d \
                    e:$(E_FINISH_DIR):mcif_e:e f:$(F_FINISH_DIR):mcif_f:f g:$(G_FINISH_DIR):mcif_g:g

.PHONY: scan-enable
scan-enable: scripts/scan_enable_timing.tcl
	@mkdir -p $(BUILD)/checks/scan_enable; \
	for entry in $(SCAN_ENABLE_RUNS); do \
	    set -- $$(echo $$entry | tr ':' ' '); rev=$$1; layout=$$2; so=$(BUILD)/signoff/$$3; variant=$$4; \
	    test -f $$layout/mcif.odb || { echo "scan-enable: $$layout/mcif.odb is missing"; exit 1; }; \
	    for corner in slow fast; do \
	        case $$corner in slow) spef=SS;; fast) spef=FF;; esac; \
	        test -f $$so/parasitics/$$spef.spef || { echo "scan-enable: $$so/parasitics/$$spef.spef is missing"; exit 1; }; \
	        out=$(BUILD)/checks/scan_enable/$${rev}_$$corner; \
	        FLOW_VARIANT=$$variant INPUT=$$layout/mcif.odb SPEF=$$so/parasitics/$$spef.spef SDC=$(SHIFT_SDC) \
	            CORNER=$$corner REPORT=$$out.tsv $(PNR) -log $$out.log scripts/scan_enable_timing.tcl > /dev/null \
	            || { tail -3 $$out.log; exit 1; }; \
	        echo "==== revision $$rev, $$corner"; cat $$out.tsv; \
	    done; \
	done

# The whole sign-off, then the project's own checks on the same layout
# SIGNOFF_FLAGS=--release applies the release bars to every run
SIGNOFF_FLAGS ?=

# The timing models are written from the parasitics of each sign-off run, so
# the views and hand-off folders follow the runs. The layouts and then the
# sign-off runs go two at a time, each with THREADS threads, and each run's
# log is printed whole once all have ended.
SIGNOFF_STREAMS ?= 2
SIGNOFF_LAYOUTS := finish eco eco-c finish-e finish-f finish-g $(FINISH_DIR)/clock.rpt $(ECO_C_DIR)/clock.rpt \
                   $(D_FINISH_DIR)/clock.rpt $(E_FINISH_DIR)/clock.rpt $(F_FINISH_DIR)/clock.rpt $(G_FINISH_DIR)/clock.rpt
SIGNOFF_CONFIGS := $(CONFIG) $(ECO_CONFIG) $(REV_C_CONFIG) $(REV_D_CONFIG) $(REV_E_CONFIG) $(REV_F_CONFIG) $(REV_G_CONFIG)

signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_STREAMS) $(SIGNOFF_LAYOUTS)
	@mkdir -p $(BUILD)/logs; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_STREAMS) -I{} \
	    sh -c '$(SIGNOFF) $(SIGNOFF_FLAGS) {} > $(BUILD)/logs/signoff_$$(basename {} .toml).log 2>&1' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "==== $$config"; cat $(BUILD)/logs/signoff_$$(basename $$config .toml).log; \
	done; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_STREAMS) views eco-views eco-c-views views-d views-e views-f views-g handoff \
	    || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory checks-c || status=1; \
	$(MAKE) --no-print-directory checks-d || status=1; \
	$(MAKE) --no-print-directory checks-e || status=1; \
	$(MAKE) --no-print-directory sram-clocks-f || status=1; \
	$(MAKE) --no-print-directory checks-f || status=1; \
	$(MAKE) --no-print-directory sram-clocks-g || status=1; \
	$(MAKE) --no-print-directory checks-g || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory clock-groups eco-clock-groups eco-c-clock-groups eco-c-paths \
	    d-clock-groups e-clock-groups f-clock-groups paths-f g-clock-groups paths-g power-split-g scan-enable \
	    || status=1; \
	exit $${status:-0}

clean:
	rm -rf $(BUILD)/*
