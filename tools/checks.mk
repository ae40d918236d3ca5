# Project checks: scan shift, four-state reset and targets

GATESYN ?= gatesyn
POPPY ?= poppy
CHECKS_DIR ?= build/checks
CHECK_SEED ?= 1

# Prefer the routed netlists, and fall back to the placed ones
SCAN_TILE_NETLIST ?= $(firstword $(wildcard build/tile/final.v) build/tile/7_detail_place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/top/final.v) build/top/7_detail_place.v)

CHECK_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(sort $(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
CELL_MODELS := $(CHECKS_DIR)/cells.v
SCAN_MODELS := --models $(CELL_MODELS) --models tb/models/ICGx1_ASAP7_75t_R.sv
SCAN_SIMULATE := $(POPPY) sim -nospecify --top scan_bench --seed $(CHECK_SEED)

XPROP_TILE_RTL := rtl/ras_clock_gate.sv $(sort $(wildcard rtl/ras_tile*.sv)) tb/models/ICGx1_ASAP7_75t_R.sv
XPROP_CASE ?= tests/cases/random/input.hex

.PHONY: checks check-scan scan-tile scan-top check-xprop xprop-tile xprop-top check-targets

checks: check-scan check-xprop check-targets gaps

# Write delay-free cell models from the kit's Liberty; clock gates get none and are modelled by the test
$(CELL_MODELS): $(CHECK_LIBERTY)
	@mkdir -p $(CHECKS_DIR)
	$(GATESYN) models $(addprefix --lib ,$(CHECK_LIBERTY)) -o $@ > $(CHECKS_DIR)/cells.log 2>&1 \
	  || (cat $(CHECKS_DIR)/cells.log; exit 1)

check-scan: scan-tile scan-top

# Shift through the four tile chains, west_scan to east_scan
scan-tile: $(CELL_MODELS)
	python3 tests/scan/scan_shift.py --netlist $(SCAN_TILE_NETLIST) $(SCAN_MODELS) \
	  --top ras_tile --scan-in west_scan --scan-out east_scan --work $(CHECKS_DIR)/scan/tile \
	  -- $(SCAN_SIMULATE)

# Shift through the block's eight chains, the first four through every tile
scan-top: $(CELL_MODELS)
	python3 tests/scan/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) $(SCAN_MODELS) \
	  --models tb/models/fakeram_256x128.sv --models tb/models/fakeram7_256x32.sv \
	  --top ras_top --scan-in scan_in --scan-out scan_out --block ras_tile:west_scan:east_scan \
	  --work $(CHECKS_DIR)/scan/top -- $(SCAN_SIMULATE)

check-xprop: xprop-tile xprop-top

# Reset the tile from an unknown state and watch its control outputs
xprop-tile:
	@mkdir -p $(CHECKS_DIR)/xprop
	$(POPPY) sim $(XPROP_TILE_RTL) tests/xprop/xprop_tile_tb.sv --top xprop_tile_bench --seed $(CHECK_SEED) \
	  2>&1 | tee $(CHECKS_DIR)/xprop/tile.log; exit $${PIPESTATUS[0]}

# Reset the block from an unknown state, twice, with a generated case as traffic
xprop-top:
	@mkdir -p $(CHECKS_DIR)/xprop
	$(POPPY) sim -f rtl/files.f tb/models/*.sv tests/xprop/xprop_top_tb.sv --top xprop_top_bench \
	  --seed $(CHECK_SEED) +case=$(XPROP_CASE) 2>&1 | tee $(CHECKS_DIR)/xprop/top.log; exit $${PIPESTATUS[0]}

# Measure the targets that sign-off leaves out
check-targets:
	python3 scripts/check_targets.py

# Every testbench run in the four-state simulator
.PHONY: bench-simulator
bench-simulator:
	BENCH_SIMULATOR="$(POPPY) sim" scripts/bench.sh --simulator

# State store of the curve unit alone, in four states
.PHONY: unit-store
unit-store:
	@mkdir -p build/unit/store
	cd build/unit/store && $(POPPY) sim $(CURDIR)/rtl/ras_clock_gate.sv $(CURDIR)/tb/models/ICGx1_ASAP7_75t_R.sv \
	  $(CURDIR)/rtl/ras_fd_store.sv $(CURDIR)/tests/unit/store/store_bench.sv --top store_bench --seed $(CHECK_SEED)
