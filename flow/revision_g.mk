# ============================================================================
# revision_g.mk : revision G, the 4K144 speed grade at lower power
# ============================================================================
# Included by the Makefile after revision_f.mk. Revision G is revision F's
# function with INFO.REVISION = 0x47 and each SRAM's clock gated by its own
# chip enable, synthesized and laid out anew at revision F's clocks, on
# revision F's outline, pins and floorplan (physical design plan, section
# 15). Every stage runs the common stage script with FLOW_VARIANT=g, in
# folders of its own.

REV_G_DIR       := $(BUILD)/rev_g
REV_G_PATCH     := variants/rev_g/rtl.patch
REV_G_LIST      := $(REV_G_DIR)/files.g
REV_G_RTL       := $(patsubst rtl/%,$(REV_G_DIR)/rtl/%,$(RTL))
REV_G_SYNTH     := $(REV_G_DIR)/synth/$(TOP).v
REV_G_CONFIG    := signoff/mcif_g.toml
G_SDC           := constraints/mcif_f_func.sdc
REV_G_ENV       := FLOW_VARIANT=g
REV_G_COMMON    := $(FLOW_COMMON) flow/variant_d.tcl flow/variant_f.tcl flow/variant_g.tcl
REV_G_BACKEND   := $(REV_G_COMMON) flow/backend.tcl $(BACKEND_HOOKS) $(G_SDC) $(SHIFT_SDC)
REV_G_TOOL       = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) g

G_FLOORPLAN_DIR := $(REV_G_DIR)/floorplan
G_PLACE_DIR     := $(REV_G_DIR)/place
G_CTS_DIR       := $(REV_G_DIR)/cts
G_ROUTE_DIR     := $(REV_G_DIR)/route
G_VT_DIR        := $(REV_G_DIR)/vt
G_HOLD_DIR      := $(REV_G_DIR)/hold
G_FIX_DIR       := $(REV_G_DIR)/fix
G_TOUCH_DIR     := $(REV_G_DIR)/touch
G_FINISH_DIR    := $(REV_G_DIR)/finish
G_VIEWS_DIR     := $(REV_G_DIR)/views

.PHONY: rtl-g bench-g synth-g floorplan-g global-place-g place-g cts-g route-g vt-g hold-g fix-g touch-g finish-g \
        views-g handoff-g layout-g picture-g spares-g paths-g-place paths-g

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

INPUTS.rtl-g = $(FILE_LIST) $(RTL) $(REV_C_PATCH) $(REV_E_PATCH) $(REV_F_PATCH) $(REV_G_PATCH)

$(REV_G_LIST): $(BUILD)/stamps/rtl-g.sha
	rm -rf $(REV_G_DIR)/rtl
	mkdir -p $(REV_G_DIR)
	cp -r rtl $(REV_G_DIR)/rtl
	patch -s -p1 -d $(REV_G_DIR) < $(REV_C_PATCH)
	patch -s -p1 -d $(REV_G_DIR) < $(REV_E_PATCH)
	patch -s -p1 -d $(REV_G_DIR) < $(REV_F_PATCH)
	patch -s -p1 -d $(REV_G_DIR) < $(REV_G_PATCH)
	sed -e 's#^rtl/#$(REV_G_DIR)/rtl/#' $(FILE_LIST) > $@

$(REV_G_RTL): $(REV_G_LIST)

rtl-g: $(REV_G_LIST)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# The gating check is bound into the RTL hierarchy, so it stays out of the
# design's bench, which sign-off also runs on netlists.
G_GATE_CHECK     = tb/sram_gate_check.sv
INPUTS.bench-g   = $(REV_G_LIST) $(REV_G_RTL) $(BENCH_FILES) $(G_GATE_CHECK)
SETTINGS.bench-g = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/stamps/bench-g.sha: | $(REV_G_LIST)

