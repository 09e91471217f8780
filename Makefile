FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/fec_decoder/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given here.
# DFFHQx4 has no scan twin. The scan flops are left free, so that repair can size the ones
# that scan_swap.tcl puts in: every flop came out as SDFHx1, and one with eight loads had
# a 182 ps edge on the worst path of runs/20.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# FLOW
.PHONY: synth floorplan global-place place check-place place-image routed-image clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement alone, with the same checks but legality, for CI.
global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check_global_place \
		PLACED_ODB=3_3_place_gp.odb

place:
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place

# The routed layout for the README, from the final GDS (800 pixels wide).
routed-image:
	$(PYTHON_EXE) flow/gds_image.py $(RESULTS)/6_final.gds runs/routed.png 800

place-image:
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(RESULTS)/3_place.def > $(RESULTS)/write_def.tcl
	openroad -no_init -no_splash -exit $(RESULTS)/write_def.tcl
	$(PYTHON_EXE) flow/image.py $(RESULTS)/3_place.def runs/placement.png

clean-flow:
	$(ORFS) clean_all

# CLOCK TREE TO GDS
# These run from the placed database of the variant and never rebuild the earlier stages.
.PHONY: cts grt route eco finish vt-eco report-timing

cts:
	$(ORFS) do-cts
	$(MAKE) --no-print-directory report-timing REPORT_STAGE=4_cts

grt:
	$(ORFS) do-5_1_grt
	$(MAKE) --no-print-directory report-timing REPORT_STAGE=5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repairs what the routed database still misses, with extracted parasitics, and routes the
# changed nets again. It keeps the routed database as 5_route_pre_eco.odb. Not part of make
# signoff: on runs/12 its detailed route rerouted every net and stood at 730,991 violations
# at 30% of the first pass after 17 minutes, and was stopped (runs/13).
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

finish:
	$(ORFS) do-finish
	$(ORFS) do-gds

# First drops the router's patches that touch the supply grid (flow/route_touch.tcl), then
# swaps data cells on the paths that still miss setup, the drivers of nets over the slew
# limit and the drivers of reset-hold misses for their twins of another threshold on the
# filled database (flow/vt_eco.tcl): no pin moves and no clock cell changes, so only the
# final report and the GDS are made again.
vt-eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_touch.tcl RUN_LOG_NAME_STEM=6_0_route_touch
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt_eco
	$(ORFS) do-6_report
	$(ORFS) do-gds

# HAND-OFF VIEWS
# From the final database into $(RESULTS)/views. Each timing model is written in a session
# with its corner alone: with both loaded, the fast model took the slow clock-to-output.
# The asap7 extraction rules hold one process corner, so both SPEF views are the final SPEF.
VIEWS := $(RESULTS)/views

.PHONY: views views-commit def-checksum swap-list

views:
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/fec_decoder.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/fec_decoder_SS.spef
	cp $(RESULTS)/6_final.spef $(VIEWS)/fec_decoder_FF.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_1_views_block \
		VIEWS_DIR=$(VIEWS) VIEWS_STEP=block
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_2_views_func \
		VIEWS_DIR=$(VIEWS) VIEWS_STEP=mode VIEWS_MODE=func VIEWS_SPEF=$(RESULTS)/6_final.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_3_views_shift \
		VIEWS_DIR=$(VIEWS) VIEWS_STEP=mode VIEWS_MODE=shift VIEWS_SPEF=$(RESULTS)/6_final.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_4_views_SS \
		VIEWS_DIR=$(VIEWS) VIEWS_STEP=timing CORNERS=slow VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS)/fec_decoder_SS.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_5_views_FF \
		VIEWS_DIR=$(VIEWS) VIEWS_STEP=timing CORNERS=fast VIEWS_CORNER=FF VIEWS_SPEF=$(VIEWS)/fec_decoder_FF.spef

# The committed views, which the rebuilt check of make signoff compares with the built ones.
views-commit:
	mkdir -p views
	cp $(addprefix $(VIEWS)/,fec_decoder.lef fec_decoder_SS.lib fec_decoder_FF.lib fec_decoder_SS_min.lib fec_decoder_FF_min.lib) views/

# The flow writes the same DEF from this database after deleting its routing obstructions.
# The design has none, so the file is only written again, and unlike the GDS it holds no date.
def-checksum:
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/6_final.odb $(RESULTS)/6_final.def > $(RESULTS)/write_final_def.tcl
	openroad -no_init -no_splash -exit $(RESULTS)/write_final_def.tcl
	cd $(RESULTS) && sha256sum 6_final.def

