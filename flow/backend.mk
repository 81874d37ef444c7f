# ============================================================================
# backend.mk : clock tree, routing, fix, finish and hand-off views
# ============================================================================
# Included by the Makefile after layout.mk, whose placed database and common
# inputs these stages start from.

CTS_DIR    := $(BUILD)/cts
ROUTE_DIR  := $(BUILD)/route
FIX_DIR    := $(BUILD)/fix
FINISH_DIR := $(BUILD)/finish
VIEWS_DIR  := $(BUILD)/views

BACKEND_HOOKS ?= tools/backend_hooks.tcl

# Platform files of the GDS merge
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl $(BACKEND_HOOKS) $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: cts route fix finish views clock-report route-pictures eco eco-views eco-picture doc-pictures

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

INPUTS.cts   = $(BACKEND_COMMON) flow/cts.tcl $(PLACE_DIR)/mcif.odb
SETTINGS.cts = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR)

$(CTS_DIR)/mcif.odb: $(BUILD)/stamps/cts.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(PLACE_DIR)/mcif.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) HOOKS=$(BACKEND_HOOKS) \
	    $(PNR) -log $(@D)/cts.log flow/cts.tcl > /dev/null \
	    || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/cts.rpt

cts: $(CTS_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

INPUTS.route   = $(BACKEND_COMMON) flow/route.tcl $(CTS_DIR)/mcif.odb
SETTINGS.route = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR)

$(ROUTE_DIR)/mcif.odb: $(BUILD)/stamps/route.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(CTS_DIR)/mcif.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) HOOKS=$(BACKEND_HOOKS) \
	    $(PNR) -log $(@D)/route.log flow/route.tcl > /dev/null \
	    || { tail -20 $(@D)/route.log; exit 1; }
	@cat $(@D)/route.rpt

route: $(ROUTE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Fix
# ----------------------------------------------------------------------------

INPUTS.fix   = $(BACKEND_COMMON) flow/fix.tcl $(ROUTE_DIR)/mcif.odb
SETTINGS.fix = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR)

$(FIX_DIR)/mcif.odb: $(BUILD)/stamps/fix.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(ROUTE_DIR)/mcif.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) HOOKS=$(BACKEND_HOOKS) \
	    $(PNR) -log $(@D)/fix.log flow/fix.tcl > /dev/null \
	    || { tail -20 $(@D)/fix.log; exit 1; }
	@cat $(@D)/fix.rpt

fix: $(FIX_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS.finish   = $(FLOW_COMMON) flow/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) flow/finish.tcl flow/stream_gds.py \
                  $(FIX_DIR)/mcif.odb
SETTINGS.finish = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) $(shell klayout -v)

$(FINISH_DIR)/mcif.odb: $(BUILD)/stamps/finish.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(FIX_DIR)/mcif.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	    || { tail -20 $(@D)/finish.log; exit 1; }
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/finish.rpt

$(FINISH_DIR)/mcif.def $(FINISH_DIR)/mcif.gds $(FINISH_DIR)/mcif.v \
$(FINISH_DIR)/mcif.sdc $(FINISH_DIR)/mcif_shift.sdc \
$(FINISH_DIR)/mcif_slow.spef $(FINISH_DIR)/mcif_fast.spef: $(FINISH_DIR)/mcif.odb

finish: $(FINISH_DIR)/mcif.odb

