# ==============================================================================
# config.mk : ORFS settings of the DOSEMAX ECO
# ==============================================================================

# The release settings hold, with the patched sources in place of rtl/.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export FLOW_VARIANT  = dosemax
export VERILOG_FILES = $(addprefix $(PEC_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PEC_ROOT)/eco/dosemax/dosemax.json))