# The threshold ECO's swaps: masters of the routed database before it against the final.
swap-list:
	ODB=$(RESULTS)/6_1_fill_pre_vt.odb OUT=$(RESULTS)/masters_pre_vt.txt \
		openroad -no_init -no_splash -exit flow/cell_masters.tcl
	ODB=$(RESULTS)/6_final.odb OUT=$(RESULTS)/masters_final.txt \
		openroad -no_init -no_splash -exit flow/cell_masters.tcl
	python3 scripts/swap_list.py $(RESULTS)/masters_pre_vt.txt $(RESULTS)/masters_final.txt

REPORT_STAGE ?= 4_cts

report-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_timing \
		REPORT_STAGE=$(REPORT_STAGE)

# SIGN-OFF
# The whole flow from an empty work area to GDS, the sign-off run in both modes at both
# corners, and the own checks on the final database. It runs outside CI and takes about
# two hours on 12 threads. The checks after the flow all run, even when one fails.
FINAL_ODB := $(RESULTS)/6_final.odb

.PHONY: signoff signoff-run check-final check-final-scan check-final-xcheck check-final-power-up check-reset-bypass \
	check-power check-views check-clock-cells

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory vt-eco
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory -k signoff-run check-final check-final-scan check-xcheck check-final-xcheck \
		check-final-power-up check-reset-bypass check-power check-views check-clock-cells

# The run's figures go to runs/signoff.csv, and its record check compares them there.
signoff-run:
	signoff run signoff/fec_decoder.toml -j $(NUM_CORES) --record

check-final:
	python3 scripts/check_floorplan.py --odb $(FINAL_ODB) --config flow/config.mk --final

check-final-scan:
	tests/scan/run.sh $(FINAL_ODB) $(RESULTS)/scan_chains.txt

# The four-state check and the power-up check on the final netlist, with the cell and macro models.
check-final-xcheck:
	tests/xcheck/run.sh --netlist $(FINAL_ODB)

check-final-power-up:
	tests/power_up/run.sh --netlist $(RESULTS)/6_final.v

check-reset-bypass:
	tests/reset_bypass/run.sh

check-power:
	tests/power/run.sh $(FINAL_ODB) $(RESULTS)/6_final.spef

check-views:
	tests/views/run.sh $(VIEWS)

# No clock cell is added, removed, swapped or moved after the tree stage: each later
# database's clock cells (flow/clock_cells.tcl) against those of 4_cts.odb.
CLOCK_STAGES := 5_1_grt 5_route 6_final

check-clock-cells:
	for stage in 4_cts $(CLOCK_STAGES); do \
		ODB=$(RESULTS)/$$stage.odb OUT=$(RESULTS)/clock_cells_$$stage.txt \
			openroad -no_init -no_splash -exit flow/clock_cells.tcl || exit 1; \
	done
	status=0; for stage in $(CLOCK_STAGES); do \
		echo "$$stage:"; python3 scripts/compare_clock_cells.py $(RESULTS)/clock_cells_4_cts.txt \
			$(RESULTS)/clock_cells_$$stage.txt || status=1; \
	done; exit $$status

# CHECKS ON THE PLACED DATABASE
# CI stops at global placement; after make place, give PLACED_STAGE=3_place.
PLACED_STAGE ?= 3_3_place_gp
PLACED_ODB := $(RESULTS)/$(PLACED_STAGE).odb

.PHONY: check-floorplan check-scan check-xcheck check-xcheck-placed early

check-floorplan:
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

check-scan:
	tests/scan/run.sh $(PLACED_ODB) $(RESULTS)/scan_chains.txt

check-xcheck:
	tests/xcheck/run.sh

check-xcheck-placed:
	tests/xcheck/run.sh --netlist $(PLACED_ODB)

early:
	test -f $(PLACED_ODB)
	signoff run signoff/fec_decoder.toml -j $(NUM_CORES) --early $(PLACED_ODB) --out build/signoff/early

# TESTS
# The test command of the project: model, unit tests, testbench with both decoder counts, overrun testbench,
# four-state check on the RTL, power-up check, the sign-off function groups, the flow through global placement,
# the four-state check on its netlist and the early sign-off run.
CI_STEPS := model decode_math decoder_unit datapath control registers decoders_2 overrun xcheck power_up reset_bypass clock_cells \
	signoff_function global_place check_floorplan xcheck_placed early

.PHONY: ci

ci:
	python3 scripts/run_checks.py $(CI_STEPS)
