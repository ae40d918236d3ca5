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

.PHONY: synth synth-tile synth-top equiv-tile

synth: synth-tile synth-top
synth-tile: $(SYNTH_DIR)/tile/ras_tile.v
synth-top: $(SYNTH_DIR)/top/ras_top.v

# Synthesize the tile and count its cells by unit
$(SYNTH_DIR)/tile/ras_tile.v: tools/synth.tcl $(TILE_RTL) constraints/tile_func.sdc constraints/tile_ports.sdc $(SDC_COMMON)
	@mkdir -p $(@D)
	@echo "synthesis: tile, log in $(@D)/synth.log"
	@SYNTH_LIBERTY="$(SS_LIBERTY)" $(GATESYN) tools/synth.tcl tile ras_tile constraints/tile_func.sdc $(@D) \
	  $(TILE_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log
	@python3 scripts/count_cells.py $@ --liberty $(SS_LIBERTY) > $(@D)/units.txt
	@cat $(@D)/units.txt

# Synthesize the top, with the tile as an instance
$(SYNTH_DIR)/top/ras_top.v: tools/synth.tcl $(TOP_RTL) rtl/files.f constraints/top_func.sdc $(SDC_COMMON)
	@mkdir -p $(@D)
	@echo "synthesis: top, log in $(@D)/synth.log"
	@SYNTH_LIBERTY="$(SS_LIBERTY) $(MEMORY_LIBERTY)" $(GATESYN) tools/synth.tcl top ras_top constraints/top_func.sdc $(@D) \
	  $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log
	@python3 scripts/count_cells.py $@ --liberty $(SS_LIBERTY) > $(@D)/units.txt
	@cat $(@D)/units.txt

# Prove the tile netlist equal to its RTL in the functional mode. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one level below.
EQUIV_DIR := $(SYNTH_DIR)/tile/equiv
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

equiv-tile: $(SYNTH_DIR)/tile/ras_tile.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top ras_tile $(addprefix --lib ,$(SS_LIBERTY)) --remove-port east_scan \
	  -o $(EQUIV_DIR)/inputs/reference.v $(TILE_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	sed -e '1,/);/s/ east_scan,//' -e 's/^\( *\)output \[3:0\] east_scan;/\1wire [3:0] east_scan;/' \
	  $< > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/tile/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' "$$TILE_EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: tile, log in $(EQUIV_DIR)/eqcheck.log"
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml
