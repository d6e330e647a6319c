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

.PHONY: all engine-synth engine-floorplan engine-pdn engine-place engine-views engine-check clean-engine FORCE
all: engine-place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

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
engine-place:     $(ENGINE_DIR)/place.stamp

# Timing and abstract views for the top, one corner a session
VIEW_ODB    ?= 3_place.odb
VIEW_DIR    := $(ENGINE_DIR)/views
VIEW_INPUTS := $(ENGINE_DIR)/$(VIEW_ODB) $(VIEWS) $(ENGINE_SDC) flow/engine_views.tcl

$(VIEW_DIR)/lsd_engine_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_ODB=$(VIEW_ODB) $(OPENROAD) flow/engine_views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	    || { tail -n 30 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/lsd_engine.lef: $(VIEW_DIR)/lsd_engine_SS.lib

engine-views: $(VIEW_DIR)/lsd_engine_SS.lib $(VIEW_DIR)/lsd_engine_TT.lib $(VIEW_DIR)/lsd_engine_FF.lib \
              $(VIEW_DIR)/lsd_engine.lef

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
