# Four-state reset simulation of the RTL, with poppy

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

SIMULATE = poppy sim $(RTL) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset/reset_tb.sv --top reset_tb \
	--seed $(RESET_SEED) -nospecify --threads $(THREADS)
TWO_STATE = --two-state=random:$(RESET_START_SEED) --two-state-module jerez_ogf

.PHONY: check
check: $(RTL) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)
	@echo "reset: RTL from $(RTL_DIR)"
	@failed=0; \
	for start in unknown random; do \
	    for sequence in $(RESET_SEQUENCES); do \
	        log=$(RESET_DIR)/$$sequence-$$start.log; \
	        if [ $$start = random ]; then options="$(TWO_STATE)"; else options=""; fi; \
	        $(SIMULATE) $$options +reset=$$sequence > $$log 2>&1; status=$$?; \
	        if [ $$status = 0 ] && grep -q "^reset: PASS" $$log; then \
	            echo "reset: $$sequence, $$start start: PASS, $$(grep 'cycles checked' $$log | sed 's/^reset: //')"; \
	        else \
	            echo "reset: $$sequence, $$start start: FAIL (exit $$status), see $$log"; \
	            grep -E "^ERROR|error:" $$log | head -5; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	if [ $$failed != 0 ]; then echo "reset: FAIL, $$failed of 6 runs failed"; exit 1; fi; \
	echo "reset: PASS, 6 runs"
