# ----------------------------------------------------------------------
# engine_back.mk
# Clock tree, routing, fill and GDS of the engine
# ----------------------------------------------------------------------

KLAYOUT     ?= klayout
BACK_INPUTS := $(VIEWS) $(ENGINE_SDC)

.PHONY: engine-cts engine-route engine-eco engine-final engine-timing engine-gds engine-routed-views engine-back

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(eval $(call stage,cts,$(ENGINE_DIR)/3_place.odb $(BACK_INPUTS) flow/cts.tcl flow/scan_reorder.tcl,4_cts.odb,\
	$(OPENROAD) flow/cts.tcl))

$(eval $(call stage,route,$(ENGINE_DIR)/4_cts.odb $(BACK_INPUTS) flow/route.tcl,5_route.odb,\
	$(OPENROAD) flow/route.tcl))

$(eval $(call stage,eco,$(ENGINE_DIR)/5_route.odb $(BACK_INPUTS) flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl,5_2_eco.odb,\
	{ $(OPENROAD) flow/eco_extract.tcl && $(OPENROAD) flow/eco.tcl; }))

$(eval $(call stage,final,$(ENGINE_DIR)/5_2_eco.odb $(BACK_INPUTS) flow/final.tcl,6_final.odb,\
	$(OPENROAD) flow/final.tcl))

engine-cts:   $(ENGINE_DIR)/cts.stamp
engine-route: $(ENGINE_DIR)/route.stamp
engine-eco:   $(ENGINE_DIR)/eco.stamp
engine-final: $(ENGINE_DIR)/final.stamp

# ----------------------------------------------------------------------
# Timing after extraction, one session a mode
# ----------------------------------------------------------------------

TIMING_INPUTS := $(ENGINE_DIR)/6_final.odb $(BACK_INPUTS) flow/final_timing.tcl

$(ENGINE_DIR)/timing_%.rpt: $(TIMING_INPUTS)
	TIMING_MODE=$* $(OPENROAD) flow/final_timing.tcl > $(ENGINE_DIR)/timing_$*.log 2>&1 \
	    || { tail -n 30 $(ENGINE_DIR)/timing_$*.log; rm -f $@; exit 1; }
	@$(call sdc_names_found,$(ENGINE_DIR)/timing_$*.log) || { rm -f $@; exit 1; }

engine-timing: $(ENGINE_DIR)/timing_func.rpt $(ENGINE_DIR)/timing_shift.rpt

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so a
# run-time copy is written there. The SRAM ships no layout and stays an
# empty cell, which sign-off takes as a black box with its LEF pins.
GDS_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

$(ENGINE_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(GDS_LEFS) --reference-dir $(ENGINE_DIR)

$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_64x256' $(KLAYOUT) -zz \
	    -rd design_name=lsd_engine \
	    -rd in_def=$(ENGINE_DIR)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(ENGINE_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_DIR)/gds.log 2>&1 \
	    || { tail -n 30 $(ENGINE_DIR)/gds.log; rm -f $@; exit 1; }
	@if grep -q "ERROR" $(ENGINE_DIR)/gds.log; then grep "ERROR" $(ENGINE_DIR)/gds.log; rm -f $@; exit 1; fi

engine-gds: $(ENGINE_DIR)/6_final.gds

# ----------------------------------------------------------------------
# Timing views of the routed engine
# ----------------------------------------------------------------------

# The views stage (Makefile) takes the final database once it exists. A
# make that started before the engine was routed has chosen the placed one,
# so the routed views are made by a make of their own.
engine-routed-views: engine-final
	$(MAKE) --no-print-directory engine-views VIEW_ODB=6_final.odb

engine-back: engine-gds engine-timing
