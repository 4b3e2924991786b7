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
                   eco/dosemax/eco.sh eco/dosemax/transplant.py eco/dosemax/stitch.py eco/dosemax/clock.py eco/dosemax/legalize.tcl \
                   eco/dosemax/records.tcl eco/dosemax/report_new.tcl eco/dosemax/fast_reference.tcl eco/dosemax/repair.tcl \
                   eco/dosemax/route_clean.tcl flow/extract_spef.tcl

.PHONY: dosemax-eco

dosemax-eco: dosemax-synth final
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-eco $(DOSEMAX_RESULTS)/5_route.odb $(DOSEMAX_INPUTS) -- \
	  env PEC_DOSEMAX_RESULTS=$(abspath $(DOSEMAX_RESULTS)) PEC_DOSEMAX_LOGS=$(abspath $(DOSEMAX_LOGS)) \
	  PEC_DOSEMAX_REPORTS=$(abspath $(DOSEMAX_REPORTS)) PEC_LIBERTY_GLOB='$(DOSEMAX_LIBERTY)' \
	  PEC_RELEASE_SYNTH=$(abspath $(FLOW_RESULTS)/1_synth.odb) PEC_PATCHED_SYNTH=$(abspath $(DOSEMAX_RESULTS)/1_synth.odb) \
	  PEC_RELEASE_FINAL=$(abspath $(FLOW_ECO)/6_final.odb) PEC_RELEASE_SPEF=$(abspath $(FLOW_ECO)/6_final.spef) \
	  PEC_HOLD_MARGIN=9 \
	  bash eco/dosemax/eco.sh $(DOSEMAX_ORFS)

# A diagnostic of the placed ECO, before any routing: the clk arrivals on
# placement parasitics, for the ECO and, as its reference, for release 1.0.
.PHONY: dosemax-clock-screen

dosemax-clock-screen:
	@mkdir -p build/clock_screen_dosemax
	@for corner in ss tt ff; do \
	  env PEC_DB=$(abspath $(DOSEMAX_RESULTS)/eco_placed.odb) PEC_CORNER=$$corner \
	    $(DOSEMAX_ORFS) RUN_SCRIPT=$(abspath eco/dosemax/clock_screen.tcl) \
	    RUN_LOG_NAME_STEM=eco_clock_screen_$$corner run > build/clock_screen_dosemax/eco_$$corner.log 2>&1 & \
	  env PEC_DB=$(abspath $(FLOW_ECO)/6_final.odb) PEC_CORNER=$$corner \
	    $(DOSEMAX_ORFS) RUN_SCRIPT=$(abspath eco/dosemax/clock_screen.tcl) \
	    RUN_LOG_NAME_STEM=release_clock_screen_$$corner run > build/clock_screen_dosemax/release_$$corner.log 2>&1 & \
	done; wait
	@for log in build/clock_screen_dosemax/release_*.log build/clock_screen_dosemax/eco_*.log; do \
	  echo "== $$log"; grep '^SCREEN' $$log || { echo "dosemax-clock-screen: no SCREEN line in $$log" >&2; exit 1; }; \
	done

# ==============================================================================
# Final database, GDS and pictures
# ==============================================================================

DOSEMAX_FINAL := $(DOSEMAX_RESULTS)/6_final.gds

.PHONY: dosemax-final dosemax-final-report

dosemax-final: dosemax-eco
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-final $(DOSEMAX_FINAL) \
	  $(DOSEMAX_RESULTS)/5_route.odb $(DOSEMAX_RESULTS)/5_route.sdc $(FLOW_CONFIG) $(DOSEMAX_CONFIG) flow/set_rc.tcl -- \
	  $(DOSEMAX_ORFS) do-final do-gds
	@$(MAKE) --no-print-directory dosemax-final-report

dosemax-final-report:
	@bash flow/stage.sh $(FLOW_STAMPS)/dosemax-final-report $(DOSEMAX_REPORTS)/eco_final_new_cells.png \
	  $(DOSEMAX_RESULTS)/6_final.odb eco/dosemax/report_final.tcl eco/dosemax/records.tcl $(DOSEMAX_RESULTS)/eco_transplant.json \
	  $(DOSEMAX_RESULTS)/eco_stitch.json -- \
	  env PEC_DB=$(abspath $(DOSEMAX_RESULTS)/6_final.odb) PEC_REPORTS=$(abspath $(DOSEMAX_REPORTS)) \
	  PEC_TRANSPLANT_JSON=$(abspath $(DOSEMAX_RESULTS)/eco_transplant.json) \
	  PEC_STITCH_JSON=$(abspath $(DOSEMAX_RESULTS)/eco_stitch.json) \
	  QT_QPA_PLATFORM=offscreen $(DOSEMAX_ORFS) RUN_SCRIPT=$(abspath eco/dosemax/report_final.tcl) \
	  RUN_LOG_NAME_STEM=eco_final_report run

# ==============================================================================
# Hand-off views of release 1.1.1
# ==============================================================================

# Views only: the databases keep run 30's SHA-256, which views.sh checks
# first. The Liberty views carry the block's own derates, late and early.
DOSEMAX_VIEWS      := build/views_dosemax
DOSEMAX_VIEWS_WORK := $(DOSEMAX_WORK)/views
DOSEMAX_TIMING     := build/signoff/pec_engine-dosemax/timing/func

