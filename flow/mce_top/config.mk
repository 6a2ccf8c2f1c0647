# mce_top: the top, with the four site partitions as hardened blocks

export DESIGN_NAME = mce_top
export PLATFORM = asap7
PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# The partition's abstract and timing views, written by 'make mce_site-abstract'
SITE_VIEWS ?= $(PROJECT)/build/mce_site

# sources and constraints
# mce_site comes from its Liberty view, like the SRAMs.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/mce_top.flow.sdc

# covariance SRAMs and the partitions
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SITE_VIEWS)/mce_site.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SITE_VIEWS)/mce_site_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis, as for the partition
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 700

# timing corners, each with the SRAM's typical view and the partition's own
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(SITE_VIEWS)/mce_site_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(SITE_VIEWS)/mce_site_fast.lib
# the typical corner serves only the hand-off view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(SITE_VIEWS)/mce_site_typical.lib

# floorplan
# Four partitions of 100.116 um at a pitch of 112.104 um (channels of
# 11.988 um) above a strip of 15 rows (4.05 um), and a band of 233 rows
# (62.91 um) above them. The core stands a row and two sites inside the die,
# as in the partition.
export DIE_AREA = 0 0 436.644 227.88
export CORE_AREA = 0.108 0.27 436.536 227.61
export FOOTPRINT_TCL = $(PROJECT)/flow/scripts/floorplan_top.tcl
export PIN_LIST = $(PROJECT)/flow/pins/mce_top.pins
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT)/flow/scripts/pdn_top.tcl

# placement
# Scan chains are stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/post_global_place.tcl
export PLACE_DENSITY = 0.60
# The routability estimate counts the tiles over the partitions, where no top
# cell can go, and its inflation (+25%) made global placement diverge
# (GPL-0305) at the default step. A smaller maximum step converges.
export MAX_PLACE_STEP_COEF = 1.03

# repair margins, as in the partition
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20

# routing layers, which placement reads too
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and final stages, which the Makefile stamps apart
include $(PROJECT)/flow/mce_top/backend.mk
