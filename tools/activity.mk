# Workload activity of a layout netlist, with poppy

# Run from the project's root through $(ACTIVITY) in tools.mk. A run of the
# RTL gives the first and last edge of the workload's frame, and a run of
# the netlist, on the kit's cell models with their timing checks off,
# counts each net's toggles between them into a SAIF file.
include tools/tools.mk

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl
ACTIVITY_DB ?= $(FLOW_BUILD)/3_4_place.odb
ACTIVITY_DIR ?= $(FLOW_BUILD)/ir
ACTIVITY_SEED ?= 1
ACTIVITY_PERIOD_NS ?= 1
# The frame's first and last edge: the bench's figures, or with
# ACTIVITY_EDGES=printed the times that the run prints at the frame's start
# and completion. The figures count edges at the nominal period, but the
# bench's clock runs at its half period rounded to 1 ps (0.938 ns for
# 0.9375), so at such a period only the printed times are the run's own.
ACTIVITY_EDGES ?= figures
RTL = $(RTL_DIR)/ogf_pkg.sv $(filter-out $(RTL_DIR)/ogf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CLOCK_GATE_MODEL = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS = sim/fakeregfile_128x64.v sim/fakeram7_256x32.v
BENCH_REVISION ?= tb/ogf_tb_revision.sv
BENCH = $(BENCH_REVISION) tb/ogf_tb_apb.sv tb/jerez_ogf_tb.sv

SIMULATE = poppy sim $(MACRO_MODELS) $(BENCH) --top jerez_ogf_tb --seed $(ACTIVITY_SEED) -nospecify \
	--timescale 1ns/1ps --threads $(THREADS) +test=workload +period_ns=$(ACTIVITY_PERIOD_NS)

# The window counted: the workload's frame, or with ACTIVITY_WINDOW=idle
# the time after it, from a margin past the frame's completion, by which
# the gates between bursts have closed, to the bench's own end. The idle
# window must last at least ACTIVITY_IDLE_MIN_NS.
ACTIVITY_WINDOW ?= workload
ACTIVITY_IDLE_MARGIN_NS ?= 100
ACTIVITY_IDLE_MIN_NS ?= 3000
ifeq ($(filter $(ACTIVITY_WINDOW),workload idle),)
$(error activity: ACTIVITY_WINDOW is workload or idle, not $(ACTIVITY_WINDOW))
endif

.PHONY: activity
activity: $(ACTIVITY_DIR)/$(ACTIVITY_WINDOW).saif

# frame edges from the RTL
$(ACTIVITY_DIR)/frame.txt: $(RTL) $(BENCH) $(MACRO_MODELS)
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: workload on the RTL"
	@$(SIMULATE) $(RTL) $(CLOCK_GATE_MODEL) > $(ACTIVITY_DIR)/rtl.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/rtl.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/rtl.log || { echo "activity: the RTL run did not pass"; exit 1; }
ifeq ($(ACTIVITY_EDGES),printed)
	@awk '/ ns frame 1 starts at edge / { print "FIGURE frame_start_ns", int($$2) } \
	    / ns frame 1 complete at edge / { print "FIGURE frame_end_ns", int($$2) + 1 }' $(ACTIVITY_DIR)/rtl.log > $@.new
else
	@grep -E "^FIGURE frame_(start|end)_ns [0-9]+$$" $(ACTIVITY_DIR)/rtl.log > $@.new
endif
	@test $$(wc -l < $@.new) = 2 || { echo "activity: no frame edges in $(ACTIVITY_DIR)/rtl.log"; rm $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# netlist without the tap cells, and the cell models of three thresholds
$(ACTIVITY_DIR)/netlist.v: $(ACTIVITY_DB) scripts/write_netlist.tcl
	@mkdir -p $(ACTIVITY_DIR)
	@NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) -log $(ACTIVITY_DIR)/netlist.log scripts/write_netlist.tcl > /dev/null \
	    || { tail -20 $(ACTIVITY_DIR)/netlist.log; exit 1; }

$(ACTIVITY_DIR)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(ACTIVITY_DIR)
	@tclsh tests/scan/cell_models.tcl $(CELL_MODELS) $@

# Count the netlist's toggles from the frame's first edge to its last, in
# ps, and stop there. The run ends on its time-out, which exits 1, so only
# that ending passes, and the run must have sent the whole frame. The
# status gives the time of the last event before the time-out, which at a
# period of other than whole nanoseconds falls short of it by less than a
# nanosecond.
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_DIR)/frame.txt $(ACTIVITY_DIR)/netlist.v $(ACTIVITY_DIR)/cells.v $(BENCH) $(MACRO_MODELS)
	@start=$$(awk '$$2 == "frame_start_ns" { print $$3 }' $<); end=$$(awk '$$2 == "frame_end_ns" { print $$3 }' $<); \
	echo "activity: workload on $(ACTIVITY_DB) from $$start to $$end ns"; \
	$(SIMULATE) $(ACTIVITY_DIR)/cells.v $(ACTIVITY_DIR)/netlist.v --activity $@.new \
	    --activity-from $${start}000 -timeout $${end}000 --status $(ACTIVITY_DIR)/netlist_sim.status --status-ended \
	    > $(ACTIVITY_DIR)/netlist_sim.log 2>&1; \
	awk -v end=$${end}000 '$$1 == "timeout" && $$2 <= end && $$2 > end - 1000 { found = 1 } END { exit !found }' \
	    $(ACTIVITY_DIR)/netlist_sim.status \
	    || { tail -20 $(ACTIVITY_DIR)/netlist_sim.log; cat $(ACTIVITY_DIR)/netlist_sim.status; exit 1; }
	@grep -q "frame 1 complete" $(ACTIVITY_DIR)/netlist_sim.log || { echo "activity: the netlist run did not finish the frame"; exit 1; }
	@! grep -q -E "^ERROR|BENCH FAIL" $(ACTIVITY_DIR)/netlist_sim.log || { echo "activity: the netlist run reported an error"; exit 1; }
	@mv $@.new $@
	@echo "activity: $@"