.PHONY: dosemax-views dosemax-views-check dosemax-views-check-bad dosemax-views-released

dosemax-views: dosemax-final
	env PEC_DOSEMAX_RESULTS=$(DOSEMAX_RESULTS) PEC_VIEWS=$(abspath $(DOSEMAX_VIEWS)) \
	  PEC_VIEWS_WORK=$(abspath $(DOSEMAX_VIEWS_WORK)) bash eco/dosemax/views.sh $(DOSEMAX_ORFS)

# A diagnostic of the tool: the model written after a derated timing update,
# for comparison with the nominal model of dosemax-views
.PHONY: dosemax-views-probe

dosemax-views-probe:
	@for corner in slow fast; do \
	  env PEC_VIEWS_WORK=$(abspath $(DOSEMAX_VIEWS_WORK)) \
	    $(DOSEMAX_ORFS) NUM_CORES=2 CORNERS=$$corner RUN_SCRIPT=$(abspath eco/dosemax/model_probe.tcl) \
	    RUN_LOG_NAME_STEM=views_probe_$$corner run || exit 1; \
	done

# Held to sign-off's own timing at the ports, which a sign-off run of
# signoff/pec_engine_dosemax.toml leaves in $(DOSEMAX_TIMING)
dosemax-views-check:
	VIEWS_DERATED=1 VIEWS_DIR=$(DOSEMAX_VIEWS) CHECK_DIR=build/views_check_dosemax SIGNOFF_TIMING=$(DOSEMAX_TIMING) \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/run.sh

# The nominal Liberty views that release 1.1 handed off, written again by
# its recipe, for the third bad input
DOSEMAX_RELEASED := build/views_dosemax_released

dosemax-views-released: dosemax-final
	@rm -rf $(DOSEMAX_RELEASED)
	@mkdir -p $(DOSEMAX_RELEASED)
	@for corner in slow fast; do \
	  env PEC_VIEWS=$(abspath $(DOSEMAX_RELEASED)) \
	    $(DOSEMAX_ORFS) NUM_CORES=2 CORNERS=$$corner RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_released_$$corner run > $(DOSEMAX_RELEASED)/$$corner.log 2>&1 & \
	done; wait
	@grep -q 'FLW-0972' $(DOSEMAX_RELEASED)/slow.log && grep -q 'FLW-0972' $(DOSEMAX_RELEASED)/fast.log \
	  || { echo "dosemax-views-released: a session failed, see $(DOSEMAX_RELEASED)"; exit 1; }
	@ls -l $(DOSEMAX_RELEASED)/pec_engine_ss.lib $(DOSEMAX_RELEASED)/pec_engine_ff.lib

dosemax-views-check-bad:
	VIEWS_DERATED=1 VIEWS_DIR=$(DOSEMAX_VIEWS) SIGNOFF_TIMING=$(DOSEMAX_TIMING) RELEASED_VIEWS=$(DOSEMAX_RELEASED) \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/bad_views.sh $(BAD)

# ==============================================================================
# Project checks on the ECO database
# ==============================================================================

.PHONY: dosemax-frozen dosemax-port-arrival dosemax-scan-shift dosemax-four-state dosemax-bench-faults signoff-dosemax

dosemax-port-arrival:
	bash scripts/port_arrival/run.sh $(DOSEMAX_RESULTS)/6_final.odb $(DOSEMAX_RESULTS)/6_final.spef \
	  build/port_arrival_dosemax $(DOSEMAX_ORFS)

dosemax-scan-shift:
	env PEC_DB=$(DOSEMAX_RESULTS)/6_final.odb bash scripts/scan_shift/run.sh build/scanx/shift_dosemax

dosemax-four-state: dosemax-sources
	env PEC_DESIGN=eco/dosemax/dosemax.json bash scripts/four_state/run.sh build/scanx/four_state/dosemax

dosemax-bench-faults: dosemax-sources
	bash $(DOSEMAX_SRC)/tb/faults/run.sh build/bench_faults_dosemax eco/dosemax/dosemax.json

# The frozen table of the sign-off, written afresh from the ECO's records; the
# committed signoff/pec_engine_dosemax_frozen.toml must equal it.
dosemax-frozen: dosemax-final
	env PEC_RELEASE_FINAL=$(FLOW_ECO)/6_final.odb PEC_FINAL_DB=$(DOSEMAX_RESULTS)/6_final.odb \
	  PEC_TRANSPLANT_JSON=$(DOSEMAX_RESULTS)/eco_transplant.json PEC_STITCH_JSON=$(DOSEMAX_RESULTS)/eco_stitch.json \
	  PEC_FROZEN_TOML=$(DOSEMAX_WORK)/pec_engine_dosemax_frozen.toml \
	  openroad -python -no_init -no_splash -exit eco/dosemax/frozen.py
	diff -u signoff/pec_engine_dosemax_frozen.toml $(DOSEMAX_WORK)/pec_engine_dosemax_frozen.toml

# Release 1.0 from the checkout, the ECO, its sign-off and the project's checks
signoff-dosemax: dosemax-final
	JOBS=$(FLOW_THREADS) bash scripts/signoff_dosemax.sh
