# ============================================================================
# revision_d.mk : revision C's netlist laid out anew as revision D
# ============================================================================
# Included by the Makefile after revision_c.mk. Every stage runs the common
# stage script with FLOW_VARIANT=d, from revision C's synthesized netlist,
# with revision B's pins and constraints, in folders of its own.

REV_D_DIR       := $(BUILD)/rev_d
REV_D_CONFIG    := signoff/mcif_d.toml
REV_D_ENV       := FLOW_VARIANT=d
REV_D_COMMON    := $(FLOW_COMMON) flow/variant_d.tcl
REV_D_BACKEND   := $(REV_D_COMMON) flow/backend.tcl $(BACKEND_HOOKS) $(ECO_SDC) $(SHIFT_SDC)
REV_D_TOOL       = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) d

D_FLOORPLAN_DIR := $(REV_D_DIR)/floorplan
D_PLACE_DIR     := $(REV_D_DIR)/place
D_CTS_DIR       := $(REV_D_DIR)/cts
D_ROUTE_DIR     := $(REV_D_DIR)/route
D_FIX_DIR       := $(REV_D_DIR)/fix
D_VT_DIR        := $(REV_D_DIR)/vt
D_FINISH_DIR    := $(REV_D_DIR)/finish
D_VIEWS_DIR     := $(REV_D_DIR)/views

# The GDS merge takes the RVT cells too
D_LAYOUT_LEFS   := $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
D_CELL_GDS      := $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: floorplan-d global-place-d place-d cts-d route-d fix-d vt-d finish-d views-d handoff-d \
        layout-d picture-d spares-d sram-clocks-d

# $(call d_stage,SCRIPT,LOG,ENVIRONMENT) in the recipe of DIR/mcif.odb
define d_stage
	$(REV_D_ENV) $(3) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/$(2).log $(1) > /dev/null \
	    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

INPUTS.floorplan-d   = $(REV_D_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
                       $(ECO_PIN_ORDER) $(REV_C_SYNTH)
SETTINGS.floorplan-d = $(REV_D_TOOL)

$(BUILD)/stamps/floorplan-d.sha: | $(REV_C_SYNTH)

$(D_FLOORPLAN_DIR)/mcif.odb: $(BUILD)/stamps/floorplan-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/floorplan.tcl,floorplan,NETLIST=$(REV_C_SYNTH) PIN_ORDER=$(ECO_PIN_ORDER))

INPUTS.global-place-d   = $(REV_D_COMMON) flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(ECO_SDC) \
                          $(D_FLOORPLAN_DIR)/mcif.odb
SETTINGS.global-place-d = $(REV_D_TOOL)

$(BUILD)/stamps/global-place-d.sha: | $(D_FLOORPLAN_DIR)/mcif.odb

$(D_PLACE_DIR)/mcif_global.odb: $(BUILD)/stamps/global-place-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/global_place.tcl,global_place,INPUT=$(D_FLOORPLAN_DIR)/mcif.odb SDC=$(ECO_SDC))

INPUTS.place-d   = $(REV_D_COMMON) flow/place.tcl flow/timing.tcl $(ECO_SDC) $(SHIFT_SDC) \
                   $(D_PLACE_DIR)/mcif_global.odb
SETTINGS.place-d = $(REV_D_TOOL)

$(BUILD)/stamps/place-d.sha: | $(D_PLACE_DIR)/mcif_global.odb

$(D_PLACE_DIR)/mcif.odb: $(BUILD)/stamps/place-d.sha
	$(call d_stage,flow/place.tcl,place,INPUT=$(D_PLACE_DIR)/mcif_global.odb SDC=$(ECO_SDC))
	@cat $(@D)/place.rpt

floorplan-d: $(D_FLOORPLAN_DIR)/mcif.odb
global-place-d: $(D_PLACE_DIR)/mcif_global.odb
place-d: $(D_PLACE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and repair
# ----------------------------------------------------------------------------

D_BACKEND_ENV = SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC) HOOKS=$(BACKEND_HOOKS)

INPUTS.cts-d   = $(REV_D_BACKEND) flow/cts.tcl flow/scan.tcl flow/scan_leaves.tcl flow/sram_clocks.tcl \
                 $(D_PLACE_DIR)/mcif.odb
SETTINGS.cts-d = $(REV_D_TOOL)

$(BUILD)/stamps/cts-d.sha: | $(D_PLACE_DIR)/mcif.odb

$(D_CTS_DIR)/mcif.odb: $(BUILD)/stamps/cts-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/cts.tcl,cts,INPUT=$(D_PLACE_DIR)/mcif.odb $(D_BACKEND_ENV))
	@cat $(@D)/cts.rpt

