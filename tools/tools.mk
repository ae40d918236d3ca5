# Synthesis and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_DIR ?= build/synth

# Collect the slow corner libraries, SRAMs last
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
MEMORY_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_256x32.lib

# List the sources of each level
TILE_RTL := rtl/ras_clock_gate.sv $(sort $(wildcard rtl/ras_tile*.sv))
TOP_RTL = $(shell cat rtl/files.f)
SDC_COMMON := constraints/clock.sdc

.PHONY: synth synth-tile synth-top equiv-tile equiv-placed-tile

synth: synth-tile synth-top

# Synthesize the tile and count its cells by unit, again only when an input's content changes
synth-tile:
	@SYNTH_LIBERTY="$(SS_LIBERTY)" python3 scripts/stage.py --name "synthesis: tile" \
	  --stamp $(SYNTH_DIR)/tile/synth.inputs --log $(SYNTH_DIR)/tile/synth.log --output $(SYNTH_DIR)/tile/ras_tile.v \
	  $(foreach input,tools/synth.tcl $(TILE_RTL) constraints/tile_func.sdc constraints/tile_ports.sdc $(SDC_COMMON),--input $(input)) \
	  -- $(GATESYN) tools/synth.tcl tile ras_tile constraints/tile_func.sdc $(SYNTH_DIR)/tile $(TILE_RTL)
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/tile/synth.log || true
	@python3 scripts/count_cells.py $(SYNTH_DIR)/tile/ras_tile.v --liberty $(SS_LIBERTY) > $(SYNTH_DIR)/tile/units.txt
	@cat $(SYNTH_DIR)/tile/units.txt

# Synthesize the top, with the tile as an instance
synth-top:
	@SYNTH_LIBERTY="$(SS_LIBERTY) $(MEMORY_LIBERTY)" python3 scripts/stage.py --name "synthesis: top" \
	  --stamp $(SYNTH_DIR)/top/synth.inputs --log $(SYNTH_DIR)/top/synth.log --output $(SYNTH_DIR)/top/ras_top.v \
	  $(foreach input,tools/synth.tcl rtl/files.f $(TOP_RTL) constraints/top_func.sdc $(SDC_COMMON),--input $(input)) \
	  -- $(GATESYN) tools/synth.tcl top ras_top constraints/top_func.sdc $(SYNTH_DIR)/top $(TOP_RTL)
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/top/synth.log || true
	@python3 scripts/count_cells.py $(SYNTH_DIR)/top/ras_top.v --liberty $(SS_LIBERTY) > $(SYNTH_DIR)/top/units.txt
	@cat $(SYNTH_DIR)/top/units.txt

# Prove a tile netlist equal to its RTL in the functional mode. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one level below. The scan
# outputs are taken off both sides, since the RTL ties them low and the netlist drives them from the chains.
comma := ,
define TILE_EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'ras_tile'
verilog_design2_top: 'ras_tile'
liberty_files: [$(subst $() ,$(comma) ,$(strip $(SS_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
export TILE_EQUIV_JOB

# $(1) netlist, $(2) working folder
define tile_equiv
	rm -rf $(2)
	mkdir -p $(2)/inputs
	$(GATESYN) ref --top ras_tile $(addprefix --lib ,$(SS_LIBERTY)) --remove-port east_scan \
	  -o $(2)/inputs/reference.v $(TILE_RTL) > $(2)/reference.log 2>&1 \
	  || (tail -20 $(2)/reference.log; exit 1)
	sed -e '1,/);/s/ east_scan,//' -e 's/^\( *\)output \[3:0\] east_scan;/\1wire [3:0] east_scan;/' \
	  $(1) > $(2)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/tile/stages $(2)/inputs/stages
	printf '%s\n' "$$TILE_EQUIV_JOB" > $(2)/job.yaml
	@echo "equivalence: $(1) against the RTL, log in $(2)/eqcheck.log"
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml
endef

equiv-tile: synth-tile
	$(call tile_equiv,$(SYNTH_DIR)/tile/ras_tile.v,$(SYNTH_DIR)/tile/equiv)

# The last netlist of the tile's flow through placement
equiv-placed-tile: tile-stages
	$(call tile_equiv,$(TILE_DIR)/7_detail_place.v,$(TILE_DIR)/equiv)

# Prove the top's synthesized netlist equal to its RTL, the tiles and SRAMs compared at their pins
TOP_EQUIV_DIR ?= $(SYNTH_DIR)/top/equiv
define TOP_EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'ras_top'
verilog_design2_top: 'ras_top'
liberty_files: [$(subst $() ,$(comma) ,$(strip $(SS_LIBERTY) $(MEMORY_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 16
hints: ['inputs/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
export TOP_EQUIV_JOB

.PHONY: equiv-top
equiv-top: synth-top
	rm -rf $(TOP_EQUIV_DIR)
	mkdir -p $(TOP_EQUIV_DIR)/inputs
	$(GATESYN) ref --top ras_top $(addprefix --lib ,$(SS_LIBERTY) $(MEMORY_LIBERTY)) --blackbox ras_tile \
	  --remove-port scan_out -o $(TOP_EQUIV_DIR)/inputs/reference.v $(TOP_RTL) > $(TOP_EQUIV_DIR)/reference.log 2>&1 \
	  || (tail -20 $(TOP_EQUIV_DIR)/reference.log; exit 1)
	sed -e '1,/);/s/ scan_out,//' -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
	  $(SYNTH_DIR)/top/ras_top.v > $(TOP_EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/top/stages $(TOP_EQUIV_DIR)/inputs/stages
	printf '%s\n' "$$TOP_EQUIV_JOB" > $(TOP_EQUIV_DIR)/job.yaml
	@echo "equivalence: $(SYNTH_DIR)/top/ras_top.v against the RTL, log in $(TOP_EQUIV_DIR)/eqcheck.log"
	cd $$(realpath $(TOP_EQUIV_DIR)) && $(EQCHECK) --config job.yaml
