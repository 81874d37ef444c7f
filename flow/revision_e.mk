# ============================================================================
# revision_e.mk : revision E laid out anew on revision D's flow
# ============================================================================
# Included by the Makefile after revision_d.mk. Revision E patches revision
# C's RTL a second time, synthesizes it with revision C's script, and lays it
# out with revision D's floorplan, flow, pins and spare cells.

REV_E_DIR       := $(BUILD)/rev_e
REV_E_PATCH     := eco/rev_e/rtl.patch
REV_E_LIST      := $(REV_E_DIR)/files.f
REV_E_RTL       := $(patsubst rtl/%,$(REV_E_DIR)/rtl/%,$(RTL))
REV_E_SYNTH     := $(REV_E_DIR)/synth/$(TOP).v
REV_E_CONFIG    := signoff/mcif_e.toml

.PHONY: rtl-e synth-e bench-e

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

# Revision C's script, constraints and ungated registers on the patched RTL,
# as revision D is synthesized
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
# Layout
# ----------------------------------------------------------------------------

REV_E_ENV       := FLOW_VARIANT=e
REV_E_COMMON    := $(REV_D_COMMON) flow/variant_e.tcl flow/port_buffers.tcl
REV_E_BACKEND   := $(REV_E_COMMON) flow/backend.tcl $(BACKEND_HOOKS) $(ECO_SDC) $(SHIFT_SDC)
REV_E_TOOL       = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) e
E_LAYOUT_LEFS   := $(D_LAYOUT_LEFS)
E_CELL_GDS      := $(D_CELL_GDS)

E_FLOORPLAN_DIR := $(REV_E_DIR)/floorplan
E_PLACE_DIR     := $(REV_E_DIR)/place
E_CTS_DIR       := $(REV_E_DIR)/cts
E_ROUTE_DIR     := $(REV_E_DIR)/route
E_FIX_DIR       := $(REV_E_DIR)/fix
E_VT_DIR        := $(REV_E_DIR)/vt
E_FINISH_DIR    := $(REV_E_DIR)/finish
E_VIEWS_DIR     := $(REV_E_DIR)/views

.PHONY: floorplan-e global-place-e place-e cts-e route-e vt-e fix-e finish-e layout-e views-e handoff-e \
        picture-e spares-e

# $(call e_stage,SCRIPT,LOG,ENVIRONMENT) in the recipe of DIR/mcif.odb
define e_stage
	$(REV_E_ENV) $(3) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/$(2).log $(1) > /dev/null \
	    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

INPUTS.floorplan-e   = $(REV_E_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
                       $(ECO_PIN_ORDER) $(REV_E_SYNTH)
SETTINGS.floorplan-e = $(REV_E_TOOL)

$(BUILD)/stamps/floorplan-e.sha: | $(REV_E_SYNTH)

$(E_FLOORPLAN_DIR)/mcif.odb: $(BUILD)/stamps/floorplan-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/floorplan.tcl,floorplan,NETLIST=$(REV_E_SYNTH) PIN_ORDER=$(ECO_PIN_ORDER))

INPUTS.global-place-e   = $(REV_E_COMMON) flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(ECO_SDC) \
                          $(E_FLOORPLAN_DIR)/mcif.odb
SETTINGS.global-place-e = $(REV_E_TOOL)

$(BUILD)/stamps/global-place-e.sha: | $(E_FLOORPLAN_DIR)/mcif.odb

$(E_PLACE_DIR)/mcif_global.odb: $(BUILD)/stamps/global-place-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/global_place.tcl,global_place,INPUT=$(E_FLOORPLAN_DIR)/mcif.odb SDC=$(ECO_SDC))

INPUTS.place-e   = $(REV_E_COMMON) flow/place.tcl flow/timing.tcl $(ECO_SDC) $(SHIFT_SDC) \
                   $(E_PLACE_DIR)/mcif_global.odb
SETTINGS.place-e = $(REV_E_TOOL)

$(BUILD)/stamps/place-e.sha: | $(E_PLACE_DIR)/mcif_global.odb

$(E_PLACE_DIR)/mcif.odb: $(BUILD)/stamps/place-e.sha
	$(call e_stage,flow/place.tcl,place,INPUT=$(E_PLACE_DIR)/mcif_global.odb SDC=$(ECO_SDC))
	@cat $(@D)/place.rpt

floorplan-e: $(E_FLOORPLAN_DIR)/mcif.odb
global-place-e: $(E_PLACE_DIR)/mcif_global.odb
place-e: $(E_PLACE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and repair
# ----------------------------------------------------------------------------

E_BACKEND_ENV = SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC) HOOKS=$(BACKEND_HOOKS)

INPUTS.cts-e   = $(REV_E_BACKEND) flow/cts.tcl flow/scan.tcl flow/scan_leaves.tcl flow/sram_clocks.tcl \
                 $(E_PLACE_DIR)/mcif.odb
