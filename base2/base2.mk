# ==============================================================================
# base2.mk : release 1.2, release 1.1's function through the full flow
# ==============================================================================

# The stages of flow.mk run again in a work folder of their own, on the
# patched sources of base2-sources, with release 1.0 pins and spares placed
# after global placement.
BASE2_WORK     := build/base2
BASE2_CONFIG   := base2/config.mk
BASE2_RESULTS  := $(BASE2_WORK)/results/asap7/pec_engine/base
BASE2_ECO      := $(BASE2_WORK)/results/asap7/pec_engine/eco
BASE2_REPORTS  := $(BASE2_WORK)/reports/asap7/pec_engine/eco
BASE2_SRC      := $(BASE2_WORK)/src
BASE2_PATCHES  := eco/cov_ready/rtl.patch eco/cov_ready/tb.patch
BASE2_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("base2/base2.json"))["files"]))')
BASE2_PLACE    := base2/pins.tcl base2/release_1_0_start.def base2/spares.tcl base2/post_global_place.tcl \
                  base2/post_place.tcl

BASE2_FLOW      = $(MAKE) --no-print-directory FLOW_WORK=$(BASE2_WORK) FLOW_CONFIG=$(BASE2_CONFIG) \
                  FLOW_RTL="base2/base2.json $(BASE2_RTL)" FLOW_PLACE_EXTRA="$(BASE2_PLACE)"
BASE2_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(abspath $(BASE2_CONFIG)) \
                  WORK_HOME=$(abspath $(BASE2_WORK)) \
                  FLOW_HOME=$(FLOW_HOME) \
                  NUM_CORES=$(FLOW_THREADS)

.PHONY: base2-synth base2-floorplan base2-place base2-cts base2-route base2-eco base2-final

# ==============================================================================
# Sources
# ==============================================================================

# Release 1.1's patched copy with the coverage-port mend on top
.PHONY: base2-sources

