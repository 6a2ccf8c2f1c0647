# late_counts, ECO 1's new module, synthesized alone with the top's settings

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ECO1_SOURCES ?= $(PROJECT)/build/eco1

export VERILOG_FILES = $(ECO1_SOURCES)/rtl/top/late_counts.sv
include $(PROJECT)/flow/mce_top/config.mk

export DESIGN_NAME = late_counts
export SDC_FILE = $(PROJECT)/flow/eco1/late_counts.sdc
