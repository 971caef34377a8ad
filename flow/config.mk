FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BLOCK_BUILD ?= $(PROJECT_DIR)/build/neman_pu

export DESIGN_NAME = neman_pu
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BLOCK_BUILD)/synth/neman_pu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# corners and SRAM views
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# cells
# Every flip-flop is a scan flip-flop from the floorplan on, so repair may not bring plain ones back.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# floorplan
# core of the frozen netlist of release 1.0 at a utilization of 0.52 and an aspect ratio of 1.6
export FLOORPLAN_CORE_SIZE = 1143.36 1840.86
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# synthesis buffers go at the floorplan, where sizing would work from wire-load guesses
export REMOVE_ABC_BUFFERS = 1

# scan swap
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# SRAM stack and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export SRAM_CHANNEL = 60
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement, scan stitching and setup repair
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_ENABLE_ACCUMULATOR_LOADS = 6
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# read registers with loads further than this from their channel drive those through a buffer
export READ_BUFFER_DISTANCE = 100
export READ_BUFFER_CELL = sg13g2_buf_4
export SKIP_REPORT_METRICS = 1
export INPUT_DELAY_CELL = sg13g2_dlygate4sd2_1
# Margins over the placement estimates that repair works from. Both are repaired again on extracted
# wires after detailed routing. Margins that covered the whole difference to the sign-off's
# extraction (run R06: setup up to 0.22 ns on the read bus at the slow corner, hold up to 0.12 ns at
# the fast corner) padded most SRAM data inputs twice over for hold and rebuffered every long wire
# that had slack to spare.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.15
export PLACE_SETUP_SLACK_MARGIN = 0.25

# clock tree
# cts.tcl places the trunk and its taps and builds the trees below them. Leaves take at most 8
# sinks, the kit's fanout limit, and at most 6 in the seed accumulators. cts_repair.tcl then
# balances the taps, reads the constraints again and repairs timing.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export ACCUMULATOR_CLUSTER_SIZE = 6
# SRAM clock pins ahead of the registers, at the slow corner
export SRAM_CLOCK_ADVANCE = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# global route
# global_route.tcl sets the layers and their capacity for routing, and puts an antenna diode at
# each SRAM pin that logic drives and at each gate that an SRAM drives.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# detailed route
# Antennas left after global route are repaired after detailed routing, in at most five rounds.
# route_repair.tcl then repairs timing on extracted wires, with the capacitance 12% high at the
# slow corner and 12% low at the fast one, and routes the changed nets again.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_CAPACITANCE = slow 1.12 fast 0.88
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = 0.05
