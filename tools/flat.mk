# Flat timing of the top with every tile as its netlist

LAYPNR ?= laypnr
TILE_DIR ?= build/tile
TOP_DIR ?= build/top
FLAT_DIR ?= build/checks/flat
FLAT_SESSIONS := func_slow shift_slow func_fast shift_fast
FLAT_SDC_DIR ?= constraints

# Take the routed top, or else its latest stage, whose parasitics are then estimated from placement
FLAT_TOP_STAGES := final 11_finish 10_detail_route 9_global_route 8_cts 7_detail_place
FLAT_TOP_STAGE ?= $(firstword $(foreach stage,$(FLAT_TOP_STAGES),$(if $(wildcard $(TOP_DIR)/$(stage).v),$(stage))) 7_detail_place)
FLAT_TILE_NETLIST ?= $(TILE_DIR)/final.v
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_TOP_DB ?= $(TOP_DIR)/$(FLAT_TOP_STAGE).odb

# Prefer sign-off's extraction of a corner where it is newer than the netlist
# FLAT_TILE_SPEF or FLAT_TOP_SPEF, where given, serve every corner.
flat_newer = $(shell test -f $(1) -a $(1) -nt $(2) && echo $(1))
flat_signoff_spef = $(call flat_newer,build/signoff/$(1)/parasitics/$(2).spef,$(3))
flat_tile_spef = $(or $(FLAT_TILE_SPEF),$(call flat_signoff_spef,tile,$(1),$(FLAT_TILE_NETLIST)),$(TILE_DIR)/final.spef)
flat_top_final_spef = $(or $(call flat_signoff_spef,top,$(1),$(FLAT_TOP_NETLIST)),$(TOP_DIR)/final.spef)
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(if $(filter final,$(FLAT_TOP_STAGE)),$(call flat_top_final_spef,$(1))))

.PHONY: flat-timing

# Time one mode at one corner: $(1) mode, $(2) corner, $(3) corner code
# A session that stops early leaves no result, which the summary counts as a failure.
define flat_session
	@rm -f $(FLAT_DIR)/$(1)_$(2)/result.txt
	-@env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC_DIR)/top_$(1).sdc \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(3)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(3)) FLAT_TOP_DB=$(FLAT_TOP_DB) \
	  $(LAYPNR) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  grep -v -E '^(read |\[INFO |\[WARNING (STA-0198|ORD-2011)|wrote .* sha256=)' $(FLAT_DIR)/$(1)_$(2).log
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(call flat_session,func,slow,SS)
	$(call flat_session,shift,slow,SS)
	$(call flat_session,func,fast,FF)
	$(call flat_session,shift,fast,FF)
	@passed=0; failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  result=$(FLAT_DIR)/$$session/result.txt; \
	  if [ -f $$result ]; then \
	    set -- $$(tail -n 1 $$result); \
	    echo "$$session: $$1 passed, $$3 failed"; \
	    passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	  else \
	    echo "$$session: FAIL, the session ended without a result (see $(FLAT_DIR)/$$session.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
