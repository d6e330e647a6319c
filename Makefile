# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the Vasteras-LSD partitions
# ----------------------------------------------------------------------

NUM_THREADS ?= 8
ENGINE_F    ?= rtl/engine.f
ENGINE_DIE  ?=
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= build
PYTHON_EXE  ?= /opt/eda/bin/python3

export NUM_THREADS ENGINE_F ENGINE_DIE FLOW_HOME BUILD_DIR PYTHON_EXE
export FLOW_DIR := flow
export FUNC_SDC := constraints/lsd_engine.func.sdc
export TMPDIR   := /tmp

YOSYS    := yosys -c
OPENROAD := openroad -no_init -exit

ENGINE_DIR := $(BUILD_DIR)/lsd_engine
ENGINE_SDC := $(wildcard constraints/lsd_engine.*.sdc)
VIEWS      := flow/engine.tcl flow/views.tcl

# RTL files named in the list file, comments and blank lines left out
ENGINE_RTL = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(ENGINE_F) 2>/dev/null)

.PHONY: all engine-synth engine-floorplan engine-pdn engine-place place-check engine-views engine-check clean-engine FORCE
all: engine-place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# OpenSTA only warns when an SDC name matches nothing (STA-0366 for a
# port, alike for pins, instances, nets, clocks and libraries), so a log
# that holds such a warning fails its stage
sdc_names_found = ! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $(1) \
	|| { echo "$(1): SDC names that match nothing"; false; }

# A stage runs again when the sha256 sums of its inputs differ from those
# stored in its stamp at the last successful run. The sums file is rewritten
# on every call but keeps its date while the content stays the same.
#   $(1) stage, $(2) inputs, $(3) database written, $(4) command
define stage
$(ENGINE_DIR)/$(1).sums: FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@if [ ! -f $(ENGINE_DIR)/$(3) ]; then rm -f $(ENGINE_DIR)/$(1).stamp; fi

$(ENGINE_DIR)/$(1).stamp: $(ENGINE_DIR)/$(1).sums
	@echo "$(1): running, log in $(ENGINE_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	$(4) > $(ENGINE_DIR)/$(1).log 2>&1 || { tail -n 30 $(ENGINE_DIR)/$(1).log; exit 1; }; \
	echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@$(call sdc_names_found,$(ENGINE_DIR)/$(1).log)
	@cp $$< $$@

$(ENGINE_DIR)/$(3): $(ENGINE_DIR)/$(1).stamp
endef

# Settings given on the command line count as inputs too
$(ENGINE_DIR)/overrides.txt: FORCE
	@mkdir -p $(@D)
	@echo "ENGINE_DIE=$(ENGINE_DIE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Engine partition
# ----------------------------------------------------------------------

$(ENGINE_F):
	@echo "$(ENGINE_F) not found: give the RTL list file as ENGINE_F=..."; exit 1

$(eval $(call stage,synth,$(ENGINE_F) $(ENGINE_RTL) flow/engine.tcl flow/synth.tcl,1_synth.v,\
	$(YOSYS) flow/synth.tcl))

$(eval $(call stage,floorplan,$(ENGINE_DIR)/1_synth.v $(ENGINE_DIR)/overrides.txt $(VIEWS) $(ENGINE_SDC) flow/floorplan.tcl flow/scan_swap.tcl,2_1_floorplan.odb,\
	$(OPENROAD) flow/floorplan.tcl))

$(eval $(call stage,pdn,$(ENGINE_DIR)/2_1_floorplan.odb $(VIEWS) $(ENGINE_SDC) flow/pdn.tcl,2_2_pdn.odb,\
	$(OPENROAD) flow/pdn.tcl))

$(eval $(call stage,place,$(ENGINE_DIR)/2_2_pdn.odb $(VIEWS) $(ENGINE_SDC) flow/place.tcl flow/scan_stitch.tcl flow/image.py,3_place.odb,\
	$(OPENROAD) flow/place.tcl))

