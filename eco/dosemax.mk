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

dosemax-synth: dosemax-sources
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-synth $(DOSEMAX_RESULTS)/1_synth.odb \
	  eco/dosemax/dosemax.json $(DOSEMAX_RTL) $(DOSEMAX_CONFIG) $(FLOW_CONFIG) flow/pec_engine_flow.sdc \
	  constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc -- \
	  $(DOSEMAX_ORFS) do-yosys-canonicalize do-yosys do-1_synth
