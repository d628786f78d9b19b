# toe_slice: ORFS settings by stage

TOE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(TOE_ROOT)/flow/toe_slice
export TOE_ROOT
export TOE_LEVEL = toe_slice
# Grade: 850 (release 1.0) or 950 (core_clk at 1.052 ns), set by the Makefile
export TOE_GRADE ?= 850

export PLATFORM = asap7
export DESIGN_NAME = toe_slice
export DESIGN_NICKNAME = toe_slice

# Synthesis
export VERILOG_FILES = $(addprefix $(TOE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOE_ROOT)/designs/toe_slice.json))
export SYNTH_HDL_FRONTEND = slang
# Window and epoch arrays are registers. Read as memories, their many write
# ports held Yosys in opt_mem_priority for over ten minutes.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export TOE_FLOW_SDC = $(SDC_FILE)
# Both grades synthesize at 1176 ps, so the 950 MHz grade starts from the
# netlist of release 1.0 and keeps its footprint
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
# LVT for logic. The RVT libraries are read only for the clock-gate wrapper's
# ICGx1_ASAP7_75t_R, and every other RVT cell is barred on make's command line.
# The 950 MHz grade loads SLVT too. The Makefile bars it like RVT, and only the
# setup repair after the tree and after routing may swap a cell to its SLVT twin.
ifeq ($(TOE_GRADE),950)
export ASAP7_USE_VT = LVT RVT SLVT
else
export ASAP7_USE_VT = LVT RVT
endif
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# SRAM views, typical only, in both corners
SRAM_NAMES = fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only for the typical view of the slice
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the core is sized by size.tcl from the synthesized cell area
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(TOE_ROOT)/flow/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 8 2
export MACRO_ROWS_HALO_X = 8
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOE_ROOT)/flow/hooks/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOE_ROOT)/flow/hooks/supply_connect.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
# Flat timing reads hold inside a slice a few ps worse than the slice alone
export HOLD_SLACK_MARGIN = 10
# Sign-off missed setup by 0.9 ps after the ECO round (slice sign-off 1), and
# read 21 pins over the 320 ps slew limit that the flow had left at its edge
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 15

# Routing
# The 950 MHz grade's last setup repair with SLVT, on the global route (the hook does nothing at 850 MHz)
export POST_GLOBAL_ROUTE_TCL = $(TOE_ROOT)/flow/hooks/grade_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/eco.tcl

export SKIP_REPORT_METRICS = 1
