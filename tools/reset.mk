# Four-state reset simulation of the RTL, or of a layout's netlist, with poppy

# Run from the project's root through $(RESET_SIM) in tools.mk. Each reset
# sequence runs once from the unknown state and once from a random
# two-state start of the block. The clock gate is the kit's cell model.
include tools/tools.mk

RTL_DIR ?= rtl
RESET_DIR ?= build/reset
RESET_SEED ?= 1
RESET_START_SEED ?= 7
RESET_SEQUENCES = both clk pclk
RTL = $(RTL_DIR)/ogf_pkg.sv $(filter-out $(RTL_DIR)/ogf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CLOCK_GATE_MODEL = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS = sim/fakeregfile_128x64.v sim/fakeram7_256x32.v

# With RESET_NETLIST set, the netlist of a layout runs on the kit's cell
# models (RESET_CELLS, as the scan simulation writes them) in place of the RTL.
RESET_NETLIST ?=
RESET_CELLS ?=
# A run RUN_SEQUENCE_START that fails may stand as a miss listed in
# tb/pending under the row RESET_LISTED_SEQUENCE_START; a listed run that
# passes fails the check, so that the row is removed.
RESET_LISTED ?=
ifeq ($(RESET_NETLIST),)
RESET_DESIGN = $(RTL) $(CLOCK_GATE_MODEL)
RESET_SOURCE = RTL from $(RTL_DIR)
RESET_OPTIONS =
else
RESET_DESIGN = $(RESET_CELLS) $(RESET_NETLIST)
RESET_SOURCE = netlist $(RESET_NETLIST)
RESET_OPTIONS = --timescale 1ns/1ps
endif

SIMULATE = poppy sim $(RESET_DESIGN) $(MACRO_MODELS) tests/reset/reset_tb.sv --top reset_tb \
	--seed $(RESET_SEED) -nospecify $(RESET_OPTIONS) --threads $(THREADS)
TWO_STATE = --two-state=random:$(RESET_START_SEED) --two-state-module jerez_ogf

.PHONY: check
check: $(RTL) $(RESET_NETLIST) $(RESET_CELLS) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)
	@echo "reset: $(RESET_SOURCE)"
	@failed=0; listed=0; \
	for start in unknown random; do \
	    for sequence in $(RESET_SEQUENCES); do \
	        log=$(RESET_DIR)/$$sequence-$$start.log; \
	        row="$(RESET_LISTED)_$${sequence}_$$start"; \
	        if [ -n "$(RESET_LISTED)" ] && grep -q "^$$row " tb/pending; then is_listed=1; else is_listed=0; fi; \
	        if [ $$start = random ]; then options="$(TWO_STATE)"; else options=""; fi; \
	        $(SIMULATE) $$options +reset=$$sequence > $$log 2>&1; status=$$?; \
	        if [ $$status = 0 ] && grep -q "^reset: PASS" $$log; then \
	            echo "reset: $$sequence, $$start start: PASS, $$(grep 'cycles checked' $$log | sed 's/^reset: //')"; \
	            if [ $$is_listed = 1 ]; then \
	                echo "reset: tb/pending lists $$row, which now passes: remove the row"; failed=$$((failed + 1)); \
	            fi; \
	        else \
	            grep -E "^ERROR|error:" $$log | head -5; \
	            if [ $$is_listed = 1 ]; then \
	                echo "reset: $$sequence, $$start start: FAIL (exit $$status), a listed miss (tb/pending $$row), see $$log"; \
	                listed=$$((listed + 1)); \
	            else \
	                echo "reset: $$sequence, $$start start: FAIL (exit $$status), see $$log"; \
	                failed=$$((failed + 1)); \
	            fi; \
	        fi; \
	    done; \
	done; \
	if [ $$failed != 0 ]; then echo "reset: FAIL, $$failed of 6 runs failed or listed wrongly"; exit 1; fi; \
	if [ $$listed != 0 ]; then echo "reset: $$((6 - listed)) of 6 runs pass, $$listed fails as listed in tb/pending, none fails unlisted"; \
	else echo "reset: PASS, 6 runs"; fi
