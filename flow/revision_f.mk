# ============================================================================
# revision_f.mk : revision F, the 4K144 speed grade, laid out anew
# ============================================================================
# Included by the Makefile after revision_e.mk. Revision F is revision E's
# function with INFO.REVISION = 0x46, synthesized and laid out at the
# 701.4 ps pixel clock with revision B's pins and outline and revision D's
# floorplan, flow and spare cells.
# Every stage runs the common stage script with FLOW_VARIANT=f, in folders of
# its own.

REV_F_DIR       := $(BUILD)/rev_f
REV_F_PATCH     := variants/rev_f/rtl.patch
REV_F_LIST      := $(REV_F_DIR)/files.f
REV_F_RTL       := $(patsubst rtl/%,$(REV_F_DIR)/rtl/%,$(RTL))
REV_F_SYNTH     := $(REV_F_DIR)/synth/$(TOP).v
REV_F_CONFIG    := signoff/mcif_f.toml
F_SDC           := constraints/mcif_f_func.sdc
REV_F_ENV       := FLOW_VARIANT=f
REV_F_COMMON    := $(FLOW_COMMON) flow/variant_d.tcl flow/variant_f.tcl
REV_F_BACKEND   := $(REV_F_COMMON) flow/backend.tcl $(BACKEND_HOOKS) $(F_SDC) $(SHIFT_SDC)
REV_F_TOOL       = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) f

F_FLOORPLAN_DIR := $(REV_F_DIR)/floorplan
F_PLACE_DIR     := $(REV_F_DIR)/place
F_CTS_DIR       := $(REV_F_DIR)/cts
F_ROUTE_DIR     := $(REV_F_DIR)/route
F_FIX_DIR       := $(REV_F_DIR)/fix
F_TOUCH_DIR     := $(REV_F_DIR)/touch
F_FINISH_DIR    := $(REV_F_DIR)/finish
F_VIEWS_DIR     := $(REV_F_DIR)/views

.PHONY: rtl-f bench-f synth-f floorplan-f global-place-f place-f cts-f route-f fix-f touch-f finish-f \
        views-f handoff-f layout-f picture-f spares-f paths-f-place paths-f

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

INPUTS.rtl-f = $(FILE_LIST) $(RTL) $(REV_C_PATCH) $(REV_E_PATCH) $(REV_F_PATCH)

$(REV_F_LIST): $(BUILD)/stamps/rtl-f.sha
	rm -rf $(REV_F_DIR)/rtl
	mkdir -p $(REV_F_DIR)
	cp -r rtl $(REV_F_DIR)/rtl
	patch -s -p1 -d $(REV_F_DIR) < $(REV_C_PATCH)
	patch -s -p1 -d $(REV_F_DIR) < $(REV_E_PATCH)
	patch -s -p1 -d $(REV_F_DIR) < $(REV_F_PATCH)
	sed -e 's#^rtl/#$(REV_F_DIR)/rtl/#' $(FILE_LIST) > $@

$(REV_F_RTL): $(REV_F_LIST)

rtl-f: $(REV_F_LIST)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

INPUTS.bench-f   = $(REV_F_LIST) $(REV_F_RTL) $(BENCH_FILES)
SETTINGS.bench-f = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/stamps/bench-f.sha: | $(REV_F_LIST)

$(REV_F_DIR)/bench/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench-f.sha
	rm -rf $(REV_F_DIR)/bench
	mkdir -p $(REV_F_DIR)/bench
	$(SIM_BUILD) $(REV_F_DIR)/bench/obj --top-module $(BENCH_TOP) -I$(REV_F_DIR)/rtl $(REV_F_RTL) $(BENCH_FILES) \
	    > $(REV_F_DIR)/bench/build.log 2>&1 || { tail -20 $(REV_F_DIR)/bench/build.log; exit 1; }

# Every run of tb/runs_f.txt must end with BENCH PASS, at revision F's period.
bench-f: $(REV_F_DIR)/bench/obj/$(SIM_PROGRAM)
	@failed=0; \
	while read -r arguments; do \
	    case "$$arguments" in ""|\#*) continue;; esac; \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_=]/_/g'); \
	    log=$(REV_F_DIR)/bench/$$name.log; \
	    $< $$arguments +period_ns=0.7014 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$arguments"; \
	    else \
	        echo "FAIL $$arguments (see $$log)"; failed=1; \
	    fi; \
	done < tb/runs_f.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Revision A's script at revision F's clock. No register is kept off the
