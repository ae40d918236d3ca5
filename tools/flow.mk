# Layout stages

LAYPNR ?= laypnr
TILE_DIR ?= build/tile
TOP_DIR ?= build/top
STAGE := python3 scripts/stage.py
LAYOUT_HOOKS := tools/layout_hooks.tcl

TILE_PLACED_DEF := $(TILE_DIR)/7_detail_place.def
TOP_PLACED_DEF := $(TOP_DIR)/7_detail_place.def
TILE_LEF := $(TILE_DIR)/views/ras_tile.lef
TILE_SLOW_LIB := $(TILE_DIR)/views/ras_tile_slow.lib

FLOW_COMMON := flow/settings.tcl flow/pins.tcl flow/scan_chains.tcl
TILE_SDC := constraints/tile_func.sdc constraints/tile_ports.sdc constraints/clock.sdc
TOP_SDC := constraints/top_func.sdc constraints/clock.sdc

export FLOW_HOME

# Run one stage of a level: $(1) level, $(2) results folder, $(3) stage number and name,
# $(4) script, $(5) further inputs; the level's environment comes from $(1)_ENV
define layout_stage
	@env $($(1)_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS) $(STAGE) --name "layout: $(1) $(3)" --stamp $(2)/$(3).inputs --log $(2)/logs/$(3).log \
	  --output $(2)/$(3).odb $(foreach input,$(4) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(5),--input $(input)) \
	  -- $(LAYPNR) -exit $(4)
endef

tile_ENV := FLOW_LEVEL=tile FLOW_RESULTS=$(TILE_DIR) FLOW_NETLIST=$(SYNTH_DIR)/tile/ras_tile.v \
	FLOW_SDC=constraints/tile_func.sdc
top_ENV := FLOW_LEVEL=top FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(SYNTH_DIR)/top/ras_top.v \
	FLOW_SDC=constraints/top_func.sdc FLOW_TILE_LEF=$(TILE_LEF) FLOW_TILE_LIB=$(TILE_SLOW_LIB)

.PHONY: place-tile place-top views-tile tile-stages top-stages

# Tile through detailed placement, each stage saving its database
tile-stages: synth-tile
	$(call layout_stage,tile,$(TILE_DIR),1_floorplan,flow/floorplan_tile.tcl,$(SYNTH_DIR)/tile/ras_tile.v $(TILE_SDC))
	$(call layout_stage,tile,$(TILE_DIR),2_taps,flow/taps.tcl,$(TILE_DIR)/1_floorplan.inputs)
	$(call layout_stage,tile,$(TILE_DIR),3_power_grid,flow/power_grid_tile.tcl,$(TILE_DIR)/2_taps.inputs)
	$(call layout_stage,tile,$(TILE_DIR),4_scan_swap,flow/scan_swap.tcl,$(TILE_DIR)/3_power_grid.inputs)
	$(call layout_stage,tile,$(TILE_DIR),5_global_place,flow/global_place.tcl,$(TILE_DIR)/4_scan_swap.inputs)
	$(call layout_stage,tile,$(TILE_DIR),6_scan_stitch,flow/scan_stitch_tile.tcl,$(TILE_DIR)/5_global_place.inputs)
	$(call layout_stage,tile,$(TILE_DIR),7_detail_place,flow/detail_place.tcl,$(TILE_DIR)/6_scan_stitch.inputs)
	@env $(tile_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS) $(STAGE) --name "layout: tile report" --stamp $(TILE_DIR)/reports/place.inputs --log $(TILE_DIR)/logs/report_place.log \
	  --output $(TILE_DIR)/reports/place.rpt --input flow/report_place.tcl --input $(TILE_DIR)/7_detail_place.inputs \
	  $(foreach input,$(FLOW_COMMON) $(TILE_SDC),--input $(input)) -- $(LAYPNR) -exit flow/report_place.tcl

place-tile: tile-stages

# Tile abstract and slow timing view for the top
views-tile: tile-stages
	@env $(tile_ENV) $(STAGE) --name "layout: tile views" --stamp $(TILE_DIR)/views/views.inputs --log $(TILE_DIR)/logs/abstract_tile.log \
	  --output $(TILE_LEF) --output $(TILE_SLOW_LIB) --input flow/abstract_tile.tcl --input $(TILE_DIR)/7_detail_place.inputs \
	  $(foreach input,$(FLOW_COMMON) $(TILE_SDC),--input $(input)) -- $(LAYPNR) -exit flow/abstract_tile.tcl

# Top through detailed placement
top-stages: synth-top
	$(call layout_stage,top,$(TOP_DIR),1_floorplan,flow/floorplan_top.tcl,flow/grid_top.tcl $(SYNTH_DIR)/top/ras_top.v $(TOP_SDC) $(TOP_DIR)/tileviews/copy.inputs)
	$(call layout_stage,top,$(TOP_DIR),2_taps,flow/taps.tcl,$(TOP_DIR)/1_floorplan.inputs)
	$(call layout_stage,top,$(TOP_DIR),3_power_grid,flow/power_grid_top.tcl,$(TOP_DIR)/2_taps.inputs)
	$(call layout_stage,top,$(TOP_DIR),4_scan_swap,flow/scan_swap.tcl,$(TOP_DIR)/3_power_grid.inputs)
	$(call layout_stage,top,$(TOP_DIR),5_global_place,flow/global_place.tcl,$(TOP_DIR)/4_scan_swap.inputs)
	$(call layout_stage,top,$(TOP_DIR),6_scan_stitch,flow/scan_stitch_top.tcl,$(TOP_DIR)/5_global_place.inputs)
	$(call layout_stage,top,$(TOP_DIR),7_detail_place,flow/top_place.tcl,$(TOP_DIR)/6_scan_stitch.inputs)
	@env $(top_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS) $(STAGE) --name "layout: top report" --stamp $(TOP_DIR)/reports/place.inputs --log $(TOP_DIR)/logs/report_place.log \
	  --output $(TOP_DIR)/reports/place.rpt --input flow/report_place.tcl --input $(TOP_DIR)/7_detail_place.inputs \
	  $(foreach input,$(FLOW_COMMON) $(TOP_SDC),--input $(input)) -- $(LAYPNR) -exit flow/report_place.tcl

place-top: top-stages
