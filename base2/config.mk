# ==============================================================================
# config.mk : ORFS settings of release 1.2
# ==============================================================================

# The release settings hold, with the patched sources in place of rtl/,
# release 1.0 pins and the spare cells added after global placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export PEC_BASE2            := $(PEC_ROOT)/base2
export VERILOG_FILES         = $(addprefix $(PEC_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PEC_ROOT)/base2/base2.json))

export POST_GLOBAL_PLACE_TCL = $(PEC_BASE2)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PEC_BASE2)/post_place.tcl

export PRE_IO_PLACEMENT_TCL  = $(PEC_BASE2)/pins.tcl
