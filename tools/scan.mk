# Scan shift simulation of a placed netlist, with poppy

# Run from the project's root through $(SCAN_SIM) in tools.mk. The chain
# table and the netlist come from the database in one laypnr session; the
# netlist runs on the kit's cell models with their timing checks off.
include tools/tools.mk

FLOW_BUILD ?= build/flow
SCAN_STAGE ?= 3_4_place
SCAN_DIR ?= $(FLOW_BUILD)/scan_sim
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v
SCAN_SEED ?= 1
SCAN_BREAK_CHAIN ?= 2
SCAN_BREAK_POSITION ?= 1000
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = sim/fakeregfile_128x64.v sim/fakeram7_256x32.v

SIMULATE = poppy sim $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(1) tests/scan/scan_tb.sv --top scan_tb \
	--seed $(SCAN_SEED) -nospecify --timescale 1ns/1ps --threads $(THREADS) +chains=$(SCAN_DIR)/chains.txt

.PHONY: check broken
check: $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/cells.v tests/scan/scan_tb.sv
	@echo "scan: simulating $(SCAN_NETLIST)"
	@{ $(call SIMULATE,$(SCAN_NETLIST)); echo $$? > $(SCAN_DIR)/status; } 2>&1 | tee $(SCAN_DIR)/scan_sim.log
	@if [ "$$(cat $(SCAN_DIR)/status)" != 0 ] || ! grep -q "^scan: PASS" $(SCAN_DIR)/scan_sim.log; then \
	    echo "scan: FAIL (exit $$(cat $(SCAN_DIR)/status)), see $(SCAN_DIR)/scan_sim.log"; exit 1; \
	fi

# The same run on a copy with one link bypassed, which must fail
broken: $(SCAN_DIR)/broken.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/cells.v tests/scan/scan_tb.sv
	@echo "scan: simulating $(SCAN_DIR)/broken.v, which must fail"
	@{ $(call SIMULATE,$(SCAN_DIR)/broken.v); echo $$? > $(SCAN_DIR)/broken.status; } 2>&1 | tee $(SCAN_DIR)/broken.log
	@if [ "$$(cat $(SCAN_DIR)/broken.status)" = 0 ]; then echo "scan: FAIL, the broken chain passed"; exit 1; fi
	@echo "scan: the broken chain failed (exit $$(cat $(SCAN_DIR)/broken.status)), as it must"

# chain table and netlist
$(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt: $(FLOW_BUILD)/$(SCAN_STAGE).odb tests/scan/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan: tracing the chains of $(SCAN_STAGE)"
	@SCAN_DB=$< SCAN_CHAINS=$(SCAN_DIR)/chains.txt SCAN_ORDER=$(SCAN_DIR)/chain_order.tsv SCAN_NETLIST=$(SCAN_DIR)/netlist.v \
	    $(PNR) -log $(SCAN_DIR)/netlist.log tests/scan/scan_netlist.tcl > /dev/null || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	@grep "^scan chains" $(SCAN_DIR)/netlist.log

$(SCAN_DIR)/broken.v: $(FLOW_BUILD)/$(SCAN_STAGE).odb $(SCAN_DIR)/chains.txt tests/scan/break_link.tcl
	@SCAN_DB=$< SCAN_ORDER=$(SCAN_DIR)/chain_order.tsv SCAN_NETLIST=$@ \
	    SCAN_BREAK_CHAIN=$(SCAN_BREAK_CHAIN) SCAN_BREAK_POSITION=$(SCAN_BREAK_POSITION) \
	    $(PNR) -log $(SCAN_DIR)/broken_netlist.log tests/scan/break_link.tcl > /dev/null || (tail -20 $(SCAN_DIR)/broken_netlist.log; exit 1)
	@grep "^scan break" $(SCAN_DIR)/broken_netlist.log

# cell models of the three thresholds, outside the checkout
$(SCAN_DIR)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(SCAN_DIR)
	@tclsh tests/scan/cell_models.tcl $(CELL_MODELS) $@
