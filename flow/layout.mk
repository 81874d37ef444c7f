# ============================================================================
# layout.mk : floorplan and placement stages of mcif
# ============================================================================
# Included by the Makefile, which gives BUILD, THREADS, SYNTH_NETLIST, the
# constraints, the content stamps and the tool commands.

REVISION       ?= a
PIN_ORDER      ?= pins/mcif_$(REVISION).pins
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

FLOORPLAN_DIR  := $(BUILD)/floorplan
PLACE_DIR      := $(BUILD)/place

FLOW_COMMON    := flow/settings.tcl tools/tools.mk
LAYOUT_TOOL     = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR)

.PHONY: floorplan global-place place-ci place pictures

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

INPUTS.floorplan   = $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                     flow/scan.tcl $(PIN_ORDER) $(LAYOUT_NETLIST)
SETTINGS.floorplan = $(LAYOUT_TOOL)

# A stamp hashes its inputs, so each stage's input is built before its stamp
$(BUILD)/stamps/floorplan.sha: | $(LAYOUT_NETLIST)

$(FLOORPLAN_DIR)/mcif.odb: $(BUILD)/stamps/floorplan.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	NETLIST=$(LAYOUT_NETLIST) PIN_ORDER=$(PIN_ORDER) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------

INPUTS.global-place   = $(FLOW_COMMON) flow/global_place.tcl flow/scan.tcl $(FUNC_SDC) \
                        $(FLOORPLAN_DIR)/mcif.odb
SETTINGS.global-place = $(LAYOUT_TOOL)

$(BUILD)/stamps/global-place.sha: | $(FLOORPLAN_DIR)/mcif.odb

$(PLACE_DIR)/mcif_global.odb: $(BUILD)/stamps/global-place.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	INPUT=$(FLOORPLAN_DIR)/mcif.odb SDC=$(FUNC_SDC) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/global_place.log flow/global_place.tcl > /dev/null \
	    || { tail -20 $(@D)/global_place.log; exit 1; }

# CI stops here. The early check reads this DEF and the equivalence proof
# this netlist, both with the scan chains stitched.
CI_DEF     := $(PLACE_DIR)/mcif_global.def
CI_NETLIST := $(PLACE_DIR)/mcif_global.v

$(CI_DEF) $(CI_NETLIST): $(PLACE_DIR)/mcif_global.odb

global-place place-ci: $(PLACE_DIR)/mcif_global.odb

CHECK_FLOORPLAN_ARGS = --def $(CI_DEF) --pins $(PIN_ORDER) --settings flow/settings.tcl

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

INPUTS.place   = $(FLOW_COMMON) flow/place.tcl flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                 $(PLACE_DIR)/mcif_global.odb
SETTINGS.place = $(LAYOUT_TOOL)

$(BUILD)/stamps/place.sha: | $(PLACE_DIR)/mcif_global.odb

$(PLACE_DIR)/mcif.odb: $(BUILD)/stamps/place.sha
	INPUT=$(PLACE_DIR)/mcif_global.odb SDC=$(FUNC_SDC) RESULTS=$(@D) \
	    $(PNR) -log $(@D)/place.log flow/place.tcl > /dev/null \
	    || { tail -20 $(@D)/place.log; exit 1; }
	INPUT=$@ SDC=$(FUNC_SDC) MODE=func RESULTS=$(@D) \
	    $(PNR) -log $(@D)/timing_func.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(@D)/timing_func.log; exit 1; }
	INPUT=$@ SDC=$(SHIFT_SDC) MODE=shift RESULTS=$(@D) \
	    $(PNR) -log $(@D)/timing_shift.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(@D)/timing_shift.log; exit 1; }
	@cat $(@D)/place.rpt $(@D)/timing_func.rpt $(@D)/timing_shift.rpt

place: $(PLACE_DIR)/mcif.odb

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Drawn by the open tool from the DEFs
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

pictures:
	$(call built,$(FLOORPLAN_DIR)/mcif.def $(PLACE_DIR)/mcif.def)
	DEF=$(FLOORPLAN_DIR)/mcif.def IMAGE=$(abspath $(FLOORPLAN_DIR))/mcif_floorplan.png VIEW=floorplan \
	    $(PICTURE) > $(FLOORPLAN_DIR)/picture.log 2>&1
	DEF=$(PLACE_DIR)/mcif.def IMAGE=$(abspath $(PLACE_DIR))/mcif_place.png VIEW=place \
	    $(PICTURE) > $(PLACE_DIR)/picture.log 2>&1
	DEF=$(PLACE_DIR)/mcif.def IMAGE=$(abspath $(PLACE_DIR))/mcif_congestion.png VIEW=congestion \
	    $(PICTURE) > $(PLACE_DIR)/congestion.log 2>&1
