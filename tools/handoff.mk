# Hand-off views and the whole sign-off

HANDOFF_DIR ?= build/handoff
TOP_ROUTED_VIEWS := $(TOP_DIR)/views_routed

.PHONY: views-routed-top handoff signoff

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

# Collect GDS, LEF, Liberty by corner, netlist, parasitics and constraints of both levels
handoff: gds-tile views-routed-tile gds-top views-routed-top
	@mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top
	cp $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_DIR)/final.spef $(HANDOFF_DIR)/tile/
	cp $(TILE_DIR)/views_routed/ras_tile.lef $(TILE_DIR)/views_routed/ras_tile_*.lib $(HANDOFF_DIR)/tile/
	cp constraints/clock.sdc constraints/tile_ports.sdc constraints/tile_func.sdc constraints/tile_shift.sdc $(HANDOFF_DIR)/tile/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(HANDOFF_DIR)/top/
	cp $(TOP_ROUTED_VIEWS)/ras_top.lef $(TOP_ROUTED_VIEWS)/ras_top_*.lib $(HANDOFF_DIR)/top/
	cp constraints/clock.sdc constraints/top_func.sdc constraints/top_shift.sdc $(HANDOFF_DIR)/top/
	@ls -l $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top

# Every level from the sources to GDS, the sign-off command on each, then the project's own checks
signoff: signoff-tile signoff-top bench checks flat-timing