base2-sources: dosemax-sources
	rm -rf $(BASE2_SRC)
	mkdir -p $(BASE2_SRC)
	cp -r $(DOSEMAX_SRC)/rtl $(DOSEMAX_SRC)/tb $(BASE2_SRC)/
	@for patch in $(BASE2_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -d $(BASE2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  else \
	    echo "base2-sources: $$patch missing or empty" >&2; exit 1; \
	  fi; \
	done
	@echo "base2-sources: $(BASE2_SRC) patched"

# ==============================================================================
# Stages
# ==============================================================================

base2-synth: base2-sources
	$(BASE2_FLOW) synth

base2-floorplan: base2-sources
	$(BASE2_FLOW) floorplan

base2-place: base2-sources
	$(BASE2_FLOW) place

base2-cts: base2-sources
	$(BASE2_FLOW) cts

base2-route: base2-sources
	$(BASE2_FLOW) route

base2-eco: base2-sources
	$(BASE2_FLOW) eco

base2-final: base2-sources
	$(BASE2_FLOW) final

# ==============================================================================
# Spare list and picture
# ==============================================================================

.PHONY: base2-spares base2-spares-check

base2-spares: base2-final
	@bash flow/stage.sh $(BASE2_WORK)/stamps/spares $(BASE2_REPORTS)/spares_layout.png \
	  $(BASE2_ECO)/6_final.odb $(BASE2_RESULTS)/spares.csv base2/spare_report.tcl -- \
	  env PEC_DB=$(abspath $(BASE2_ECO)/6_final.odb) PEC_REPORTS=$(abspath $(BASE2_REPORTS)) \
	  PEC_SPARES_PLACED=$(abspath $(BASE2_RESULTS)/spares.csv) \
	  QT_QPA_PLATFORM=offscreen $(BASE2_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath base2/spare_report.tcl) \
	  RUN_LOG_NAME_STEM=spare_report run

# The same check alone, for its planted faults
base2-spares-check:
	env PEC_DB=$(abspath $(BASE2_ECO)/6_final.odb) PEC_REPORTS=$(abspath $(BASE2_WORK))/spares_check \
	  PEC_SPARES_PLACED=$(abspath $(BASE2_RESULTS)/spares.csv) \
	  QT_QPA_PLATFORM=offscreen $(BASE2_ORFS) NUM_CORES=2 FLOW_VARIANT=eco RUN_SCRIPT=$(abspath base2/spare_report.tcl) \
	  RUN_LOG_NAME_STEM=spare_check run

# ==============================================================================
# Drop-in start
# ==============================================================================

# The committed start of the frozen check, written afresh from release 1.0's
# final DEF, which 'make final' builds or keeps
.PHONY: base2-start

base2-start: final
	@mkdir -p $(BASE2_WORK)
	python3 base2/start_def.py $(FLOW_ECO)/6_final.def $(BASE2_WORK)/release_1_0_start.def
	diff -q base2/release_1_0_start.def $(BASE2_WORK)/release_1_0_start.def

# ==============================================================================
# Hand-off views
# ==============================================================================

BASE2_VIEWS      := build/views_base2
BASE2_VIEWS_WORK := $(BASE2_WORK)/views
BASE2_TIMING     := build/signoff/pec_engine-base2/timing/func
BASE2_RELEASED   := build/views_base2_released

.PHONY: base2-views base2-views-released base2-views-check base2-views-check-bad

base2-views: base2-spares
	env PEC_BASE2_RESULTS=$(BASE2_ECO) PEC_BASE2_SPARES=$(BASE2_REPORTS)/pec_engine_spares.csv \
	  PEC_VIEWS=$(abspath $(BASE2_VIEWS)) PEC_VIEWS_WORK=$(abspath $(BASE2_VIEWS_WORK)) \
	  bash base2/views.sh $(BASE2_ORFS) FLOW_VARIANT=eco

base2-views-check:
	VIEWS_DERATED=1 VIEWS_DIR=$(BASE2_VIEWS) CHECK_DIR=build/views_check_base2 SIGNOFF_TIMING=$(BASE2_TIMING) \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/run.sh

# Nominal Liberty views of this database by release 1.1's recipe, for the
# bad input 'released'
base2-views-released: base2-final
	@rm -rf $(BASE2_RELEASED)
	@mkdir -p $(BASE2_RELEASED)
	@for corner in slow fast; do \
	  env PEC_VIEWS=$(abspath $(BASE2_RELEASED)) \
	    $(BASE2_ORFS) FLOW_VARIANT=eco NUM_CORES=2 CORNERS=$$corner RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_released_$$corner run > $(BASE2_RELEASED)/$$corner.log 2>&1 & \
	done; wait
	@grep -q 'FLW-0972' $(BASE2_RELEASED)/slow.log && grep -q 'FLW-0972' $(BASE2_RELEASED)/fast.log \
	  || { echo "base2-views-released: a session failed, see $(BASE2_RELEASED)"; exit 1; }
	@ls -l $(BASE2_RELEASED)/pec_engine_ss.lib $(BASE2_RELEASED)/pec_engine_ff.lib

base2-views-check-bad:
	VIEWS_DERATED=1 VIEWS_DIR=$(BASE2_VIEWS) SIGNOFF_TIMING=$(BASE2_TIMING) RELEASED_VIEWS=$(BASE2_RELEASED) \
	  FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/bad_views.sh $(BAD)

# ==============================================================================
# Project checks
# ==============================================================================

.PHONY: base2-check-floorplan base2-flow-early base2-port-arrival base2-scan-shift base2-four-state \
        base2-bench-faults signoff-base2

base2-check-floorplan: base2-sources
	$(BASE2_FLOW) check-floorplan

base2-flow-early: base2-sources
	$(BASE2_FLOW) flow-checks
	signoff run signoff/pec_engine_base2.toml --early $(BASE2_RESULTS)/3_place.odb -j $(FLOW_THREADS)

base2-port-arrival:
	bash scripts/port_arrival/run.sh $(BASE2_ECO)/6_final.odb $(BASE2_ECO)/6_final.spef build/port_arrival_base2 \
	  $(BASE2_ORFS) FLOW_VARIANT=eco

base2-scan-shift:
	env PEC_DB=$(BASE2_ECO)/6_final.odb bash scripts/scan_shift/run.sh build/scanx/shift_base2

base2-four-state: base2-sources
	env PEC_DESIGN=base2/base2.json bash scripts/four_state/run.sh build/scanx/four_state/base2

base2-bench-faults: base2-sources
	bash $(BASE2_SRC)/tb/faults/run.sh build/bench_faults_base2 base2/base2.json

# Release 1.2 from the checkout, its sign-off, the project's checks and views
signoff-base2: base2-spares
	JOBS=$(FLOW_THREADS) bash scripts/signoff_base2.sh

# Wire, splice and held-flop trials of the spare plan on the final database
.PHONY: base2-spare-trials

base2-spare-trials:
	bash base2/spare_trials.sh build/base2/spare_trials $(BASE2_ECO)/6_final.odb $(BASE2_ECO)/6_final.spef
