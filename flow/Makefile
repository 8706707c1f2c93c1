ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
NUM_CORES ?= 8
TAPS ?= 4
PYTHON ?= python3

export FLOW_HOME

# The platform's own list would overwrite this one, so it is passed on the
# command line. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
# After synthesis the scan flops may be resized.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT only, so that SLVT cells appear only where
# timing repair puts them and stay under the specification's share.
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_SL

ORFS = cd $(BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) \
	$(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)') \
	$(if $(SDC_FILE),SDC_FILE='$(SDC_FILE)')

RESULTS = $(BUILD)/results/asap7/qsmp/base

.PHONY: synth floorplan place cts route eco route_eco route_slew hold_report stage_cells hold_cells hold_estimate spare_cells final ci cells timing clocks picture routed_picture check clean orfs-%

$(BUILD):
	mkdir -p $@

# STAGES
synth: | $(BUILD)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' place
	$(MAKE) --no-print-directory check

# The later stages start from whatever the earlier ones left, so a change
# to the clock scripts reruns only the tree and what follows it.
cts:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' cts
	$(MAKE) --no-print-directory clocks CLOCK_STAGE=4_cts

# The global route stage's own repair would take hold with both corners
# loaded, so its hold margin is set out of reach and hold is left to the
# eco that follows. After the detailed route, route_slew mends max
# transition and route_eco then swaps cells for hold on the result.
route:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' HOLD_SLACK_MARGIN=-1000 grt
	$(MAKE) --no-print-directory eco
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' route
	$(MAKE) --no-print-directory route_slew
	$(MAKE) --no-print-directory route_eco

# Hold repair at FF for each mode alone, on the globally routed database,
# between the global and the detailed route.
ECO_WORK = $(BUILD)/eco
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_hold.tcl QSMP_ECO_CORNER=FF QSMP_ECO_WORK=$(ECO_WORK)
ROUTE_ECO_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route_hold.tcl QSMP_ECO_CORNER=FF QSMP_ECO_WORK=$(ECO_WORK)

eco:
	mkdir -p $(ECO_WORK)
	test -f $(RESULTS)/5_1_grt_pre_eco.odb || cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_pre_eco.odb
	rm -f $(RESULTS)/5_1_grt_eco_func.odb $(RESULTS)/5_1_grt_eco_shift.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_1_grt_eco_func QSMP_ECO_MODE=func \
		QSMP_ECO_IN=$(RESULTS)/5_1_grt_pre_eco.odb QSMP_ECO_OUT=$(RESULTS)/5_1_grt_eco_func.odb
	test -f $(RESULTS)/5_1_grt_eco_func.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_1_grt_eco_shift QSMP_ECO_MODE=shift \
		QSMP_ECO_IN=$(RESULTS)/5_1_grt_eco_func.odb QSMP_ECO_OUT=$(RESULTS)/5_1_grt_eco_shift.odb
	test -f $(RESULTS)/5_1_grt_eco_shift.odb
	cp $(RESULTS)/5_1_grt_eco_shift.odb $(RESULTS)/5_1_grt.odb

# Hold repair at FF for each mode alone on the detail-routed database, with
# the final stage's extraction, for what the repair on global-route
# estimates left under the flow's margin: cells of the short paths are
# swapped to RVT, which changes no wire. A fresh detailed route is kept as
# 5_route_pre_eco.odb, so that the stage can be run again on its own.
route_eco:
	mkdir -p $(ECO_WORK)
	cmp -s $(RESULTS)/5_route.odb $(RESULTS)/5_route_eco_shift.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	rm -f $(RESULTS)/5_route_eco_func.odb $(RESULTS)/5_route_eco_shift.odb
	rm -f $(ECO_WORK)/route_swaps_func.txt $(ECO_WORK)/route_swaps_shift.txt
	$(ROUTE_ECO_RUN) RUN_LOG_NAME_STEM=5_route_eco_func QSMP_ECO_MODE=func \
		QSMP_ECO_IN=$(RESULTS)/5_route_pre_eco.odb QSMP_ECO_SWAPS=$(ECO_WORK)/route_swaps_func.txt
	openroad -python -exit $(ROOT)/flow/scripts/eco_route_swap.py $(RESULTS)/5_route_pre_eco.odb \
		$(ECO_WORK)/route_swaps_func.txt $(RESULTS)/5_route_eco_func.odb
	$(ROUTE_ECO_RUN) RUN_LOG_NAME_STEM=5_route_eco_shift QSMP_ECO_MODE=shift \
		QSMP_ECO_IN=$(RESULTS)/5_route_eco_func.odb QSMP_ECO_SWAPS=$(ECO_WORK)/route_swaps_shift.txt
	openroad -python -exit $(ROOT)/flow/scripts/eco_route_swap.py $(RESULTS)/5_route_eco_func.odb \
		$(ECO_WORK)/route_swaps_shift.txt $(RESULTS)/5_route_eco_shift.odb
	cp $(RESULTS)/5_route_eco_shift.odb $(RESULTS)/5_route.odb