# inferred clock gates, since the layout starts anew.
INPUTS.synth-f   = $(REV_F_LIST) $(REV_F_RTL) $(F_SDC) tools/synth.tcl
SETTINGS.synth-f = $(SYNTH) $(THREADS) $(SYNTH_VERSION)

$(BUILD)/stamps/synth-f.sha: | $(REV_F_LIST)

$(REV_F_SYNTH): $(BUILD)/stamps/synth-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(REV_F_LIST) $(F_SDC) $(THREADS) $(TOP) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

synth-f: $(REV_F_SYNTH)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# $(call f_stage,SCRIPT,LOG,ENVIRONMENT) in the recipe of DIR/mcif.odb
define f_stage
	$(REV_F_ENV) $(3) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/$(2).log $(1) > /dev/null \
	    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

INPUTS.floorplan-f   = $(REV_F_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
                       $(ECO_PIN_ORDER) $(REV_F_SYNTH)
SETTINGS.floorplan-f = $(REV_F_TOOL)

$(BUILD)/stamps/floorplan-f.sha: | $(REV_F_SYNTH)

$(F_FLOORPLAN_DIR)/mcif.odb: $(BUILD)/stamps/floorplan-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/floorplan.tcl,floorplan,NETLIST=$(REV_F_SYNTH) PIN_ORDER=$(ECO_PIN_ORDER))

INPUTS.global-place-f   = $(REV_F_COMMON) flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(F_SDC) \
                          $(F_FLOORPLAN_DIR)/mcif.odb
SETTINGS.global-place-f = $(REV_F_TOOL)

$(BUILD)/stamps/global-place-f.sha: | $(F_FLOORPLAN_DIR)/mcif.odb

$(F_PLACE_DIR)/mcif_global.odb: $(BUILD)/stamps/global-place-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/global_place.tcl,global_place,INPUT=$(F_FLOORPLAN_DIR)/mcif.odb SDC=$(F_SDC))

INPUTS.place-f   = $(REV_F_COMMON) flow/place.tcl flow/timing.tcl $(F_SDC) $(SHIFT_SDC) \
                   $(F_PLACE_DIR)/mcif_global.odb
SETTINGS.place-f = $(REV_F_TOOL)

$(BUILD)/stamps/place-f.sha: | $(F_PLACE_DIR)/mcif_global.odb

$(F_PLACE_DIR)/mcif.odb: $(BUILD)/stamps/place-f.sha
	$(call f_stage,flow/place.tcl,place,INPUT=$(F_PLACE_DIR)/mcif_global.odb SDC=$(F_SDC))
	@cat $(@D)/place.rpt

floorplan-f: $(F_FLOORPLAN_DIR)/mcif.odb
global-place-f: $(F_PLACE_DIR)/mcif_global.odb
place-f: $(F_PLACE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and repair
# ----------------------------------------------------------------------------

F_BACKEND_ENV = SDC=$(F_SDC) SHIFT_SDC=$(SHIFT_SDC) HOOKS=$(BACKEND_HOOKS)

INPUTS.cts-f   = $(REV_F_BACKEND) flow/cts.tcl flow/scan.tcl flow/scan_leaves.tcl flow/sram_clocks.tcl flow/port_leaves.tcl \
                 $(F_PLACE_DIR)/mcif.odb
SETTINGS.cts-f = $(REV_F_TOOL)

$(BUILD)/stamps/cts-f.sha: | $(F_PLACE_DIR)/mcif.odb

$(F_CTS_DIR)/mcif.odb: $(BUILD)/stamps/cts-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/cts.tcl,cts,INPUT=$(F_PLACE_DIR)/mcif.odb $(F_BACKEND_ENV))
	@cat $(@D)/cts.rpt

INPUTS.route-f   = $(REV_F_BACKEND) flow/route.tcl $(F_CTS_DIR)/mcif.odb
SETTINGS.route-f = $(REV_F_TOOL)

$(BUILD)/stamps/route-f.sha: | $(F_CTS_DIR)/mcif.odb