$(REV_G_DIR)/bench/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench-g.sha
	rm -rf $(REV_G_DIR)/bench
	mkdir -p $(REV_G_DIR)/bench
	$(SIM_BUILD) $(REV_G_DIR)/bench/obj --top-module $(BENCH_TOP) -I$(REV_G_DIR)/rtl $(REV_G_RTL) $(BENCH_FILES) \
	    $(G_GATE_CHECK) > $(REV_G_DIR)/bench/build.log 2>&1 || { tail -20 $(REV_G_DIR)/bench/build.log; exit 1; }

# Every run of tb/runs_g.txt must end with BENCH PASS, at revision G's period.
bench-g: $(REV_G_DIR)/bench/obj/$(SIM_PROGRAM)
	@failed=0; \
	while read -r arguments; do \
	    case "$$arguments" in ""|\#*) continue;; esac; \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_=]/_/g'); \
	    log=$(REV_G_DIR)/bench/$$name.log; \
	    $< $$arguments +period_ns=0.7014 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$arguments"; \
	    else \
	        echo "FAIL $$arguments (see $$log)"; failed=1; \
	    fi; \
	done < tb/runs_g.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Revision A's script at revision G's clock, as for revision F
INPUTS.synth-g   = $(REV_G_LIST) $(REV_G_RTL) $(G_SDC) tools/synth.tcl
SETTINGS.synth-g = $(SYNTH) $(THREADS) $(SYNTH_VERSION)

$(BUILD)/stamps/synth-g.sha: | $(REV_G_LIST)

$(REV_G_SYNTH): $(BUILD)/stamps/synth-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(REV_G_LIST) $(G_SDC) $(THREADS) $(TOP) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

synth-g: $(REV_G_SYNTH)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# $(call g_stage,SCRIPT,LOG,ENVIRONMENT) in the recipe of DIR/mcif.odb
define g_stage
	$(REV_G_ENV) $(3) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/$(2).log $(1) > /dev/null \
	    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

INPUTS.floorplan-g   = $(REV_G_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
                       $(ECO_PIN_ORDER) $(REV_G_SYNTH)
SETTINGS.floorplan-g = $(REV_G_TOOL)

$(BUILD)/stamps/floorplan-g.sha: | $(REV_G_SYNTH)

$(G_FLOORPLAN_DIR)/mcif.odb: $(BUILD)/stamps/floorplan-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/floorplan.tcl,floorplan,NETLIST=$(REV_G_SYNTH) PIN_ORDER=$(ECO_PIN_ORDER))

INPUTS.global-place-g   = $(REV_G_COMMON) flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(G_SDC) \
                          $(G_FLOORPLAN_DIR)/mcif.odb
SETTINGS.global-place-g = $(REV_G_TOOL)

$(BUILD)/stamps/global-place-g.sha: | $(G_FLOORPLAN_DIR)/mcif.odb

$(G_PLACE_DIR)/mcif_global.odb: $(BUILD)/stamps/global-place-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/global_place.tcl,global_place,INPUT=$(G_FLOORPLAN_DIR)/mcif.odb SDC=$(G_SDC))

INPUTS.place-g   = $(REV_G_COMMON) flow/place.tcl flow/timing.tcl $(G_SDC) $(SHIFT_SDC) \
                   $(G_PLACE_DIR)/mcif_global.odb
SETTINGS.place-g = $(REV_G_TOOL)

$(BUILD)/stamps/place-g.sha: | $(G_PLACE_DIR)/mcif_global.odb

$(G_PLACE_DIR)/mcif.odb: $(BUILD)/stamps/place-g.sha
	$(call g_stage,flow/place.tcl,place,INPUT=$(G_PLACE_DIR)/mcif_global.odb SDC=$(G_SDC))
	@cat $(@D)/place.rpt

