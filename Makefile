# Jerez-OGF build

include tools/tools.mk

FLOW_BUILD ?= build/flow
RTL_DIR ?= rtl
export FLOW_BUILD

RTL = $(wildcard $(RTL_DIR)/*.sv)
CONSTRAINTS = $(wildcard constraints/*.sdc)
STAGE_COMMON = flow/libraries.tcl flow/settings.tcl $(CONSTRAINTS)

.PHONY: synth floorplan scan_swap pdn place_first scan_stitch place images check_floorplan early clean_flow

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_2_scan_swap.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
place_first: $(FLOW_BUILD)/3_1_place_first.odb
scan_stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
place: $(FLOW_BUILD)/3_3_place.odb

$(FLOW_BUILD)/1_synth.v: tools/synth.tcl $(RTL) $(CONSTRAINTS)
	mkdir -p $(FLOW_BUILD)
	$(SYNTH) $(FLOW_BUILD) $(RTL_DIR) > $(FLOW_BUILD)/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_synth.log; exit 1)
	tail -8 $(FLOW_BUILD)/1_synth.log

# Each layout stage reads the previous stage's database.
RUN_STAGE = $(PNR) -log $(@:.odb=.log) $< > /dev/null || (tail -30 $(@:.odb=.log); exit 1)

$(FLOW_BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(FLOW_BUILD)/1_synth.v $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/2_2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_BUILD)/2_1_floorplan.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/2_3_pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/2_2_scan_swap.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_1_place_first.odb: flow/place_first.tcl $(FLOW_BUILD)/2_3_pdn.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_BUILD)/3_1_place_first.odb $(STAGE_COMMON)
	$(RUN_STAGE)

$(FLOW_BUILD)/3_3_place.odb: flow/place.tcl $(FLOW_BUILD)/3_2_scan_stitch.odb $(STAGE_COMMON)
	$(RUN_STAGE)

images: $(FLOW_BUILD)/3_3_place.odb
	IMAGE_STAGE=3_3_place $(IMAGE) flow/images.tcl > $(FLOW_BUILD)/images.log 2>&1

check_floorplan: $(FLOW_BUILD)/3_3_place.odb
	$(PNR) scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/3_3_place.odb
	$(SIGNOFF) run signoff/jerez_ogf.toml --early $(FLOW_BUILD)/3_3_place.def

clean_flow:
	rm -rf $(FLOW_BUILD)
