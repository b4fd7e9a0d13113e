# Jerez-OGF LPDDR5X-8533 speed grade

GRADE_BUILD ?= build/grade_8533
GRADE_RTL ?= build/rtl_8533
GRADE_CONFIG = signoff/jerez_ogf_8533.toml
GRADE_SIGNOFF_OUT ?= build/signoff/jerez_ogf_8533

# Patch a copy of the frozen RTL with the bridge's change of the changed
# revisions, then with the grade's own patches in name order.
GRADE_PATCHES = eco/apb_held_access.patch $(sort $(wildcard speed_grade/*.patch))

.PHONY: grade_rtl
grade_rtl: $(GRADE_RTL)/jerez_ogf.sv

$(GRADE_RTL)/jerez_ogf.sv: $(FROZEN_RTL) $(GRADE_PATCHES)
	rm -rf $(GRADE_RTL)
	mkdir -p $(GRADE_RTL)
	cp $(FROZEN_RTL) $(GRADE_RTL)/
	for patch in $(GRADE_PATCHES); do \
	    patch -s -d $(GRADE_RTL) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# The grade runs the flow's own stages in a make of its own: clk at
# 937.5 ps, the base budgets of the measurements and the updated grid, and
# the base's core of 640 rows of 5,116 sites and power grid.
GRADE_VARS = FLOW_BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_RTL) CLK_PERIOD_PS=937.5 MEAS_INPUT_PS=450 \
	GRID_OUT_OUTPUT_PS=400 CORE_ROWS=640 CORE_SITES=5116 FINISH_FROM=5_2_swap
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# Swap the cells of the last paths under 3 ps of setup slack at SS on the
# routed database to SLVT, as the last repair. On the grid of release 1.1
# it took the table's path into the lane's range sum from -1.7 to +3.2 ps;
# on the base's present grid the grade routes at +9.2 ps and it swaps
# nothing (run grade-6).
SWAP_MARGIN_PS ?= 3
$(GRADE_BUILD)/5_2_swap.odb: speed_grade/swap.tcl speed_grade/grade.mk $(GRADE_BUILD)/5_1_route.odb $(STAGE_COMMON)
	FLOW_BUILD=$(GRADE_BUILD) SWAP_MARGIN_PS=$(SWAP_MARGIN_PS) $(PNR) -log $(@:.odb=.log) $< > /dev/null \
	    || (tail -30 $(@:.odb=.log); exit 1)
	grep "^swap: [0-9]\|^swap: pass" $(@:.odb=.log)

GRADE_STAGES = synth floorplan scan_swap pdn place_first scan_stitch spare_cells place cts route finish
.PHONY: $(addprefix grade_,$(GRADE_STAGES)) grade
$(addprefix grade_,$(GRADE_STAGES)): grade_%: $(GRADE_RTL)/jerez_ogf.sv
	$(GRADE_MAKE) $*

grade: grade_finish

# Count the failing setup endpoints of a stage (GRADE_STAGE) by unit, with
# each unit's worst path.
GRADE_STAGE ?= 3_4_place
.PHONY: grade_failing
grade_failing:
	FAILING_DB=$(GRADE_BUILD)/$(GRADE_STAGE).odb $(GRADE_VARS) $(PNR) -log $(GRADE_BUILD)/$(GRADE_STAGE)_failing.log \
	    scripts/failing_units.tcl > /dev/null || (tail -20 $(GRADE_BUILD)/$(GRADE_STAGE)_failing.log; exit 1)
	grep "^failing:" $(GRADE_BUILD)/$(GRADE_STAGE)_failing.log

# Checks of the grade's stages, as those of the base, with the grade's RTL,
# period and limits.
GRADE_IR_VARS = IR_LIMIT_PCT=$(IR_SHARE_PCT) IR_BANK_MW=2.667 IR_TABLE_MW=0.854 IR_CONFIG=$(GRADE_CONFIG) \
	ACTIVITY_PERIOD_NS=0.9375 ACTIVITY_EDGES=printed \
	BENCH_REVISION=tb/ogf_tb_revision_m1.sv IR_RTL_DIR=$(GRADE_RTL)
GRADE_CHECKS = grade_equiv grade_check grade_scan_sim grade_reset_sim grade_reset_sim_layout grade_slvt_share \
	grade_clock_report grade_ir
.PHONY: $(GRADE_CHECKS) grade_early grade_bench grade_signoff grade_own_checks

# equivalence of the netlist of a stage (GRADE_EQUIV_STAGE) and the grade's RTL
GRADE_EQUIV_STAGE ?= 6_final
grade_equiv: $(GRADE_RTL)/jerez_ogf.sv
	$(GRADE_MAKE) equiv EQUIV_STAGE=$(GRADE_EQUIV_STAGE)

# floorplan and scan targets, the start held within 51% to 53% of the core
grade_check:
	$(GRADE_MAKE) check_floorplan CHECK_STAGE=3_4_place START_UTILIZATION_RANGE="51 53"

grade_scan_sim:
	$(GRADE_MAKE) scan_sim SCAN_STAGE=6_final

grade_reset_sim: $(GRADE_RTL)/jerez_ogf.sv
	$(GRADE_MAKE) reset_sim RESET_DIR=$(GRADE_BUILD)/reset_rtl

grade_reset_sim_layout:
	$(GRADE_MAKE) reset_sim_layout

grade_slvt_share:
	$(GRADE_MAKE) slvt_share SLVT_STAGE=6_final

grade_clock_report:
	$(GRADE_MAKE) clock_report CLOCK_STAGE=6_final

# static IR drop after the clock tree, on the workload at 937.5 ps, with the
# macro ratings scaled to the clock and the block's share as the limit
grade_ir: $(GRADE_RTL)/jerez_ogf.sv
	$(GRADE_MAKE) ir IR_DESIGN=$(GRADE_BUILD)/$(IR_CHECK_STAGE) IR_DIR=$(GRADE_BUILD)/ir_$(IR_CHECK_STAGE) $(GRADE_IR_VARS)

# constraints and taps on the grade's placement
grade_early: $(GRADE_RTL)/jerez_ogf.sv
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD)/3_4_place.def --out build/signoff/grade-early -j 8

# the held bench on the grade's RTL, with the changed revisions' outcome
grade_bench: $(GRADE_RTL)/jerez_ogf.sv
	$(SIGNOFF) run $(GRADE_CONFIG) --only design,bench --out build/signoff/grade-bench -j 8

# The grade's own sign-off, outside make signoff until it first passes:
# the sign-off command and the project's own checks of the grade, each
# line in $(CI_DIR)/grade_results.txt. The target fails if any did.
grade_signoff: $(GRADE_RTL)/jerez_ogf.sv
	$(GRADE_MAKE) finish
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/grade_results.txt $(CI_DIR)/own_grade.txt
	@$(MAKE) --no-print-directory -j 2 signoff_grade grade_own_checks
	@cat $(CI_DIR)/signoff_grade.txt $(CI_DIR)/own_grade.txt > $(CI_DIR)/grade_results.txt
	@cat $(CI_DIR)/grade_results.txt
	@! grep -q -e "FAIL" -e "SIGNOFF OPEN" -e "SIGNOFF ERROR" -e "SIGNOFF PARTIAL" $(CI_DIR)/grade_results.txt

.PHONY: signoff_grade
signoff_grade:
	$(call signoff_run,jerez_ogf_8533,$(GRADE_SIGNOFF_OUT),signoff_grade)

grade_own_checks:
	@rm -f $(CI_DIR)/own_grade.txt
	@for check in $(GRADE_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check THREADS=$(OWN_CHECK_THREADS); then \
	        echo "own check $$check: PASS" >> $(CI_DIR)/own_grade.txt; \
	    else \
	        echo "own check $$check: FAIL" >> $(CI_DIR)/own_grade.txt; \
	    fi; \
	done

# pictures of the grade's routed layout and clock tree
.PHONY: grade_images
grade_images:
	$(GRADE_MAKE) images_route