engine-synth:     $(ENGINE_DIR)/synth.stamp
engine-floorplan: $(ENGINE_DIR)/floorplan.stamp
engine-pdn:       $(ENGINE_DIR)/pdn.stamp
engine-place:     $(ENGINE_DIR)/place.stamp $(ENGINE_DIR)/place_check.stamp

# Placement checks (flow/check_place.tcl) on the engine after every
# placement, or on any placed database with place-check
PLACE_CHECK_ODB  ?= $(ENGINE_DIR)/3_place.odb
PLACE_CHECK_SDC  ?= $(FUNC_SDC)
PLACE_CHECK_LIBS ?=
PLACE_CHECK_GRID ?= 0.054 0.048
PLACE_CHECK_LOG   = $(basename $(PLACE_CHECK_ODB))_check.log

place_check = PLACE_CHECK_ODB=$(1) PLACE_CHECK_SDC=$(2) PLACE_CHECK_LIBS="$(3)" PLACE_CHECK_GRID="$(4)" \
	$(OPENROAD) flow/check_place.tcl > $(5) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_place)' $(5) || tail -n 5 $(5); [ $$status -eq 0 ] || exit 1; \
	$(call sdc_names_found,$(5))

$(ENGINE_DIR)/place_check.stamp: $(ENGINE_DIR)/place.stamp flow/check_place.tcl $(VIEWS) $(ENGINE_SDC)
	@echo "place_check: running, log in $(ENGINE_DIR)/place_check.log"
	@$(call place_check,$(ENGINE_DIR)/3_place.odb,$(FUNC_SDC),,0.054 0.048,$(ENGINE_DIR)/place_check.log)
	@touch $@

place-check:
	@$(call place_check,$(PLACE_CHECK_ODB),$(PLACE_CHECK_SDC),$(PLACE_CHECK_LIBS),$(PLACE_CHECK_GRID),$(PLACE_CHECK_LOG))

# Timing and abstract views for the top, one corner a session, as a
# content-stamped stage. Once the engine is routed they come from its final
# database with the extracted parasitics and the built tree, else from the
# placed engine with estimated wires and ideal clocks. The views of both
# kinds share their names, so the stamp's list of inputs, which names the
# database, decides which kind the folder holds.
VIEW_ODB    ?= $(if $(wildcard $(ENGINE_DIR)/6_final.odb),6_final.odb,3_place.odb)
VIEW_DIR    := $(ENGINE_DIR)/views
VIEW_SPEF    = $(if $(filter 6_final.odb,$(VIEW_ODB)),$(ENGINE_DIR)/6_final.spef)
VIEW_FILES  := $(foreach corner,SS TT FF,$(VIEW_DIR)/lsd_engine_$(corner).lib $(VIEW_DIR)/lsd_engine_$(corner).port_clock) \
               $(VIEW_DIR)/lsd_engine.lef

# The fast corner's clock file is written last
$(eval $(call stage,views,$(ENGINE_DIR)/$(VIEW_ODB) $(VIEW_SPEF) $(VIEWS) $(ENGINE_SDC) flow/engine_views.tcl flow/view_limits.tcl,views/lsd_engine_FF.port_clock,\
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$$$corner VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) $(OPENROAD) flow/engine_views.tcl || exit 1; \
	done))

$(filter-out $(VIEW_DIR)/lsd_engine_FF.port_clock,$(VIEW_FILES)): $(ENGINE_DIR)/views.stamp ;

engine-views: $(ENGINE_DIR)/views.stamp

# Floorplan and scan checks of the placed engine, run on every call
CHECK_ODB ?= $(ENGINE_DIR)/3_place.odb
engine-check: $(if $(filter $(ENGINE_DIR)/3_place.odb,$(CHECK_ODB)),engine-place)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/check_floorplan.tcl

clean-engine:
	rm -rf $(ENGINE_DIR)

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

-include flow/top.mk

# ----------------------------------------------------------------------
# Engine back end and continuous integration
# ----------------------------------------------------------------------

-include flow/engine_back.mk
-include flow/ci.mk

-include flow/checks.mk
-include flow/flat.mk
-include flow/signoff.mk
-include flow/handoff.mk
