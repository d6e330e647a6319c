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
ENGINE_LIB_TYPICAL ?= $(ENGINE_VIEWS)/lsd_engine_TT.lib
# Clock arrival at the engine's bank-port registers, beside each Liberty view
ENGINE_PORT_SLOW = $(ENGINE_LIB_SLOW:.lib=.port_clock)
ENGINE_PORT_FAST = $(ENGINE_LIB_FAST:.lib=.port_clock)

TOP_THREADS     ?= 8
# The route stage, the ECO and the fix stage each route the whole top and
# run alone in make signoff
TOP_ROUTE_THREADS ?= 14
TOP_ECO_THREADS ?= 14
TOP_ENV          = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) \
                   FLOW_DIR=$(FLOW_DIR) TOP_F=$(TOP_F) \
                   TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) \
                   ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) \
                   ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) ENGINE_LIB_TYPICAL=$(ENGINE_LIB_TYPICAL)

# openroad's -log option crashed on this design, so output is redirected
TOP_OPENROAD     = $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

TOP_SETTINGS    := $(FLOW_DIR)/top.tcl $(FLOW_DIR)/engine.tcl

# Every stage lists the engine's views, so that new views alone rerun it
TOP_ENGINE      := $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(ENGINE_LIB_TYPICAL) \
                   $(ENGINE_PORT_SLOW) $(ENGINE_PORT_FAST)
TOP_LEFS         = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(abspath $(ENGINE_LEF))

.PHONY: top top-sources top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-fix top-final top-gds \
        top-timing top-route-estimate top-image top-check top-check-fails top-clean

top: top-check top-timing top-image

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# As at the engine, a stage runs again when the sha256 sums of its inputs
# differ from those stored at its last successful run
#   $(1) stage, $(2) inputs, $(3) file written, $(4) command
define top_stage
$(TOP_STAMPS)/$(1).sums: FORCE | $(2)
	@mkdir -p $(TOP_OUT) $(TOP_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@if [ ! -f $(TOP_OUT)/$(3) ]; then rm -f $(TOP_STAMPS)/$(1).stamp; fi

$(TOP_STAMPS)/$(1).stamp: $(TOP_STAMPS)/$(1).sums
	@echo "top $(1): running, log in $(TOP_OUT)/$(1).log"
	@start=$$$$(date +%s); \
	$(4) > $(TOP_OUT)/$(1).log 2>&1 || { tail -n 30 $(TOP_OUT)/$(1).log; exit 1; }; \
	echo "top $(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@$(call sdc_names_found,$(TOP_OUT)/$(1).log)
	@cp $$< $$@

$(TOP_OUT)/$(3): $(TOP_STAMPS)/$(1).stamp
endef

TOP_RTL = $(shell sed -n 's/^\([^#/].*\.sv\)$$/\1/p' $(TOP_F) 2>/dev/null)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(eval $(call top_stage,synth,$(FLOW_DIR)/top/synth.tcl $(TOP_SETTINGS) $(TOP_F) $(TOP_ENGINE) $(TOP_RTL),1_synth.v,\
	$(TOP_ENV) yosys -c $(FLOW_DIR)/top/synth.tcl))

$(eval $(call top_stage,floorplan,$(FLOW_DIR)/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/1_synth.v,2_1_floorplan.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/floorplan.tcl))

$(eval $(call top_stage,pdn,$(FLOW_DIR)/top/pdn.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/2_1_floorplan.odb,2_2_pdn.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/pdn.tcl))

$(eval $(call top_stage,place,$(FLOW_DIR)/top/place.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/2_2_pdn.odb $(TOP_SDC_FUNC),3_place.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/place.tcl))

$(eval $(call top_stage,cts,$(FLOW_DIR)/top/cts.tcl $(FLOW_DIR)/top/clock_trunk.tcl $(FLOW_DIR)/top/clock_groups.tcl $(FLOW_DIR)/scan_reorder.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/3_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),4_cts.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/cts.tcl))

$(eval $(call top_stage,route,$(FLOW_DIR)/top/route.tcl $(FLOW_DIR)/top/strip_repeaters.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/4_cts.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),5_route.odb,\
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) $(FLOW_DIR)/top/route.tcl))

$(eval $(call top_stage,eco,$(FLOW_DIR)/top/eco_extract.tcl $(FLOW_DIR)/top/eco.tcl $(FLOW_DIR)/top/strip_repeaters.tcl $(FLOW_DIR)/top/strip_engine.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/top/clock_groups.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/5_route.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),5_2_eco.odb,\
	{ $(TOP_OPENROAD) $(FLOW_DIR)/top/eco_extract.tcl && \
	  $(TOP_ENV) openroad -exit -no_init -threads $(TOP_ECO_THREADS) $(FLOW_DIR)/top/eco.tcl; }))

