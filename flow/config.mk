# DESIGN
MEZDRA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEZDRA_RTL ?= $(MEZDRA_ROOT)/rtl
MEZDRA_SDC ?= $(MEZDRA_ROOT)/constraints/mezdra_flow.sdc

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mezdra
export DESIGN_NICKNAME = mezdra

export VERILOG_FILES = $(sort $(wildcard $(MEZDRA_RTL)/*.sv))
export SDC_FILE = $(MEZDRA_SDC)

# The SDC path again under our own name, because the flow unsets SDC_FILE after
# the tree step and the post-tree hook has to source it.
export MEZDRA_FLOW_SDC = $(MEZDRA_SDC)

# LIBRARIES
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

# Pad and SRAM views are listed here, so the platform must not add its own
# copies (its pad LEF gives every filler an 80 um obstruction).
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds

export ADDITIONAL_TYP_LIBS = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Both corners are repaired, otherwise hold is fixed at one corner only.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# The platform appends its own list to this one. ABC would otherwise use input
# pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang

# ABC_AREA selects the script that maps for delay. The default script gave
# slow logic on this kit.
export ABC_AREA = 1

# The core clock. The flow SDC sources its clocks from another file, where
# the platform's period search does not look.
export ABC_CLOCK_PERIOD_IN_PS = 10000

# ABC leaves about one buffer for every logic cell. Repair buffers the nets
# that need it.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The die is 1.5 times as tall as wide and sized for 52% utilization of the
# measured cell and SRAM area. Core edges on the 0.48 um site and 3.78 um row
# grids, 360 to 363 um in from the die edges.
export DIE_AREA = 0 0 2404 3606
export CORE_AREA = 360 362.88 2043.84 3243.24

export FOOTPRINT_TCL = $(MEZDRA_ROOT)/flow/floorplan.tcl
export PDN_TCL = $(MEZDRA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MEZDRA_ROOT)/flow/pad_feeds.tcl
export MAKE_TRACKS = $(MEZDRA_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(MEZDRA_ROOT)/flow/fastroute.tcl

# Port nets end on pad pins, where a buffer has no place.
export DONT_BUFFER_PORTS = 1

# Scan flops replace the plain ones before the grid is built, because the
# swap fails once the grid is in place.
export POST_FLOORPLAN_TCL = $(MEZDRA_ROOT)/flow/scan_replace.tcl

# Placement halo around each SRAM, read by the floorplan script
export MACRO_PLACE_HALO = 10 10

# TopMetal1 and TopMetal2 carry only the supplies.
export MAX_ROUTING_LAYER = Metal5

# PLACE
# Below the platform's 0.65 to leave room beside the SRAM pins for the tree and
# hold buffers.
export PLACE_DENSITY = 0.60

# Vertical routes cannot cross an SRAM row, which the placer's congestion
# estimate reads as overflow that no placement removes; its routability loop
# then runs for thousands of iterations without effect.
export GPL_ROUTABILITY_DRIVEN = 0

# Cells drawn toward the north and south pads can land under the SRAM rows
# along those edges, up to 400 um from the nearest free row (limits in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}

# Chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = $(MEZDRA_ROOT)/flow/scan_stitch.tcl

# Spare cells join after global placement, so that they sit beside the logic
# and the detailed placer legalizes them with it.
export PRE_DETAIL_PLACE_TCL = $(MEZDRA_ROOT)/flow/spare_cells.tcl

export POST_DETAIL_PLACE_TCL = $(MEZDRA_ROOT)/flow/supplies.tcl

# A hold margin of 0.03 ns has left nothing at sign-off on this kit.
export HOLD_SLACK_MARGIN = 0.05

# CTS
# The trunks, controllers and clock gates are placed by script before the
# tree is built, and the script sets CTS_ARGS for the leaves behind the taps.
export PRE_CTS_TCL = $(MEZDRA_ROOT)/flow/clock_tree.tcl

# Port budgets follow the tree, so timing is repaired in the post-tree hook
# with the SDC read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MEZDRA_ROOT)/flow/post_cts.tcl

# Generated clocks behind gates make report_checks -from run without end.
export SKIP_REPORT_METRICS = 1

# ROUTE
# Clock nets go on Metal4 and Metal5, as the tree was estimated.
export PRE_GLOBAL_ROUTE_TCL = $(MEZDRA_ROOT)/flow/pre_global_route.tcl

# Antennas are repaired in the post-route hook with a margin, in place of the
# flow's own repair without one.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MEZDRA_ROOT)/flow/global_route.tcl

# Capacitance and slew are repaired with a margin, because the routed wires
# came out up to 13% above the estimate at global routing.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# Design rules, setup and hold are repaired once more on the routed and
# extracted layout, followed by an incremental route.
export POST_DETAIL_ROUTE_TCL = $(MEZDRA_ROOT)/flow/post_route.tcl

# FINISH
# Decap goes in before detailed routing, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
