# ==============================================================================
# dosemax.mk : release 1.1, the DOSEMAX ECO on the release 1.0 database
# ==============================================================================

DOSEMAX_WORK    := build/dosemax
DOSEMAX_SRC     := $(DOSEMAX_WORK)/src
DOSEMAX_PATCHES := eco/dosemax/rtl.patch eco/dosemax/tb.patch

.PHONY: dosemax-sources

# ==============================================================================
# Patched sources
# ==============================================================================

# The released rtl/ and tb/ stay as they are; the patches apply to a copy.
dosemax-sources:
	rm -rf $(DOSEMAX_SRC)
	mkdir -p $(DOSEMAX_SRC)
	cp -r rtl tb $(DOSEMAX_SRC)/
	@for patch in $(DOSEMAX_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -d $(DOSEMAX_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  else \
	    echo "dosemax-sources: $$patch missing or empty" >&2; exit 1; \
	  fi; \
	done
	@echo "dosemax-sources: $(DOSEMAX_SRC) patched"

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

DOSEMAX_CONFIG  := eco/dosemax/config.mk
DOSEMAX_RESULTS := $(FLOW_WORK)/results/asap7/pec_engine/dosemax
DOSEMAX_REPORTS := $(FLOW_WORK)/reports/asap7/pec_engine/dosemax
DOSEMAX_LOGS    := $(FLOW_WORK)/logs/asap7/pec_engine/dosemax
DOSEMAX_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/dosemax/dosemax.json"))["files"]))')

DOSEMAX_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(abspath $(DOSEMAX_CONFIG)) \
                   WORK_HOME=$(abspath $(FLOW_WORK)) \
                   FLOW_HOME=$(FLOW_HOME) \
                   FLOW_VARIANT=dosemax \
                   NUM_CORES=$(FLOW_THREADS)

.PHONY: dosemax-synth

# Synthesis runs on 8 threads whatever FLOW_THREADS says, so that it repeats
# exactly.
dosemax-synth: dosemax-sources synth
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-synth $(DOSEMAX_RESULTS)/1_synth.odb \
	  eco/dosemax/dosemax.json $(DOSEMAX_RTL) $(DOSEMAX_CONFIG) $(FLOW_CONFIG) flow/pec_engine_flow.sdc \
	  constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc \
	  eco/dosemax/synth.sh eco/dosemax/splice.py $(FLOW_RESULTS)/1_2_yosys.v -- \
	  env PEC_DOSEMAX_RESULTS=$(DOSEMAX_RESULTS) bash eco/dosemax/synth.sh $(FLOW_RESULTS)/1_2_yosys.v \
	  $(DOSEMAX_ORFS) NUM_CORES=8

# ==============================================================================
# ECO stage
# ==============================================================================

# The stage starts from release 1.0's final database and its synthesized
# netlist, which 'make final' builds or keeps.
DOSEMAX_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*
DOSEMAX_INPUTS   = $(DOSEMAX_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.odb $(FLOW_ECO)/6_final.odb $(FLOW_ECO)/6_final.spef \
                   $(FLOW_CONFIG) $(DOSEMAX_CONFIG) flow/set_rc.tcl flow/pec_engine_flow.sdc flow/eco_route.tcl \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc \
                   eco/dosemax/eco.sh eco/dosemax/transplant.py eco/dosemax/stitch.py eco/dosemax/legalize.tcl \
                   eco/dosemax/report_new.tcl eco/dosemax/repair.tcl

.PHONY: dosemax-eco

dosemax-eco: dosemax-synth final
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-eco $(DOSEMAX_RESULTS)/5_route.odb $(DOSEMAX_INPUTS) -- \
	  env PEC_DOSEMAX_RESULTS=$(abspath $(DOSEMAX_RESULTS)) PEC_DOSEMAX_LOGS=$(abspath $(DOSEMAX_LOGS)) \
	  PEC_DOSEMAX_REPORTS=$(abspath $(DOSEMAX_REPORTS)) PEC_LIBERTY_GLOB='$(DOSEMAX_LIBERTY)' \
	  PEC_RELEASE_SYNTH=$(abspath $(FLOW_RESULTS)/1_synth.odb) PEC_PATCHED_SYNTH=$(abspath $(DOSEMAX_RESULTS)/1_synth.odb) \
	  PEC_RELEASE_FINAL=$(abspath $(FLOW_ECO)/6_final.odb) PEC_RELEASE_SPEF=$(abspath $(FLOW_ECO)/6_final.spef) \
	  PEC_HOLD_MARGIN=9 \
	  bash eco/dosemax/eco.sh $(DOSEMAX_ORFS)
