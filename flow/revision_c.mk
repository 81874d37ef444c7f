# ============================================================================
# revision_c.mk : REL_MIN change as an ECO on the routed revision B layout
# ============================================================================
# Included by the Makefile after backend.mk. Revisions A and B build from the
# released RTL in rtl/. Revision C patches a copy of it, synthesizes that
# copy, and copies the changed registers' cones into the routed revision B
# database.

REV_C_DIR       := $(BUILD)/rev_c
REV_C_PATCH     := eco/rev_c/rtl.patch
REV_C_REGISTERS := eco/rev_c/registers.txt
REV_C_UNGATED   := eco/rev_c/ungated.txt
REV_C_LIST      := $(REV_C_DIR)/files.f
REV_C_RTL       := $(patsubst rtl/%,$(REV_C_DIR)/rtl/%,$(RTL))
REV_C_SYNTH     := $(REV_C_DIR)/synth/$(TOP).v
ECO_C_DIR       := $(BUILD)/eco_c
ECO_C_VIEWS_DIR := $(BUILD)/eco_c_views
ECO_C_HOOKS     := tools/eco_c_hooks.tcl
REV_C_CONFIG    := signoff/mcif_c.toml

.PHONY: rtl-c synth-c bench-c eco-c eco-c-views eco-c-picture handoff-c

# A report reads a built layout and never remakes it, so it takes no stage
# product as a prerequisite: through the stamps, a thread count or tool
# version other than the build's would lay the layout out again. Its recipe
# starts with $(call built,FILES) instead, which fails on a missing file.
built = @for file in $(1); do \
            test -e $$file || { echo "$$file is missing, and a report does not make it"; exit 1; }; \
        done

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

INPUTS.rtl-c = $(FILE_LIST) $(RTL) $(REV_C_PATCH)

$(REV_C_LIST): $(BUILD)/stamps/rtl-c.sha
	rm -rf $(REV_C_DIR)/rtl
	mkdir -p $(REV_C_DIR)
	cp -r rtl $(REV_C_DIR)/rtl
	patch -s -p1 -d $(REV_C_DIR) < $(REV_C_PATCH)
	sed -e 's#^rtl/#$(REV_C_DIR)/rtl/#' $(FILE_LIST) > $@

$(REV_C_RTL): $(REV_C_LIST)

rtl-c: $(REV_C_LIST)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

INPUTS.bench-c   = $(REV_C_LIST) $(REV_C_RTL) $(BENCH_FILES)
SETTINGS.bench-c = $(SIM_BUILD) $(SIM_VERSION)

$(BUILD)/stamps/bench-c.sha: | $(REV_C_LIST)

$(REV_C_DIR)/bench/obj/$(SIM_PROGRAM): $(BUILD)/stamps/bench-c.sha
	rm -rf $(REV_C_DIR)/bench
	mkdir -p $(REV_C_DIR)/bench
	$(SIM_BUILD) $(REV_C_DIR)/bench/obj --top-module $(BENCH_TOP) -I$(REV_C_DIR)/rtl $(REV_C_RTL) $(BENCH_FILES) \
	    > $(REV_C_DIR)/bench/build.log 2>&1 || { tail -20 $(REV_C_DIR)/bench/build.log; exit 1; }

# Every run of tb/runs_c.txt and tb/runs_more.txt must end with BENCH PASS.
bench-c: $(REV_C_DIR)/bench/obj/$(SIM_PROGRAM)
	@failed=0; \
	while read -r arguments; do \
	    case "$$arguments" in ""|\#*) continue;; esac; \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_=]/_/g'); \
	    log=$(REV_C_DIR)/bench/$$name.log; \
	    $< $$arguments +period_ns=0.842 > $$log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$arguments"; \
	    else \
	        echo "FAIL $$arguments (see $$log)"; failed=1; \
	    fi; \
	done < <(cat tb/runs_c.txt tb/runs_more.txt); \
	exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The same script and constraints as revision B, with REL_MIN kept off the
# inferred clock gates
INPUTS.synth-c   = $(REV_C_LIST) $(REV_C_RTL) $(ECO_SDC) $(FUNC_SDC) tools/synth.tcl $(REV_C_UNGATED)
SETTINGS.synth-c = $(SYNTH) $(THREADS) $(SYNTH_VERSION)

$(BUILD)/stamps/synth-c.sha: | $(REV_C_LIST)

$(REV_C_SYNTH): $(BUILD)/stamps/synth-c.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(REV_C_LIST) $(ECO_SDC) $(THREADS) $(TOP) $(REV_C_UNGATED) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

synth-c: $(REV_C_SYNTH)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

INPUTS.eco-c   = $(BACKEND_COMMON) flow/eco_cones.tcl flow/eco_c.tcl flow/stream_gds.py $(ECO_C_HOOKS) \
                 $(REV_C_REGISTERS) $(ECO_SDC) $(REV_C_SYNTH) $(ECO_DIR)/mcif.odb $(CHAIN_RECORD)
SETTINGS.eco-c = $(PNR) $(PNR_VERSION) $(PLATFORM_DIR) $(shell klayout -v)

$(BUILD)/stamps/eco-c.sha: | $(REV_C_SYNTH) $(ECO_DIR)/mcif.odb

