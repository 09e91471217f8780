export DESIGN_NAME = fec_decoder
export PLATFORM = asap7

export FEC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FEC_ROOT := $(abspath $(FEC_FLOW)/..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(FEC_ROOT)/rtl/fec_gf_pkg.sv \
	$(filter-out %/fec_gf_pkg.sv,$(sort $(wildcard $(FEC_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FEC_ROOT)/constraints/fec_decoder.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FEC_FLOW)/parasitics.tcl

# SYNTHESIS
# The stock adder map and the generic ABC pass are left out, for speed at this clock.
# Registers stay out of memory read ports (-nordff). Merged into the transparent read
# port of u_packer.queue_slot, read_slot was rebuilt by memory_map as two unnamed flops
# on the read address, and the rtl check could then pair neither it nor what it feeds.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export ABC_AREA = 0

# FLOORPLAN
# The core holds the synthesis with one decoder (9,945 um2 of cells and macros) at
# 53%, and the die is 1.3 times as wide as it is high.
export DIE_AREA = 0 0 158.76 122.04
export CORE_AREA = 1.08 1.08 157.68 120.96
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08
export POST_FLOORPLAN_TCL = $(FEC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(FEC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FEC_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(FEC_FLOW)/regions.tcl
export PDN_TCL = $(FEC_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Scan chains are stitched by location, and the fences take their flops.
export POST_GLOBAL_PLACE_TCL = $(FEC_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FEC_FLOW)/detail_place.tcl

# CLOCK TREE
# The tree is built on a BUFx12 list, and timing is repaired in the post-tree hook
# against port budgets that follow the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FEC_FLOW)/cts.tcl
export POST_CTS_TCL = $(FEC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FEC_SDC_FILE = $(FEC_ROOT)/constraints/fec_decoder.sdc
export HOLD_SLACK_MARGIN = 10
# Repair aims 20 ps past zero at the slow corner, since setup fell by 7 to 14 ps from
# global route to the routed database (runs/18, runs/20).
export SETUP_SLACK_MARGIN = 20

# GLOBAL ROUTE
# Clock cells fixed and the repair's slew margin (flow/global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FEC_FLOW)/global_route.tcl

# ROUTING
# The router keeps working on violations that it cannot clear until its 64th pass, at
# about 8 minutes a pass here. From the fifth pass on only a dozen remained (runs/12), and
# the last three of runs/13 stood from the fourth pass to the sixth, so it stopped after
# eight. Release 1.2's first build still halved its count at each of the last passes
# (291, 237, 152, 69 at the eighth, in a pile of the queue-entry clock buffers beside
# bank 1; runs/22), so it now stops after twenty. A router with no violation left stops
# sooner.
export DETAILED_ROUTE_END_ITERATION = 20
# A global route that overflows still writes its database, so that the congestion
# can be read from it.
export GENERATE_ARTIFACTS_ON_FAILURE = 1

# FINISH
# The final report reads the grid above M6, whose layers need a resistance.
export PRE_FINAL_REPORT_TCL = $(LAYER_PARASITICS_FILE)