INPUTS.route-d   = $(REV_D_BACKEND) flow/route.tcl $(D_CTS_DIR)/mcif.odb
SETTINGS.route-d = $(REV_D_TOOL)

$(BUILD)/stamps/route-d.sha: | $(D_CTS_DIR)/mcif.odb

$(D_ROUTE_DIR)/mcif.odb: $(BUILD)/stamps/route-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/route.tcl,route,INPUT=$(D_CTS_DIR)/mcif.odb $(D_BACKEND_ENV))
	@cat $(@D)/route.rpt

# Cells with slack move to a higher threshold voltage on the routed layout,
# ahead of the hold repair, which then pads only what RVT leaves short
INPUTS.vt-d   = $(REV_D_BACKEND) flow/vt_recover.tcl $(D_ROUTE_DIR)/mcif.odb
SETTINGS.vt-d = $(REV_D_TOOL)

$(BUILD)/stamps/vt-d.sha: | $(D_ROUTE_DIR)/mcif.odb

$(D_VT_DIR)/mcif.odb: $(BUILD)/stamps/vt-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/vt_recover.tcl,vt,INPUT=$(D_ROUTE_DIR)/mcif.odb $(D_BACKEND_ENV))
	@cat $(@D)/vt.rpt

INPUTS.fix-d   = $(REV_D_BACKEND) flow/fix.tcl $(D_VT_DIR)/mcif.odb
SETTINGS.fix-d = $(REV_D_TOOL)

$(BUILD)/stamps/fix-d.sha: | $(D_VT_DIR)/mcif.odb

$(D_FIX_DIR)/mcif.odb: $(BUILD)/stamps/fix-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/fix.tcl,fix,INPUT=$(D_VT_DIR)/mcif.odb $(D_BACKEND_ENV))
	@cat $(@D)/fix.rpt