$(ECO_C_DIR)/mcif.odb: $(BUILD)/stamps/eco-c.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	NETLIST=$(REV_C_SYNTH) REGISTERS=$(REV_C_REGISTERS) PATCH=$(@D)/cones.txt \
	    $(PNR) -log $(@D)/cones.log flow/eco_cones.tcl > /dev/null \
	    || { tail -20 $(@D)/cones.log; exit 1; }
	INPUT=$(ECO_DIR)/mcif.odb PATCH=$(@D)/cones.txt CHAINS=$(CHAIN_RECORD) SDC=$(ECO_SDC) \
	    SHIFT_SDC=$(SHIFT_SDC) RESULTS=$(@D) HOOKS=$(ECO_C_HOOKS) \
	    $(PNR) -log $(@D)/eco.log flow/eco_c.tcl > /dev/null \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	klayout -zz -r flow/stream_gds.py \
	    -rd def_file=$(@D)/mcif.def -rd gds_file=$(@D)/mcif.gds -rd tech_file=$(LAYOUT_TECH) \
	    -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/rounds.rpt $(@D)/eco.rpt

$(ECO_C_DIR)/mcif.def $(ECO_C_DIR)/mcif.gds $(ECO_C_DIR)/mcif.v \
$(ECO_C_DIR)/mcif.sdc $(ECO_C_DIR)/mcif_shift.sdc $(ECO_C_DIR)/mcif.scan_chains.tsv \
$(ECO_C_DIR)/mcif_slow.spef $(ECO_C_DIR)/mcif_fast.spef: $(ECO_C_DIR)/mcif.odb

eco-c: $(ECO_C_DIR)/mcif.odb

# Insertion delay and skew of each clock, one corner a session
$(ECO_C_DIR)/clock.rpt: $(ECO_C_DIR)/mcif.odb scripts/clock_report.tcl $(FLOW_COMMON) $(FUNC_SDC)
	for corner in slow fast; do \
	    INPUT=$(ECO_C_DIR)/mcif.odb SPEF=$(ECO_C_DIR)/mcif_$$corner.spef SDC=$(FUNC_SDC) \
	        CORNER=$$corner REPORT=$(ECO_C_DIR)/clock_$$corner.rpt \
	        $(PNR) -log $(ECO_C_DIR)/clock_$$corner.log scripts/clock_report.tcl > /dev/null \
	        || { tail -20 $(ECO_C_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(ECO_C_DIR)/clock_slow.rpt $(ECO_C_DIR)/clock_fast.rpt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

INPUTS.eco-c-views   = $(FLOW_COMMON) flow/views.tcl scripts/correct_model.py scripts/port_drive.tcl scripts/chip_constraints.py $(VIEW_HOOKS) $(SHIFT_SDC) \
                       $(addprefix $(ECO_C_DIR)/,mcif.odb mcif.gds mcif.def mcif.v mcif.sdc mcif_shift.sdc) \
                       $(call signoff_parasitics,$(HANDOFF_SIGNOFF.c))
SETTINGS.eco-c-views = $(SETTINGS.views)

$(ECO_C_VIEWS_DIR)/mcif.lef: $(BUILD)/stamps/eco-c-views.sha
	$(call write_views,$(ECO_C_DIR),$(ECO_C_DIR)/mcif.sdc,$(HANDOFF_SIGNOFF.c))

$(addprefix $(ECO_C_VIEWS_DIR)/,$(VIEW_FILES)): $(ECO_C_VIEWS_DIR)/mcif.lef

eco-c-views: $(ECO_C_VIEWS_DIR)/mcif.lef $(ECO_C_DIR)/clock.rpt

HANDOFF.c = $(call handoff_files,eco-c,$(ECO_C_DIR),eco-c-views,$(ECO_C_VIEWS_DIR),$(ECO_PIN_ORDER))
INPUTS.handoff-c = $(foreach entry,$(HANDOFF.c),$(lastword $(subst :, ,$(entry))))

$(HANDOFF_DIR)/mcif_c/manifest.txt: $(BUILD)/stamps/handoff-c.sha
	$(call gather_handoff,c,C)

handoff-c: $(HANDOFF_DIR)/mcif_c/manifest.txt
handoff: handoff-c

eco-c-picture: flow/route_picture.tcl
	$(call built,$(ECO_C_DIR)/mcif.def $(ECO_C_DIR)/changed.txt)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_C_DIR)/mcif.def IMAGE=$(ECO_C_DIR)/mcif_eco_c.png \
	    CHANGED=$(ECO_C_DIR)/changed.txt VIEW=eco_c openroad -no_splash -exit flow/route_picture.tcl \
	    > $(ECO_C_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------

# Setup and hold of the REL_MIN paths at SS and FF, on the parasitics of the
# last sign-off run of revision C, one corner a session
.PHONY: eco-c-paths

eco-c-paths:
	$(call built,$(ECO_C_DIR)/mcif.odb $(foreach corner,SS FF,$(BUILD)/signoff/mcif_c/parasitics/$(corner).spef))
	@for corner in slow fast; do \
	    case $$corner in slow) spef=SS;; fast) spef=FF;; esac; \
	    INPUT=$(ECO_C_DIR)/mcif.odb SPEF=$(BUILD)/signoff/mcif_c/parasitics/$$spef.spef SDC=$(ECO_SDC) \
	        CORNER=$$corner PATHS=eco/rev_c/paths.txt REPORT=$(ECO_C_DIR)/paths_$$corner.rpt \
	        $(PNR) -log $(ECO_C_DIR)/paths_$$corner.log scripts/path_report.tcl > /dev/null \
	        || { tail -5 $(ECO_C_DIR)/paths_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_C_DIR)/paths_slow.rpt; tail -n +2 $(ECO_C_DIR)/paths_fast.rpt
