# toe_top: ORFS settings by stage

TOE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(TOE_ROOT)/flow/toe_top
SLICE_VIEWS ?= $(TOE_ROOT)/build/flow/toe_slice/abstract
export TOE_ROOT
export TOE_LEVEL = toe_top
# Grade: 850 (release 1.0) or 950 (core_clk at 1.052 ns), set by the Makefile
export TOE_GRADE ?= 850

export PLATFORM = asap7
export DESIGN_NAME = toe_top
export DESIGN_NICKNAME = toe_top

# Synthesis, with the slice as a hardened block. Its RTL is left out and its
# Liberty view defines it, because a black box elaborated from the RTL keeps
# its parameters, which OpenROAD's netlist reader refuses.
export VERILOG_FILES = $(addprefix $(TOE_ROOT)/,$(filter-out rtl/slice/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOE_ROOT)/design.json)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export TOE_FLOW_SDC = $(SDC_FILE)
# Both grades synthesize at 1176 ps, so the 950 MHz grade starts from the
# netlist of release 1.0 and keeps its footprint
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
# The 950 MHz grade loads SLVT for the setup repair, as in the slice
ifeq ($(TOE_GRADE),950)
export ASAP7_USE_VT = LVT RVT SLVT
else
export ASAP7_USE_VT = LVT RVT
endif
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Views of the SRAMs and of the placed slice (estimates until the routed slice's views exist)
# The 64x28 views are read because the SRAM wrappers are read, though only the
# slices hold that SRAM
SRAM_NAMES = fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(SLICE_VIEWS)/toe_slice.lef
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/toe_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/toe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/toe_slice_fast.lib
# Read only for the typical view of the engine
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/toe_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed slice's layout goes into the top's GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/../results/asap7/toe_slice/base/6_final.gds

# Floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(TOE_ROOT)/flow/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# Bumps are cut from the M9 straps, so they are made after pdngen
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOE_ROOT)/flow/hooks/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOE_ROOT)/flow/hooks/supply_connect.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62

# Timing repair
# Flat timing reads hold a few ps worse than the top alone
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
# Sign-off read 12 pins over the 320 ps slew limit at the flow's own limit (top sign-off 1)
export SLEW_MARGIN = 15

# Clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Routing
# After the global route: the 950 MHz grade's last setup repair with SLVT (which
# does nothing at 850 MHz), then the root net's guides
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/root_guides.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl

export SKIP_REPORT_METRICS = 1