# Max transition at SS on the fresh detailed route, ahead of the hold swaps:
# a net with a pin over its Liberty limit is split by a copy of its driver at
# the centre of its far loads, and only the changed nets are routed again
# (eco_route_slew.tcl). Where the router stops with DRT-1231 on a pin that
# has lost its access point, the step is run again with that pin's net
# routed afresh too, at most four times.
SLEW_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route_slew.tcl QSMP_ECO_WORK=$(ECO_WORK) \
	QSMP_SLEW_AFRESH=$(ECO_WORK)/route_slew_afresh.txt
SLEW_LOG = $(BUILD)/logs/asap7/qsmp/base/5_route_slew

route_slew:
	mkdir -p $(ECO_WORK)
	cmp -s $(RESULTS)/5_route.odb $(RESULTS)/5_route_slew.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_slew.odb
	rm -f $(RESULTS)/5_route_slew.odb $(ECO_WORK)/route_slew_nets.txt $(ECO_WORK)/route_slew_afresh.txt \
		$(SLEW_LOG)_*.log
	$(SLEW_RUN) RUN_LOG_NAME_STEM=5_route_slew_find QSMP_SLEW_STEP=find \
		QSMP_ECO_IN=$(RESULTS)/5_route_pre_slew.odb QSMP_ECO_OUT=none
	touch $(ECO_WORK)/route_slew_afresh.txt
	for attempt in 1 2 3 4; do \
		$(SLEW_RUN) RUN_LOG_NAME_STEM=5_route_slew_$$attempt QSMP_SLEW_STEP=split \
			QSMP_ECO_IN=$(RESULTS)/5_route_pre_slew.odb QSMP_ECO_OUT=$(RESULTS)/5_route_slew.odb && break; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(SLEW_LOG)_$$attempt.log); \
		test -n "$$pins" || exit 1; \
		echo "$$pins" >> $(ECO_WORK)/route_slew_afresh.txt; \
		echo "route_slew: attempt $$attempt stopped on DRT-1231 at: $$pins"; \
	done
	test -f $(RESULTS)/5_route_slew.odb
	cp $(RESULTS)/5_route_slew.odb $(RESULTS)/5_route.odb

# Hold and setup of each mode at each corner, one session each, as sign-off
# times them. Sign-off judges them, so a miss here stops nothing, but a
# session that leaves no report does.
HOLD_STAGE ?= 6_final
hold_report:
	rm -f $(BUILD)/reports/asap7/qsmp/base/hold_*.rpt
	for mode in func shift; do for corner in SS TT FF; do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_report.tcl RUN_LOG_NAME_STEM=hold_$${mode}_$${corner} \
			QSMP_HOLD_MODE=$$mode QSMP_HOLD_CORNER=$$corner QSMP_HOLD_STAGE=$(HOLD_STAGE) \
			QSMP_ECO_WORK=$(ECO_WORK) NUM_CORES=2 > /dev/null & \
	done; done; wait
	cat $(addprefix $(BUILD)/reports/asap7/qsmp/base/hold_,$(addsuffix .rpt,func_SS func_TT func_FF shift_SS shift_TT shift_FF)) \
		> $(BUILD)/reports/asap7/qsmp/base/hold_all.rpt
	cat $(BUILD)/reports/asap7/qsmp/base/hold_all.rpt

