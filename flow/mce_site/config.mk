# mce_site, the site partition: hardened once, placed four times in the top

export DESIGN_NAME = mce_site
export PLATFORM = asap7
PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/site/*.sv))
export SDC_FILE = $(PROJECT)/constraints/mce_site.flow.sdc

# grid SRAMs and the elastic buffer's register file
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# Mapped at the slow corner. RVT comes first, so flops and clock buffers are
# RVT. The Makefile bars SLVT during synthesis only, so that repair may use it.
# The stock adder map (FAx1, HAxp5) gives slow multipliers, so it is left out,
# and Booth encoding shortens the rotators' partial product trees.
# ABC's own delay model leaves out the derate, setup, uncertainty and real
# loads: with the true period as its target, area recovery left the paths
# about 250 ps long in OpenSTA. Targets of 600 and 700 ps gave one netlist,
# 18 ps positive before placement and 5% smaller.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 700

# scan flops
# The Makefile swaps every DFFHQN for its SDFH twin (flow/scripts/scan_replace.tcl)
# in 1_synth.odb, before the floorplan first reads the constraints.

# timing corners for every later stage, with the macros' typical views in both,
# and a typical one that serves only the abstract's third view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The first synthesis gave about 4,600 um2 of cells, against the 2,800 that the
# specification planned. With 290 um2 more for the scan flops and 12% for
# repair and the clock tree, 5,520 um2 of cells, 3,043 of macros and about
# 50 of taps fill 54% of 15,950 um2. At 1:1.6 that is a core of 99.9 x
# 159.84 um (1850 sites by 592 rows). The core stands a row and two sites
# inside the die so that no rail reaches the die edge, where it would become
# a supply pin.
export DIE_AREA = 0 0 100.116 160.38
export CORE_AREA = 0.108 0.27 100.008 160.11
export FOOTPRINT_TCL = $(PROJECT)/flow/scripts/floorplan_site.tcl
export PIN_LIST = $(PROJECT)/flow/pins/mce_site.pins
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT)/flow/scripts/pdn_site.tcl

# placement
# Scan chains are stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/post_global_place.tcl
export PLACE_DENSITY = 0.60

# Setup lost 22 ps and one net's slew 85 ps from global to detailed routing,
# mostly on the sine tables' address nets, so repair at global route keeps
# these margins (ps and percent). The floorplan's setup repair and the
# placement's repair_design read them too.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20

# routing layers, which placement reads too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# clock tree, routing and final stages, which the Makefile stamps apart
include $(PROJECT)/flow/mce_site/backend.mk
