# mce_top with ECO 1's RTL: the patched copy in the build folder, and the
# top's own settings for everything else

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ECO1_SOURCES ?= $(PROJECT)/build/eco1

export VERILOG_FILES = $(sort $(wildcard $(ECO1_SOURCES)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(ECO1_SOURCES)/rtl/top/*.sv))
include $(PROJECT)/flow/mce_top/config.mk
