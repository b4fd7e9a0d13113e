# Equivalence check of a layout netlist against the RTL, with eqcheck

# Run from the project's root through $(EQUIV) in tools.mk. eqcheck refuses
# a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved folder of EQUIV_DIR and reads its inputs from in/ below.
include tools/tools.mk

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl
EQUIV_STAGE ?= 3_2_scan_stitch
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
EQUIV_WALL ?= 600
TOP = jerez_ogf
INPUTS = $(EQUIV_DIR)/in

# RTL, package first
RTL = $(RTL_DIR)/ogf_pkg.sv $(filter-out $(RTL_DIR)/ogf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# slow corner cells in three thresholds, macros last; the macros have no
# function and are compared at their pins
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_128x64 fakeram7_256x32
LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: check
check: $(INPUTS)/netlist.v $(INPUTS)/reference.v $(INPUTS)/stages/hints.lec tools/eqcheck_job.tcl
	@tclsh tools/eqcheck_job.tcl $(EQUIV_DIR)/job.yaml $(TOP) $(EQUIV_WALL) $(THREADS) $(LIBRARIES)
	@folder=$$(readlink -f $(EQUIV_DIR)); \
	echo "equivalence: eqcheck in $$folder, $(THREADS) threads, wall budget $(EQUIV_WALL) s"; \
	cd $$folder || exit 1; \
	rm -f report.json eqcheck.log eqcheck.out; \
	start=$$(date +%s); \
	timeout -k 30 $$(($(EQUIV_WALL) + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	tail -n 25 eqcheck.out | cut -c 1-600; \
	case $$status in \
	    0) echo "equivalence: PASS, $(EQUIV_STAGE) equals the RTL ($$seconds s)"; exit 0;; \
	    1) reason="not equivalent";; \
	    2) reason="no answer within the budget";; \
	    3) reason="the netlist was refused";; \
	    4) reason="the job, a library or the reference was refused";; \
	    5) reason="the tool could not run";; \
	    124|137) reason="killed after the wall budget";; \
	    *) reason="unknown exit";; \
	esac; \
	echo "equivalence: FAIL, $$reason (exit $$status, $$seconds s); see $$folder/eqcheck.out and report.json"; \
	exit 1

# layout netlist, and the copy without scan outputs that is compared
$(INPUTS)/netlist.v: $(FLOW_BUILD)/$(EQUIV_STAGE).odb tools/eqcheck_netlist.tcl
	@mkdir -p $(INPUTS)
	@echo "equivalence: writing the netlist of $(EQUIV_STAGE)"
	@EQUIV_DB=$< EQUIV_NETLIST=$(FLOW_BUILD)/$(EQUIV_STAGE).v EQUIV_CHECKED=$@ \
	    $(PNR) -log $(EQUIV_DIR)/netlist.log tools/eqcheck_netlist.tcl > /dev/null || (tail -20 $(EQUIV_DIR)/netlist.log; rm -f $@; exit 1)
	@grep "^equivalence netlist" $(EQUIV_DIR)/netlist.log

# Write the reference from the RTL, without the scan outputs that it ties
# to 0, again after every synthesis, so that both come from the same RTL.
$(INPUTS)/reference.v: $(RTL) $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(INPUTS)
	@echo "equivalence: writing the reference from $(RTL_DIR)"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBRARIES)) $(addprefix --blackbox ,$(MACROS)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(EQUIV_DIR)/reference_findings.txt \
	    -o $@ $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 || (cat $(EQUIV_DIR)/reference.log; rm -f $@; exit 1)

# synthesis stages, which guide the search
$(INPUTS)/stages/hints.lec: $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(INPUTS)
	@rm -rf $(INPUTS)/stages
	@cp -r $(FLOW_BUILD)/stages $(INPUTS)/stages
