# ==============================================================================
# config.mk : ORFS settings of pec_engine on asap7
# ==============================================================================

export PEC_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PEC_FLOW         := $(PEC_ROOT)/flow
export PEC_PLATFORM      = $(FLOW_HOME)/platforms/asap7

export PLATFORM         = asap7
export DESIGN_NAME      = pec_engine
export DESIGN_NICKNAME  = pec_engine
export NUM_CORES       ?= 8

# ==============================================================================
# Libraries
# ==============================================================================

# LVT comes first, so flops, clock buffers and ties are LVT.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export ADDITIONAL_LEFS  = $(PEC_PLATFORM)/lef/fakeram_256x128.lef \
                          $(PEC_PLATFORM)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PEC_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                          $(PEC_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# The macros have a typical view only, which both corners read.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so the list is forced.
# Every flop left to synthesis has an SDFH twin of the same drive.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                          DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export LAYER_PARASITICS_FILE   = $(PEC_FLOW)/set_rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES           = $(addprefix $(PEC_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PEC_ROOT)/design.json))
export SDC_FILE                = $(PEC_FLOW)/pec_engine_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 888.88

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# ==============================================================================
# Floorplan
# ==============================================================================

# Core of 243 x 162 um, inset 1.62 um and 1.08 um so the die stays 3:2.
export DIE_AREA                = 0 0 246.24 164.16
export CORE_AREA               = 1.62 1.08 244.62 163.08

export POST_FLOORPLAN_TCL      = $(PEC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(PEC_FLOW)/floorplan.tcl
export TAPCELL_TCL             = $(PEC_FLOW)/tapcell.tcl
export PDN_TCL                 = $(PEC_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 1.08

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# ==============================================================================
# Placement
# ==============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PEC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PEC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(PEC_FLOW)/post_global_place.tcl
export PRE_GLOBAL_ROUTE_TCL          = $(PEC_FLOW)/pre_global_route.tcl
export POST_DETAIL_PLACE_TCL         = $(PEC_FLOW)/post_place.tcl

export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Cells drawn to the pins in the blocked gaps can land over a macro, more
# than the default 27 um from a free row.
export DETAIL_PLACEMENT_ARGS         = -max_displacement {120 90}

# ==============================================================================
# Clock tree and repair
# ==============================================================================

export PRE_CTS_TCL            = $(PEC_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(PEC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Sign-off read 336.7 ps of slew on two data pins against the Liberty limit of
# 320 ps after extraction (first sign-off run), so the repairs keep 15% back.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15
export TNS_END_PERCENT        = 100

# ==============================================================================
# Final report
# ==============================================================================

export PRE_FINAL_REPORT_TCL    = $(PEC_FLOW)/set_rc.tcl
