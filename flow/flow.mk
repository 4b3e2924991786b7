# ==============================================================================
# flow.mk : stages of pec_engine from RTL to GDS, and sign-off
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= build/flow
FLOW_THREADS  ?= 8
FLOW_CONFIG   := flow/config.mk
FLOW_SIGNOFF  := signoff/pec_engine.toml

FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/pec_engine/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/pec_engine/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps
FLOW_PLACED   := $(FLOW_RESULTS)/3_place.odb
FLOW_ECO      := $(FLOW_WORK)/results/asap7/pec_engine/eco
FLOW_ECO_REPORTS := $(FLOW_WORK)/reports/asap7/pec_engine/eco
FLOW_FINAL    := $(FLOW_ECO)/6_final.gds

FLOW_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_PLACE_EXTRA ?=

ORFS           = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                 WORK_HOME=$(abspath $(FLOW_WORK)) \
                 FLOW_HOME=$(FLOW_HOME) \
                 NUM_CORES=$(FLOW_THREADS)
OPENROAD       = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place place-report cts route eco final final-report signoff views port-arrival \
        check-floorplan flow-checks flow-early cell-count

# ==============================================================================
# Stages
# ==============================================================================

SYNTH_INPUTS     = design.json $(FLOW_RTL) $(FLOW_CONFIG) flow/pec_engine_flow.sdc \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) \
                   flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/set_rc.tcl
PLACE_INPUTS     = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) \
                   flow/pins.tcl flow/scan_stitch.tcl flow/post_global_place.tcl \
                   flow/post_place.tcl flow/set_rc.tcl $(FLOW_PLACE_EXTRA)
REPORT_INPUTS    = $(FLOW_PLACED) $(FLOW_CONFIG) flow/report_place.tcl flow/set_rc.tcl \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc
CTS_INPUTS       = $(FLOW_PLACED) $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) \
                   flow/pre_cts.tcl flow/legalize_reach.tcl flow/post_cts.tcl flow/set_rc.tcl flow/pec_engine_flow.sdc \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc
GRT_INPUTS       = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CONFIG) flow/set_rc.tcl flow/pre_global_route.tcl \
                   flow/legalize_reach.tcl flow/pec_engine_flow.sdc \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc
GATE_INPUTS      = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/route_gate.tcl
DRT_INPUTS       = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_CONFIG)
ECO_INPUTS       = $(FLOW_RESULTS)/5_route.odb $(FLOW_CONFIG) flow/eco.sh flow/eco.tcl flow/eco_ports.tcl flow/eco_route.tcl \
                   flow/extract_spef.tcl flow/set_rc.tcl flow/pec_engine_flow.sdc \
                   constraints/pec_engine_func.sdc constraints/pec_engine_common.sdc
FINAL_INPUTS     = $(FLOW_ECO)/5_route.odb $(FLOW_ECO)/5_route.sdc $(FLOW_CONFIG) flow/set_rc.tcl
FINAL_REPORT_INPUTS = $(FLOW_ECO)/6_final.odb flow/report_route.tcl