# Count the netlist's toggles from the idle window's start to the run's
# end. The run must pass and end on its finish, and the window must be
# long enough. Every clock gate's enable must then have stayed low, and
# its gated clock still, over the whole window.
$(ACTIVITY_DIR)/idle.saif: $(ACTIVITY_DIR)/frame.txt $(ACTIVITY_DIR)/netlist.v $(ACTIVITY_DIR)/cells.v $(BENCH) $(MACRO_MODELS)
	@start=$$(( $$(awk '$$2 == "frame_end_ns" { print $$3 }' $<) + $(ACTIVITY_IDLE_MARGIN_NS) )); \
	echo "activity: idle on $(ACTIVITY_DB) from $$start ns to the bench's end"; \
	$(SIMULATE) $(ACTIVITY_DIR)/cells.v $(ACTIVITY_DIR)/netlist.v --activity $@.new \
	    --activity-from $${start}000 --status $(ACTIVITY_DIR)/idle_sim.status --status-ended \
	    > $(ACTIVITY_DIR)/idle_sim.log 2>&1 \
	    || { tail -20 $(ACTIVITY_DIR)/idle_sim.log; cat $(ACTIVITY_DIR)/idle_sim.status; exit 1; }; \
	end=$$(awk '$$1 == "finish" { print $$2 }' $(ACTIVITY_DIR)/idle_sim.status); \
	test -n "$$end" || { echo "activity: the idle run did not end on its finish"; cat $(ACTIVITY_DIR)/idle_sim.status; exit 1; }; \
	length=$$(( end - start * 1000 )); \
	test $$length -ge $$(( $(ACTIVITY_IDLE_MIN_NS) * 1000 )) \
	    || { echo "activity: the idle window from $$start ns to the run's end at $$end ps is $$length ps, under $(ACTIVITY_IDLE_MIN_NS) ns"; exit 1; }; \
	grep -q "^(DURATION $$length)$$" $@.new || { echo "activity: $@.new does not cover the $$length ps of the window"; exit 1; }; \
	awk -v start=$$start -v end=$$end -v period=$(ACTIVITY_PERIOD_NS) 'BEGIN { \
	    printf "FIGURE idle_start_ns %d\nFIGURE idle_end_ns %.1f\nFIGURE idle_cycles %d\n", start, end / 1000, (end / 1000 - start) / period }' \
	    > $(ACTIVITY_DIR)/idle.txt
	@cat $(ACTIVITY_DIR)/idle.txt
	@grep -q "frame 1 complete" $(ACTIVITY_DIR)/idle_sim.log || { echo "activity: the idle run did not finish the frame"; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/idle_sim.log || { echo "activity: the idle run did not pass"; exit 1; }
	@echo "activity: clock gates over the idle window"
	@awk 'FNR == NR { \
	        if ($$1 ~ /^ICG/) { gate = $$2; sub(/^\\/, "", gate) } \
	        if (gate != "" && match($$0, /\.ENA\([^)]*\)/)) enable[gate] = substr($$0, RSTART + 5, RLENGTH - 6); \
	        if (gate != "" && match($$0, /\.GCLK\([^)]*\)/)) gated[gate] = substr($$0, RSTART + 6, RLENGTH - 7); \
	        if (gate != "" && $$0 ~ /\);$$/) gate = ""; \
	        next } \
	    /^\(INSTANCE / { scope = $$2; next } \
	    scope == "dut" && /^\([^ ]+ \(T0 [0-9]+\) \(T1 [0-9]+\) \(TX [0-9]+\) \(TC [0-9]+\)\)$$/ { \
	        name = substr($$1, 2); gsub(/\\/, "", name); gsub(/[()]/, " "); high[name] = $$5; toggles[name] = $$9 } \
	    END { \
	        for (gate in enable) { \
	            count++; \
	            if (!(enable[gate] in high) || !(gated[gate] in toggles)) { print "activity: no activity for the nets of " gate; failed = 1; continue } \
	            printf "activity: %s enable %s high %d ps, %d toggles, gated clock %s %d toggles\n", gate, enable[gate], \
	                high[enable[gate]], toggles[enable[gate]], gated[gate], toggles[gated[gate]]; \
	            if (high[enable[gate]] != 0 || toggles[enable[gate]] != 0 || toggles[gated[gate]] != 0) failed = 1 } \
	        if (count == 0) { print "activity: no clock gates in the netlist"; failed = 1 } \
	        exit failed }' $(ACTIVITY_DIR)/netlist.v $@.new \
	    || { echo "activity: a clock gate was open in the idle window"; exit 1; }
	@mv $@.new $@
	@echo "activity: $@"