cts-d: $(D_CTS_DIR)/mcif.odb
route-d: $(D_ROUTE_DIR)/mcif.odb
vt-d: $(D_VT_DIR)/mcif.odb
fix-d: $(D_FIX_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS.finish-d   = $(REV_D_COMMON) flow/backend.tcl $(ECO_SDC) $(SHIFT_SDC) flow/finish.tcl \
                    flow/stream_gds.py $(D_FIX_DIR)/mcif.odb
SETTINGS.finish-d = $(REV_D_TOOL) $(shell klayout -v)

$(BUILD)/stamps/finish-d.sha: | $(D_FIX_DIR)/mcif.odb

$(D_FINISH_DIR)/mcif.odb: $(BUILD)/stamps/finish-d.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call d_stage,flow/finish.tcl,finish,INPUT=$(D_FIX_DIR)/mcif.odb SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC))
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(D_LAYOUT_LEFS)" -rd cell_gds="$(D_CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cp $(D_CTS_DIR)/mcif.scan_chains.tsv $(@D)/mcif.scan_chains.tsv
	@cat $(@D)/finish.rpt

$(D_FINISH_DIR)/mcif.def $(D_FINISH_DIR)/mcif.gds $(D_FINISH_DIR)/mcif.v \
$(D_FINISH_DIR)/mcif.sdc $(D_FINISH_DIR)/mcif_shift.sdc $(D_FINISH_DIR)/mcif.scan_chains.tsv \
$(D_FINISH_DIR)/mcif_slow.spef $(D_FINISH_DIR)/mcif_fast.spef: $(D_FINISH_DIR)/mcif.odb

finish-d layout-d: $(D_FINISH_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session
$(D_FINISH_DIR)/clock.rpt: $(D_FINISH_DIR)/mcif.odb scripts/clock_report.tcl $(REV_D_COMMON) $(ECO_SDC)
	for corner in slow fast; do \
	    $(REV_D_ENV) INPUT=$(D_FINISH_DIR)/mcif.odb SPEF=$(D_FINISH_DIR)/mcif_$$corner.spef SDC=$(ECO_SDC) \
	        CORNER=$$corner REPORT=$(D_FINISH_DIR)/clock_$$corner.rpt \
	        $(PNR) -log $(D_FINISH_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(D_FINISH_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(D_FINISH_DIR)/clock_slow.rpt $(D_FINISH_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

INPUTS.views-d   = $(REV_D_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                   $(addprefix $(D_FINISH_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                   $(call signoff_parasitics,$(HANDOFF_SIGNOFF.d))
SETTINGS.views-d = $(SETTINGS.views) d

# Each tool run of the views reads revision D's libraries
$(D_VIEWS_DIR)/mcif.lef: export FLOW_VARIANT = d
$(D_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views-d.sha
	$(call write_views,$(D_FINISH_DIR),$(D_FINISH_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.d))

$(addprefix $(D_VIEWS_DIR)/,$(VIEW_FILES)): $(D_VIEWS_DIR)/mcif.lef

views-d: $(D_VIEWS_DIR)/mcif.lef $(D_FINISH_DIR)/clock.rpt

HANDOFF.d = $(call handoff_files,finish-d,$(D_FINISH_DIR),views-d,$(D_VIEWS_DIR),$(ECO_PIN_ORDER)) \
            mcif.spares.tsv=committed:doc/mcif_d_spares.tsv
INPUTS.handoff-d = $(foreach entry,$(HANDOFF.d),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_d/manifest.txt: $(BUILD)/stamps/handoff-d.sha
	$(call gather_handoff,d,D)

handoff-d: $(HANDOFF_DIR)/mcif_d/manifest.txt
handoff: handoff-d

# ----------------------------------------------------------------------------
# Pictures and the list of spares
# ----------------------------------------------------------------------------

picture-d: flow/route_picture.tcl
	$(call built,$(D_FINISH_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(D_FINISH_DIR)/mcif.def IMAGE=$(D_FINISH_DIR)/mcif_d.png \
	    VIEW=spares openroad -no_splash -exit flow/route_picture.tcl > $(D_FINISH_DIR)/picture.log 2>&1

# The committed list of spares is generated from the final layout, and only
# once the list passes its checks
spares-d: scripts/spare_list.py
	$(call built,$(D_FINISH_DIR)/mcif.def)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_list.py --def $(D_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_d_spares.tsv
	cp $(BUILD)/checks/mcif_d_spares.tsv doc/mcif_d_spares.tsv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check of the finished layout runs on revision D, with the spare flops
# set apart from the chains, and its recovery figures against their bars:
# half of revision C's 8,756 hold cells, and 60 % of its 2.563 mW of leakage
# at SS (Run 13: Hold, Leakage and Clock Power of Revision C).

D_SPARES    := spare_*
D_HOLD_MAX  := 4378
D_LEAK_MAX  := 1.538
D_CHECKS    := check-d-floorplan check-d-vt check-d-cg check-d-scan check-d-reset check-d-ir \
               check-d-clocks check-d-spares check-d-recovery

.PHONY: checks-d d-clock-groups d-drc-draw d-drc-windows check-handoff-d $(D_CHECKS)

check-d-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(D_FINISH_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(ECO_DIR)/mcif.def --spares '$(D_SPARES)'

check-d-vt:
	$(PYTHON) scripts/check_vt_mix.py $(D_FINISH_DIR)/mcif.def

check-d-cg:
	$(PYTHON) scripts/check_clock_gating.py $(D_FINISH_DIR)/mcif.v --ungated $(REV_C_UNGATED) --spares '$(D_SPARES)'

check-d-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(D_FINISH_DIR)/mcif.v --chains $(D_FINISH_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_d --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS) \
	    --spares '$(D_SPARES)'

check-d-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(D_FINISH_DIR)/mcif.v --work $(BUILD)/checks/reset_d \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-d-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_d/ir --limits signoff/mcif.limits.toml $(IR_REGIONS)

check-d-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(D_FINISH_DIR)/clock_slow.rpt $(D_FINISH_DIR)/clock_fast.rpt

check-d-spares:
	$(PYTHON) scripts/spare_list.py --def $(D_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_d_spares.tsv
	cmp $(BUILD)/checks/mcif_d_spares.tsv doc/mcif_d_spares.tsv

check-d-recovery:
	$(PYTHON) scripts/recovery_figures.py $(BUILD)/signoff/mcif_d/power/instances.tsv \
	    --hold-max $(D_HOLD_MAX) --leakage-max-mw $(D_LEAK_MAX) --macros 14

checks-d:
	@passed=0; failed=0; \
	for check in $(D_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision D checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

d-clock-groups:
	$(call built,$(BUILD)/signoff/mcif_d/timing $(D_FINISH_DIR)/mcif.v)
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_d/timing --netlist $(D_FINISH_DIR)/mcif.v

# Further DRC draws (make d-drc-draw SEED=2) and the windows that the draws
# judged over the crossbar, the macro channels and the video out nets
d-drc-draw:
	$(SIGNOFF) $(REV_D_CONFIG) --only drc --seed $(SEED) --out $(BUILD)/signoff/mcif_d_seed$(SEED)

d-drc-windows:
	$(call built,$(D_FINISH_DIR)/mcif.def $(BUILD)/signoff/mcif_d/drc)
	$(PYTHON) scripts/drc_windows.py --def $(D_FINISH_DIR)/mcif.def --settings flow/settings.tcl --crossbar $(CROSSBAR_BOX) \
	    --nets 'vo_*' --drc $(BUILD)/signoff/mcif_d/drc $(wildcard $(BUILD)/signoff/mcif_d_seed*/drc)

# Clock arrival at each SRAM against the registers that write it, one corner
# a session
sram-clocks-d: scripts/sram_clock_report.tcl
	$(call built,$(addprefix $(D_FINISH_DIR)/,mcif.odb mcif_slow.spef mcif_fast.spef))
	@for corner in slow fast; do \
	    $(REV_D_ENV) INPUT=$(D_FINISH_DIR)/mcif.odb SPEF=$(D_FINISH_DIR)/mcif_$$corner.spef SDC=$(ECO_SDC) \
	        CORNER=$$corner REPORT=$(D_FINISH_DIR)/sram_clocks_$$corner.rpt \
	        $(PNR) -log $(D_FINISH_DIR)/sram_clocks_$$corner.log scripts/sram_clock_report.tcl > /dev/null \
	        || { tail -5 $(D_FINISH_DIR)/sram_clocks_$$corner.log; exit 1; }; \
	done
	@cat $(D_FINISH_DIR)/sram_clocks_slow.rpt $(D_FINISH_DIR)/sram_clocks_fast.rpt

# ----------------------------------------------------------------------------
# Hold, leakage and clock power analysis
# ----------------------------------------------------------------------------
# The hold cells by class, their timing at each corner and mode, one corner
# a session, and the power by kind, on a layout with its last sign-off run
# (Run 13: Hold, Leakage and Clock Power of Revision C).

ANALYSIS.c = $(ECO_C_DIR)/mcif.v $(ECO_C_DIR)/mcif.scan_chains.tsv $(ECO_C_DIR)/mcif.odb $(BUILD)/signoff/mcif_c
ANALYSIS.d = $(D_FINISH_DIR)/mcif.v $(D_FINISH_DIR)/mcif.scan_chains.tsv $(D_FINISH_DIR)/mcif.odb $(BUILD)/signoff/mcif_d

.PHONY: analysis-c analysis-d

analysis-c analysis-d: analysis-%:
	$(call built,$(ANALYSIS.$*))
	@set -- $(ANALYSIS.$*); netlist=$$1; chains=$$2; odb=$$3; so=$$4; work=$(BUILD)/analysis/$*; \
	rm -rf $$work; mkdir -p $$work; \
	$(PYTHON) scripts/hold_classes.py $$netlist --chains $$chains --ends $$work/hold_ends.tsv \
	    > $$work/hold_classes_netlist.txt || { tail -5 $$work/hold_classes_netlist.txt; exit 1; }; \
	for corner in fast typical slow; do \
	    case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; esac; \
	    for mode in func shift; do \
	        if [ $$mode = func ]; then sdc=$(ECO_SDC); else sdc=$(SHIFT_SDC); fi; \
	        extra=""; \
	        [ $$mode$$corner = funcfast ] && extra="DELAYS=$$work/hold_delays_fast.tsv"; \
	        [ $$mode$$corner = funcslow ] && extra="SLACKS=$$work/setup_slack_slow.tsv"; \
	        env FLOW_VARIANT=$(if $(filter d,$*),d,) INPUT=$$odb SPEF=$$so/parasitics/$$spef.spef SDC=$$sdc \
	            MODE=$$mode CORNER=$$corner ENDS=$$work/hold_ends.tsv REPORT=$$work/hold_$${mode}_$$corner.tsv \
	            $$extra $(PNR) -log $$work/hold_$${mode}_$$corner.log scripts/hold_timing.tcl > /dev/null \
	            || { tail -3 $$work/hold_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done; \
	timing="$$(for c in fast typical slow; do for m in func shift; do echo $$work/hold_$${m}_$$c.tsv; done; done)"; \
	$(PYTHON) scripts/hold_classes.py $$netlist --chains $$chains --timing $$timing \
	    --power $$so/power/instances.tsv --delays $$work/hold_delays_fast.tsv --cells $$work/hold_cells.tsv \
	    > $$work/hold_classes.txt || { tail -5 $$work/hold_classes.txt; exit 1; }; \
	$(PYTHON) scripts/power_breakdown.py $$so/power/instances.tsv --netlist $$netlist --report $$so/report.json \
	    --slacks $$work/setup_slack_slow.tsv --hold-classes $$work/hold_cells.tsv \
	    > $$work/power_breakdown.txt || { tail -5 $$work/power_breakdown.txt; exit 1; }; \
	cat $$work/hold_classes.txt $$work/power_breakdown.txt
