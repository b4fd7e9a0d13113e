# Jerez-OGF hand-off views
#
# make handoff writes, for the base (build/flow/6_final), the ECO
# (build/eco/6_eco), their metal-only changes (build/m1/6_m1 and
# build/eco_m1/6_m1), the LPDDR5X-8533 grade (build/grade_8533/6_final) and
# the low-power revision (build/lp/6_final), into $(HANDOFF_BUILD)/base,
# /eco, /m1, /eco_m1, /grade_8533 and /lp: the GDS,
# the LEF abstract, the Liberty model at SS, TT and FF, the netlist, the
# SPEF at each corner, the SDC of each mode, the pin order, and the timing,
# IR and clock reports. The sign-off reports come from make signoff, which
# runs this target last; without them the target fails. make grade_handoff
# and make lp_handoff write the grade's or the revision's views alone,
# after its own sign-off target.

HANDOFF_BUILD ?= build/handoff
HANDOFF_JOBS ?= 4
SIGNOFF_ECO_OUT ?= build/signoff/jerez_ogf_eco

# each configuration's database, DEF, GDS, port budgets (ps), sign-off run
# and clk period (ps)
HANDOFF_base = $(FLOW_BUILD)/6_final 450 400 $(SIGNOFF_OUT) 1000
HANDOFF_eco = $(ECO_BUILD)/6_eco 550 500 $(SIGNOFF_ECO_OUT) 1000
HANDOFF_m1 = $(M1_BUILD)/6_m1 450 400 $(SIGNOFF_M1_OUT) 1000
HANDOFF_eco_m1 = $(ECO_M1_BUILD)/6_m1 550 500 $(SIGNOFF_ECO_M1_OUT) 1000
HANDOFF_grade_8533 = $(GRADE_BUILD)/6_final 450 400 $(GRADE_SIGNOFF_OUT) 937.5
HANDOFF_lp = $(LP_BUILD)/6_final 450 400 $(LP_SIGNOFF_OUT) 1000
HANDOFF_REVISIONS = base eco m1 eco_m1 grade_8533 lp

# sessions of handoff/views.tcl: MODE_CORNER_STEP
HANDOFF_SESSIONS = func_ss_model func_tt_model func_ff_model func_ss_report func_tt_report func_ff_report \
	shift_ss_report shift_tt_report shift_ff_report
HANDOFF_STAMPS = $(foreach rev,$(HANDOFF_REVISIONS),$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/$(rev)/logs/$(session).done))

.PHONY: handoff handoff_views

handoff: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_eco.odb $(M1_BUILD)/6_m1.odb $(ECO_M1_BUILD)/6_m1.odb grade_finish lp_finish
	rm -rf $(HANDOFF_BUILD)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff_views THREADS=2
	@for rev in $(HANDOFF_REVISIONS); do \
	    dir=$(HANDOFF_BUILD)/$$rev; \
	    case $$rev in base) set -- $(HANDOFF_base);; eco) set -- $(HANDOFF_eco);; \
	        m1) set -- $(HANDOFF_m1);; eco_m1) set -- $(HANDOFF_eco_m1);; grade_8533) set -- $(HANDOFF_grade_8533);; lp) set -- $(HANDOFF_lp);; esac; \
	    cp $$1.gds $$dir/jerez_ogf.gds || exit 1; \
	    python3 handoff/signoff_excerpt.py $$4/report.json $$dir/reports/signoff.txt || exit 1; \
	    python3 handoff/worst_paths.py $$4 $$dir/reports/worst_paths.txt || exit 1; \
	    cp $$4/report.json $$dir/reports/signoff_report.json || exit 1; \
	done
	python3 handoff/pin_order.py $(FLOW_BUILD)/6_final.def $(HANDOFF_BUILD)/base/pin_order.tsv \
	    --summary $(HANDOFF_BUILD)/base/reports/buses.txt
	python3 handoff/pin_order.py $(ECO_BUILD)/6_eco.def $(HANDOFF_BUILD)/eco/pin_order.tsv \
	    --summary $(HANDOFF_BUILD)/eco/reports/buses.txt --base $(FLOW_BUILD)/6_final.def --moves 'meas_*' \
	    > $(HANDOFF_BUILD)/eco/reports/pin_comparison.txt || { cat $(HANDOFF_BUILD)/eco/reports/pin_comparison.txt; exit 1; }
	grep -h "^clock:\|^snapshot:" $(FLOW_BUILD)/6_final_clock_snapshot.log > $(HANDOFF_BUILD)/base/reports/clock_tree.txt
	grep -h "^snapshot:" $(ECO_BUILD)/6_eco_clock.log > $(HANDOFF_BUILD)/eco/reports/clock_comparison.txt
	grep -q "^snapshot: PASS" $(HANDOFF_BUILD)/eco/reports/clock_comparison.txt
	for rev in m1 eco_m1; do \
	    dir=$$(case $$rev in m1) echo $(M1_BUILD);; eco_m1) echo $(ECO_M1_BUILD);; esac); \
	    python3 handoff/pin_order.py $$dir/6_m1.def $(HANDOFF_BUILD)/$$rev/pin_order.tsv \
	        --summary $(HANDOFF_BUILD)/$$rev/reports/buses.txt || exit 1; \
	    grep -h "^snapshot:" $$dir/6_m1_clock.log > $(HANDOFF_BUILD)/$$rev/reports/clock_comparison.txt || exit 1; \
	    grep -q "^snapshot: PASS" $(HANDOFF_BUILD)/$$rev/reports/clock_comparison.txt || exit 1; \
	    grep -h "^metal:\|^derive:" $$dir/6_m1.log $$dir/derive_changed.log > $(HANDOFF_BUILD)/$$rev/reports/metal_change.txt || exit 1; \
	    cp $$dir/route_changes.txt $(HANDOFF_BUILD)/$$rev/reports/route_changes.txt || exit 1; \
	done
	$(call own_layout_reports,$(GRADE_BUILD),grade_8533)
	$(call own_layout_reports,$(LP_BUILD),lp)
	python3 handoff/manifest.py $(HANDOFF_BUILD)

