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
# the base's core of 568 rows of 4,500 sites. Its grid below M7 is
# stronger, since its banks draw a fifteenth more current through the same
# M8 and M9 mesh: M6 straps over the macros 0.416 um wide in place of
# 0.288, core M6 straps at half their pitch and core M5 straps 0.216 um
# wide in place of 0.12 (run grade-3). The core M7 straps keep the base's
# pitch, so that the M7 to M8 vias under the held M8 mesh are the base's
# (signoff-10).
GRADE_MACRO_M6_WIDTH ?= 0.416
GRADE_CORE_M5_WIDTH ?= 0.216
GRADE_CORE_M6_PITCH ?= 2.7
GRADE_CORE_M7_PITCH ?= 10.8
GRADE_VARS = FLOW_BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_RTL) CLK_PERIOD_PS=937.5 MEAS_INPUT_PS=450 \
	GRID_OUT_OUTPUT_PS=400 CORE_ROWS=568 CORE_SITES=4500 PDN_MACRO_M6_WIDTH=$(GRADE_MACRO_M6_WIDTH) \
	PDN_CORE_M5_WIDTH=$(GRADE_CORE_M5_WIDTH) PDN_CORE_M6_PITCH=$(GRADE_CORE_M6_PITCH) \
	PDN_CORE_M7_PITCH=$(GRADE_CORE_M7_PITCH)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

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
