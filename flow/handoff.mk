# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ----------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_OPEN    := flow/handoff/open.tcl flow/engine.tcl
HANDOFF_RUN      = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD)

HANDOFF_ENGINE  := $(HANDOFF_DIR)/lsd_engine

.PHONY: handoff handoff-engine handoff-top

# ----------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------

# One OpenROAD session, its log checked for SDC names that match nothing
#   $(1) log name, $(2) settings, $(3) script
handoff_session = \
	mkdir -p $(HANDOFF_LOGS); \
	echo "handoff: $(1), log in $(HANDOFF_LOGS)/$(1).log"; \
	start=$$(date +%s); \
	$(2) $(HANDOFF_RUN) $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
	echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s"; \
	$(call sdc_names_found,$(HANDOFF_LOGS)/$(1).log)

# Mode and corner of a timing view, from the stem func_SS
handoff_mode   = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

#   $(1) level, $(2) stage folder, $(3) name of the level below's timing
#   views up to the mode, empty for the engine
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).odb: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

# The final stage writes the SPEF after the database
$(HANDOFF_DIR)/$(1)/$(1).spef: $(2)/6_final.odb
	@mkdir -p $$(@D)
	@test -s $(2)/6_final.spef || { echo "$(2)/6_final.spef is missing or empty"; exit 1; }
	cp $(2)/6_final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: \
		$(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_OPEN) flow/handoff/physical.tcl
	@$$(call handoff_session,$(1)_physical,HANDOFF_LEVEL=$(1),flow/handoff/physical.tcl)

$(HANDOFF_DIR)/$(1)/$(1).pins.txt: $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff/pins.py
	$(PYTHON_EXE) flow/handoff/pins.py $$< --out $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/$(1).spef \
		$(HANDOFF_OPEN) flow/handoff/liberty.tcl flow/view_limits.tcl $(wildcard constraints/$(1).*.sdc) $(if $(3),$(3)%.lib)
	@$$(call handoff_session,$(1)_$$*,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(handoff_mode) HANDOFF_CORNER=$$(handoff_corner),flow/handoff/liberty.tcl)
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/$(1).spef \
		$(HANDOFF_OPEN) flow/handoff/sdc.tcl $(wildcard constraints/$(1).*.sdc) \
		$(if $(3),$(foreach corner,$(HANDOFF_CORNERS),$(3)%_$(corner).lib))
	@$$(call handoff_session,$(1)_$$*_sdc,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$*,flow/handoff/sdc.tcl)
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

$(1)_VIEWS := $(addprefix $(HANDOFF_DIR)/$(1)/, \
	$(1).odb $(1).gds $(1).spef $(1).lef $(1).pins.txt $(1).v $(1).pg.v \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc constraints/$(1).$(mode).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib)))
endef

# The top's views time the engine by its hand-off view of the same corner
# and mode
$(eval $(call handoff_level,lsd_engine,$(ENGINE_DIR),))
$(eval $(call handoff_level,lsd_top,$(TOP_OUT),$(HANDOFF_ENGINE)/lsd_engine_))

# ----------------------------------------------------------------------
# Engine port budgets
# ----------------------------------------------------------------------

lsd_engine_VIEWS += $(HANDOFF_ENGINE)/constraints/lsd_engine.common.sdc $(HANDOFF_ENGINE)/lsd_engine.budgets.txt

$(HANDOFF_ENGINE)/lsd_engine.budgets.txt: signoff/lsd_engine.toml signoff/lsd_engine.limits.toml \
		flow/handoff/budgets.py $(HANDOFF_ENGINE)/lsd_engine.lef \
		$(HANDOFF_ENGINE)/lsd_engine.func.sdc $(HANDOFF_ENGINE)/lsd_engine.shift.sdc
	$(PYTHON_EXE) flow/handoff/budgets.py --config signoff/lsd_engine.toml \
	    --lef $(HANDOFF_ENGINE)/lsd_engine.lef \
	    --sdc func=$(HANDOFF_ENGINE)/lsd_engine.func.sdc \
	    --sdc shift=$(HANDOFF_ENGINE)/lsd_engine.shift.sdc --out $@

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

# Written on every call, so that a missing, empty or unlisted view always
# fails the target
$(HANDOFF_DIR)/manifest.txt: $(lsd_engine_VIEWS) $(lsd_top_VIEWS) flow/handoff/manifest.py FORCE
	$(PYTHON_EXE) flow/handoff/manifest.py $(HANDOFF_DIR) --build $(BUILD_DIR)

handoff-engine: $(lsd_engine_VIEWS)
handoff-top:    $(lsd_top_VIEWS)
handoff:        $(HANDOFF_DIR)/manifest.txt