SETTINGS.cts-e = $(REV_E_TOOL)

$(BUILD)/stamps/cts-e.sha: | $(E_PLACE_DIR)/mcif.odb

$(E_CTS_DIR)/mcif.odb: $(BUILD)/stamps/cts-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/cts.tcl,cts,INPUT=$(E_PLACE_DIR)/mcif.odb $(E_BACKEND_ENV))
	@cat $(@D)/cts.rpt

INPUTS.route-e   = $(REV_E_BACKEND) flow/route.tcl $(E_CTS_DIR)/mcif.odb
SETTINGS.route-e = $(REV_E_TOOL)

$(BUILD)/stamps/route-e.sha: | $(E_CTS_DIR)/mcif.odb

$(E_ROUTE_DIR)/mcif.odb: $(BUILD)/stamps/route-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/route.tcl,route,INPUT=$(E_CTS_DIR)/mcif.odb $(E_BACKEND_ENV))
	@cat $(@D)/route.rpt

# Cells with slack move to a higher threshold voltage on the routed layout,
# ahead of the hold repair, which then pads only what RVT leaves short
INPUTS.vt-e   = $(REV_E_BACKEND) flow/vt_recover.tcl $(E_ROUTE_DIR)/mcif.odb
SETTINGS.vt-e = $(REV_E_TOOL)

$(BUILD)/stamps/vt-e.sha: | $(E_ROUTE_DIR)/mcif.odb

$(E_VT_DIR)/mcif.odb: $(BUILD)/stamps/vt-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/vt_recover.tcl,vt,INPUT=$(E_ROUTE_DIR)/mcif.odb $(E_BACKEND_ENV))
	@cat $(@D)/vt.rpt

INPUTS.fix-e   = $(REV_E_BACKEND) flow/fix.tcl $(E_VT_DIR)/mcif.odb
SETTINGS.fix-e = $(REV_E_TOOL)

$(BUILD)/stamps/fix-e.sha: | $(E_VT_DIR)/mcif.odb

$(E_FIX_DIR)/mcif.odb: $(BUILD)/stamps/fix-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/fix.tcl,fix,INPUT=$(E_VT_DIR)/mcif.odb $(E_BACKEND_ENV))
	@cat $(@D)/fix.rpt