synth:
	@bash flow/stage.sh $(FLOW_STAMPS)/synth $(FLOW_RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@bash flow/stage.sh $(FLOW_STAMPS)/floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@bash flow/stage.sh $(FLOW_STAMPS)/place $(FLOW_PLACED) $(PLACE_INPUTS) -- \
	  $(ORFS) do-place
	@$(MAKE) --no-print-directory place-report

place-report:
	@bash flow/stage.sh $(FLOW_STAMPS)/place-report $(FLOW_REPORTS)/place_layout.png $(REPORT_INPUTS) -- \
	  env PEC_DB=$(abspath $(FLOW_PLACED)) PEC_REPORTS=$(abspath $(FLOW_REPORTS)) \
	  QT_QPA_PLATFORM=offscreen $(ORFS) RUN_SCRIPT=$(abspath flow/report_place.tcl) \
	  RUN_LOG_NAME_STEM=place_report run

# The SDC is read again after the tree, and the hook repairs setup and hold
# there, so the stock repair of the stage is skipped (config.mk).
cts: place
	@bash flow/stage.sh $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

# Global routing stops on any overflow, and the gate stops the stage before
# detailed routing on overflow or timing short of its floors.
route: cts
	@bash flow/stage.sh $(FLOW_STAMPS)/grt $(FLOW_RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- \
	  $(ORFS) do-5_1_grt
	@bash flow/stage.sh $(FLOW_STAMPS)/route-gate $(FLOW_REPORTS)/5_1_route_gate.rpt $(GATE_INPUTS) -- \
	  $(ORFS) RUN_SCRIPT=$(abspath flow/route_gate.tcl) RUN_LOG_NAME_STEM=5_1_route_gate run
	@bash flow/stage.sh $(FLOW_STAMPS)/route $(FLOW_RESULTS)/5_route.odb $(DRT_INPUTS) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs the routed database on its own extraction, with the
# port budgets on the routed mean clock arrival, routes the changed nets again
# and writes the eco variant, from which the final stage makes the GDS.
eco: route
	@bash flow/stage.sh $(FLOW_STAMPS)/eco $(FLOW_ECO)/5_route.odb $(ECO_INPUTS) -- \
	  env PEC_FLOW=$(abspath flow) PEC_ECO_IN=$(abspath $(FLOW_RESULTS)/5_route.odb) \
	  PEC_ECO_OUT=$(abspath $(FLOW_ECO)) PEC_ECO_LOGS=$(abspath $(FLOW_WORK))/logs/asap7/pec_engine/base \
	  bash flow/eco.sh $(ORFS)

# The final report writes 6_final.odb and the DEF before its extraction.
final: eco
	@bash flow/stage.sh $(FLOW_STAMPS)/final $(FLOW_FINAL) $(FINAL_INPUTS) -- \
	  $(ORFS) FLOW_VARIANT=eco do-final do-gds
	@$(MAKE) --no-print-directory final-report

final-report:
	@bash flow/stage.sh $(FLOW_STAMPS)/final-report $(FLOW_ECO_REPORTS)/route_layout_small.png $(FINAL_REPORT_INPUTS) -- \
	  env PEC_DB=$(abspath $(FLOW_ECO)/6_final.odb) PEC_REPORTS=$(abspath $(FLOW_ECO_REPORTS)) \
	  QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/report_route.tcl) \
	  RUN_LOG_NAME_STEM=route_report run

# The hand-off views (integration notes, Views): GDS, netlist and SPEF of the
# final database, the constraints of both modes resolved on it, a Liberty view
# for each corner, each written in a session of its own, the clock insertion
# delays, and the LEF abstract.
FLOW_VIEWS := build/views

views: final
	@mkdir -p $(FLOW_VIEWS)
	rm -f $(FLOW_VIEWS)/*
	cp $(FLOW_ECO)/6_final.gds $(FLOW_VIEWS)/pec_engine.gds
	cp $(FLOW_ECO)/6_final.v $(FLOW_VIEWS)/pec_engine.v
	cp $(FLOW_ECO)/6_final.spef $(FLOW_VIEWS)/pec_engine.spef
	@for mode in func shift; do \
	  for step in write check; do \
	    env PEC_VIEWS=$(abspath $(FLOW_VIEWS)) PEC_MODE=$$mode PEC_STEP=$$step \
	      $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/views_sdc.tcl) \
	      RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$step run || exit 1; \
	  done; \
	done
	@for corner in slow fast; do \
	  env PEC_VIEWS=$(abspath $(FLOW_VIEWS)) \
	    $(ORFS) FLOW_VARIANT=eco CORNERS=$$corner RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	@{ echo "corner,clock,mean_ps,earliest_ps,latest_ps,registers"; \
	   cat $(FLOW_VIEWS)/pec_engine_clocks_ss.csv $(FLOW_VIEWS)/pec_engine_clocks_ff.csv; } \
	  > $(FLOW_VIEWS)/pec_engine_clocks.csv
	rm -f $(FLOW_VIEWS)/pec_engine_clocks_ss.csv $(FLOW_VIEWS)/pec_engine_clocks_ff.csv
	@ls -l $(FLOW_VIEWS)

# ==============================================================================
# Checks
# ==============================================================================

check-floorplan: place
	@mkdir -p $(FLOW_WORK)
	@$(ORFS) print-DIE_AREA print-CORE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y > $(FLOW_WORK)/settings.txt
	PEC_DB=$(FLOW_PLACED) PEC_START_DB=$(FLOW_RESULTS)/1_synth.odb PEC_SETTINGS=$(FLOW_WORK)/settings.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

flow-checks: place
	@for mode in func shift; do \
	  env PEC_DB=$(abspath $(FLOW_PLACED)) PEC_MODE=$$mode \
	    $(ORFS) RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow_$$mode run \
	    || exit 1; \
	done

# Port registers against the mean clock arrival at SS, TT and FF, on the
# final database with its extracted parasitics (specification, Clocks).
port-arrival:
	bash scripts/port_arrival/run.sh $(FLOW_ECO)/6_final.odb $(FLOW_ECO)/6_final.spef build/port_arrival \
	  $(ORFS) FLOW_VARIANT=eco

flow-early: flow-checks
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_PLACED) -j $(FLOW_THREADS)

# The full sign-off run, then the project's own checks of the targets that
# signoff does not measure.
signoff: final
	JOBS=$(FLOW_THREADS) bash scripts/signoff_all.sh

# ==============================================================================
# Reports
# ==============================================================================

cell-count:
	python3 runs/cell_count.py $(FLOW_RESULTS)/1_2_yosys.v runs/cell_count.rst
