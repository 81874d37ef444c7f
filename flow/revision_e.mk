# ============================================================================
# revision_e.mk : REVISION and REL_LOW as a metal-only change on revision D
# ============================================================================
# Included by the Makefile after revision_d.mk. Revision E patches revision
# C's RTL a second time and synthesizes it for the equivalence proof. Its
# layout is revision D's routed layout with spare cells connected in metal.

REV_E_DIR       := $(BUILD)/rev_e
REV_E_PATCH     := eco/rev_e/rtl.patch
REV_E_LIST      := $(REV_E_DIR)/files.f
REV_E_RTL       := $(patsubst rtl/%,$(REV_E_DIR)/rtl/%,$(RTL))
REV_E_SYNTH     := $(REV_E_DIR)/synth/$(TOP).v
REV_E_CONFIG    := signoff/mcif_e.toml

.PHONY: rtl-e synth-e bench-e eco-e layout-e

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

INPUTS.rtl-e = $(FILE_LIST) $(RTL) $(REV_C_PATCH) $(REV_E_PATCH)

$(REV_E_LIST): $(BUILD)/stamps/rtl-e.sha
	rm -rf $(REV_E_DIR)/rtl
	mkdir -p $(REV_E_DIR)
	cp -r rtl $(REV_E_DIR)/rtl
	patch -s -p1 -d $(REV_E_DIR) < $(REV_C_PATCH)
	patch -s -p1 -d $(REV_E_DIR) < $(REV_E_PATCH)
	sed -e 's#^rtl/#$(REV_E_DIR)/rtl/#' $(FILE_LIST) > $@

$(REV_E_RTL): $(REV_E_LIST)

rtl-e: $(REV_E_LIST)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

INPUTS.bench-e   = $(REV_E_LIST) $(REV_E_RTL) $(BENCH_FILES)
SETTINGS.bench-e = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/stamps/bench-e.sha: | $(REV_E_LIST)

$(REV_E_DIR)/bench/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench-e.sha
	rm -rf $(REV_E_DIR)/bench
	mkdir -p $(REV_E_DIR)/bench
	$(SIM_BUILD) $(REV_E_DIR)/bench/obj --top-module $(BENCH_TOP) -I$(REV_E_DIR)/rtl $(REV_E_RTL) $(BENCH_FILES) \
	    > $(REV_E_DIR)/bench/build.log 2>&1 || { tail -20 $(REV_E_DIR)/bench/build.log; exit 1; }

# Every run of tb/runs_e.txt must end with BENCH PASS.
bench-e: $(REV_E_DIR)/bench/obj/$(SIM_PROGRAM)
	@failed=0; \
	while read -r arguments; do \
	    case "$$arguments" in ""|\#*) continue;; esac; \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_=]/_/g'); \
	    log=$(REV_E_DIR)/bench/$$name.log; \
	    $< $$arguments +period_ns=0.842 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$arguments"; \
	    else \
	        echo "FAIL $$arguments (see $$log)"; failed=1; \
	    fi; \
	done < tb/runs_e.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist of the equivalence proof of revision E: revision C's script,
# constraints and ungated registers on the patched RTL. No cell of it is
# laid out; the layout takes its change from spare cells.
INPUTS.synth-e   = $(REV_E_LIST) $(REV_E_RTL) $(ECO_SDC) $(FUNC_SDC) tools/synth.tcl $(REV_C_UNGATED)
SETTINGS.synth-e = $(SYNTH) $(THREADS) $(SYNTH_VERSION)

$(BUILD)/stamps/synth-e.sha: | $(REV_E_LIST)

$(REV_E_SYNTH): $(BUILD)/stamps/synth-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(REV_E_LIST) $(ECO_SDC) $(THREADS) $(TOP) $(REV_C_UNGATED) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

synth-e: $(REV_E_SYNTH)

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

E_ECO_DIR        := $(REV_E_DIR)/eco
E_CONNECTIONS    := eco/rev_e/connections.tsv
E_CHAINS         := eco/rev_e/chains.tsv
E_HOOKS          := tools/eco_e_hooks.tcl
E_CHANGE_LAYERS  ?= M2-M4

INPUTS.eco-e   = $(REV_D_COMMON) flow/variant_e.tcl flow/eco_e.tcl flow/backend.tcl flow/stream_gds.py \
                 scripts/join_chains.py $(E_HOOKS) $(E_CONNECTIONS) $(E_CHAINS) $(ECO_SDC) $(SHIFT_SDC) \
                 $(D_FINISH_DIR)/mcif.odb $(D_FINISH_DIR)/mcif.scan_chains.tsv
SETTINGS.eco-e = $(REV_D_TOOL) e $(E_CHANGE_LAYERS) $(shell klayout -v)

$(BUILD)/stamps/eco-e.sha: | $(D_FINISH_DIR)/mcif.odb

