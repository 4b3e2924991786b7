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

# The ECO stage's hold repair left cov_valid to u_ingest/port_valid 4.4 ps
# short at FF in run 35, since the same net feeds the ready flop's setup
# path. A BUFx2 at the pin gained nothing, because the sharper slew at D
# raised the hold time by as much as the cell added. An HB3 gave +15.6 ps of
# hold at FF and left +23.4 ps of setup at SS in the flow's own timing.
export PEC_ECO_HOLD_DELAY    = HB3xp67_ASAP7_75t_R
