# Jerez-OGF low-power revision at 1.0 GHz

LP_BUILD ?= build/lp
LP_RTL ?= build/rtl_lp
LP_CONFIG = signoff/jerez_ogf_lp.toml
LP_SIGNOFF_OUT ?= build/signoff/jerez_ogf_lp

# Patch a copy of the frozen RTL with the bridge's change of the changed
# revisions, then with the revision's own patches in name order.
LP_PATCHES = eco/apb_held_access.patch $(sort $(wildcard low_power/*.patch))

.PHONY: lp_rtl
lp_rtl: $(LP_RTL)/jerez_ogf.sv

$(LP_RTL)/jerez_ogf.sv: $(FROZEN_RTL) $(LP_PATCHES)
	rm -rf $(LP_RTL)
	mkdir -p $(LP_RTL)
	cp $(FROZEN_RTL) $(LP_RTL)/
	for patch in $(LP_PATCHES); do \
	    patch -s -d $(LP_RTL) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# The revision runs the flow's own stages in a make of its own, with the
# base's clock, budgets, core of 640 rows of 5,116 sites and power grid,
# and one stage more between routing and the final views: threshold
# recovery (5_2_recover).
LP_VARS = FLOW_BUILD=$(LP_BUILD) RTL_DIR=$(LP_RTL) MEAS_INPUT_PS=450 GRID_OUT_OUTPUT_PS=400 \
	CORE_ROWS=640 CORE_SITES=5116 FINISH_FROM=5_2_recover
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

# Swap SLVT cells back to LVT on the routed database wherever the setup
# slack at SS stays 20 ps or more on the extracted wires. The repair before
# routing had taken 11,630 cells to SLVT, twice the base's share, and their
# leakage had put the revision's idle power above the base's (signoff-13).
RECOVER_MARGIN_PS ?= 20
$(LP_BUILD)/5_2_recover.odb: low_power/recover.tcl low_power/low_power.mk $(LP_BUILD)/5_1_route.odb $(STAGE_COMMON)
	FLOW_BUILD=$(LP_BUILD) RECOVER_MARGIN_PS=$(RECOVER_MARGIN_PS) $(PNR) -log $(@:.odb=.log) $< > /dev/null \
	    || (tail -30 $(@:.odb=.log); exit 1)
	grep "^recover: [0-9]\|^recover: worst" $(@:.odb=.log)

LP_STAGES = synth floorplan scan_swap pdn place_first scan_stitch spare_cells place cts route recover finish
.PHONY: $(addprefix lp_,$(LP_STAGES)) lp
$(addprefix lp_,$(LP_STAGES)): lp_%: $(LP_RTL)/jerez_ogf.sv
	$(LP_MAKE) $*

lp: lp_finish

# Count the failing setup endpoints of a stage (LP_STAGE) by unit, with
# each unit's worst path.
LP_STAGE ?= 3_4_place
.PHONY: lp_failing
lp_failing:
	FAILING_DB=$(LP_BUILD)/$(LP_STAGE).odb $(LP_VARS) $(PNR) -log $(LP_BUILD)/$(LP_STAGE)_failing.log \
	    scripts/failing_units.tcl > /dev/null || (tail -20 $(LP_BUILD)/$(LP_STAGE)_failing.log; exit 1)
	grep "^failing:" $(LP_BUILD)/$(LP_STAGE)_failing.log

# Checks of the revision's stages, as those of the base, with its RTL and
# the base's ratings and share of the drop.
LP_IR_VARS = IR_LIMIT_PCT=$(IR_SHARE_PCT) IR_CONFIG=$(LP_CONFIG) BENCH_REVISION=tb/ogf_tb_revision_m1.sv \
	IR_RTL_DIR=$(LP_RTL)
LP_CHECKS = lp_gate_proofs lp_idle lp_equiv lp_check lp_scan_sim lp_reset_sim lp_reset_sim_layout lp_slvt_share lp_clock_report lp_ir
.PHONY: $(LP_CHECKS) lp_early lp_bench lp_signoff lp_own_checks

# equivalence of the netlist of a stage (LP_EQUIV_STAGE) and the revision's RTL
LP_EQUIV_STAGE ?= 6_final
lp_equiv: $(LP_RTL)/jerez_ogf.sv
	$(LP_MAKE) equiv EQUIV_STAGE=$(LP_EQUIV_STAGE)

# floorplan and scan targets, the start held at 53% of the core or less
lp_check:
	$(LP_MAKE) check_floorplan CHECK_STAGE=3_4_place START_UTILIZATION_RANGE="0 53"

lp_scan_sim:
	$(LP_MAKE) scan_sim SCAN_STAGE=6_final

lp_reset_sim: $(LP_RTL)/jerez_ogf.sv
	$(LP_MAKE) reset_sim RESET_DIR=$(LP_BUILD)/reset_rtl

lp_reset_sim_layout:
	$(LP_MAKE) reset_sim_layout

lp_slvt_share:
	$(LP_MAKE) slvt_share SLVT_STAGE=6_final

lp_clock_report:
	$(LP_MAKE) clock_report CLOCK_STAGE=6_final

# static IR drop after the clock tree, on the workload, with the base's
# ratings and the block's share as the limit
lp_ir: $(LP_RTL)/jerez_ogf.sv
	$(LP_MAKE) ir IR_DESIGN=$(LP_BUILD)/$(IR_CHECK_STAGE) IR_DIR=$(LP_BUILD)/ir_$(IR_CHECK_STAGE) $(LP_IR_VARS)

# Prove each gated unit equal to its form in the changed revisions' RTL,
# with the registers paired by name and every gate read as the enable of
# the registers that it clocks: same outputs and next state from every
# state in which the pairs agree, for every input. The open tools prove
# it, since the equivalence checker refuses to pair registers whose clock
# gate the ungated unit lacks. A proof that ends on its time budget fails.
# Each unit is flattened, so the proof of the self unit covers the gates
# of both its slot sets. That proof takes 33 to 41 minutes on an idle
# machine with 96 slots, so the budget is two hours.
LP_GATED_UNITS = ogf_window_tail ogf_window_self
LP_GATE_CELLS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LP_GATE_PROOF_WALL ?= 7200
.PHONY: lp_gate_proofs $(addprefix lp_gate_proof_,$(LP_GATED_UNITS))
lp_gate_proofs: $(LP_RTL)/jerez_ogf.sv $(M1_RTL)/jerez_ogf.sv
	@$(MAKE) --no-print-directory -j $(words $(LP_GATED_UNITS)) $(addprefix lp_gate_proof_,$(LP_GATED_UNITS))

$(addprefix lp_gate_proof_,$(LP_GATED_UNITS)): lp_gate_proof_%: low_power/prove_gates.py
	@mkdir -p $(LP_BUILD)/gate_proofs
	@echo "gate proof $*: started at $$(date +%T), budget $(LP_GATE_PROOF_WALL) s"
	@start=$$(date +%s); \
	GATE_UNIT=$* GATE_GOLDEN_RTL=$(M1_RTL) GATE_CANDIDATE_RTL=$(LP_RTL) GATE_CELLS=$(LP_GATE_CELLS) \
	    GATE_STATUS=$(LP_BUILD)/gate_proofs/$*_status.txt timeout $(LP_GATE_PROOF_WALL) \
	    yosys -q -y low_power/prove_gates.py > $(LP_BUILD)/gate_proofs/$*.log 2>&1; \
	status=$$?; grep "^gate proof" $(LP_BUILD)/gate_proofs/$*.log; \
	if [ $$status != 0 ]; then tail -5 $(LP_BUILD)/gate_proofs/$*.log; \
	    echo "gate proof $*: FAIL (exit $$status after $$(($$(date +%s) - start)) s)"; exit 1; fi; \
	grep -q "PASS" $(LP_BUILD)/gate_proofs/$*.log || { echo "gate proof $*: FAIL, no verdict"; exit 1; }; \
	echo "gate proof $*: $$(($$(date +%s) - start)) s"

# Idle power of the revision and of the base, each on its final layout and
# routing parasitics, after the frame with the gates between bursts closed:
# the revision's standard cells must not draw more than the base's.
LP_IDLE_DIR = $(LP_BUILD)/power
BASE_IDLE_DIR = $(FLOW_BUILD)/power
.PHONY: lp_idle
lp_idle: $(LP_RTL)/jerez_ogf.sv
	$(MAKE) --no-print-directory power_idle POWER_DB=$(FLOW_BUILD)/6_final.odb POWER_SPEF=$(FLOW_BUILD)/5_1_route.spef \
	    POWER_DIR=$(BASE_IDLE_DIR)
	$(LP_MAKE) power_idle POWER_DB=$(LP_BUILD)/6_final.odb POWER_SPEF=$(LP_BUILD)/5_1_route.spef \
	    POWER_DIR=$(LP_IDLE_DIR) BENCH_REVISION=tb/ogf_tb_revision_m1.sv
	@awk -F '\t' 'FNR == 1 { file++ } $$1 == "Standard cells" { cells[file] = $$2 } \
	    END { if (!(1 in cells) || !(2 in cells)) { print "idle power: no standard-cell figure"; exit 1 } \
	        printf "idle power: standard cells %.3f mW, base %.3f mW\n", cells[2], cells[1]; exit !(cells[2] <= cells[1]) }' \
	    $(BASE_IDLE_DIR)/idle/groups.tsv $(LP_IDLE_DIR)/idle/groups.tsv

# constraints and taps on the revision's placement
lp_early: $(LP_RTL)/jerez_ogf.sv
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_BUILD)/3_4_place.def --out build/signoff/lp-early -j 8

# the held bench on the revision's RTL, with the changed revisions' outcome
lp_bench: $(LP_RTL)/jerez_ogf.sv
	$(SIGNOFF) run $(LP_CONFIG) --only design,bench --out build/signoff/lp-bench -j 8

# The revision's own sign-off, outside make signoff until it first passes:
# the sign-off command and the project's own checks of the revision, each
# line in $(CI_DIR)/lp_results.txt. The target fails if any did.
lp_signoff: $(LP_RTL)/jerez_ogf.sv
	$(LP_MAKE) finish
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/lp_results.txt $(CI_DIR)/own_lp.txt
	@$(MAKE) --no-print-directory -j 2 signoff_lp lp_own_checks
	@cat $(CI_DIR)/signoff_lp.txt $(CI_DIR)/own_lp.txt > $(CI_DIR)/lp_results.txt
	@cat $(CI_DIR)/lp_results.txt
	@! grep -q -e "FAIL" -e "SIGNOFF OPEN" -e "SIGNOFF ERROR" -e "SIGNOFF PARTIAL" $(CI_DIR)/lp_results.txt

.PHONY: signoff_lp
signoff_lp:
	$(call signoff_run,jerez_ogf_lp,$(LP_SIGNOFF_OUT),signoff_lp)

lp_own_checks:
	@rm -f $(CI_DIR)/own_lp.txt
	@for check in $(LP_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check THREADS=$(OWN_CHECK_THREADS); then \
	        echo "own check $$check: PASS" >> $(CI_DIR)/own_lp.txt; \
	    else \
	        echo "own check $$check: FAIL" >> $(CI_DIR)/own_lp.txt; \
	    fi; \
	done

# pictures of the revision's routed layout and clock tree
.PHONY: lp_images
lp_images:
	$(LP_MAKE) images_route
