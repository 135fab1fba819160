# Lumut-FH physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(FLOW_ROOT)/flow/config.mk

FLOW_VARIANT ?= banks$(BANKS)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lumut_fh/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform sets its own cell list and track script over the design's,
# so these two go on the command line. DFFHQx4 has no scan twin, and scan
# insertion swaps DFFHQN for SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  BANKS=$(BANKS) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  MAKE_TRACKS=$(FLOW_ROOT)/flow/tracks.tcl

# Settings and files that each stage reads
SYNTH_SETTINGS = DESIGN_NAME VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS \
  ADDITIONAL_LEFS ADDITIONAL_LIBS ASAP7_USE_VT CORNER SYNTH_HIERARCHICAL SYNTH_ARGS \
  ADDER_MAP_FILE DONT_USE
FLOORPLAN_SETTINGS = CORNERS MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y FLOORPLAN_UTILIZATION OUTLINE_CORE_WIDTH \
  CHANNEL_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
PLACE_SETTINGS = HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
settings = $(foreach name,$(1),-v "$(name)=$($(name))")

SYNTH_INPUTS = $(patsubst $(FLOW_ROOT)/%,%,$(VERILOG_FILES) $(SDC_FILE)) \
  $(call settings,$(SYNTH_SETTINGS))
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(call settings,$(FLOORPLAN_SETTINGS)) \
  flow/outline.tcl flow/geometry.tcl flow/tracks.tcl flow/pins.tcl \
  flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl pins/lumut_fh.pins
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(call settings,$(GLOBAL_PLACE_SETTINGS)) \
  flow/post_global_place.tcl flow/select_gates.tcl flow/spare_cells.tcl flow/scan_stitch.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/global_place $(call settings,$(PLACE_SETTINGS)) \
  flow/place.tcl flow/repair.tcl

# Run ORFS steps unless the stage's stamp matches its inputs
# $(1) stage, $(2) inputs, $(3) result that must exist, $(4) ORFS targets
define run-stage
	@mkdir -p $(FLOW_STAMPS)
	@cd $(FLOW_ROOT) && stamp=$$(scripts/stamp.sh $(2)) || exit 1; \
	if [ -f $(3) ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  echo "$(1): running $(4)"; \
	  start=$$(date +%s); \
	  $(ORFS) $(4) || exit 1; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$stamp" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global_place place ci-place test-place route-trial placement-picture

synth:
	$(call run-stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run-stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan)

global_place: floorplan
	$(call run-stage,global_place,$(GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call run-stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# CI stops after global placement
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

ci-place: global_place

test-place: ci-place

# Route a window of the placed block and count M7 shapes on reserved tracks
route-trial: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_trial.tcl

# Picture of the placed block
placement-picture: place
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_PNG=$(FLOW_ROOT)/runs/placement/lumut_fh_placed.png \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl

include $(FLOW_ROOT)/flow/route.mk

# Run single ORFS steps without the stamps, for trials in a work folder of
# their own (FLOW_WORK=...)
orfs-%:
	$(ORFS) $*