cts-e: $(E_CTS_DIR)/mcif.odb
route-e: $(E_ROUTE_DIR)/mcif.odb
vt-e: $(E_VT_DIR)/mcif.odb
fix-e: $(E_FIX_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS.finish-e   = $(REV_E_COMMON) flow/backend.tcl $(ECO_SDC) $(SHIFT_SDC) flow/finish.tcl \
                    flow/stream_gds.py $(E_FIX_DIR)/mcif.odb
SETTINGS.finish-e = $(REV_E_TOOL) $(shell klayout -v)

$(BUILD)/stamps/finish-e.sha: | $(E_FIX_DIR)/mcif.odb

$(E_FINISH_DIR)/mcif.odb: $(BUILD)/stamps/finish-e.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call e_stage,flow/finish.tcl,finish,INPUT=$(E_FIX_DIR)/mcif.odb SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC))
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(E_LAYOUT_LEFS)" -rd cell_gds="$(E_CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cp $(E_CTS_DIR)/mcif.scan_chains.tsv $(@D)/mcif.scan_chains.tsv
	@cat $(@D)/finish.rpt

$(E_FINISH_DIR)/mcif.def $(E_FINISH_DIR)/mcif.gds $(E_FINISH_DIR)/mcif.v \
$(E_FINISH_DIR)/mcif.sdc $(E_FINISH_DIR)/mcif_shift.sdc $(E_FINISH_DIR)/mcif.scan_chains.tsv \
$(E_FINISH_DIR)/mcif_slow.spef $(E_FINISH_DIR)/mcif_fast.spef: $(E_FINISH_DIR)/mcif.odb

finish-e layout-e: $(E_FINISH_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session
$(E_FINISH_DIR)/clock.rpt: $(E_FINISH_DIR)/mcif.odb scripts/clock_report.tcl $(REV_E_COMMON) $(ECO_SDC)
	for corner in slow fast; do \
	    $(REV_E_ENV) INPUT=$(E_FINISH_DIR)/mcif.odb SPEF=$(E_FINISH_DIR)/mcif_$$corner.spef SDC=$(ECO_SDC) \
	        CORNER=$$corner REPORT=$(E_FINISH_DIR)/clock_$$corner.rpt \
	        $(PNR) -log $(E_FINISH_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(E_FINISH_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(E_FINISH_DIR)/clock_slow.rpt $(E_FINISH_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

INPUTS.views-e   = $(REV_E_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                   $(addprefix $(E_FINISH_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                   $(call signoff_parasitics,$(HANDOFF_SIGNOFF.e))
SETTINGS.views-e = $(SETTINGS.views) e

$(E_VIEWS_DIR)/mcif.lef: export FLOW_VARIANT = e
$(E_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views-e.sha
	$(call write_views,$(E_FINISH_DIR),$(E_FINISH_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.e))

$(addprefix $(E_VIEWS_DIR)/,$(VIEW_FILES)): $(E_VIEWS_DIR)/mcif.lef

views-e: $(E_VIEWS_DIR)/mcif.lef $(E_FINISH_DIR)/clock.rpt

HANDOFF.e = $(call handoff_files,finish-e,$(E_FINISH_DIR),views-e,$(E_VIEWS_DIR),$(ECO_PIN_ORDER)) \
            mcif.spares.tsv=committed:doc/mcif_e_spares.tsv
INPUTS.handoff-e = $(foreach entry,$(HANDOFF.e),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_e/manifest.txt: $(BUILD)/stamps/handoff-e.sha
	$(call gather_handoff,e,E)

handoff-e: $(HANDOFF_DIR)/mcif_e/manifest.txt
handoff: handoff-e

# ----------------------------------------------------------------------------
# Pictures and the list of spares
# ----------------------------------------------------------------------------

picture-e: flow/route_picture.tcl
	$(call built,$(E_FINISH_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(E_FINISH_DIR)/mcif.def IMAGE=$(E_FINISH_DIR)/mcif_e.png \
	    VIEW=spares openroad -no_splash -exit flow/route_picture.tcl > $(E_FINISH_DIR)/picture.log 2>&1

# The committed list of spares is generated from the final layout, and only
# once the list passes its checks
spares-e: scripts/spare_list.py
	$(call built,$(E_FINISH_DIR)/mcif.def)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_list.py --def $(E_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_e_spares.tsv \
	    --target "make spares-e"
	cp $(BUILD)/checks/mcif_e_spares.tsv doc/mcif_e_spares.tsv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check of the finished layout runs on revision E, with the spare flops
# set apart from the chains, as in revision D

E_SPARES := spare_*
E_CHECKS := check-e-floorplan check-e-vt check-e-cg check-e-scan check-e-reset check-e-ir \
            check-e-clocks check-e-spares

.PHONY: checks-e e-clock-groups e-drc-draw e-drc-windows $(E_CHECKS)

check-e-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(E_FINISH_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(ECO_DIR)/mcif.def --spares '$(E_SPARES)'

check-e-vt:
	$(PYTHON) scripts/check_vt_mix.py $(E_FINISH_DIR)/mcif.def

check-e-cg:
	$(PYTHON) scripts/check_clock_gating.py $(E_FINISH_DIR)/mcif.v --ungated $(REV_C_UNGATED) --spares '$(E_SPARES)'

check-e-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(E_FINISH_DIR)/mcif.v --chains $(E_FINISH_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_e --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS) \
	    --spares '$(E_SPARES)'

check-e-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(E_FINISH_DIR)/mcif.v --work $(BUILD)/checks/reset_e \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-e-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_e/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

check-e-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(E_FINISH_DIR)/clock_slow.rpt $(E_FINISH_DIR)/clock_fast.rpt

check-e-spares:
	$(PYTHON) scripts/spare_list.py --def $(E_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_e_spares.tsv \
	    --target "make spares-e"
	cmp $(BUILD)/checks/mcif_e_spares.tsv doc/mcif_e_spares.tsv

checks-e:
	@passed=0; failed=0; \
	for check in $(E_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision E checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

e-clock-groups:
	$(call built,$(BUILD)/signoff/mcif_e/timing $(E_FINISH_DIR)/mcif.v)
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_e/timing --netlist $(E_FINISH_DIR)/mcif.v

e-drc-draw:
	$(SIGNOFF) $(REV_E_CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_e_seed$(SEED)

e-drc-windows:
	$(call built,$(E_FINISH_DIR)/mcif.def $(BUILD)/signoff/mcif_e/drc)
	$(PYTHON) scripts/drc_windows.py --def $(E_FINISH_DIR)/mcif.def --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --nets 'vo_*' --drc $(BUILD)/signoff/mcif_e/drc $(wildcard $(BUILD)/signoff/mcif_e_seed*/drc)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

HANDOFF_SIGNOFF.e ?= $(BUILD)/signoff/mcif_e
HANDOFF_SDC.e      = $(ECO_SDC)
HANDOFF_PINS.e     = mcif_b.pins
HANDOFF_LAYOUT.e   = $(E_FINISH_DIR)

# Faults in the revision E changes against its runs (tests/mutants_e.py)
.PHONY: mutants-e
mutants-e: $(REV_E_LIST)
	$(PYTHON) tests/mutants_e.py --work $(REV_E_DIR)/mutants --threads 4
