# Jerez-OGF ECO: measurement bus on the north edge

ECO_BUILD ?= build/eco
export ECO_BUILD

# setup slack below which the ECO sizes and buffers, in ps
ECO_SETUP_MARGIN ?= 0
export ECO_SETUP_MARGIN

.PHONY: eco eco_equiv eco_clock

eco: $(ECO_BUILD)/6_eco.odb

# Move the pins, route, size and buffer, fill and write the GDS, all from
# the base's final database. The ECO keeps the base's synthesized netlist
# and synthesis stages, which the equivalence check reads beside it.
$(ECO_BUILD)/6_eco.odb: eco/eco.tcl $(FLOW_BUILD)/6_final.odb flow/merge_gds.py $(STAGE_COMMON)
	mkdir -p $(ECO_BUILD)
	$(PNR) -log $(ECO_BUILD)/6_eco.log eco/eco.tcl > /dev/null || (tail -30 $(ECO_BUILD)/6_eco.log; exit 1)
	cp -p $(FLOW_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v
	rm -rf $(ECO_BUILD)/stages
	cp -rp $(FLOW_BUILD)/stages $(ECO_BUILD)/stages
	grep "^eco:" $(ECO_BUILD)/6_eco.log

# Prove the ECO's netlist equal to the RTL.
eco_equiv: $(ECO_BUILD)/6_eco.odb
	$(EQUIV) FLOW_BUILD=$(ECO_BUILD) EQUIV_STAGE=6_eco RTL_DIR=$(RTL_DIR)

# Compare the ECO's clock tree with the base's snapshot, each timed on its
# own extracted wires.
eco_clock: $(ECO_BUILD)/6_eco.odb $(FLOW_BUILD)/6_final_clock_cells.tsv
	CLOCK_DB=$(ECO_BUILD)/6_eco.odb CLOCK_SPEF=$(ECO_BUILD)/6_eco.spef CLOCK_BASE=$(FLOW_BUILD)/6_final_clock \
	    CLOCK_SNAPSHOT=$(ECO_BUILD)/6_eco_clock $(PNR) -log $(ECO_BUILD)/6_eco_clock.log scripts/clock_snapshot.tcl

# Take the base snapshot where it is missing.
$(FLOW_BUILD)/6_final_clock_cells.tsv: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory clock_snapshot CLOCK_STAGE=6_final
