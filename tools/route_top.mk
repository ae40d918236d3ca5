# Top back end: tile copy, clock tree, routing, finishing, layout and sign-off
# The tile's back-end rules (route.mk) come first: the top takes its views, cell layouts and hooks.

TOP_TILE := $(TOP_DIR)/tileviews
TOP_FINAL := $(TOP_DIR)/final
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_LAYOUT_HOOKS := tools/layout_hooks_top.tcl

# Take the top's tile from its own copy of the routed tile's views and layout
# Later work on the tile then cannot change a top run under way. The digest of the copy goes into
# the environment, which the stage runner hashes, so a new copy places the top again.
top_ENV = FLOW_LEVEL=top FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(SYNTH_DIR)/top/ras_top.v \
	FLOW_SDC=constraints/top_func.sdc FLOW_TILE_LEF=$(TOP_TILE)/ras_tile.lef \
	FLOW_TILE_LIB=$(TOP_TILE)/ras_tile_slow.lib FLOW_TILE_VIEWS=$(TOP_TILE) \
	FLOW_TILE_COPY=$(shell cat $(TOP_TILE)/copy.inputs 2>/dev/null)

.PHONY: top-tile-views route-top gds-top signoff-top signoff-top-timing

# Copy the routed tile's views and layout for the top
top-tile-views: views-routed-tile gds-tile
	@$(STAGE) --name "layout: top tile copy" --stamp $(TOP_TILE)/copy.inputs --log $(TOP_DIR)/logs/tile_copy.log \
	  $(foreach output,ras_tile.lef ras_tile_slow.lib ras_tile_typical.lib ras_tile_fast.lib ras_tile.gds,--output $(TOP_TILE)/$(output)) \
	  $(foreach input,ras_tile.lef ras_tile_slow.lib ras_tile_typical.lib ras_tile_fast.lib,--input $(TILE_ROUTED_VIEWS)/$(input)) \
	  --input $(TILE_FINAL).gds \
	  -- sh -c 'mkdir -p $(TOP_TILE) && cp -v $(addprefix $(TILE_ROUTED_VIEWS)/,ras_tile.lef ras_tile_slow.lib ras_tile_typical.lib ras_tile_fast.lib) $(TOP_TILE)/ && cp -v $(TILE_FINAL).gds $(TOP_TILE)/ras_tile.gds'

top-stages: top-tile-views

# Run one back-end stage of the top: $(1) stage, $(2) script, $(3) further inputs
define top_route_stage
	@env $(top_ENV) FLOW_HOOKS=$(TOP_LAYOUT_HOOKS) $(STAGE) --name "layout: top $(1)" --stamp $(TOP_DIR)/$(1).inputs \
	  --log $(TOP_DIR)/logs/$(1).log --output $(TOP_DIR)/$(1).odb \
	  $(foreach input,$(2) flow/settings_top.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) $(TOP_LAYOUT_HOOKS) $(TOP_SDC) $(3),--input $(input)) \
	  -- $(LAYPNR) -exit $(2)
endef

# Tree with the tile trunk, global and detailed routing, then fill and the final database
route-top: top-stages
	$(call top_route_stage,8_cts,flow/cts_top.tcl,$(TOP_DIR)/7_detail_place.inputs)
	$(call top_route_stage,9_global_route,flow/global_route_top.tcl,$(TOP_DIR)/8_cts.inputs)
	$(call top_route_stage,10_detail_route,flow/detail_route_top.tcl,$(TOP_DIR)/9_global_route.inputs)
	$(call top_route_stage,11_finish,flow/finish_top.tcl,$(TOP_DIR)/10_detail_route.inputs)

# Stream the routed top with the cells' and the tile's own layouts
# The kit's memories have no layout and stay empty cells, which sign-off takes as black boxes.
gds-top: route-top
	@$(STAGE) --name "layout: top gds" --stamp $(TOP_FINAL).gds.inputs --log $(TOP_DIR)/logs/gds_merge.log \
	  --output $(TOP_FINAL).gds \
	  $(foreach input,scripts/gds_merge_top.py scripts/gds_merge.py $(TOP_DIR)/11_finish.inputs $(TOP_TILE)/copy.inputs,--input $(input)) \
	  -- $(PYTHON) scripts/gds_merge_top.py --def $(TOP_FINAL).def --top ras_top \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEF) $(RAM_LEF) $(TOP_TILE)/ras_tile.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(TOP_TILE)/ras_tile.gds) --black-box 'fakeram*' --out $(TOP_FINAL).gds

# Sign-off of the routed top: all checks, or timing and limits alone between layouts
signoff-top: gds-top
	$(SIGNOFF) run signoff/top.toml $(SIGNOFF_FLAGS) -j 4 --out build/signoff/top

signoff-top-timing: route-top
	$(SIGNOFF) run signoff/top.toml --only slack,electrical -j 4 --out build/signoff/top-timing

# Tell what the synthesized top's buffers and inverters serve, and count the routed top's cells by origin
.PHONY: cells-top
cells-top: route-top
	@python3 scripts/count_cells.py $(SYNTH_DIR)/top/ras_top.v --buffers \
	  --liberty $(SS_LIBERTY) $(MEMORY_LIBERTY) $(TOP_TILE)/ras_tile_slow.lib > $(SYNTH_DIR)/top/buffers.txt
	@python3 scripts/count_cells.py $(TOP_DIR)/final.v --layout > $(TOP_DIR)/reports/cells.txt
	@cat $(SYNTH_DIR)/top/buffers.txt $(TOP_DIR)/reports/cells.txt
