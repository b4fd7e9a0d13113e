# Jerez-OGF build

include tools/tools.mk

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl
export FLOW_BUILD

# The outline is frozen with the RTL: every configuration takes the core of
# 640 rows of 5,116 sites that the floorplan sized for 52% on the netlist of
# the self-row window of 64 and 32 slots, so that each fits the same slot at
# the top.
CORE_ROWS ?= 640
CORE_SITES ?= 5116
export CORE_ROWS CORE_SITES

RTL = $(wildcard $(RTL_DIR)/*.sv)
CONSTRAINTS = $(wildcard constraints/*.sdc)
STAGE_COMMON = flow/libraries.tcl flow/settings.tcl flow/constraints.tcl $(CONSTRAINTS)

.PHONY: synth floorplan scan_swap pdn place_first scan_stitch spare_cells place images check_floorplan early equiv clean_flow \
	scan_sim reset_sim reset_sim_layout ci ci_function ci_m1_bench ci_flow ci_equiv ci_early ci_check \
	ci_grade_bench ci_grade_flow ci_grade_equiv ci_grade_early ci_grade_check

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_2_scan_swap.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
place_first: $(FLOW_BUILD)/3_1_place_first.odb
scan_stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
spare_cells: $(FLOW_BUILD)/3_3_spare_cells.odb
place: $(FLOW_BUILD)/3_4_place.odb

$(FLOW_BUILD)/1_synth.v: tools/synth.tcl $(RTL) $(CONSTRAINTS)
	mkdir -p $(FLOW_BUILD)
	$(SYNTH) $(FLOW_BUILD) $(RTL_DIR) > $(FLOW_BUILD)/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_synth.log; exit 1)
	tail -8 $(FLOW_BUILD)/1_synth.log

# Each layout stage reads the previous stage's database.
RUN_STAGE = $(PNR) -log $(@:.odb=.log) $< > /dev/null || (tail -30 $(@:.odb=.log); exit 1)

$(FLOW_BUILD)/2_1_floorplan.odb: flow/floorplan.tcl flow/spare_plan.tcl $(FLOW_BUILD)/1_synth.v $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/2_2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_BUILD)/2_1_floorplan.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/2_3_pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/2_2_scan_swap.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_1_place_first.odb: flow/place_first.tcl $(FLOW_BUILD)/2_3_pdn.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_BUILD)/3_1_place_first.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_3_spare_cells.odb: flow/spare_cells.tcl flow/spare_plan.tcl $(FLOW_BUILD)/3_2_scan_stitch.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_4_place.odb: flow/place.tcl $(FLOW_BUILD)/3_3_spare_cells.odb $(STAGE_COMMON)
	$(RUN_STAGE)

.PHONY: cts route finish images_route

cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_1_route.odb
finish: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/4_1_cts.odb: flow/cts.tcl $(FLOW_BUILD)/3_4_place.odb flow/reports.tcl $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/5_1_route.odb: flow/route.tcl $(FLOW_BUILD)/4_1_cts.odb flow/reports.tcl $(STAGE_COMMON)
	$(RUN_STAGE)

FINISH_FROM ?= 5_1_route
export FINISH_FROM
$(FLOW_BUILD)/6_final.odb: flow/finish.tcl flow/merge_gds.py $(FLOW_BUILD)/$(FINISH_FROM).odb $(STAGE_COMMON)
	$(RUN_STAGE)

images: $(FLOW_BUILD)/3_4_place.odb
	IMAGE_STAGE=3_4_place $(IMAGE) flow/images.tcl > $(FLOW_BUILD)/images.log 2>&1

# routed layout and clock tree
images_route: $(FLOW_BUILD)/6_final.odb
	IMAGE_STAGE=6_final IMAGE_VIEWS="routing clock" $(IMAGE) flow/images.tcl > $(FLOW_BUILD)/images_route.log 2>&1

# Check the floorplan and scan targets on a placed stage (CHECK_STAGE).
CHECK_STAGE ?= 3_4_place
check_floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	CHECK_DEF=$(FLOW_BUILD)/$(CHECK_STAGE).def $(PNR) scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/3_4_place.odb
	$(SIGNOFF) run signoff/jerez_ogf.toml --early $(FLOW_BUILD)/3_4_place.def

# Prove the netlist of the placed design, scan chains stitched, equal to
# the RTL.
EQUIV_STAGE ?= 3_4_place
equiv: $(FLOW_BUILD)/$(EQUIV_STAGE).odb
	$(EQUIV) EQUIV_STAGE=$(EQUIV_STAGE) RTL_DIR=$(RTL_DIR)

# Shift a pattern through every scan chain of the netlist of a placed
# stage (SCAN_STAGE) and check each chain's length and polarity.
SCAN_STAGE ?= 3_4_place
scan_sim: $(FLOW_BUILD)/$(SCAN_STAGE).odb
	$(SCAN_SIM) SCAN_STAGE=$(SCAN_STAGE)

# Run the RTL through each reset from an unknown state and check that no
# control output is unknown after its release.
reset_sim:
	$(RESET_SIM) RTL_DIR=$(RTL_DIR)

# The same runs on the netlist of the stage that the scan simulation last
# traced (SCAN_STAGE), on the kit's cell models. A run that fails may stand
# as a miss listed in tb/pending under reset_layout_SEQUENCE_START.
reset_sim_layout:
	$(RESET_SIM) RESET_NETLIST=$(FLOW_BUILD)/scan_sim/netlist.v RESET_CELLS=$(FLOW_BUILD)/scan_sim/cells.v \
	    RESET_DIR=$(FLOW_BUILD)/reset_sim RESET_LISTED=reset_layout

# Continuous integration: the function, the flow through detailed
# placement (past the first global placement and the scan stitch, and with
# the placement stage's checks), equivalence, the early sign-off and the
# floorplan check of the placement that this run built, for the base, the
# LPDDR5X-8533 grade and the low-power revision. The three run side by side
# as lanes of CI_THREADS threads each, every lane in its own order and
# stopping at its first failure; CI fails if any lane did.
CI_THREADS = 5
CI_STAGE = 3_4_place
CI_DIR = build/ci
CI_LANES = base grade lp
CI_LANE_base = ci_function ci_flow ci_equiv ci_early ci_check
CI_LANE_grade = ci_m1_bench ci_grade_bench ci_grade_flow ci_grade_equiv ci_grade_early ci_grade_check
CI_LANE_lp = ci_lp_bench ci_lp_flow ci_lp_equiv ci_lp_early ci_lp_check

# Pass a sign-off run only on exit 0 and a last line of PASS, OPEN or PARTIAL.
define signoff_verdict
	@status=$$(cat $(CI_DIR)/$(1).status); verdict=$$(tail -n 1 $(CI_DIR)/$(1).log); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) ;; *) status=1;; esac; \
	if [ "$$status" != 0 ]; then echo "ci: $(1) sign-off failed (exit $$(cat $(CI_DIR)/$(1).status)): $$verdict"; exit 1; fi
endef

.PHONY: $(addprefix ci_lane_,$(CI_LANES)) ci_lp_bench ci_lp_flow ci_lp_equiv ci_lp_early ci_lp_check
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times_*.txt $(CI_DIR)/lane_*.log $(CI_DIR)/lane_*.status
	@echo "ci: started at $$(date +%T), lanes $(CI_LANES) side by side, $(CI_THREADS) threads each"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci_lane_,$(CI_LANES)); \
	echo "ci: lanes ended after $$(($$(date +%s) - start)) s"
	@failed=0; for lane in $(CI_LANES); do \
	    status=$$(cat $(CI_DIR)/lane_$$lane.status 2>/dev/null || echo MISSING); \
	    echo "ci: lane $$lane: $$status"; cat $(CI_DIR)/times_$$lane.txt 2>/dev/null; \
	    [ "$$status" = PASS ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; exit 1; fi

# Run one lane's steps in order, each in a make of its own and timed, the
# output in $(CI_DIR)/lane_LANE.log, and stop at the first failure.
$(addprefix ci_lane_,$(CI_LANES)): ci_lane_%:
	@rm -f $(CI_DIR)/times_$*.txt; echo FAIL > $(CI_DIR)/lane_$*.status
	@echo "ci: lane $* started at $$(date +%T): $(CI_LANE_$*)"
	@for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j 1 $$step THREADS=$(CI_THREADS) >> $(CI_DIR)/lane_$*.log 2>&1; then \
	        seconds=$$(($$(date +%s) - start)); \
	        printf 'ci:   %-15s %5d s\n' $$step $$seconds >> $(CI_DIR)/times_$*.txt; \
	        echo "ci: $$step passed in $$seconds s"; \
	    else \
	        echo "ci: $$step FAILED after $$(($$(date +%s) - start)) s; the end of $(CI_DIR)/lane_$*.log:"; \
	        tail -n 40 $(CI_DIR)/lane_$*.log; exit 0; \
	    fi; \
	done; echo PASS > $(CI_DIR)/lane_$*.status

# testbench, coverage (from the RTL freeze on) and mutants on the RTL
ci_function:
	@mkdir -p $(CI_DIR)
	@{ $(SIGNOFF) run signoff/jerez_ogf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
	    -j $(CI_THREADS); echo $$? > $(CI_DIR)/function.status; } 2>&1 | tee $(CI_DIR)/function.log
	$(call signoff_verdict,function)

# the bench on the patched RTL, with the changed revisions' outcome
ci_m1_bench:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory m1_rtl
	@{ $(SIGNOFF) run signoff/jerez_ogf_m1.toml --only design,bench --out build/signoff/ci-m1-bench -j $(CI_THREADS); \
	    echo $$? > $(CI_DIR)/m1_bench.status; } 2>&1 | tee $(CI_DIR)/m1_bench.log
	$(call signoff_verdict,m1_bench)

# flow through the first global placement, the scan stitch and detailed
# placement
ci_flow: $(FLOW_BUILD)/$(CI_STAGE).odb

ci_equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(CI_STAGE)

# constraints and taps on the placement
ci_early: $(FLOW_BUILD)/$(CI_STAGE).odb
	@mkdir -p $(CI_DIR)
	@{ $(SIGNOFF) run signoff/jerez_ogf.toml --early $(FLOW_BUILD)/$(CI_STAGE).def --out build/signoff/ci-early \
	    -j $(CI_THREADS); echo $$? > $(CI_DIR)/early.status; } 2>&1 | tee $(CI_DIR)/early.log
	$(call signoff_verdict,early)

ci_check: $(FLOW_BUILD)/$(CI_STAGE).odb
	$(MAKE) --no-print-directory check_floorplan CHECK_STAGE=$(CI_STAGE)

# the held bench on the grade's RTL, its flow through detailed placement,
# equivalence, the early sign-off and the floorplan check
ci_grade_bench:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory grade_rtl
	@{ $(SIGNOFF) run $(GRADE_CONFIG) --only design,bench --out build/signoff/ci-grade-bench -j $(CI_THREADS); \
	    echo $$? > $(CI_DIR)/grade_bench.status; } 2>&1 | tee $(CI_DIR)/grade_bench.log
	$(call signoff_verdict,grade_bench)

ci_grade_flow:
	$(MAKE) --no-print-directory grade_$(subst 3_4_,,$(CI_STAGE))

ci_grade_equiv:
	$(MAKE) --no-print-directory grade_equiv GRADE_EQUIV_STAGE=$(CI_STAGE)

ci_grade_early:
	@mkdir -p $(CI_DIR)
	@{ $(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD)/$(CI_STAGE).def --out build/signoff/ci-grade-early \
	    -j $(CI_THREADS); echo $$? > $(CI_DIR)/grade_early.status; } 2>&1 | tee $(CI_DIR)/grade_early.log
	$(call signoff_verdict,grade_early)

ci_grade_check:
	$(MAKE) --no-print-directory grade_check

# the same for the low-power revision, whose bench run also checks every
# clock gate of the patch against the ungated registers
ci_lp_bench:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory lp_rtl
	@{ $(SIGNOFF) run $(LP_CONFIG) --only design,bench --out build/signoff/ci-lp-bench -j $(CI_THREADS); \
	    echo $$? > $(CI_DIR)/lp_bench.status; } 2>&1 | tee $(CI_DIR)/lp_bench.log
	$(call signoff_verdict,lp_bench)

ci_lp_flow:
	$(MAKE) --no-print-directory lp_$(subst 3_4_,,$(CI_STAGE))

ci_lp_equiv:
	$(MAKE) --no-print-directory lp_equiv LP_EQUIV_STAGE=$(CI_STAGE)

ci_lp_early:
	@mkdir -p $(CI_DIR)
	@{ $(SIGNOFF) run $(LP_CONFIG) --early $(LP_BUILD)/$(CI_STAGE).def --out build/signoff/ci-lp-early \
	    -j $(CI_THREADS); echo $$? > $(CI_DIR)/lp_early.status; } 2>&1 | tee $(CI_DIR)/lp_early.log
	$(call signoff_verdict,lp_early)

ci_lp_check:
	$(MAKE) --no-print-directory lp_check

clean_flow:
	rm -rf $(FLOW_BUILD)

# Static IR drop of the placed design at the sustained workload's power,
# fed at the top's points on M9. A simulation of the design's netlist gives
# each net's toggles over one frame, the layout tool turns them into each
# instance's power, and the grid is solved, and its drop maps drawn, by the
# solver that sign-off runs.
IR_DESIGN ?= $(FLOW_BUILD)/3_4_place
IR_DIR ?= $(FLOW_BUILD)/ir
IR_RTL_DIR ?= $(RTL_DIR)

.PHONY: ir
ir: flow/ir.tcl flow/ir_power.tcl flow/activity.tcl $(IR_DESIGN).odb $(IR_DESIGN).def $(STAGE_COMMON) signoff/jerez_ogf.toml
	$(ACTIVITY) ACTIVITY_DB=$(IR_DESIGN).odb ACTIVITY_DIR=$(IR_DIR) RTL_DIR=$(IR_RTL_DIR)
	IR_DESIGN=$(IR_DESIGN).odb IR_DIR=$(IR_DIR) $(PNR) -log $(IR_DIR)/ir_power.log flow/ir_power.tcl > /dev/null \
	    || { tail -20 $(IR_DIR)/ir_power.log; exit 1; }
	@grep "^ir power" $(IR_DIR)/ir_power.log
	rm -f $(IR_DIR)/*.png
	IR_DESIGN=$(IR_DESIGN).def IR_DIR=$(IR_DIR) $(IR_SOLVER) flow/ir.tcl > $(IR_DIR)/ir.log 2>&1; \
	    status=$$?; cat $(IR_DIR)/ir_summary.txt; tail -1 $(IR_DIR)/ir.log; exit $$status

# Power of a routed design (POWER_DB, a database or DEF, with POWER_SPEF)
# split by group and by unit, on an activity (POWER_ACTIVITY, a SAIF file
# of the simulator or a Tcl file of activity settings per pin), into
# POWER_DIR. POWER_SIGNOFF names a sign-off report whose total is set
# beside the split's, and POWER_MACRO_LIBS other macro views.
POWER_DB ?= $(FLOW_BUILD)/6_final.odb
POWER_SPEF ?= $(FLOW_BUILD)/5_1_route.spef
POWER_DIR ?= $(FLOW_BUILD)/power
POWER_ACTIVITY ?=
POWER_SIGNOFF ?=
POWER_MACRO_LIBS ?=
POWER_RUN = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) POWER_SIGNOFF=$(POWER_SIGNOFF) \
	POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" $(PNR)

.PHONY: power_split power_burst power_idle
power_split:
	@mkdir -p $(POWER_DIR)
	POWER_ACTIVITY=$(POWER_ACTIVITY) $(POWER_RUN) -log $(POWER_DIR)/power_split.log scripts/power_split.tcl > /dev/null \
	    || { tail -20 $(POWER_DIR)/power_split.log; exit 1; }
	@grep -e "^power split" -e "^  " $(POWER_DIR)/power_split.log

# Burst power: the split of the layout that a sign-off run timed, on its
# own parasitics, workload activity and macro views, beside its total. The
# run's database is read as its DEF, since the layout tool does not read
# the database schema that sign-off writes.
POWER_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
power_burst:
	$(MAKE) --no-print-directory power_split POWER_DIR=$(POWER_DIR)/burst POWER_DB=$(POWER_SIGNOFF_RUN)/layout/final.def \
	    POWER_SPEF=$(POWER_SIGNOFF_RUN)/parasitics/TT.spef POWER_ACTIVITY=$(POWER_SIGNOFF_RUN)/activity/activity.tcl \
	    POWER_MACRO_LIBS="$(wildcard $(POWER_SIGNOFF_RUN)/power/macro*.lib)" POWER_SIGNOFF=$(POWER_SIGNOFF_RUN)/report.json

# Idle power: the simulator's activity of the database's netlist after the
# workload's frame, once the gates between bursts have closed, split on
# the routing's parasitics.
power_idle:
	$(ACTIVITY) ACTIVITY_WINDOW=idle ACTIVITY_DB=$(POWER_DB) ACTIVITY_DIR=$(POWER_DIR)/idle RTL_DIR=$(RTL_DIR)
	$(MAKE) --no-print-directory power_split POWER_DIR=$(POWER_DIR)/idle POWER_ACTIVITY=$(POWER_DIR)/idle/idle.saif

# Checks of a built stage. The database is no prerequisite of these, so
# that a check never starts the flow; a missing database fails the check.
.PHONY: slvt_share clock_report clock_snapshot clock_compare

# Check the share of SLVT cells in a stage (SLVT_STAGE).
SLVT_STAGE ?= 6_final
slvt_share:
	SLVT_DB=$(FLOW_BUILD)/$(SLVT_STAGE).odb $(PNR) scripts/slvt_share.tcl

# Time the clock tree of a routed stage (CLOCK_STAGE) on the routing
# stage's extracted parasitics (CLOCK_SPEF, extracted afresh where that
# file is missing).
CLOCK_STAGE ?= 6_final
CLOCK_SPEF ?= $(FLOW_BUILD)/5_1_route.spef
CLOCK_RUN = CLOCK_DB=$(FLOW_BUILD)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF) $(PNR)

# Report skew and insertion delay by clock, and check the port registers
# against their clock's mean arrival.
clock_report:
	$(CLOCK_RUN) -log $(FLOW_BUILD)/$(CLOCK_STAGE)_clock_report.log scripts/clock_report.tcl

# Write the clock tree's cells and sinks to $(CLOCK_STAGE)_clock_cells.tsv
# and _sinks.tsv, the base that an ECO is compared with.
clock_snapshot:
	CLOCK_SNAPSHOT=$(FLOW_BUILD)/$(CLOCK_STAGE)_clock $(CLOCK_RUN) \
	    -log $(FLOW_BUILD)/$(CLOCK_STAGE)_clock_snapshot.log scripts/clock_snapshot.tcl

# Compare the clock tree of a stage with a base snapshot, given by the
# prefix of its two tables (BASE), for example
# make clock_compare FLOW_BUILD=build/eco BASE=build/flow/6_final_clock
BASE ?= build/flow/6_final_clock
clock_compare:
	CLOCK_BASE=$(BASE) CLOCK_SNAPSHOT=$(FLOW_BUILD)/$(CLOCK_STAGE)_clock_compared $(CLOCK_RUN) \
	    -log $(FLOW_BUILD)/$(CLOCK_STAGE)_clock_compare.log scripts/clock_snapshot.tcl

# ECO revision and hand-off views
include eco/eco.mk
include eco/metal.mk
include handoff/handoff.mk

# LPDDR5X-8533 speed grade
include speed_grade/grade.mk

# low-power revision at 1.0 GHz
include low_power/low_power.mk

# Load rate of each register group on the workload, the share of its clocked
# cycles in the frame in which any of its bits takes a new value, written to
# build/loadrate/load_rates.tsv. The RTL is jerez_ogf_m1's unless
# LOAD_RTL_DIR names another copy, whose table then belongs in its own
# LOAD_DIR.
LOAD_RTL_DIR ?= $(M1_RTL)
.PHONY: load_rates
load_rates: $(LOAD_RTL_DIR)/jerez_ogf.sv
	$(LOAD_RATES) LOAD_RTL_DIR=$(LOAD_RTL_DIR)

# Rebuild the four revisions, the LPDDR5X-8533 grade and the low-power
# revision to GDS from a clean checkout, run the sign-off command on each, the project's own checks and
# the hand-off views, and report each one's result. Every check runs even
# when one before it fails; the target fails if any did. The sign-off runs
# go one at a time, each with SIGNOFF_JOBS jobs, the released revisions
# first, with the own checks of each pair of revisions beside them on
# OWN_CHECK_THREADS threads. A sign-off run's main process holds up to
# 14 GB (signoff-19), and two side by side with the own checks were
# killed for lack of memory (signoff-16). The equivalence proofs of the
# two changed layouts come next, side by side with CHANGED_EQUIV_THREADS
# threads each and a budget of CHANGED_EQUIV_WALL seconds: with 3 threads beside the
# sign-off runs they ended without an answer in 600 s (signoff-7,
# signoff-8). The grade's sign-off run and its own checks come next, alone,
# since the grade is the largest layout and one sign-off run at its size
# takes most of the machine's memory, and the low-power revision's last,
# also alone, with its gate proofs and idle check among its own checks.
SIGNOFF_OUT ?= build/signoff/jerez_ogf
SIGNOFF_M1_OUT ?= build/signoff/jerez_ogf_m1
SIGNOFF_ECO_M1_OUT ?= build/signoff/jerez_ogf_eco_m1
SIGNOFF_JOBS ?= 6
OWN_CHECK_THREADS ?= 3
CHANGED_EQUIV_THREADS ?= 6
CHANGED_EQUIV_WALL ?= 1200
CHANGED_EQUIVS = m1_equiv eco_m1_equiv
SIGNOFF_RUNS = base eco m1 eco_m1 grade lp
OWN_CHECKS = check_floorplan scan_sim reset_sim reset_sim_layout slvt_share clock_report clock_snapshot ir
ECO_CHECKS = eco_equiv eco_clock

# The IR check holds the design after the clock tree to the block's share
# of the drop, which the integration notes give. The tree's bank clock
# buffers, absent at placement, hold the worst points.
IR_SHARE_PCT = 1.6
IR_CHECK_STAGE = 4_1_cts

# SIGNOFF_RECORD=--record renews runs/signoff.csv from every run.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff_base signoff_eco signoff_m1 signoff_eco_m1 own_checks_released own_checks_changed \
	$(addprefix own_,$(CHANGED_EQUIVS))
signoff: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_eco.odb $(M1_BUILD)/6_m1.odb $(ECO_M1_BUILD)/6_m1.odb $(M1_SYNTH)/1_synth.v \
	grade_finish lp_finish
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/signoff_results.txt $(foreach run,$(SIGNOFF_RUNS),$(CI_DIR)/signoff_$(run).txt) \
	    $(CI_DIR)/own_released.txt $(CI_DIR)/own_changed.txt $(CI_DIR)/own_grade.txt $(CI_DIR)/own_lp.txt \
	    $(CI_DIR)/own_handoff.txt \
	    $(foreach check,$(CHANGED_EQUIVS),$(CI_DIR)/own_$(check).txt)
	@$(MAKE) --no-print-directory -j 2 signoff_base own_checks_released
	@$(MAKE) --no-print-directory signoff_eco
	@$(MAKE) --no-print-directory -j 2 signoff_m1 own_checks_changed
	@$(MAKE) --no-print-directory signoff_eco_m1
	@$(MAKE) --no-print-directory -j 2 $(addprefix own_,$(CHANGED_EQUIVS))
	@$(MAKE) --no-print-directory -j 2 signoff_grade grade_own_checks
	@$(MAKE) --no-print-directory -j 2 signoff_lp lp_own_checks
	@if $(MAKE) --no-print-directory handoff; then echo "own check handoff: PASS"; else echo "own check handoff: FAIL"; fi \
	    > $(CI_DIR)/own_handoff.txt
	@cat $(foreach run,$(SIGNOFF_RUNS),$(CI_DIR)/signoff_$(run).txt) $(CI_DIR)/own_released.txt \
	    $(CI_DIR)/own_changed.txt $(foreach check,$(CHANGED_EQUIVS),$(CI_DIR)/own_$(check).txt) \
	    $(CI_DIR)/own_grade.txt $(CI_DIR)/own_lp.txt $(CI_DIR)/own_handoff.txt > $(CI_DIR)/signoff_results.txt
	@cat $(CI_DIR)/signoff_results.txt
	@! grep -q -e "FAIL" -e "SIGNOFF OPEN" -e "SIGNOFF ERROR" -e "SIGNOFF PARTIAL" $(CI_DIR)/signoff_results.txt

# own checks of the released revisions, then of the changed ones
own_checks_released:
	@rm -f $(CI_DIR)/own_released.txt
	@for check in $(OWN_CHECKS) $(ECO_CHECKS); do \
	    if IR_LIMIT_PCT=$(IR_SHARE_PCT) $(MAKE) --no-print-directory $$check CHECK_STAGE=3_4_place SCAN_STAGE=6_final \
	        IR_DESIGN=$(FLOW_BUILD)/$(IR_CHECK_STAGE) IR_DIR=$(FLOW_BUILD)/ir_$(IR_CHECK_STAGE) THREADS=$(OWN_CHECK_THREADS); then \
	        echo "own check $$check: PASS" >> $(CI_DIR)/own_released.txt; \
	    else \
	        echo "own check $$check: FAIL" >> $(CI_DIR)/own_released.txt; \
	    fi; \
	done

own_checks_changed: $(M1_HINTS)/1_synth.v
	@rm -f $(CI_DIR)/own_changed.txt
	@for check in $(filter-out $(CHANGED_EQUIVS),$(M1_CHECKS) $(ECO_M1_CHECKS)); do \
	    if $(MAKE) --no-print-directory $$check THREADS=$(OWN_CHECK_THREADS); then \
	        echo "own check $$check: PASS" >> $(CI_DIR)/own_changed.txt; \
	    else \
	        echo "own check $$check: FAIL" >> $(CI_DIR)/own_changed.txt; \
	    fi; \
	done

# the changed layouts' equivalence proofs, one a job
$(addprefix own_,$(CHANGED_EQUIVS)): own_%: $(M1_HINTS)/1_synth.v
	@if $(MAKE) --no-print-directory $* THREADS=$(CHANGED_EQUIV_THREADS) EQUIV_WALL=$(CHANGED_EQUIV_WALL); then \
	    echo "own check $*: PASS" > $(CI_DIR)/own_$*.txt; \
	else \
	    echo "own check $*: FAIL" > $(CI_DIR)/own_$*.txt; \
	fi

# one sign-off run of a revision, its verdict line in $(CI_DIR)
define signoff_run
	@$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RECORD) --out $(2) -j $(SIGNOFF_JOBS) > $(CI_DIR)/$(3).log 2>&1; \
	    echo "signoff $(1): $$(tail -n 1 $(CI_DIR)/$(3).log)" > $(CI_DIR)/$(3).txt; cat $(CI_DIR)/$(3).log
endef

signoff_base:
	$(call signoff_run,jerez_ogf,$(SIGNOFF_OUT),signoff_base)

signoff_eco:
	$(call signoff_run,jerez_ogf_eco,$(SIGNOFF_ECO_OUT),signoff_eco)

signoff_m1:
	$(call signoff_run,jerez_ogf_m1,$(SIGNOFF_M1_OUT),signoff_m1)

signoff_eco_m1:
	$(call signoff_run,jerez_ogf_eco_m1,$(SIGNOFF_ECO_M1_OUT),signoff_eco_m1)