# The reports of a configuration with a layout of its own (its build
# folder, its name) beside its views: the pin comparison with the base's
# final DEF, which must show no pin changed, and the clock tree report of
# its clock_report check.
define own_layout_reports
python3 handoff/pin_order.py $(1)/6_final.def $(HANDOFF_BUILD)/$(2)/pin_order.tsv \
    --summary $(HANDOFF_BUILD)/$(2)/reports/buses.txt --base $(FLOW_BUILD)/6_final.def \
    > $(HANDOFF_BUILD)/$(2)/reports/pin_comparison.txt || { cat $(HANDOFF_BUILD)/$(2)/reports/pin_comparison.txt; exit 1; }
grep -h "^clock:" $(1)/6_final_clock_report.log > $(HANDOFF_BUILD)/$(2)/reports/clock_tree.txt
grep -q "^clock: PASS" $(HANDOFF_BUILD)/$(2)/reports/clock_tree.txt
endef

# The grade's views alone, after make grade_signoff, with a manifest of
# their own.
GRADE_HANDOFF_STAMPS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/grade_8533/logs/$(session).done)
.PHONY: grade_handoff
grade_handoff: grade_finish
	rm -rf $(HANDOFF_BUILD)/grade_8533
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(GRADE_HANDOFF_STAMPS) THREADS=2
	set -- $(HANDOFF_grade_8533); dir=$(HANDOFF_BUILD)/grade_8533; \
	cp $$1.gds $$dir/jerez_ogf.gds && \
	python3 handoff/signoff_excerpt.py $$4/report.json $$dir/reports/signoff.txt && \
	python3 handoff/worst_paths.py $$4 $$dir/reports/worst_paths.txt && \
	cp $$4/report.json $$dir/reports/signoff_report.json
	$(call own_layout_reports,$(GRADE_BUILD),grade_8533)
	python3 handoff/manifest.py $(HANDOFF_BUILD) grade_8533

# The low-power revision's views alone, after make lp_signoff.
LP_HANDOFF_STAMPS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/lp/logs/$(session).done)
.PHONY: lp_handoff
lp_handoff: lp_finish
	rm -rf $(HANDOFF_BUILD)/lp
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(LP_HANDOFF_STAMPS) THREADS=2
	set -- $(HANDOFF_lp); dir=$(HANDOFF_BUILD)/lp; \
	cp $$1.gds $$dir/jerez_ogf.gds && \
	python3 handoff/signoff_excerpt.py $$4/report.json $$dir/reports/signoff.txt && \
	python3 handoff/worst_paths.py $$4 $$dir/reports/worst_paths.txt && \
	cp $$4/report.json $$dir/reports/signoff_report.json
	$(call own_layout_reports,$(LP_BUILD),lp)
	python3 handoff/manifest.py $(HANDOFF_BUILD) lp

handoff_views: $(HANDOFF_STAMPS)

# One session: the stamp's folder names the revision, its name the mode,
# corner and step.
$(HANDOFF_BUILD)/%.done: handoff/views.tcl
	@mkdir -p $(@D)
	@rev=$(firstword $(subst /, ,$*)); set -- $(subst _, ,$(notdir $*)); mode=$$1; corner=$$2; step=$$3; \
	case $$rev in base) set -- $(HANDOFF_base);; eco) set -- $(HANDOFF_eco);; \
	    m1) set -- $(HANDOFF_m1);; eco_m1) set -- $(HANDOFF_eco_m1);; grade_8533) set -- $(HANDOFF_grade_8533);; lp) set -- $(HANDOFF_lp);; *) exit 1;; esac; \
	HANDOFF_DB=$$1.odb HANDOFF_DIR=$(HANDOFF_BUILD)/$$rev HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	HANDOFF_STEP=$$step HANDOFF_MEAS_PS=$$2 HANDOFF_GRID_OUT_PS=$$3 HANDOFF_CLK_PS=$$5 \
	    $(PNR) -log $(HANDOFF_BUILD)/$*.log handoff/views.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_BUILD)/$*.log; exit 1; }; \
	grep "^handoff:" $(HANDOFF_BUILD)/$*.log; touch $@