$(F_ROUTE_DIR)/mcif.odb: $(BUILD)/stamps/route-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/route.tcl,route,INPUT=$(F_CTS_DIR)/mcif.odb $(F_BACKEND_ENV))
	@cat $(@D)/route.rpt

# Revision F has no power goal, so the move of cells with slack to RVT,
# which left revision D 9 ps of setup slack at sign-off, is left out and
# the hold repair runs on the routed layout as it stands.
INPUTS.fix-f   = $(REV_F_BACKEND) flow/fix.tcl $(F_ROUTE_DIR)/mcif.odb
SETTINGS.fix-f = $(REV_F_TOOL)

$(BUILD)/stamps/fix-f.sha: | $(F_ROUTE_DIR)/mcif.odb

$(F_FIX_DIR)/mcif.odb: $(BUILD)/stamps/fix-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/fix.tcl,fix,INPUT=$(F_ROUTE_DIR)/mcif.odb $(F_BACKEND_ENV))
	@cat $(@D)/fix.rpt

cts-f: $(F_CTS_DIR)/mcif.odb
route-f: $(F_ROUTE_DIR)/mcif.odb
fix-f: $(F_FIX_DIR)/mcif.odb

# The tree stage's estimate left the seven registers of one leaf in the
# west band 35.3 ps after the mean at sign-off, 0.2 ps over the bound, on
# the layout with the repaired vector store. That leaf is already the
# largest buffer, and its driver feeds it alone. The touch stage sizes up
# such drivers on the routed database where a port register is later than
# the mean by more than 30 ps at SS on the extracted wires.
F_PORT_LATE_LIMIT := 30

INPUTS.touch-f   = $(REV_F_BACKEND) flow/clock_touch.tcl flow/port_leaves.tcl $(F_FIX_DIR)/mcif.odb
SETTINGS.touch-f = $(REV_F_TOOL) $(F_PORT_LATE_LIMIT)

$(BUILD)/stamps/touch-f.sha: | $(F_FIX_DIR)/mcif.odb

$(F_TOUCH_DIR)/mcif.odb: $(BUILD)/stamps/touch-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/clock_touch.tcl,touch,INPUT=$(F_FIX_DIR)/mcif.odb $(F_BACKEND_ENV) PORT_LATE_LIMIT=$(F_PORT_LATE_LIMIT))
	@cat $(@D)/touch.rpt