$(E_ECO_DIR)/mcif.odb: $(BUILD)/stamps/eco-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	FLOW_VARIANT=e INPUT=$(D_FINISH_DIR)/mcif.odb CONNECTIONS=$(E_CONNECTIONS) CHAINS=$(E_CHAINS) \
	    HOOKS=$(E_HOOKS) CHANGE_LAYERS=$(E_CHANGE_LAYERS) SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/eco.log flow/eco_e.tcl > /dev/null \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(D_LAYOUT_LEFS)" -rd cell_gds="$(D_CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	$(PYTHON) scripts/join_chains.py $(D_FINISH_DIR)/mcif.scan_chains.tsv $(E_CHAINS) \
	    --output $(@D)/mcif.scan_chains.tsv
	@cat $(@D)/eco.rpt

$(E_ECO_DIR)/mcif.def $(E_ECO_DIR)/mcif.gds $(E_ECO_DIR)/mcif.v \
$(E_ECO_DIR)/mcif.sdc $(E_ECO_DIR)/mcif_shift.sdc $(E_ECO_DIR)/mcif.scan_chains.tsv \
$(E_ECO_DIR)/mcif_slow.spef $(E_ECO_DIR)/mcif_fast.spef: $(E_ECO_DIR)/mcif.odb

eco-e layout-e: $(E_ECO_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session
$(E_ECO_DIR)/clock.rpt: $(E_ECO_DIR)/mcif.odb scripts/clock_report.tcl $(REV_D_COMMON) $(ECO_SDC)
	for corner in slow fast; do \
	    FLOW_VARIANT=e INPUT=$(E_ECO_DIR)/mcif.odb SPEF=$(E_ECO_DIR)/mcif_$$corner.spef SDC=$(ECO_SDC) \
	        CORNER=$$corner REPORT=$(E_ECO_DIR)/clock_$$corner.rpt \
	        $(PNR) -log $(E_ECO_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(E_ECO_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(E_ECO_DIR)/clock_slow.rpt $(E_ECO_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------

# The committed record of the spares used, the connections made and the ties
# cut, and revision D's spare list written again with the used cells marked
E_RECORD  := doc/mcif_e_eco.tsv
E_SPARES  := doc/mcif_e_spares.tsv
E_USED    := $(BUILD)/checks/mcif_e_used.txt

.PHONY: eco-record-e views-e handoff-e picture-e

define e_record
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/eco_record.py --before $(D_FINISH_DIR)/mcif.def --after $(E_ECO_DIR)/mcif.def \
	    --out $(1) --used $(E_USED)
	sort $(E_ECO_DIR)/spares_used.txt | cmp - $(E_USED)
	$(PYTHON) scripts/spare_list.py --def $(E_ECO_DIR)/mcif.def --used $(E_USED) --out $(2) \
	    --target "make eco-record-e"
endef

eco-record-e:
	$(call built,$(E_ECO_DIR)/mcif.def $(D_FINISH_DIR)/mcif.def)
	$(call e_record,$(BUILD)/checks/mcif_e_eco.tsv,$(BUILD)/checks/mcif_e_spares.tsv)
	cp $(BUILD)/checks/mcif_e_eco.tsv $(E_RECORD)
	cp $(BUILD)/checks/mcif_e_spares.tsv $(E_SPARES)

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

E_VIEWS_DIR := $(REV_E_DIR)/views

INPUTS.views-e   = $(REV_D_COMMON) flow/variant_e.tcl flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                   $(addprefix $(E_ECO_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                   $(call signoff_parasitics,$(HANDOFF_SIGNOFF.e))
SETTINGS.views-e = $(SETTINGS.views) e

$(E_VIEWS_DIR)/mcif.lef: export FLOW_VARIANT = e
$(E_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views-e.sha
	$(call write_views,$(E_ECO_DIR),$(E_ECO_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.e))

$(addprefix $(E_VIEWS_DIR)/,$(VIEW_FILES)): $(E_VIEWS_DIR)/mcif.lef

views-e: $(E_VIEWS_DIR)/mcif.lef $(E_ECO_DIR)/clock.rpt

HANDOFF.e = $(call handoff_files,eco-e,$(E_ECO_DIR),views-e,$(E_VIEWS_DIR),$(ECO_PIN_ORDER)) \
            mcif.spares.tsv=committed:$(E_SPARES) mcif.eco.tsv=committed:$(E_RECORD)
INPUTS.handoff-e = $(foreach entry,$(HANDOFF.e),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_e/manifest.txt: $(BUILD)/stamps/handoff-e.sha
	$(call gather_handoff,e,E)

handoff-e: $(HANDOFF_DIR)/mcif_e/manifest.txt
handoff: handoff-e

picture-e: flow/route_picture.tcl
	$(call built,$(E_ECO_DIR)/mcif.def $(E_ECO_DIR)/changed.txt)
	QT_QPA_PLATFORM=offscreen DEF=$(E_ECO_DIR)/mcif.def IMAGE=$(E_ECO_DIR)/mcif_e.png \
	    CHANGED=$(E_ECO_DIR)/changed.txt VIEW=eco_e openroad -no_splash -exit flow/route_picture.tcl \
	    > $(E_ECO_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check of the finished layout runs on revision E. The used spare
# flops count as registers and stand in the chains, and the reach of the
# spares is measured to the free cells.

E_SPARE_NAMES := spare_*
E_UNGATED     := eco/rev_e/ungated.txt
E_FROZEN      := M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
E_CHECKS      := check-e-floorplan check-e-vt check-e-cg check-e-scan check-e-reset check-e-ir \
                 check-e-clocks check-e-spares check-e-masks

.PHONY: checks-e e-clock-groups e-drc-draw e-drc-windows $(E_CHECKS)

check-e-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(E_ECO_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(D_FINISH_DIR)/mcif.def --spares '$(E_SPARE_NAMES)' \
	    --used-spares $(E_ECO_DIR)/spares_used.txt

check-e-vt:
	$(PYTHON) scripts/check_vt_mix.py $(E_ECO_DIR)/mcif.def

check-e-cg:
	$(PYTHON) scripts/check_clock_gating.py $(E_ECO_DIR)/mcif.v --ungated $(E_UNGATED) \
	    --spares '$(E_SPARE_NAMES)' --used-spares $(E_ECO_DIR)/spares_used.txt

check-e-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(E_ECO_DIR)/mcif.v --chains $(E_ECO_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_e --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS) \
	    --spares '$(E_SPARE_NAMES)' --used-spares $(E_ECO_DIR)/spares_used.txt

check-e-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(E_ECO_DIR)/mcif.v --work $(BUILD)/checks/reset_e \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-e-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_e/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

check-e-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(E_ECO_DIR)/clock_slow.rpt $(E_ECO_DIR)/clock_fast.rpt

# The record and the spare list rebuilt from the layouts match the committed ones
check-e-spares:
	$(call e_record,$(BUILD)/checks/mcif_e_eco.tsv,$(BUILD)/checks/mcif_e_spares.tsv)
	cmp $(BUILD)/checks/mcif_e_eco.tsv $(E_RECORD)
	cmp $(BUILD)/checks/mcif_e_spares.tsv $(E_SPARES)

# Layers of revision E's GDS that differ from revision D's, with the layers
# that the change must leave alone
check-e-masks:
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/mask_diff.py $(D_FINISH_DIR)/mcif.gds $(E_ECO_DIR)/mcif.gds --tech $(LAYOUT_TECH) \
	    --report $(BUILD)/checks/mcif_e_masks.tsv --frozen $(E_FROZEN)

checks-e:
	@passed=0; failed=0; \
	for check in $(E_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision E checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

e-clock-groups:
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_e/timing --netlist $(E_ECO_DIR)/mcif.v

e-drc-draw:
	$(SIGNOFF) $(REV_E_CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_e_seed$(SEED)

e-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(E_ECO_DIR)/mcif.def --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --changed $(E_ECO_DIR)/changed.txt --drc $(BUILD)/signoff/mcif_e/drc $(wildcard $(BUILD)/signoff/mcif_e_seed*/drc)

# Setup and hold slack through every net that the change connected or
# routed again, in both modes and at each corner, one corner a session, on
# the parasitics of the last sign-off run of revision E
E_SIGNOFF := $(BUILD)/signoff/mcif_e

.PHONY: e-net-slack
e-net-slack:
	@test -d $(E_SIGNOFF)/parasitics || { echo "e-net-slack: no sign-off parasitics in $(E_SIGNOFF)"; exit 1; }
	@for corner in slow typical fast; do \
	    case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; esac; \
	    for mode in func shift; do \
	        if [ $$mode = func ]; then sdc=$(ECO_SDC); else sdc=$(SHIFT_SDC); fi; \
	        FLOW_VARIANT=e INPUT=$(E_ECO_DIR)/mcif.odb SPEF=$(E_SIGNOFF)/parasitics/$$spef.spef SDC=$$sdc \
	            MODE=$$mode CORNER=$$corner NETS=$(E_ECO_DIR)/changed.txt \
	            REPORT=$(E_ECO_DIR)/net_slack_$${mode}_$$corner.tsv \
	            $(PNR) -log $(E_ECO_DIR)/net_slack_$${mode}_$$corner.log scripts/net_slack.tcl > /dev/null \
	            || { tail -5 $(E_ECO_DIR)/net_slack_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	$(PYTHON) scripts/net_slack_table.py $(E_ECO_DIR)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

HANDOFF_SIGNOFF.e ?= $(BUILD)/signoff/mcif_e
HANDOFF_SDC.e      = $(ECO_SDC)
HANDOFF_PINS.e     = mcif_b.pins
HANDOFF_LAYOUT.e   = $(E_ECO_DIR)

# Faults in the revision E changes against its runs (tests/mutants_e.py)
.PHONY: mutants-e
mutants-e: $(REV_E_LIST)
	$(PYTHON) tests/mutants_e.py --work $(REV_E_DIR)/mutants --threads 4