# Insertion delay and skew of each clock on the final layout, one corner a
# session
$(FINISH_DIR)/clock.rpt: $(FINISH_DIR)/mcif.odb scripts/clock_report.tcl $(FLOW_COMMON) $(FUNC_SDC)
	for corner in slow fast; do \
	    INPUT=$(FINISH_DIR)/mcif.odb SPEF=$(FINISH_DIR)/mcif_$$corner.spef SDC=$(FUNC_SDC) \
	        CORNER=$$corner REPORT=$(FINISH_DIR)/clock_$$corner.rpt \
	        $(PNR) -log $(FINISH_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(FINISH_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(FINISH_DIR)/clock_slow.rpt $(FINISH_DIR)/clock_fast.rpt > $@
	@cat $@

clock-report: $(FINISH_DIR)/clock.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Abstract, one timing model per mode and corner, each written in a tool run
# of its own, and the final layout, netlist, parasitics and constraints
# beside them. The platform has one set of extraction rules, so the typical
# corner takes the parasitics of the slow one.

VIEW_CORNERS := slow typical fast
VIEW_MODELS   = $(foreach corner,$(VIEW_CORNERS),mcif_$(corner) mcif_shift_$(corner))
VIEW_FILES    = mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc \
                $(foreach corner,$(VIEW_CORNERS),mcif_$(corner).spef) \
                $(foreach model,$(VIEW_MODELS),$(model).lib $(model).arrival $(model)_chip.sdc)

# $(call write_views,LAYOUT_DIR,FUNC_SDC,SIGNOFF_DIR) in the recipe of OUT/mcif.lef
# The models are written from the parasitics of the revision's sign-off run,
# so that their arcs follow sign-off's extraction. The writer leaves the
# derates off its delay arcs and cannot express a bound that ignores clock
# latency, so each model is corrected after it is written. A model pin is a
# lumped capacitance, which the constraints' driving cell sees without the
# port net's resistance, so a second session times each input without and
# with that driver, and the step moves the setup and hold arcs by the
# difference.
define write_views
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(3)/parasitics/SS.spef $(@D)/mcif_slow.spef
	cp $(3)/parasitics/TT.spef $(@D)/mcif_typical.spef
	cp $(3)/parasitics/FF.spef $(@D)/mcif_fast.spef
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(2); prefix=mcif; else sdc=$(SHIFT_SDC); prefix=mcif_shift; fi; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(@D)/views_$${mode}_$$corner.log; model=$(@D)/$${prefix}_$$corner; \
	        session="INPUT=$(1)/mcif.odb SPEF=$(@D)/mcif_$$corner.spef SDC=$$sdc MODE=$$mode CORNER=$$corner \
	            RESULTS=$(@D) HOOKS=$(VIEW_HOOKS)"; \
	        env $$session $(PNR) -log $$log flow/views.tcl > /dev/null \
	            || { tail -20 $$log; exit 1; }; \
	        env $$session $(PNR) -log $$model.drive.log scripts/port_drive.tcl > /dev/null \
	            || { tail -20 $$model.drive.log; exit 1; }; \
	        $(PYTHON) scripts/correct_model.py --writer $$model.writer.lib --ideal $$model.ideal.lib \
	            --step $$model.step --drive $$model.drive --out $$model.lib >> $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	    done; \
	done
	cp $(1)/mcif.gds $(1)/mcif.def $(1)/mcif.v $(1)/mcif.sdc $(1)/mcif_shift.sdc $(@D)/
	for model in $(VIEW_MODELS); do \
	    case $$model in mcif_shift_*) sdc=mcif_shift.sdc;; *) sdc=mcif.sdc;; esac; \
	    $(PYTHON) scripts/chip_constraints.py $(@D)/$$sdc --arrival $(@D)/$$model.arrival \
	        --out $(@D)/$${model}_chip.sdc || exit 1; \
	done
	@ls $(@D)
endef

# Parasitics of a sign-off run, which the models are written from
signoff_parasitics = $(addprefix $(1)/parasitics/,SS.spef TT.spef FF.spef)

