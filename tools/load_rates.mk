# Register load rates on the workload, with poppy

# Run from the project's root through $(LOAD_RATES) in tools.mk. A first run
# of a nanosecond dumps only the definitions of the design's scopes, from
# which scripts/load_rates.py finds the registers of the RTL. A second run of
# the whole workload dumps those registers and their clocks, and the script
# counts, for each group of registers, the edges of its clock within the
# frame at which any of its bits takes a new value.
include tools/tools.mk

LOAD_RTL_DIR ?= build/rtl_m1
LOAD_DIR ?= build/loadrate
LOAD_SEED ?= 1
LOAD_PERIOD_NS ?= 1
LOAD_KEEP_DUMP ?= no
LOAD_BENCH_REVISION ?= tb/ogf_tb_revision_m1.sv

RTL = $(LOAD_RTL_DIR)/ogf_pkg.sv $(filter-out $(LOAD_RTL_DIR)/ogf_pkg.sv,$(sort $(wildcard $(LOAD_RTL_DIR)/*.sv)))
CLOCK_GATE_MODEL = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS = sim/fakeregfile_128x64.v sim/fakeram7_256x32.v
BENCH = $(LOAD_BENCH_REVISION) tb/ogf_tb_apb.sv tb/jerez_ogf_tb.sv

# Unpacked register arrays are dumped only with +vcd_arrays.
SIMULATE = poppy sim $(MACRO_MODELS) $(BENCH) $(RTL) $(CLOCK_GATE_MODEL) --top jerez_ogf_tb --seed $(LOAD_SEED) \
	-nospecify --timescale 1ns/1ps --threads $(THREADS) +test=workload +period_ns=$(LOAD_PERIOD_NS) +vcd_arrays

SCRIPT = python3 scripts/load_rates.py

.PHONY: load_rates
load_rates:
	@test -f $(LOAD_RTL_DIR)/ogf_pkg.sv || { echo "load rates: no RTL in $(LOAD_RTL_DIR)"; exit 1; }
	@mkdir -p $(LOAD_DIR)
	@rm -f $(LOAD_DIR)/header.vcd $(LOAD_DIR)/registers.vcd $(LOAD_DIR)/load_rates.tsv

# scopes of the design
	@echo "load rates: scopes of $(LOAD_RTL_DIR)"
	@$(SCRIPT) header --dump $(LOAD_DIR)/header.vcd --output $(LOAD_DIR)/header.sv
	@$(SIMULATE) $(LOAD_DIR)/header.sv --top load_rate_header > $(LOAD_DIR)/header.log 2>&1 \
	    || { tail -20 $(LOAD_DIR)/header.log; exit 1; }
	@test -s $(LOAD_DIR)/header.vcd || { echo "load rates: the first run wrote no $(LOAD_DIR)/header.vcd"; exit 1; }

# registers and their clocks over the workload
	@$(SCRIPT) dumper --rtl $(LOAD_RTL_DIR) --header $(LOAD_DIR)/header.vcd --dump $(LOAD_DIR)/registers.vcd \
	    --output $(LOAD_DIR)/dump.sv --registers $(LOAD_DIR)/registers.tsv
	@echo "load rates: workload on $(LOAD_RTL_DIR)"
	@$(SIMULATE) $(LOAD_DIR)/dump.sv --top load_rate_dump > $(LOAD_DIR)/workload.log 2>&1 \
	    || { tail -20 $(LOAD_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(LOAD_DIR)/workload.log || { echo "load rates: the workload run did not pass"; exit 1; }
	@echo "load rates: dump of $$(du -h $(LOAD_DIR)/registers.vcd | cut -f1)"

# table
	@$(SCRIPT) table --registers $(LOAD_DIR)/registers.tsv --log $(LOAD_DIR)/workload.log \
	    --vcd $(LOAD_DIR)/registers.vcd --output $(LOAD_DIR)/load_rates.tsv
	@head -2 $(LOAD_DIR)/load_rates.tsv
	@if [ "$(LOAD_KEEP_DUMP)" != yes ]; then rm -f $(LOAD_DIR)/registers.vcd; fi
