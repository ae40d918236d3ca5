# Tile back end: clock tree, routing, finishing, layout and views

PYTHON ?= python3
SIGNOFF ?= signoff
# Extra options of the whole runs, such as --record or --release
SIGNOFF_FLAGS ?=
TILE_FINAL := $(TILE_DIR)/final
TILE_ROUTED_VIEWS := $(TILE_DIR)/views_routed
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: route-tile gds-tile views-routed-tile signoff-tile signoff-tile-timing

# Run one back-end stage of the tile with the layout tool's hooks: $(1) stage, $(2) script, $(3) further inputs
LAYOUT_HOOKS := tools/layout_hooks.tcl
define route_stage
	@env $(tile_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS) $(STAGE) --name "layout: tile $(1)" --stamp $(TILE_DIR)/$(1).inputs \
	  --log $(TILE_DIR)/logs/$(1).log --output $(TILE_DIR)/$(1).odb \
	  $(foreach input,$(2) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(3),--input $(input)) \
	  -- $(LAYPNR) -exit $(2)
endef

# Tree, global and detailed routing, then fill and the final database
route-tile: tile-stages
	$(call route_stage,8_cts,flow/cts.tcl,$(TILE_DIR)/7_detail_place.inputs)
	$(call route_stage,9_global_route,flow/global_route.tcl,$(TILE_DIR)/8_cts.inputs)
	$(call route_stage,10_detail_route,flow/detail_route.tcl,$(TILE_DIR)/9_global_route.inputs)
	$(call route_stage,11_finish,flow/finish.tcl,$(TILE_DIR)/10_detail_route.inputs)

# Stream the routed tile with the cells' own layouts
gds-tile: route-tile
	@$(STAGE) --name "layout: tile gds" --stamp $(TILE_FINAL).gds.inputs --log $(TILE_DIR)/logs/gds_merge.log \
	  --output $(TILE_FINAL).gds \
	  $(foreach input,scripts/gds_merge.py $(TILE_DIR)/11_finish.inputs,--input $(input)) \
	  -- $(PYTHON) scripts/gds_merge.py --def $(TILE_FINAL).def --top ras_tile \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
	  --out $(TILE_FINAL).gds

# Abstract and one timing view a corner, each corner in a session of its own
define tile_view
	@env $(tile_ENV) FLOW_CORNER=$(1) $(STAGE) --name "layout: tile $(1) view" \
	  --stamp $(TILE_ROUTED_VIEWS)/$(1).inputs --log $(TILE_DIR)/logs/views_$(1).log \
	  $(foreach output,ras_tile_$(1).lib $(2),--output $(TILE_ROUTED_VIEWS)/$(output)) \
	  $(foreach input,flow/views_tile.tcl $(FLOW_COMMON) $(TILE_SDC) $(TILE_DIR)/11_finish.inputs,--input $(input)) \
	  -- $(LAYPNR) -exit flow/views_tile.tcl
endef

views-routed-tile: route-tile
	$(call tile_view,slow,ras_tile.lef)
	$(call tile_view,typical)
	$(call tile_view,fast)

# Sign-off of the routed tile: all checks, or timing and limits alone between layouts
signoff-tile: gds-tile
	$(SIGNOFF) run signoff/tile.toml $(SIGNOFF_FLAGS) -j 4 --out build/signoff/tile

signoff-tile-timing: route-tile
	$(SIGNOFF) run signoff/tile.toml --only slack,electrical -j 4 --out build/signoff/tile-timing