INPUTS.views   = $(FLOW_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(FUNC_SDC) $(SHIFT_SDC) \
                 $(addprefix $(FINISH_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                 $(call signoff_parasitics,$(HANDOFF_SIGNOFF.a))
SETTINGS.views = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) $(VIEW_CORNERS)

$(VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/views.sha
	$(call write_views,$(FINISH_DIR),$(FUNC_SDC),$(HANDOFF_SIGNOFF.a))

$(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)): $(VIEWS_DIR)/mcif.lef

views: $(VIEWS_DIR)/mcif.lef $(FINISH_DIR)/clock.rpt

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# The pin move runs on the finished revision A layout, whose stages stay as
# they are. Its outputs and views stand beside those of revision A.

ECO_DIR       := $(BUILD)/eco
ECO_VIEWS_DIR := $(BUILD)/eco_views
ECO_PIN_ORDER := pins/mcif_b.pins
ECO_SDC       := constraints/mcif_b_func.sdc

INPUTS.eco   = $(BACKEND_COMMON) flow/eco.tcl flow/pins.tcl flow/stream_gds.py $(ECO_PIN_ORDER) \
               $(ECO_SDC) $(FINISH_DIR)/mcif.odb
SETTINGS.eco = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) $(shell klayout -v)

$(ECO_DIR)/mcif.odb: $(BUILD)/stamps/eco.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(FINISH_DIR)/mcif.odb PIN_ORDER=$(ECO_PIN_ORDER) SDC=$(ECO_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    RESULTS=$(@D) HOOKS=$(BACKEND_HOOKS) \
	    $(PNR) -log $(@D)/eco.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/eco.rpt

$(ECO_DIR)/mcif.def $(ECO_DIR)/mcif.gds $(ECO_DIR)/mcif.v \
$(ECO_DIR)/mcif.sdc $(ECO_DIR)/mcif_shift.sdc \
$(ECO_DIR)/mcif_slow.spef $(ECO_DIR)/mcif_fast.spef: $(ECO_DIR)/mcif.odb

eco: $(ECO_DIR)/mcif.odb

# The functional views read the constraints that the ECO wrote out in full,
# since the revision B file sources those of revision A.
INPUTS.eco-views   = $(FLOW_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                     $(addprefix $(ECO_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                     $(call signoff_parasitics,$(HANDOFF_SIGNOFF.b))
SETTINGS.eco-views = $(SETTINGS.views)

$(ECO_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/eco-views.sha
	$(call write_views,$(ECO_DIR),$(ECO_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.b))

$(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES)): $(ECO_VIEWS_DIR)/mcif.lef

eco-views: $(ECO_VIEWS_DIR)/mcif.lef

eco-picture: flow/route_picture.tcl
	$(call built,$(ECO_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/mcif.def IMAGE=$(ECO_DIR)/mcif_eco.png \
	    VIEW=eco openroad -no_splash -exit flow/route_picture.tcl > $(ECO_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Pictures of the routed block
# ----------------------------------------------------------------------------
# The congestion map is that of a global route of the clock-tree stage's
# layout, with the routing stage's settings.

route-pictures: flow/route_picture.tcl
	$(call built,$(ROUTE_DIR)/mcif.def $(CTS_DIR)/mcif.def)
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTE_DIR)/mcif.def IMAGE=$(ROUTE_DIR)/mcif_route.png \
	    VIEW=route openroad -no_splash -exit flow/route_picture.tcl > $(ROUTE_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(CTS_DIR)/mcif.def IMAGE=$(ROUTE_DIR)/mcif_congestion.png \
	    HEATMAP=$(ROUTE_DIR)/congestion.csv VIEW=congestion openroad -no_splash -exit flow/route_picture.tcl > $(ROUTE_DIR)/congestion.log 2>&1

# The pictures of the documents, 800 pixels wide
doc-pictures: route-pictures eco-picture eco-c-picture picture-d
	convert $(ROUTE_DIR)/mcif_route.png -resize 800x doc/images/mcif_routed.png
	convert $(ROUTE_DIR)/mcif_congestion.png -resize 800x doc/images/mcif_congestion.png
	cp $(ECO_DIR)/mcif_eco.png doc/images/mcif_eco.png
	cp $(ECO_C_DIR)/mcif_eco_c.png doc/images/mcif_eco_c.png
	cp $(D_FINISH_DIR)/mcif_d.png doc/images/mcif_d.png

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
# One folder a revision, with every view that chip integration takes and a
# manifest of each file, its checksum and the stage that made it.

HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff handoff-a handoff-b

# NAME=STAGE:SOURCE for each file of a folder
# $(call handoff_files,LAYOUT_STAGE,LAYOUT_DIR,VIEWS_STAGE,VIEWS_DIR,PIN_ORDER)
handoff_files = \
    $(foreach name,mcif.odb mcif.def mcif.gds mcif.v,$(name)=$(1):$(2)/$(name)) \
    mcif_func.sdc=$(1):$(2)/mcif.sdc mcif_shift.sdc=$(1):$(2)/mcif_shift.sdc \
    $(foreach name,mcif.lef $(foreach corner,$(VIEW_CORNERS),mcif_$(corner).spef) $(foreach model,$(VIEW_MODELS),$(model).lib $(model).arrival $(model)_chip.sdc), \
        $(name)=$(3):$(4)/$(name)) \
    $(notdir $(5))=committed:$(5)

HANDOFF.a = $(call handoff_files,finish,$(FINISH_DIR),views,$(VIEWS_DIR),pins/mcif_a.pins)
HANDOFF.b = $(call handoff_files,eco,$(ECO_DIR),eco-views,$(ECO_VIEWS_DIR),$(ECO_PIN_ORDER))

INPUTS.handoff-a = $(foreach entry,$(HANDOFF.a),$(lastword $(subst :, ,$(entry))))
INPUTS.handoff-b = $(foreach entry,$(HANDOFF.b),$(lastword $(subst :, ,$(entry))))

# $(call gather_handoff,REVISION,LETTER) in the recipe of OUT/manifest.txt
define gather_handoff
	rm -rf $(@D)
	mkdir -p $(@D)
	{ echo "# mcif revision $(2): hand-off views gathered by make handoff at commit" \
	      "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes')"; \
	  printf '%-26s %-64s %-10s %s\n' file sha256 stage source; \
	  for entry in $(HANDOFF.$(1)); do \
	      name=$${entry%%=*}; rest=$${entry#*=}; stage=$${rest%%:*}; source=$${rest#*:}; \
	      cp $$source $(@D)/$$name; \
	      sum=$$(sha256sum $(@D)/$$name | cut -d ' ' -f 1); \
	      printf '%-26s %-64s %-10s %s\n' $$name $$sum $$stage $$source; \
	  done; } > $(@D)/manifest.new
	mv $(@D)/manifest.new $@
	@cat $@
endef

$(HANDOFF_DIR)/mcif_a/manifest.txt: $(BUILD)/stamps/handoff-a.sha
	$(call gather_handoff,a,A)

$(HANDOFF_DIR)/mcif_b/manifest.txt: $(BUILD)/stamps/handoff-b.sha
	$(call gather_handoff,b,B)

handoff-a: $(HANDOFF_DIR)/mcif_a/manifest.txt
handoff-b: $(HANDOFF_DIR)/mcif_b/manifest.txt
handoff: handoff-a handoff-b
