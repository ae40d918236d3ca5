# Hand-off views and the whole sign-off

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
TOP_ROUTED_VIEWS := $(TOP_DIR)/views_routed

.PHONY: views-routed-top handoff handoff-tile handoff-top handoff-check signoff

# Abstract and one timing view a corner of the routed top, each corner in a session of its own
define top_view
	@env $(top_ENV) FLOW_CORNER=$(1) $(STAGE) --name "layout: top $(1) view" \
	  --stamp $(TOP_ROUTED_VIEWS)/$(1).inputs --log $(TOP_DIR)/logs/views_$(1).log \
	  $(foreach output,ras_top_$(1).lib $(2),--output $(TOP_ROUTED_VIEWS)/$(output)) \
	  $(foreach input,flow/views_top.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/11_finish.inputs,--input $(input)) \
	  -- $(LAYPNR) -exit flow/views_top.tcl
endef

views-routed-top: route-top
	$(call top_view,slow,ras_top.lef)
	$(call top_view,typical)
	$(call top_view,fast)

# Hand-off views of one level: $(1) level, $(2) design, $(3) results folder, $(4) environment,
# $(5) constraints, $(6) further inputs of the constraint sessions, $(7) routed timing views,
# $(8) macro abstracts for the GDS. The kit has one set of extraction rules, so the parasitics of
# every corner are the same extraction.
define handoff_level
	@env $(4) FLOW_HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(STAGE) --name "hand-off: $(1) abstract and netlists" \
	  --stamp $(HANDOFF_DIR)/stamps/$(1)_views.inputs --log $(HANDOFF_DIR)/logs/$(1)_views.log \
	  $(foreach output,$(2).lef $(2).v $(2)_physical.v,--output $(HANDOFF_DIR)/$(1)/$(output)) \
	  $(foreach input,flow/handoff_views.tcl $(FLOW_COMMON) $(3)/11_finish.inputs,--input $(input)) \
	  -- $(LAYPNR) -exit flow/handoff_views.tcl
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	@env $(4) FLOW_HANDOFF_DIR=$(HANDOFF_DIR)/$(1) FLOW_MODE=$(mode) FLOW_CORNER=$(corner) $(STAGE) \
	  --name "hand-off: $(1) $(mode) constraints at $(corner)" --stamp $(HANDOFF_DIR)/stamps/$(1)_$(mode)_$(corner).inputs \
	  --log $(HANDOFF_DIR)/logs/$(1)_sdc_$(mode)_$(corner).log --output $(HANDOFF_DIR)/$(1)/$(2)_$(mode)_$(corner).sdc \
	  $(foreach input,flow/handoff_sdc.tcl $(FLOW_COMMON) constraints/$(1)_$(mode).sdc $(5) $(3)/11_finish.inputs $(6),--input $(input)) \
	  -- $(LAYPNR) -exit flow/handoff_sdc.tcl))
	@$(STAGE) --name "hand-off: $(1) gds" --stamp $(HANDOFF_DIR)/stamps/$(1)_gds.inputs --log $(HANDOFF_DIR)/logs/$(1)_gds.log \
	  --output $(HANDOFF_DIR)/$(1)/$(2).gds \
	  $(foreach input,scripts/handoff_gds.py scripts/gds_merge.py $(3)/final.gds.inputs,--input $(input)) \
	  -- $(PYTHON) scripts/handoff_gds.py --gds $(3)/final.gds --top $(2) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --abstract ,$(8)) --out $(HANDOFF_DIR)/$(1)/$(2).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(7)/$(2)_$(corner).lib $(HANDOFF_DIR)/$(1)/
	)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/final.spef $(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef
	)
endef

handoff-tile: gds-tile views-routed-tile
	@mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/logs
	$(call handoff_level,tile,ras_tile,$(TILE_DIR),$(tile_ENV),$(TILE_SDC),,$(TILE_ROUTED_VIEWS))

handoff-top: gds-top views-routed-top
	@mkdir -p $(HANDOFF_DIR)/top $(HANDOFF_DIR)/logs
	$(call handoff_level,top,ras_top,$(TOP_DIR),$(top_ENV),$(TOP_SDC) constraints/top_shift.sdc,$(TOP_TILE)/copy.inputs,$(TOP_ROUTED_VIEWS),$(RAM_LEF))

# Read every view back in a fresh session: abstract and timing view with a probe around the block,
# constraints alone with netlist and parasitics, GDS in the layout reader
HANDOFF_CHECK := $(HANDOFF_DIR)/check
define handoff_run
	@echo "read-back: $(1)"
	@$(2) > $(HANDOFF_CHECK)/$(strip $(3)).log 2>&1 || { tail -30 $(HANDOFF_CHECK)/$(strip $(3)).log; echo "read-back failed: $(1)"; exit 1; }
	@grep -E '$(4)' $(HANDOFF_CHECK)/$(strip $(3)).log | sed 's/^/  /'
endef

# Read back the views of one level: $(1) level, $(2) design, $(3) cells the GDS must place
define handoff_check_level
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1) abstract and $(corner) timing view,\
	  env $($(1)_ENV) FLOW_CORNER=$(corner) FLOW_HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(LAYPNR) -exit flow/handoff_probe.tcl,\
	  $(1)_probe_$(corner),abstract:|^  (west|east|south|north|supply) |path through|clock_tree_path|FAIL)
	)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1) $(mode) constraints at $(corner),\
	  env $($(1)_ENV) FLOW_CORNER=$(corner) FLOW_MODE=$(mode) FLOW_HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  FLOW_TILE_HANDOFF_DIR=$(HANDOFF_DIR)/tile $(LAYPNR) -exit flow/handoff_sdc_check.tcl,\
	  $(1)_sdc_$(mode)_$(corner),clock period|worst setup|rst_n to|setup check|FAIL)
	))
	$(call handoff_run,$(1) gds,$(PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/$(1)/$(2).gds --top $(2) $(addprefix --require ,$(3)),\
	  $(1)_gds,placed|check)
endef

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@for view in $(foreach level,tile:ras_tile top:ras_top,$(foreach name,.gds .lef .v _physical.v \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)),\
	  $(HANDOFF_DIR)/$(word 1,$(subst :, ,$(level)))/$(word 2,$(subst :, ,$(level)))$(name))); do \
	  test -s $$view || { echo "read-back: missing or empty view $$view"; exit 1; }; done
	@echo "read-back: every view present and not empty"
	$(call handoff_check_level,tile,ras_tile)
	$(call handoff_check_level,top,ras_top,ras_tile fakeram_256x128 fakeram7_256x32)
	@echo "read-back: every view read back, logs in $(HANDOFF_CHECK)"

# Build the views of both levels, then read each one back
handoff: handoff-tile handoff-top
	@$(MAKE) --no-print-directory handoff-check
	@ls -l $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top

# Every level from the sources to GDS, the sign-off command on each, then the project's own checks
signoff: signoff-tile signoff-top bench flat-timing checks