floorplan-g: $(G_FLOORPLAN_DIR)/mcif.odb
global-place-g: $(G_PLACE_DIR)/mcif_global.odb
place-g: $(G_PLACE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and repair
# ----------------------------------------------------------------------------

G_BACKEND_ENV = SDC=$(G_SDC) SHIFT_SDC=$(SHIFT_SDC) HOOKS=$(BACKEND_HOOKS)

INPUTS.cts-g   = $(REV_G_BACKEND) flow/cts.tcl flow/scan.tcl flow/scan_leaves.tcl flow/sram_clocks.tcl flow/port_leaves.tcl \
                 $(G_PLACE_DIR)/mcif.odb
SETTINGS.cts-g = $(REV_G_TOOL)

$(BUILD)/stamps/cts-g.sha: | $(G_PLACE_DIR)/mcif.odb

$(G_CTS_DIR)/mcif.odb: $(BUILD)/stamps/cts-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/cts.tcl,cts,INPUT=$(G_PLACE_DIR)/mcif.odb $(G_BACKEND_ENV))
	@cat $(@D)/cts.rpt

INPUTS.route-g   = $(REV_G_BACKEND) flow/route.tcl $(G_CTS_DIR)/mcif.odb
SETTINGS.route-g = $(REV_G_TOOL)

$(BUILD)/stamps/route-g.sha: | $(G_CTS_DIR)/mcif.odb

$(G_ROUTE_DIR)/mcif.odb: $(BUILD)/stamps/route-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/route.tcl,route,INPUT=$(G_CTS_DIR)/mcif.odb $(G_BACKEND_ENV))
	@cat $(@D)/route.rpt

# Setup margin of the stages on extracted wires
G_SETUP_MARGIN := 20

# Cells with slack move to RVT on the routed layout, with a setup floor of
# the repair margin and 10 ps (flow/vt_recover.tcl, as in revision D)
INPUTS.vt-g   = $(REV_G_BACKEND) flow/vt_recover.tcl $(G_ROUTE_DIR)/mcif.odb
SETTINGS.vt-g = $(REV_G_TOOL) $(G_SETUP_MARGIN)

$(BUILD)/stamps/vt-g.sha: | $(G_ROUTE_DIR)/mcif.odb

$(G_VT_DIR)/mcif.odb: $(BUILD)/stamps/vt-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/vt_recover.tcl,vt,INPUT=$(G_ROUTE_DIR)/mcif.odb $(G_BACKEND_ENV) SETUP_MARGIN=$(G_SETUP_MARGIN))
	@cat $(@D)/vt.rpt

# Hold is repaired from FF timing alone, in a session of its own
INPUTS.hold-g   = $(REV_G_BACKEND) flow/fix.tcl $(G_VT_DIR)/mcif.odb
SETTINGS.hold-g = $(REV_G_TOOL) fast hold

$(BUILD)/stamps/hold-g.sha: | $(G_VT_DIR)/mcif.odb

$(G_HOLD_DIR)/mcif.odb: $(BUILD)/stamps/hold-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/fix.tcl,fix,INPUT=$(G_VT_DIR)/mcif.odb $(G_BACKEND_ENV) FIX_CORNERS=fast FIX_REPAIR=hold)
	@cat $(@D)/rounds.rpt

# Setup and the limits are then checked and repaired from SS timing alone
INPUTS.fix-g   = $(REV_G_BACKEND) flow/fix.tcl $(G_HOLD_DIR)/mcif.odb
SETTINGS.fix-g = $(REV_G_TOOL) slow setup $(G_SETUP_MARGIN)

$(BUILD)/stamps/fix-g.sha: | $(G_HOLD_DIR)/mcif.odb

$(G_FIX_DIR)/mcif.odb: $(BUILD)/stamps/fix-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/fix.tcl,fix,INPUT=$(G_HOLD_DIR)/mcif.odb $(G_BACKEND_ENV) FIX_CORNERS=slow FIX_REPAIR=setup \
	    SETUP_MARGIN=$(G_SETUP_MARGIN))
	@cat $(@D)/rounds.rpt

# The setup repair at SS cannot see FF hold, and on the layout with the
# repaired vector store it left one input path (mv_data[22]) 1.1 ps short at
# FF, behind an input buffer that it had made SLVT. A last pass repairs FF
# hold again, in a session of its own, on the routed database, to the
# common 3 ps margin: with setup among its steps the SRAM pins keep that
# margin too, since their 10 ps extra cost 8 ps of SS setup on a write data
# path. FF setup has 180 ps to spare, so the setup step changes nothing.
INPUTS.touch-g   = $(REV_G_BACKEND) flow/fix.tcl $(G_FIX_DIR)/mcif.odb
SETTINGS.touch-g = $(REV_G_TOOL) fast setup-hold