# Cells that the layout adds to the synthesized netlist, stage by stage, and
# the final hold cells classed by the endpoints they serve
stage_cells:
	openroad -python -exit $(ROOT)/flow/scripts/stage_cells.py $(RESULTS) $(BUILD)/reports/asap7/qsmp/base/stage_cells.rpt

hold_cells:
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells_$${mode} \
			QSMP_HOLD_MODE=$$mode QSMP_HOLD_CORNER=FF QSMP_HOLD_STAGE=6_final \
			QSMP_ECO_WORK=$(ECO_WORK) NUM_CORES=4 > /dev/null & \
	done; wait
	cat $(BUILD)/reports/asap7/qsmp/base/hold_cells_func_FF.rpt $(BUILD)/reports/asap7/qsmp/base/hold_cells_shift_FF.rpt

# Hold slack of the repaired endpoints at FF, on the global-route estimate
# the repair read and on the final extraction
hold_estimate:
	for mode in func shift; do for stage in 5_1_grt 6_final; do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_slacks.tcl RUN_LOG_NAME_STEM=hold_slacks_$${mode}_$${stage} \
			QSMP_HOLD_MODE=$$mode QSMP_HOLD_CORNER=FF QSMP_HOLD_STAGE=$$stage \
			QSMP_ECO_WORK=$(ECO_WORK) NUM_CORES=2 > /dev/null & \
	done; done; wait
	$(PYTHON) $(ROOT)/flow/scripts/hold_estimate.py $(BUILD)/reports/asap7/qsmp/base

# VSS drop with only the macros drawing current, on the grid stage
DROP_ODB ?= $(RESULTS)/2_4_floorplan_pdn.odb
macro_drop:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/macro_drop.tcl RUN_LOG_NAME_STEM=macro_drop QSMP_DROP_ODB=$(DROP_ODB)

# The spare-cell list that a metal-only change starts from, and the largest
# distance from a placed cell to its nearest spare group
SPARE_DB ?= $(RESULTS)/6_final.odb
SPARE_LIST ?= $(BUILD)/reports/asap7/qsmp/base/spare_cells.txt
spare_cells:
	mkdir -p $(dir $(SPARE_LIST))
	openroad -python -exit $(ROOT)/flow/scripts/spare_list.py $(SPARE_DB) $(SPARE_LIST) $(ROOT)/signoff/qsmp.toml

final:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' finish
	$(MAKE) --no-print-directory clocks CLOCK_STAGE=6_final

# Any other target of the flow, for example orfs-do-3_3_place_gp
orfs-%: | $(BUILD)
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' $*

# CHECKS AND REPORTS
check:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(RESULTS)/3_place.odb $(ROOT)/flow/config.mk

ci: place

cells:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/count_cells.tcl RUN_LOG_NAME_STEM=count_cells

# Clock tree figures, one corner a session, since OpenSTA mixes the corners
# in the latency of a generated clock.
CLOCK_STAGE ?= 4_cts
clocks:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_slow \
		CORNERS=slow QSMP_CLOCK_STAGE=$(CLOCK_STAGE)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_fast \
		CORNERS=fast QSMP_CLOCK_STAGE=$(CLOCK_STAGE)

timing:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

picture:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture

routed_picture:
	klayout -zz -r $(ROOT)/flow/scripts/routed_picture.py -rd gds=$(RESULTS)/6_final.gds \
		-rd picture=$(BUILD)/reports/asap7/qsmp/base/routed.png

# Final layout with the cells coloured by unit, from any final database
LAYOUT_DB ?= $(RESULTS)/6_final.odb
LAYOUT_PICTURE ?= $(BUILD)/reports/asap7/qsmp/base/layout.png
LAYOUT_BOXES = $(basename $(LAYOUT_PICTURE))_boxes.txt

.PHONY: layout_picture
layout_picture:
	mkdir -p $(dir $(LAYOUT_PICTURE))
	openroad -python -exit $(ROOT)/flow/scripts/layout_boxes.py $(LAYOUT_DB) $(LAYOUT_BOXES)
	klayout -zz -r $(ROOT)/flow/scripts/layout_picture.py -rd boxes=$(LAYOUT_BOXES) \
		-rd picture=$(LAYOUT_PICTURE)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