touch-f: $(F_TOUCH_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS.finish-f   = $(REV_F_COMMON) flow/backend.tcl $(F_SDC) $(SHIFT_SDC) flow/finish.tcl \
                    flow/stream_gds.py $(F_TOUCH_DIR)/mcif.odb
SETTINGS.finish-f = $(REV_F_TOOL) $(shell klayout -v)

$(BUILD)/stamps/finish-f.sha: | $(F_TOUCH_DIR)/mcif.odb

$(F_FINISH_DIR)/mcif.odb: $(BUILD)/stamps/finish-f.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call f_stage,flow/finish.tcl,finish,INPUT=$(F_TOUCH_DIR)/mcif.odb SDC=$(F_SDC) SHIFT_SDC=$(SHIFT_SDC))
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(D_LAYOUT_LEFS)" -rd cell_gds="$(D_CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cp $(F_CTS_DIR)/mcif.scan_chains.tsv $(@D)/mcif.scan_chains.tsv
	@cat $(@D)/finish.rpt

$(F_FINISH_DIR)/mcif.def $(F_FINISH_DIR)/mcif.gds $(F_FINISH_DIR)/mcif.v \
$(F_FINISH_DIR)/mcif.sdc $(F_FINISH_DIR)/mcif_shift.sdc $(F_FINISH_DIR)/mcif.scan_chains.tsv \
$(F_FINISH_DIR)/mcif_slow.spef $(F_FINISH_DIR)/mcif_fast.spef: $(F_FINISH_DIR)/mcif.odb

finish-f layout-f: $(F_FINISH_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session, with the
# port registers that the tree stage moved up the tree in a row of their own
F_PORT_PATTERNS := vi_* mv_* vo_*

$(F_FINISH_DIR)/clock.rpt: $(F_FINISH_DIR)/mcif.odb scripts/clock_report.tcl flow/port_leaves.tcl $(REV_F_COMMON) $(F_SDC)
	for corner in slow fast; do \
	    $(REV_F_ENV) INPUT=$(F_FINISH_DIR)/mcif.odb SPEF=$(F_FINISH_DIR)/mcif_$$corner.spef SDC=$(F_SDC) \
	        CORNER=$$corner REPORT=$(F_FINISH_DIR)/clock_$$corner.rpt PORTS='$(F_PORT_PATTERNS)' \
	        $(PNR) -log $(F_FINISH_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(F_FINISH_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(F_FINISH_DIR)/clock_slow.rpt $(F_FINISH_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Path tables
# ----------------------------------------------------------------------------
# Worst setup path of each unit and register stage at SS, with its class:
# at placement with ideal clocks, after the tree with propagated clocks and
# estimated wires, and on the finished layout with its own parasitics.

F_PATHS_DIR := $(REV_F_DIR)/paths
F_PATH_COUNT := 3000

define f_paths
	mkdir -p $(F_PATHS_DIR)
	$(REV_F_ENV) INPUT=$(1) SDC=$(F_SDC) COUNT=$(F_PATH_COUNT) REPORT=$(F_PATHS_DIR)/$(2).paths $(3) \
	    $(PNR) -log $(F_PATHS_DIR)/$(2).log scripts/stage_paths.tcl > /dev/null \
	    || { tail -5 $(F_PATHS_DIR)/$(2).log; exit 1; }
	$(PYTHON) scripts/stage_table.py $(F_PATHS_DIR)/$(2).paths --period 701.4 > $(F_PATHS_DIR)/$(2)_units.txt
	$(PYTHON) scripts/stage_table.py $(F_PATHS_DIR)/$(2).paths --period 701.4 --stages > $(F_PATHS_DIR)/$(2)_stages.txt
	@head -24 $(F_PATHS_DIR)/$(2)_units.txt
endef

paths-f-place:
	$(call built,$(F_PLACE_DIR)/mcif.odb)
	$(call f_paths,$(F_PLACE_DIR)/mcif.odb,place,)

paths-f-cts:
	$(call built,$(F_CTS_DIR)/mcif.odb)
	$(call f_paths,$(F_CTS_DIR)/mcif.odb,cts,PROPAGATED=1)

paths-f:
	$(call built,$(F_FINISH_DIR)/mcif.odb $(F_FINISH_DIR)/mcif_slow.spef)
	$(call f_paths,$(F_FINISH_DIR)/mcif.odb,finish,SPEF=$(F_FINISH_DIR)/mcif_slow.spef)

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

HANDOFF_SIGNOFF.f ?= $(BUILD)/signoff/mcif_f
HANDOFF_SDC.f      = $(F_SDC)
HANDOFF_PINS.f     = mcif_b.pins
HANDOFF_LAYOUT.f   = $(F_FINISH_DIR)

INPUTS.views-f   = $(REV_F_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                   $(addprefix $(F_FINISH_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                   $(call signoff_parasitics,$(HANDOFF_SIGNOFF.f))
SETTINGS.views-f = $(SETTINGS.views) f

$(F_VIEWS_DIR)/mcif.lef: export FLOW_VARIANT = f
$(F_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views-f.sha
	$(call write_views,$(F_FINISH_DIR),$(F_FINISH_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.f))

$(addprefix $(F_VIEWS_DIR)/,$(VIEW_FILES)): $(F_VIEWS_DIR)/mcif.lef

views-f: $(F_VIEWS_DIR)/mcif.lef $(F_FINISH_DIR)/clock.rpt

HANDOFF.f = $(call handoff_files,finish-f,$(F_FINISH_DIR),views-f,$(F_VIEWS_DIR),$(ECO_PIN_ORDER)) \
            mcif.spares.tsv=committed:doc/mcif_f_spares.tsv
INPUTS.handoff-f = $(foreach entry,$(HANDOFF.f),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_f/manifest.txt: $(BUILD)/stamps/handoff-f.sha
	$(call gather_handoff,f,F)

handoff-f: $(HANDOFF_DIR)/mcif_f/manifest.txt
handoff: handoff-f

# ----------------------------------------------------------------------------
# Picture and the list of spares
# ----------------------------------------------------------------------------

picture-f: flow/route_picture.tcl
	$(call built,$(F_FINISH_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(F_FINISH_DIR)/mcif.def IMAGE=$(F_FINISH_DIR)/mcif_f.png \
	    VIEW=spares openroad -no_splash -exit flow/route_picture.tcl > $(F_FINISH_DIR)/picture.log 2>&1

# The committed list of spares is generated from the final layout, and only
# once the list passes its checks
spares-f: scripts/spare_list.py
	$(call built,$(F_FINISH_DIR)/mcif.def)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_list.py --def $(F_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_f_spares.tsv \
	    --target "make spares-f"
	cp $(BUILD)/checks/mcif_f_spares.tsv doc/mcif_f_spares.tsv

# Clock arrival at each SRAM against the registers that write it, one corner
# a session
sram-clocks-f: scripts/sram_clock_report.tcl
	$(call built,$(addprefix $(F_FINISH_DIR)/,mcif.odb mcif_slow.spef mcif_fast.spef))
	@for corner in slow fast; do \
	    $(REV_F_ENV) INPUT=$(F_FINISH_DIR)/mcif.odb SPEF=$(F_FINISH_DIR)/mcif_$$corner.spef SDC=$(F_SDC) \
	        CORNER=$$corner REPORT=$(F_FINISH_DIR)/sram_clocks_$$corner.rpt \
	        $(PNR) -log $(F_FINISH_DIR)/sram_clocks_$$corner.log scripts/sram_clock_report.tcl > /dev/null \
	        || { tail -5 $(F_FINISH_DIR)/sram_clocks_$$corner.log; exit 1; }; \
	done
	@cat $(F_FINISH_DIR)/sram_clocks_slow.rpt $(F_FINISH_DIR)/sram_clocks_fast.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Revision D's checks of the finished layout, with revision F's own bounds:
# SLVT on at most 5 % of the instances, the clk_pix flops' leaf spread and
# the SRAM clock leads (physical design plan, section 14.2).

F_SPARES       := spare_*
F_SLVT_MAX     := 5
F_LEAF_SPREAD  := slow=60 fast=45
F_LEAD_MIN     := -10
F_LEAD_MAX     := 60
F_CHECKS       := check-f-floorplan check-f-vt check-f-cg check-f-scan check-f-reset check-f-ir \
                  check-f-clocks check-f-spares check-f-sram-leads

.PHONY: checks-f f-clock-groups $(F_CHECKS)

check-f-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(F_FINISH_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(ECO_DIR)/mcif.def --spares '$(F_SPARES)'

check-f-vt:
	$(PYTHON) scripts/check_vt_mix.py $(F_FINISH_DIR)/mcif.def --max-slvt $(F_SLVT_MAX)

check-f-cg:
	$(PYTHON) scripts/check_clock_gating.py $(F_FINISH_DIR)/mcif.v --spares '$(F_SPARES)'

check-f-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(F_FINISH_DIR)/mcif.v --chains $(F_FINISH_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_f --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS) \
	    --spares '$(F_SPARES)'

check-f-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(F_FINISH_DIR)/mcif.v --work $(BUILD)/checks/reset_f \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-f-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_f/ir --limits signoff/mcif_f.limits.toml $(IR_REGIONS)

check-f-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(F_FINISH_DIR)/clock_slow.rpt $(F_FINISH_DIR)/clock_fast.rpt \
	    --leaf-spread $(F_LEAF_SPREAD)

check-f-spares:
	$(PYTHON) scripts/spare_list.py --def $(F_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_f_spares.tsv \
	    --target "make spares-f"
	cmp $(BUILD)/checks/mcif_f_spares.tsv doc/mcif_f_spares.tsv

check-f-sram-leads:
	$(PYTHON) scripts/check_sram_leads.py $(F_FINISH_DIR)/sram_clocks_slow.rpt $(F_FINISH_DIR)/sram_clocks_fast.rpt \
	    --min-lead $(F_LEAD_MIN) --max-lead $(F_LEAD_MAX)

checks-f:
	@passed=0; failed=0; \
	for check in $(F_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision F checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

f-clock-groups:
	$(call built,$(BUILD)/signoff/mcif_f/timing $(F_FINISH_DIR)/mcif.v)
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_f/timing --netlist $(F_FINISH_DIR)/mcif.v
