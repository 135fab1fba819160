# Lumut-FH clock tree and routing targets

# Clock tree
# cts.tcl builds both clock trees whole (ahb_leaves.tcl, clock_trunk.tcl),
# and the tree builder is not run. The SRAM clock pins come off the clock
# net before the trees are built and get branches of the register tree
# after them. The timing repair then runs in post_cts.tcl on propagated
# clocks, with the SDC read again for the trees' arrivals.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LUMUT_SDC_FILE = $(SDC_FILE)

# Routing
# On global-route parasitics only slew, capacitance and wires longer than
# GRT_MAX_WIRE_LENGTH (um) are repaired (flow/global_route.tcl). The ECO
# stage after detailed routing repairs slew, capacitance, setup and hold on
# the routed wires' extracted parasitics.
# Hold is repaired with a 10 ps margin after the tree and a 12 ps margin in
# the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GRT_MAX_WIRE_LENGTH = 120

CTS_SETTINGS = SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(call settings,$(CTS_SETTINGS)) \
  $(patsubst $(FLOW_ROOT)/%,%,$(SDC_FILE)) flow/cts.tcl flow/clock_pins.tcl flow/clock_trunk.tcl flow/post_cts.tcl flow/copy_clock.tcl flow/clock_leaves.tcl\
  flow/timing_summary.tcl flow/ahb_leaves.tcl flow/scan_enable.tcl flow/scan_order.tcl flow/ingress_leaves.tcl
GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR ENABLE_RESISTANCE_AWARE GLOBAL_ROUTE_ARGS DONT_USE GRT_MAX_WIRE_LENGTH) \
  flow/pre_global_route.tcl flow/global_route.tcl flow/timing_summary.tcl
# The first detailed route runs to the end, so that the ECO stage routes
# only the nets that it changes over clean wires. Stopped after two passes,
# it left 3,154 violations, and each of the ECO route's passes over the
# whole block then took 31 minutes on 4 threads (runs/route/eco_incremental.rst).
# Run to the end, the first route of the routed trial of 26 December took
# 106 minutes on 12 threads, about 45 of them in its last two iterations on
# 25 violations, which ran on one thread (runs/route/routed_trial.rst).
DETAIL_ROUTE_END_ITERATION = 64
DETAIL_ROUTE_INPUTS = $(FLOW_STAMPS)/global_route $(call settings,DETAIL_ROUTE_END_ITERATION)
ECO_INPUTS = $(FLOW_STAMPS)/detail_route $(call settings,ECO_HOLD_MARGIN ECO_MEND_HOLD_MARGIN ENABLE_RESISTANCE_AWARE GLOBAL_ROUTE_ARGS DONT_USE) \
  flow/eco.tcl flow/eco_procs.tcl flow/eco_mend.tcl flow/extract.tcl flow/clock_leaves.tcl flow/clock_pins.tcl flow/eco_clock.tcl flow/tap_balance.tcl flow/pre_global_route.tcl \
  flow/timing_summary.tcl flow/handoff/coupling_extract.tcl flow/handoff/coupling_spef.py flow/handoff/load.tcl flow/geometry.tcl flow/final_report.tcl
FINAL_INPUTS = $(FLOW_STAMPS)/eco flow/final_report.tcl

.PHONY: cts global_route detail_route eco final reserved-tracks return-path bank-stages gate-enable-paths port-arrivals regrid-whatif grt-trial \
  hold-endpoints cell-classes \
  routed-picture congestion-picture