$(BUILD)/stamps/touch-g.sha: | $(G_FIX_DIR)/mcif.odb

$(G_TOUCH_DIR)/mcif.odb: $(BUILD)/stamps/touch-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/fix.tcl,fix,INPUT=$(G_FIX_DIR)/mcif.odb $(G_BACKEND_ENV) FIX_CORNERS=fast FIX_REPAIR='setup hold')
	@cat $(@D)/rounds.rpt

cts-g: $(G_CTS_DIR)/mcif.odb
route-g: $(G_ROUTE_DIR)/mcif.odb
vt-g: $(G_VT_DIR)/mcif.odb
hold-g: $(G_HOLD_DIR)/mcif.odb
fix-g: $(G_FIX_DIR)/mcif.odb
touch-g: $(G_TOUCH_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS.finish-g   = $(REV_G_COMMON) flow/backend.tcl $(G_SDC) $(SHIFT_SDC) flow/finish.tcl \
                    flow/stream_gds.py $(G_TOUCH_DIR)/mcif.odb
SETTINGS.finish-g = $(REV_G_TOOL) $(shell klayout -v)

$(BUILD)/stamps/finish-g.sha: | $(G_TOUCH_DIR)/mcif.odb

$(G_FINISH_DIR)/mcif.odb: $(BUILD)/stamps/finish-g.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g_stage,flow/finish.tcl,finish,INPUT=$(G_TOUCH_DIR)/mcif.odb SDC=$(G_SDC) SHIFT_SDC=$(SHIFT_SDC))
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(D_LAYOUT_LEFS)" -rd cell_gds="$(D_CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cp $(G_CTS_DIR)/mcif.scan_chains.tsv $(@D)/mcif.scan_chains.tsv
	@cat $(@D)/finish.rpt

$(G_FINISH_DIR)/mcif.def $(G_FINISH_DIR)/mcif.gds $(G_FINISH_DIR)/mcif.v \
$(G_FINISH_DIR)/mcif.sdc $(G_FINISH_DIR)/mcif_shift.sdc $(G_FINISH_DIR)/mcif.scan_chains.tsv \
$(G_FINISH_DIR)/mcif_slow.spef $(G_FINISH_DIR)/mcif_fast.spef: $(G_FINISH_DIR)/mcif.odb

finish-g layout-g: $(G_FINISH_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session, with the
# port registers that the tree stage moved up the tree in a row of their own
G_PORT_PATTERNS := vi_* mv_* vo_*

$(G_FINISH_DIR)/clock.rpt: $(G_FINISH_DIR)/mcif.odb scripts/clock_report.tcl flow/port_leaves.tcl $(REV_G_COMMON) $(G_SDC)
	for corner in slow fast; do \
	    $(REV_G_ENV) INPUT=$(G_FINISH_DIR)/mcif.odb SPEF=$(G_FINISH_DIR)/mcif_$$corner.spef SDC=$(G_SDC) \
	        CORNER=$$corner REPORT=$(G_FINISH_DIR)/clock_$$corner.rpt PORTS='$(G_PORT_PATTERNS)' \
	        $(PNR) -log $(G_FINISH_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(G_FINISH_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(G_FINISH_DIR)/clock_slow.rpt $(G_FINISH_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Path tables
# ----------------------------------------------------------------------------
# Worst setup path of each unit and register stage at SS, with its class:
# at placement with ideal clocks, after the tree with propagated clocks and
# estimated wires, and on the finished layout with its own parasitics.

G_PATHS_DIR := $(REV_G_DIR)/paths
G_PATH_COUNT := 3000

define g_paths
	mkdir -p $(G_PATHS_DIR)
	$(REV_G_ENV) INPUT=$(1) SDC=$(G_SDC) COUNT=$(G_PATH_COUNT) REPORT=$(G_PATHS_DIR)/$(2).paths \
	    SRAM_REPORT=$(G_PATHS_DIR)/$(2)_sram.paths $(3) \
	    $(PNR) -log $(G_PATHS_DIR)/$(2).log scripts/stage_paths.tcl > /dev/null \
	    || { tail -5 $(G_PATHS_DIR)/$(2).log; exit 1; }
	$(PYTHON) scripts/stage_table.py $(G_PATHS_DIR)/$(2).paths --period 701.4 > $(G_PATHS_DIR)/$(2)_units.txt
	$(PYTHON) scripts/stage_table.py $(G_PATHS_DIR)/$(2).paths --period 701.4 --stages > $(G_PATHS_DIR)/$(2)_stages.txt
	$(PYTHON) scripts/stage_table.py $(G_PATHS_DIR)/$(2)_sram.paths --period 701.4 > $(G_PATHS_DIR)/$(2)_sram_units.txt
	@head -24 $(G_PATHS_DIR)/$(2)_units.txt
	@cat $(G_PATHS_DIR)/$(2)_sram_units.txt
endef

paths-g-place:
	$(call built,$(G_PLACE_DIR)/mcif.odb)
	$(call g_paths,$(G_PLACE_DIR)/mcif.odb,place,)

paths-g-cts:
	$(call built,$(G_CTS_DIR)/mcif.odb)
	$(call g_paths,$(G_CTS_DIR)/mcif.odb,cts,PROPAGATED=1)

paths-g:
	$(call built,$(G_FINISH_DIR)/mcif.odb $(G_FINISH_DIR)/mcif_slow.spef)
	$(call g_paths,$(G_FINISH_DIR)/mcif.odb,finish,SPEF=$(G_FINISH_DIR)/mcif_slow.spef)

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

HANDOFF_SIGNOFF.g ?= $(BUILD)/signoff/mcif_g
HANDOFF_SDC.g      = $(G_SDC)
HANDOFF_PINS.g     = mcif_b.pins
HANDOFF_LAYOUT.g   = $(G_FINISH_DIR)

INPUTS.views-g   = $(REV_G_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                   $(addprefix $(G_FINISH_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                   $(call signoff_parasitics,$(HANDOFF_SIGNOFF.g))
SETTINGS.views-g = $(SETTINGS.views) g

$(G_VIEWS_DIR)/mcif.lef: export FLOW_VARIANT = g
$(G_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views-g.sha
	$(call write_views,$(G_FINISH_DIR),$(G_FINISH_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.g))

$(addprefix $(G_VIEWS_DIR)/,$(VIEW_FILES)): $(G_VIEWS_DIR)/mcif.lef

views-g: $(G_VIEWS_DIR)/mcif.lef $(G_FINISH_DIR)/clock.rpt

HANDOFF.g = $(call handoff_files,finish-g,$(G_FINISH_DIR),views-g,$(G_VIEWS_DIR),$(ECO_PIN_ORDER)) \
            mcif.spares.tsv=committed:doc/mcif_g_spares.tsv
INPUTS.handoff-g = $(foreach entry,$(HANDOFF.g),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_g/manifest.txt: $(BUILD)/stamps/handoff-g.sha
	$(call gather_handoff,g,G)

handoff-g: $(HANDOFF_DIR)/mcif_g/manifest.txt
handoff: handoff-g

# ----------------------------------------------------------------------------
# Picture and the list of spares
# ----------------------------------------------------------------------------

picture-g: flow/route_picture.tcl
	$(call built,$(G_FINISH_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(G_FINISH_DIR)/mcif.def IMAGE=$(G_FINISH_DIR)/mcif_g.png \
	    VIEW=spares openroad -no_splash -exit flow/route_picture.tcl > $(G_FINISH_DIR)/picture.log 2>&1

# The committed list of spares is generated from the final layout, and only
# once the list passes its checks
spares-g: scripts/spare_list.py
	$(call built,$(G_FINISH_DIR)/mcif.def)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_list.py --def $(G_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_g_spares.tsv \
	    --target "make spares-g"
	cp $(BUILD)/checks/mcif_g_spares.tsv doc/mcif_g_spares.tsv

# Clock arrival at each SRAM against the registers that write it, one corner
# a session
sram-clocks-g: scripts/sram_clock_report.tcl
	$(call built,$(addprefix $(G_FINISH_DIR)/,mcif.odb mcif_slow.spef mcif_fast.spef))
	@for corner in slow fast; do \
	    $(REV_G_ENV) INPUT=$(G_FINISH_DIR)/mcif.odb SPEF=$(G_FINISH_DIR)/mcif_$$corner.spef SDC=$(G_SDC) \
	        CORNER=$$corner REPORT=$(G_FINISH_DIR)/sram_clocks_$$corner.rpt EARLIEST=1 \
	        $(PNR) -log $(G_FINISH_DIR)/sram_clocks_$$corner.log scripts/sram_clock_report.tcl > /dev/null \
	        || { tail -5 $(G_FINISH_DIR)/sram_clocks_$$corner.log; exit 1; }; \
	done
	@cat $(G_FINISH_DIR)/sram_clocks_slow.rpt $(G_FINISH_DIR)/sram_clocks_fast.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Revision F's checks with revision G's bounds (physical design plan, sections
# 15.3, 15.5 and 15.6): the SRAM leads over each macro's earliest write
# register, the port registers' arrival within the sign-off limit less 10 ps,
# at most 2,500 hold cells, and the layout's own slack after the last repair.

G_SPARES       := spare_*
G_SLVT_MAX     := 5
G_LEAF_SPREAD  := slow=60 fast=45
G_PORT_SKEW    := 25.0
G_LEAD_MIN     := -10
G_LEAD_MAX     := 60
G_HOLD_CELLS   := 2500
G_SETUP_MIN    := 18
G_HOLD_MIN     := 3
G_MAX_AREA     := 8500
G_SRAM_HOLD    := 5
G_CHECKS       := check-g-floorplan check-g-vt check-g-cg check-g-scan check-g-reset check-g-ir \
                  check-g-clocks check-g-spares check-g-sram-leads check-g-hold-cells check-g-margins \
                  check-g-area check-g-sram-hold

.PHONY: checks-g g-clock-groups $(G_CHECKS)

check-g-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(G_FINISH_DIR)/mcif.def --pins $(ECO_PIN_ORDER) \
	    --settings flow/settings.tcl --frozen-macros $(ECO_DIR)/mcif.def --spares '$(G_SPARES)'

check-g-vt:
	$(PYTHON) scripts/check_vt_mix.py $(G_FINISH_DIR)/mcif.def --max-slvt $(G_SLVT_MAX)

check-g-cg:
	$(PYTHON) scripts/check_clock_gating.py $(G_FINISH_DIR)/mcif.v --spares '$(G_SPARES)'

check-g-scan:
	$(PYTHON) scripts/scan_shift.py --netlist $(G_FINISH_DIR)/mcif.v --chains $(G_FINISH_DIR)/mcif.scan_chains.tsv \
	    --work $(BUILD)/checks/scan_g --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS) \
	    --spares '$(G_SPARES)'

check-g-reset:
	$(PYTHON) scripts/reset_x.py --netlist $(G_FINISH_DIR)/mcif.v --work $(BUILD)/checks/reset_g \
	    --simulator "$(GATE_SIM)" --macro-models $(MACRO_MODELS)

check-g-ir:
	$(PYTHON) scripts/ir_regions.py $(BUILD)/signoff/mcif_g/ir --limits signoff/mcif_g.limits.toml $(IR_REGIONS)

check-g-clocks:
	$(PYTHON) scripts/check_clock_tree.py $(G_FINISH_DIR)/clock_slow.rpt $(G_FINISH_DIR)/clock_fast.rpt \
	    --leaf-spread $(G_LEAF_SPREAD) --port-skew $(G_PORT_SKEW)

check-g-spares:
	$(PYTHON) scripts/spare_list.py --def $(G_FINISH_DIR)/mcif.def --out $(BUILD)/checks/mcif_g_spares.tsv \
	    --target "make spares-g"
	cmp $(BUILD)/checks/mcif_g_spares.tsv doc/mcif_g_spares.tsv

check-g-sram-leads:
	$(PYTHON) scripts/check_sram_leads.py $(G_FINISH_DIR)/sram_clocks_slow.rpt $(G_FINISH_DIR)/sram_clocks_fast.rpt \
	    --min-lead $(G_LEAD_MIN) --max-lead $(G_LEAD_MAX) --against earliest

check-g-hold-cells:
	$(PYTHON) scripts/hold_classes.py $(G_FINISH_DIR)/mcif.v --chains $(G_FINISH_DIR)/mcif.scan_chains.tsv \
	    --max-cells $(G_HOLD_CELLS)

# Both corners of the finished layout after the two one-corner repair sessions
check-g-margins:
	$(PYTHON) scripts/check_margins.py $(G_FINISH_DIR)/finish.rpt --setup-min $(G_SETUP_MIN) --hold-min $(G_HOLD_MIN)

# Standard-cell area against the specification's goal, taps and fill aside
check-g-area:
	$(PYTHON) scripts/check_cell_area.py $(G_FINISH_DIR)/mcif.def --max-area $(G_MAX_AREA)

# Sign-off's FF hold at the SRAMs' data and address pins
check-g-sram-hold:
	$(PYTHON) scripts/check_sram_hold.py $(BUILD)/signoff/mcif_g/timing/func/FF/sta.tsv --min-slack $(G_SRAM_HOLD)

checks-g:
	@passed=0; failed=0; \
	for check in $(G_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "==== $$check FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "revision G checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

g-clock-groups:
	$(call built,$(BUILD)/signoff/mcif_g/timing $(G_FINISH_DIR)/mcif.v)
	$(PYTHON) scripts/clock_groups.py $(BUILD)/signoff/mcif_g/timing --netlist $(G_FINISH_DIR)/mcif.v

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------
# Revision F beside revision G, from each sign-off run's power by instance,
# with the hold cells by class

POWER_SPLIT.f = $(F_FINISH_DIR) $(BUILD)/signoff/mcif_f
POWER_SPLIT.g = $(G_FINISH_DIR) $(BUILD)/signoff/mcif_g

.PHONY: power-split-g

power-split-g:
	$(call built,$(F_FINISH_DIR)/mcif.v $(G_FINISH_DIR)/mcif.v $(BUILD)/signoff/mcif_f/power $(BUILD)/signoff/mcif_g/power)
	@mkdir -p $(BUILD)/analysis/power_split; \
	for revision in f g; do \
	    case $$revision in f) set -- $(POWER_SPLIT.f);; g) set -- $(POWER_SPLIT.g);; esac; \
	    work=$(BUILD)/analysis/power_split/$$revision; mkdir -p $$work; \
	    $(PYTHON) scripts/hold_classes.py $$1/mcif.v --chains $$1/mcif.scan_chains.tsv --cells $$work/hold_cells.tsv \
	        > $$work/hold_classes.txt || { tail -5 $$work/hold_classes.txt; exit 1; }; \
	    $(PYTHON) scripts/power_breakdown.py $$2/power/instances.tsv --netlist $$1/mcif.v --report $$2/report.json \
	        --hold-classes $$work/hold_cells.tsv > $$work/power_breakdown.txt || { tail -5 $$work/power_breakdown.txt; exit 1; }; \
	    echo "==== revision $$revision"; sed -n '/^sum of the table/,/^sign-off clock_power/p;/^Cells by kind/,/^$$/p' $$work/power_breakdown.txt; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Revision G's synthesized netlist against revision G's RTL, the gates
# included. Sign-off's equiv check takes the final netlist against this one.

.PHONY: equivalence-g

equivalence-g: $(REV_G_LIST)
	$(call built,$(REV_G_SYNTH) $(REV_G_DIR)/synth/hints)
	$(EQUIV) $(REV_G_SYNTH) $(REV_G_DIR)/synth/hints $(REV_G_DIR)/equivalence $(REV_G_LIST) \
	    $(THREADS) $(EQUIV_SECONDS) $(TOP)
