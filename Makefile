# Williton-RAS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include tools/route.mk
include tools/flat.mk
include tools/route_top.mk
include tools/handoff.mk

.PHONY: help ci model unit unit-decoder unit-tile unit-reorder unit-curves unit-gaps bench bench-simulator cases \
	check-floorplan gaps gaps-tile gaps-top signoff-function signoff-early corner proof image clean

help:
	@echo "make ci                 the checks that run on every landing"
	@echo "make model              reference model checks and the curve deviation study"
	@echo "make unit               unit tests of decoder, tile, reorder, curve unit, state store and gap deck"
	@echo "make bench              every testbench run in Verilator"
	@echo "make bench-simulator    every testbench run in the team simulator"
	@echo "make cases              regenerate tests/cases from the model"
	@echo "make proof              proof that the since_fire limit of the raster is free above 8"
	@echo "make synth              synthesis of tile and top"
	@echo "make place-tile         tile through detailed placement"
	@echo "make place-top          top through detailed placement"
	@echo "make signoff-function   sign-off lock, design, bench, coverage and mutant checks of both levels"
	@echo "make signoff-early      sign-off constraint checks of both levels before routing"
	@echo "make signoff            both levels to GDS, the sign-off command on each, and the project's own checks"
	@echo "make gaps               metal gaps at short edges on the whole die of both levels"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make image              picture of the top's hand-off GDS with its tiles and memories"

# Model and unit tests
model:
	python3 tests/model/test_model.py
	python3 model/deviation.py

unit: unit-decoder unit-tile unit-reorder unit-curves unit-store unit-gaps

unit-decoder:
	python3 tests/unit/decoder/run_decoder.py

unit-tile:
	python3 tests/unit/tile/run_tile_test.py

unit-reorder:
	BUILD_DIR=$(CURDIR)/build/unit/reorder bash tests/unit/reorder/run.sh 1

unit-curves:
	python3 tests/unit/curves/run_curves.py

unit-gaps:
	python3 tests/unit/gaps/run_gaps.py

# Testbench
cases:
	python3 tests/gen_cases.py

bench:
	scripts/bench.sh

# Proofs outside CI
proof:
	bash formal/run_since_fire.sh

# Floorplan and scan targets on the placed tile and top
check-floorplan: tile-stages
	python3 scripts/check_floorplan.py tile $(TILE_PLACED_DEF)

# Metal gaps at short edges on the whole die, which the kit's deck leaves out
gaps: gaps-tile gaps-top

gaps-tile: gds-tile
	@mkdir -p build/gaps
	python3 scripts/drc_gaps.py --gds $(TILE_FINAL).gds --top ras_tile --report build/gaps/tile.lyrdb \
	  --log build/gaps/tile.log --threads 4

gaps-top: gds-top
	@mkdir -p build/gaps
	python3 scripts/drc_gaps.py --gds $(TOP_FINAL).gds --top ras_top --report build/gaps/top.lyrdb \
	  --log build/gaps/top.log --threads 4

# Sign-off checks that need no layout
signoff-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-tile
	signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-top

# Constraint checks before routing
signoff-early: tile-stages synth-top
	signoff run signoff/tile.toml --early $(TILE_PLACED_DEF) -j 4 --out build/signoff/early-tile
	signoff run signoff/top.toml -D tile_views=none --early $(SYNTH_DIR)/top/ras_top.v -j 4 --out build/signoff/early-top

# Landing checks
ci: model unit signoff-function check-floorplan equiv-placed-tile signoff-early

# Picture of the merged top, for the README
image: handoff-top
	@mkdir -p build/images
	python3 scripts/gds_image.py --gds build/handoff/top/ras_top.gds --width 1200 --out build/images/top_gds.png

corner:
	python3 scripts/corner_study.py --out build/corner

clean:
	rm -rf build/*
