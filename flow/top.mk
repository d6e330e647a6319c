# ----------------------------------------------------------------------
# top.mk
# Make rules of the subsystem top-level flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
BUILD_DIR       ?= build
FLOW_DIR        ?= flow
TOP_OUT         := $(BUILD_DIR)/lsd_top
TOP_DEV         := $(BUILD_DIR)/topdev
TOP_STAMPS      := $(TOP_OUT)/stamps

TOP_F           ?= rtl/top.f
TOP_SDC_FUNC    ?= constraints/lsd_top.func.sdc
TOP_SDC_SHIFT   ?= constraints/lsd_top.shift.sdc

# Engine views, written by the engine flow (make engine-views)
ENGINE_VIEWS    ?= $(BUILD_DIR)/lsd_engine/views
ENGINE_LEF      ?= $(ENGINE_VIEWS)/lsd_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/lsd_engine_SS.lib
ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/lsd_engine_FF.lib

TOP_THREADS     ?= 4
TOP_ENV          = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) \
                   FLOW_DIR=$(FLOW_DIR) TOP_F=$(TOP_F) \
                   TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) \
                   ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) \
                   ENGINE_LIB_FAST=$(ENGINE_LIB_FAST)

# openroad's -log option crashed on this design, so output is redirected
TOP_OPENROAD     = $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

TOP_SETTINGS    := $(FLOW_DIR)/top.tcl $(FLOW_DIR)/engine.tcl
TOP_ENGINE      := $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST)
TOP_LEFS         = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(abspath $(ENGINE_LEF))

.PHONY: top top-synth top-floorplan top-pdn top-place \
        top-timing top-route-estimate top-image top-check top-check-fails top-clean

top: top-check top-timing top-image

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(TOP_STAMPS)/synth: $(FLOW_DIR)/top/synth.tcl $(TOP_SETTINGS) $(TOP_F) $(TOP_ENGINE) \
                     $(shell sed -n 's/^\([^#/].*\.sv\)$$/\1/p' $(TOP_F) 2>/dev/null)
	mkdir -p $(TOP_OUT) $(TOP_STAMPS)
	$(TOP_ENV) yosys -q -l $(TOP_OUT)/synth.log -c $< > /dev/null
	touch $@

$(TOP_STAMPS)/floorplan: $(FLOW_DIR)/top/floorplan.tcl $(TOP_STAMPS)/synth
	$(TOP_OPENROAD) $< > $(TOP_OUT)/floorplan.log 2>&1
	touch $@

$(TOP_STAMPS)/pdn: $(FLOW_DIR)/top/pdn.tcl $(TOP_STAMPS)/floorplan
	$(TOP_OPENROAD) $< > $(TOP_OUT)/pdn.log 2>&1
	touch $@

$(TOP_STAMPS)/place: $(FLOW_DIR)/top/place.tcl $(TOP_STAMPS)/pdn $(TOP_SDC_FUNC)
	$(TOP_OPENROAD) $< > $(TOP_OUT)/place.log 2>&1
	touch $@

$(TOP_STAMPS)/timing: $(FLOW_DIR)/top/timing.tcl $(TOP_STAMPS)/place $(TOP_SDC_SHIFT)
	TOP_MODE=func  TOP_SDC=$(TOP_SDC_FUNC)  $(TOP_OPENROAD) $< > $(TOP_OUT)/timing_func.log 2>&1
	TOP_MODE=shift TOP_SDC=$(TOP_SDC_SHIFT) $(TOP_OPENROAD) $< > $(TOP_OUT)/timing_shift.log 2>&1
	touch $@

$(TOP_STAMPS)/route_estimate: $(FLOW_DIR)/top/route_estimate.tcl $(TOP_STAMPS)/place
	$(TOP_OPENROAD) $< > $(TOP_OUT)/route_estimate.log 2>&1
	touch $@

$(TOP_STAMPS)/image: $(FLOW_DIR)/top/write_def.tcl $(FLOW_DIR)/top/image.py $(TOP_STAMPS)/place
	$(TOP_OPENROAD) $< > $(TOP_OUT)/write_def.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(FLOW_DIR)/top/image.py \
	    -rd def_file=$(TOP_OUT)/3_place.def -rd lefs=$(TOP_LEFS),$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    -rd engine_def=$(BUILD_DIR)/lsd_engine/3_place.def -rd png=$(TOP_OUT)/place.png
	test -s $(TOP_OUT)/place.png
	touch $@

top-synth:          $(TOP_STAMPS)/synth
top-floorplan:      $(TOP_STAMPS)/floorplan
top-pdn:            $(TOP_STAMPS)/pdn
top-place:          $(TOP_STAMPS)/place
top-timing:         $(TOP_STAMPS)/timing
top-route-estimate: $(TOP_STAMPS)/route_estimate
top-image:          $(TOP_STAMPS)/image

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

top-check: $(TOP_STAMPS)/place
	$(TOP_OPENROAD) $(FLOW_DIR)/check_top_floorplan.tcl > $(TOP_OUT)/check_floorplan.log 2>&1; \
	    status=$$?; grep "FAIL\|PASS\|chain\|die" $(TOP_OUT)/check_floorplan.log; exit $$status

# The check must fail on a scratch copy with floorplan faults
top-check-fails: $(TOP_STAMPS)/place
	TOP_CHECK_DB=$(TOP_DEV)/bad_place.odb $(TOP_OPENROAD) $(FLOW_DIR)/top/bad_floorplan.tcl > $(TOP_DEV)/bad_floorplan.log 2>&1
	! TOP_CHECK_DB=$(TOP_DEV)/bad_place.odb $(TOP_OPENROAD) $(FLOW_DIR)/check_top_floorplan.tcl > $(TOP_DEV)/check_bad.log 2>&1
	grep FAIL $(TOP_DEV)/check_bad.log

top-clean:
	rm -rf $(TOP_OUT)