# The sign-off command's early checks on the tree's database, so that an
# unclocked register stops the build minutes after the tree stage and not
# at sign-off. A fail leaves no stamp, so the next make runs them again.
EARLY_CTS_INPUTS = $(FLOW_STAMPS)/cts $(wildcard signoff/*.toml signoff/pending constraints/*.sdc)
EARLY_CTS_OUT = build/signoff/early_cts
cts: place
	$(call run-stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,do-4_1_cts do-4_cts)
	@cd $(FLOW_ROOT) && stamp=$$(scripts/stamp.sh $(EARLY_CTS_INPUTS)) || exit 1; \
	if [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/early_cts 2>/dev/null)" ]; then \
	  echo "early checks of 4_cts.odb: inputs unchanged, passed before"; \
	else \
	  rm -f $(FLOW_STAMPS)/early_cts; \
	  echo "early checks of 4_cts.odb: running, log in $(EARLY_CTS_OUT).log"; \
	  mkdir -p $(EARLY_CTS_OUT); \
	  signoff run $(CONFIG) -j $(NUM_CORES) --early $(FLOW_RESULTS)/4_cts.odb --out $(EARLY_CTS_OUT) > $(EARLY_CTS_OUT).log 2>&1; \
	  status=$$?; tail -n 25 $(EARLY_CTS_OUT).log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(EARLY_CTS_OUT).log | grep -q '^SIGNOFF PARTIAL'; then \
	    echo "early checks of 4_cts.odb failed, so the flow stops after the tree stage"; exit 1; \
	  fi; \
	  echo "$$stamp" > $(FLOW_STAMPS)/early_cts; \
	fi

global_route: cts
	$(call run-stage,global_route,$(GLOBAL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,do-5_1_grt)

detail_route: global_route
	$(call run-stage,detail_route,$(DETAIL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_3_fillcell.odb,do-5_2_route do-5_3_fillcell \
	  DETAILED_ROUTE_END_ITERATION=$(DETAIL_ROUTE_END_ITERATION))

# ECO on the routed database: repair on extracted parasitics, legalize
# what changed, and route the changed nets globally and in detail
# (flow/eco.tcl). It writes 5_route.odb.
# Hold is repaired with a margin for the top level's flat timing, which
# read hold inside a block some picoseconds worse than the block alone,
# and for the ECO's own route: with 8 ps, the closing build of 8f84df9
# left five of bank 9's wd_in pins at -2.5 ps at FF after that route.
export ECO_HOLD_MARGIN = 12
# A last round on the ECO's own routed wires (flow/eco_mend.tcl) puts a
# delay cell in front of each hold endpoint under ECO_MEND_HOLD_MARGIN ps at
# FF and repairs slew, and routes only what it changes. It keeps
# 5_route.odb when there is nothing to mend. With 5 ps, the routed trial of
# the tap trees (50d635a) ended at +5.79 ps at FF on the flow's extraction
# and +6.44 ps in sign-off, under release 1.1's +7.22 ps, which release 1.2
# may not fall below; 9 ps mends the endpoints between them.
export ECO_MEND_HOLD_MARGIN = 9
eco: detail_route
	$(call run-stage,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_route.odb,run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=5_5_eco_mend)

# Fill, final report, netlist and GDS
final: eco
	$(call run-stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,do-finish do-gds)

# Count routed M7 shapes on the reserved tracks
ROUTED_ODB ?= 5_route.odb
reserved-tracks:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/reserved_tracks.tcl ROUTED_ODB=$(ROUTED_ODB) RUN_LOG_NAME_STEM=reserved_tracks

# Worst return path from a bank macro in the routed block, at the slow corner
return-path:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/return_path.tcl RUN_LOG_NAME_STEM=return_path

# Each bank's clock arrival and worst return, write and request slack at
# the slow corner, on the final database (final) or the global route (grt)
BANK_STAGES_SOURCE ?= final
bank-stages:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/bank_stages.tcl RUN_LOG_NAME_STEM=bank_stages_$(BANK_STAGES_SOURCE) \
	  BANK_STAGES_SOURCE=$(BANK_STAGES_SOURCE)

# Paths from the input ports to the clock-gate enables in the routed block,
# at the slow corner; fails on any. GATE_ENABLE_DESIGN=1_synth.odb checks
# the synthesized netlist instead.
GATE_ENABLE_PINS ?=
GATE_ENABLE_DESIGN ?=
gate-enable-paths:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/gate_enable_paths.tcl RUN_LOG_NAME_STEM=gate_enable_paths \
	  GATE_ENABLE_PINS='$(GATE_ENABLE_PINS)' GATE_ENABLE_DESIGN='$(GATE_ENABLE_DESIGN)'

# Hold buffers of the routed block by the endpoint that each one serves
hold-endpoints:
	openroad -python -no_splash -exit $(FLOW_ROOT)/flow/hold_endpoints.py --odb $(FINAL_ODB)

# Placed cells, hold cells, the clock network's cells by the script that
# made them, and the scan-enable net's buffers, of the final database
cell-classes:
	CELL_CLASSES_ODB=$(FINAL_ODB) openroad -no_splash -exit $(FLOW_ROOT)/scripts/cell_classes.tcl

# Clock arrivals at the port registers of the routed block, by leaf
port-arrivals:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port_arrivals.tcl RUN_LOG_NAME_STEM=port_arrivals

# The power grid of flow/pdn.tcl drawn again on the routed block, for a
# drop analysis of a changed grid on the same placement and currents
REGRID_SOURCE ?= $(FLOW_RESULTS)/6_final.odb
REGRID_ODB ?= $(FLOW_WORK)/regrid/6_final.odb
regrid-whatif:
	@mkdir -p $(dir $(REGRID_ODB))
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/regrid.tcl RUN_LOG_NAME_STEM=regrid \
	  REGRID_SOURCE=$(REGRID_SOURCE) REGRID_ODB=$(REGRID_ODB)

# Global route of the clock-tree database with or without
# resistance-aware layer assignment, timed on its parasitics
GRT_TRIAL_RESISTANCE_AWARE ?= 1
grt-trial:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_trial.tcl RUN_LOG_NAME_STEM=grt_trial_$(GRT_TRIAL_RESISTANCE_AWARE) \
	  GRT_TRIAL_RESISTANCE_AWARE=$(GRT_TRIAL_RESISTANCE_AWARE)

# Picture of the routed block: cells by unit, macros, and the routed
# wires of two bits of the return and write buses
routed-picture: final
	openroad -python -no_splash -exit $(FLOW_ROOT)/flow/routed_picture.py --odb $(FLOW_RESULTS)/6_final.odb \
	  --png $(FLOW_ROOT)/runs/signoff/lumut_fh_routed.png

# Congestion picture from the global route guides
congestion-picture: global_route
	LAYOUT_DB=$(FLOW_RESULTS)/5_1_grt.odb GUIDE_FILE=$(FLOW_RESULTS)/route.guide \
	  LAYOUT_PNG=$(FLOW_ROOT)/runs/route/lumut_fh_congestion.png \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/congestion_picture.tcl
include $(FLOW_ROOT)/flow/handoff.mk