# Last repairs on the ECO's extraction, with every signal net but the
# unchanged clock nets routed again
$(eval $(call top_stage,fix,$(FLOW_DIR)/top/eco_fix.tcl $(FLOW_DIR)/top/eco_procs.tcl $(FLOW_DIR)/top/clock_fix.tcl $(FLOW_DIR)/top/strip_repeaters.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/top/clock_groups.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/5_2_eco.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),5_3_fix.odb,\
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_ECO_THREADS) $(FLOW_DIR)/top/eco_fix.tcl))

$(eval $(call top_stage,final,$(FLOW_DIR)/top/final.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/5_3_fix.odb $(TOP_SDC_FUNC),6_final.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/final.tcl))

$(eval $(call top_stage,timing,$(FLOW_DIR)/top/timing.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/3_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),timing_shift/summary.rpt,\
	TOP_MODE=func TOP_SDC=$(TOP_SDC_FUNC) $(TOP_OPENROAD) $(FLOW_DIR)/top/timing.tcl && \
	TOP_MODE=shift TOP_SDC=$(TOP_SDC_SHIFT) $(TOP_OPENROAD) $(FLOW_DIR)/top/timing.tcl))

$(eval $(call top_stage,route_estimate,$(FLOW_DIR)/top/route_estimate.tcl $(TOP_SETTINGS) $(TOP_ENGINE) $(TOP_OUT)/3_place.odb,3_route_estimate.odb,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/route_estimate.tcl))

$(eval $(call top_stage,image,$(FLOW_DIR)/top/write_def.tcl $(FLOW_DIR)/top/image.py $(TOP_OUT)/3_place.odb,place.png,\
	$(TOP_OPENROAD) $(FLOW_DIR)/top/write_def.tcl && \
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(FLOW_DIR)/top/image.py \
	    -rd def_file=$(TOP_OUT)/3_place.def -rd lefs=$(TOP_LEFS),$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    -rd engine_def=$(BUILD_DIR)/lsd_engine/3_place.def -rd png=$(TOP_OUT)/place.png && \
	test -s $(TOP_OUT)/place.png))

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The engine's GDS is merged in, its SRAMs staying empty cells
TOP_GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(abspath $(ENGINE_LEF))
TOP_GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(BUILD_DIR)/lsd_engine/6_final.gds

$(TOP_OUT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(ENGINE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_OUT)

$(eval $(call top_stage,gds,$(TOP_OUT)/6_final.odb $(TOP_OUT)/klayout.lyt $(TOP_ENGINE) $(BUILD_DIR)/lsd_engine/6_final.gds,6_final.gds,\
	GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz \
	    -rd design_name=lsd_top \
	    -rd in_def=$(TOP_OUT)/6_final.def \
	    -rd in_files="$(TOP_GDS_CELLS)" \
	    -rd seal_file="" \
	    -rd out_file=$(TOP_OUT)/6_final.gds \
	    -rd tech_file=$(TOP_OUT)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && ! grep ERROR $(TOP_OUT)/gds.log))

# The bump points are committed for sign-off and must match the grid
top-sources: $(TOP_OUT)/2_2_pdn.odb
	cmp $(TOP_OUT)/pdn_sources.toml signoff/lsd_top.sources.toml \
	    || { echo "signoff/lsd_top.sources.toml differs from the grid's bump points"; exit 1; }

top-synth:          $(TOP_OUT)/1_synth.v
top-floorplan:      $(TOP_OUT)/2_1_floorplan.odb
top-pdn:            $(TOP_OUT)/2_2_pdn.odb
top-place:          $(TOP_OUT)/3_place.odb
top-timing:         $(TOP_OUT)/timing_shift/summary.rpt
top-route-estimate: $(TOP_OUT)/3_route_estimate.odb
top-image:          $(TOP_OUT)/place.png
top-cts:            $(TOP_OUT)/4_cts.odb
top-route:          $(TOP_OUT)/5_route.odb
top-eco:            $(TOP_OUT)/5_2_eco.odb
top-fix:            $(TOP_OUT)/5_3_fix.odb
top-final:          $(TOP_OUT)/6_final.odb
top-gds:            $(TOP_OUT)/6_final.gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

top-check: $(TOP_OUT)/3_place.odb
	$(TOP_OPENROAD) $(FLOW_DIR)/check_top_floorplan.tcl > $(TOP_OUT)/check_floorplan.log 2>&1; \
	    status=$$?; grep "FAIL\|PASS\|chain\|die" $(TOP_OUT)/check_floorplan.log; exit $$status

# The check must fail on a scratch copy with floorplan faults
top-check-fails: $(TOP_OUT)/3_place.odb
	TOP_CHECK_DB=$(TOP_DEV)/bad_place.odb $(TOP_OPENROAD) $(FLOW_DIR)/top/bad_floorplan.tcl > $(TOP_DEV)/bad_floorplan.log 2>&1
	! TOP_CHECK_DB=$(TOP_DEV)/bad_place.odb $(TOP_OPENROAD) $(FLOW_DIR)/check_top_floorplan.tcl > $(TOP_DEV)/check_bad.log 2>&1
	grep FAIL $(TOP_DEV)/check_bad.log

top-clean:
	rm -rf $(TOP_OUT)
