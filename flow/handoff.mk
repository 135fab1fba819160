# Lumut-FH hand-off views

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS = $(FLOW_ROOT)/flow/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical

# Parasitics for the timing model and the clock arrivals. Set placement to
# work on a database that is not routed yet.
HANDOFF_PARASITICS ?= spef
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# One OpenROAD session through the platform's settings, followed by
# RUN_SCRIPT, RUN_LOG_NAME_STEM and the script's own variables
HANDOFF_RUN = mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)/logs && $(ORFS) run \
  RESULTS_DIR=$(HANDOFF_WORK) LOG_DIR=$(HANDOFF_WORK)/logs \
  OBJECTS_DIR=$(HANDOFF_WORK)/objects REPORTS_DIR=$(HANDOFF_WORK)/reports \
  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

HANDOFF_NETLISTS = $(HANDOFF_VIEWS)/lumut_fh.v $(HANDOFF_VIEWS)/lumut_fh_pg.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/lumut_fh_$(corner).spef)
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_VIEWS)/lumut_fh_$(mode)_$(corner).sdc))
HANDOFF_LIBERTIES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/lumut_fh_$(corner).lib)
HANDOFF_LEF = $(HANDOFF_VIEWS)/lumut_fh.lef
HANDOFF_PINS = $(HANDOFF_VIEWS)/lumut_fh.pins
HANDOFF_LIST = $(HANDOFF_VIEWS)/handoff_files.txt

# Keep the work files that make would take for intermediate
.SECONDARY: $(HANDOFF_ARRIVALS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).sdc \
  $(HANDOFF_WORK)/port_timing_netlist_$(corner).txt) \
  $(foreach case,func_slow func_fast shift_slow shift_fast,$(HANDOFF_WORK)/budgets_block_$(case).txt \
  $(HANDOFF_WORK)/budgets_handoff_$(case).txt)

ifeq ($(HANDOFF_PARASITICS),spef)
  HANDOFF_PARASITIC_FILES = $(HANDOFF_SPEFS)
endif

.PHONY: handoff handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-lef handoff-pins \
  handoff-list handoff-check handoff-check-sdc handoff-check-budgets handoff-check-liberty handoff-check-lef handoff-check-damaged \
  reserved-coupling reserved-coupling-check coupling-window

handoff: handoff-list handoff-check

handoff-netlist: $(HANDOFF_NETLISTS)

handoff-spef: $(HANDOFF_SPEFS)

handoff-sdc: $(HANDOFF_SDCS)

handoff-liberty: $(HANDOFF_LIBERTIES)

handoff-lef: $(HANDOFF_LEF)

handoff-pins: $(HANDOFF_PINS)

handoff-list: $(HANDOFF_LIST)

handoff-check: handoff-check-sdc handoff-check-budgets handoff-check-liberty handoff-check-lef handoff-check-damaged

# Netlists with and without supply connections
$(HANDOFF_NETLISTS) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/netlist.tcl RUN_LOG_NAME_STEM=netlist

# Parasitics, extracted from the routed database
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/spef.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/spef.tcl RUN_LOG_NAME_STEM=spef

# Mean register clock arrival by mode and corner, each in a session of its own
$(HANDOFF_WORK)/arrival_%.txt: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/clock_arrival.tcl $(HANDOFF_PARASITIC_FILES) \
  $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/clock_arrival.tcl RUN_LOG_NAME_STEM=arrival_$* \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(firstword $(subst _, ,$*)).sdc HANDOFF_ARRIVALS=$@

# Self-contained SDC by mode and corner, and the functional one without
# driving cells for the timing model
$(HANDOFF_VIEWS)/lumut_fh_%.sdc: $(HANDOFF_ARRIVALS) $(HANDOFF_SCRIPTS)/integration_sdc.py
	@mkdir -p $(HANDOFF_VIEWS)
	python3 $(HANDOFF_SCRIPTS)/integration_sdc.py --sdc $(FLOW_ROOT)/constraints/$(word 1,$(subst _, ,$*)).sdc \
	  --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*)) --arrivals $(HANDOFF_ARRIVALS) --output $@

$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_ARRIVALS) $(HANDOFF_SCRIPTS)/integration_sdc.py
	python3 $(HANDOFF_SCRIPTS)/integration_sdc.py --sdc $(FLOW_ROOT)/constraints/func.sdc \
	  --mode func --corner $* --arrivals $(HANDOFF_ARRIVALS) --no-driving-cell --output $@

# Timing model by corner, each in a session with only that corner's Liberty
$(HANDOFF_VIEWS)/lumut_fh_%.lib: $(HANDOFF_ODB) $(HANDOFF_WORK)/model_%.sdc $(HANDOFF_SCRIPTS)/liberty.tcl \
  $(HANDOFF_SCRIPTS)/output_tables.py $(HANDOFF_PARASITIC_FILES)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/liberty.tcl RUN_LOG_NAME_STEM=liberty_$* \
	  HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_LIBERTY=$@

# Abstract with the reserved M7 tracks open
$(HANDOFF_LEF): $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/splice_lef.py $(FLOW_ROOT)/flow/geometry.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract HANDOFF_LEF=$@

$(HANDOFF_PINS): $(FLOW_ROOT)/pins/lumut_fh.pins
	@mkdir -p $(HANDOFF_VIEWS)
	cp $< $@

# List of the hand-off files with the command behind each
$(HANDOFF_LIST): $(HANDOFF_NETLISTS) $(HANDOFF_PARASITIC_FILES) $(HANDOFF_SDCS) $(HANDOFF_LIBERTIES) $(HANDOFF_LEF) \
  $(HANDOFF_PINS) $(HANDOFF_SCRIPTS)/list_files.py
	python3 $(HANDOFF_SCRIPTS)/list_files.py --views $(HANDOFF_VIEWS) --database $(HANDOFF_ODB) \
	  --parasitics $(HANDOFF_PARASITICS) --output $@

# Read one SDC in OpenSTA on the netlist, and fail on any message while it
# is read: $(1) SDC, $(2) corner, $(3) log name
handoff-sdc-check = $(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/check_sdc.tcl RUN_LOG_NAME_STEM=$(3) \
  HANDOFF_CORNER=$(2) HANDOFF_SDC=$(1) >/dev/null && \
  awk '/^SDC check: reading/ { on = 1; next } /^SDC check: done/ { on = 0; done = 1 } \
    on && /WARNING|ERROR|[Ee]rror|not found/ { bad++; print } /^SDC check:/ { print } \
    END { if (!done || bad) print "SDC check: FAILED"; exit !(done && !bad) }' $(HANDOFF_WORK)/logs/$(3).log

# Model and netlist port slacks of one corner: $(1) corner, $(2) model Liberty, $(3) name of the model's results
handoff-model-timing = cd $(HANDOFF_WORK) && HANDOFF_SIDE=model HANDOFF_CORNER=$(1) HANDOFF_LIBERTY=$(2) \
  HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TIMES=$(HANDOFF_WORK)/$(3).txt \
  sta -no_init -no_splash -exit -threads $(NUM_CORES) $(HANDOFF_SCRIPTS)/port_timing.tcl > logs/$(3).log 2>&1 \
  || { tail -20 logs/$(3).log; exit 1; }; \
  python3 $(HANDOFF_SCRIPTS)/compare_port_timing.py --label "timing model $(1)" \
    $(HANDOFF_WORK)/port_timing_netlist_$(1).txt $(HANDOFF_WORK)/$(3).txt

handoff-check-sdc: $(foreach sdc,$(HANDOFF_SDCS),handoff-check-sdc-$(subst lumut_fh_,,$(basename $(notdir $(sdc)))))

handoff-check-sdc-%: $(HANDOFF_VIEWS)/lumut_fh_%.sdc $(HANDOFF_VIEWS)/lumut_fh.v
	@echo "SDC check: reading $< on the netlist"
	@$(call handoff-sdc-check,$<,$(lastword $(subst _, ,$*)),check_sdc_$*)

# Port slacks under each integration SDC and under the block's own SDC,
# which must agree, for both modes at SS and FF
HANDOFF_BUDGET_CASES = func_slow func_fast shift_slow shift_fast

handoff-check-budgets: $(foreach case,$(HANDOFF_BUDGET_CASES),handoff-check-budgets-$(case))

$(HANDOFF_WORK)/budgets_block_%.txt: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/port_budgets.tcl $(HANDOFF_PARASITIC_FILES)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/port_budgets.tcl RUN_LOG_NAME_STEM=budgets_block_$* \
	  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_TIMES=$@

$(HANDOFF_WORK)/budgets_handoff_%.txt: $(HANDOFF_VIEWS)/lumut_fh_%.sdc $(HANDOFF_SCRIPTS)/port_budgets.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/port_budgets.tcl RUN_LOG_NAME_STEM=budgets_handoff_$* \
	  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$< HANDOFF_TIMES=$@

handoff-check-budgets-%: $(HANDOFF_WORK)/budgets_block_%.txt $(HANDOFF_WORK)/budgets_handoff_%.txt
	python3 $(HANDOFF_SCRIPTS)/compare_port_timing.py --label "SDC $*" --tolerance 0.5 $^

# Each timing model against the netlist in its corner
handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),handoff-check-liberty-$(corner))

$(HANDOFF_WORK)/port_timing_netlist_%.txt: $(HANDOFF_ODB) $(HANDOFF_WORK)/model_%.sdc $(HANDOFF_PARASITIC_FILES) \
  $(HANDOFF_SCRIPTS)/port_timing.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_netlist_$* \
	  HANDOFF_SIDE=netlist HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_TIMES=$@

handoff-check-liberty-%: $(HANDOFF_VIEWS)/lumut_fh_%.lib $(HANDOFF_VIEWS)/lumut_fh.v $(HANDOFF_WORK)/port_timing_netlist_%.txt
	$(call handoff-model-timing,$*,$<,port_timing_model_$*)

# Abstract against the reserved tracks and the supply pins
handoff-check-lef: $(HANDOFF_LEF)
	python3 $(HANDOFF_SCRIPTS)/check_lef.py $(HANDOFF_LEF) --tech-lef $(HANDOFF_TECH_LEF) | tee $(HANDOFF_WORK)/check_lef.log

# Each check on a damaged copy, which it must reject for the damage itself
HANDOFF_DAMAGED = $(HANDOFF_WORK)/damaged
handoff-check-damaged: $(HANDOFF_VIEWS)/lumut_fh_func_slow.sdc $(HANDOFF_VIEWS)/lumut_fh_slow.lib \
  $(HANDOFF_WORK)/port_timing_netlist_slow.txt $(HANDOFF_WORK)/budgets_block_func_slow.txt $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 $(HANDOFF_SCRIPTS)/damage.py sdc $(HANDOFF_VIEWS)/lumut_fh_func_slow.sdc $(HANDOFF_DAMAGED)/lumut_fh_func_slow.sdc
	! ( $(call handoff-sdc-check,$(HANDOFF_DAMAGED)/lumut_fh_func_slow.sdc,slow,check_sdc_damaged) ) \
	  > $(HANDOFF_DAMAGED)/sdc.log
	grep "s_axis_tlost' not found" $(HANDOFF_DAMAGED)/sdc.log
	python3 $(HANDOFF_SCRIPTS)/damage.py budget $(HANDOFF_VIEWS)/lumut_fh_func_slow.sdc \
	  $(HANDOFF_DAMAGED)/budget_func_slow.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/port_budgets.tcl RUN_LOG_NAME_STEM=budgets_damaged \
	  HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DAMAGED)/budget_func_slow.sdc \
	  HANDOFF_TIMES=$(HANDOFF_DAMAGED)/budgets_func_slow.txt > /dev/null
	! python3 $(HANDOFF_SCRIPTS)/compare_port_timing.py --label "damaged SDC" --tolerance 0.5 \
	  $(HANDOFF_WORK)/budgets_block_func_slow.txt $(HANDOFF_DAMAGED)/budgets_func_slow.txt > $(HANDOFF_DAMAGED)/budget.log
	grep "s_axis_tdata.*max.*beyond tolerance" $(HANDOFF_DAMAGED)/budget.log | head -3
	python3 $(HANDOFF_SCRIPTS)/damage.py liberty $(HANDOFF_VIEWS)/lumut_fh_slow.lib $(HANDOFF_DAMAGED)/lumut_fh_slow.lib
	! ( $(call handoff-model-timing,slow,$(HANDOFF_DAMAGED)/lumut_fh_slow.lib,port_timing_damaged_slow) ) \
	  > $(HANDOFF_DAMAGED)/liberty.log
	grep "s_axis_tvalid.*setup.*beyond tolerance" $(HANDOFF_DAMAGED)/liberty.log
	python3 $(HANDOFF_SCRIPTS)/damage.py measured $(HANDOFF_WORK)/output_tables_slow.txt \
	  $(HANDOFF_DAMAGED)/output_tables_slow.txt
	! python3 $(HANDOFF_SCRIPTS)/output_tables.py patch $(HANDOFF_WORK)/lumut_fh_slow_raw.lib \
	  --measured $(HANDOFF_DAMAGED)/output_tables_slow.txt --output $(HANDOFF_DAMAGED)/lumut_fh_slow_tables.lib \
	  > $(HANDOFF_DAMAGED)/tables.log 2>&1
	grep "without a measurement.*evt_data\[191\]" $(HANDOFF_DAMAGED)/tables.log
	python3 $(HANDOFF_SCRIPTS)/damage.py lef $(HANDOFF_LEF) $(HANDOFF_DAMAGED)/lumut_fh.lef
	! python3 $(HANDOFF_SCRIPTS)/check_lef.py $(HANDOFF_DAMAGED)/lumut_fh.lef --tech-lef $(HANDOFF_TECH_LEF) \
	  > $(HANDOFF_DAMAGED)/lef.log 2>&1
	grep "covers the reserved track at x 96.016" $(HANDOFF_DAMAGED)/lef.log
	@echo "Hand-off checks: every damaged copy was rejected"

# Reserved-track coupling: extraction without and with a wire on every
# reserved M7 track, setup at SS with that coupling doubled and hold at FF
# with it left out. A clock net is taken both ways, since its delay counts
# on the launch and the capture side.
COUPLING_ODB ?= $(HANDOFF_ODB)
COUPLING_DIR ?= $(HANDOFF_DIR)/coupling
COUPLING_SDC ?= $(FLOW_ROOT)/constraints/func.sdc
COUPLING_RUN = $(HANDOFF_RUN) COUPLING_ODB=$(COUPLING_ODB) COUPLING_WORK=$(COUPLING_DIR) COUPLING_SDC=$(COUPLING_SDC)
COUPLING_NETS = $(COUPLING_DIR)/m7_nets.txt $(COUPLING_DIR)/coupling_nets.txt
COUPLING_CASES = base_setup base_hold wires_setup wires_hold wires_setup_clock wires_hold_clock
COUPLING_TIMING = $(foreach case,$(COUPLING_CASES),$(COUPLING_DIR)/$(case).txt)

reserved-coupling: $(COUPLING_DIR)/report.txt

# The review case's verdict, which the report's first lines give
reserved-coupling-check: $(COUPLING_DIR)/report.txt
	grep "^R13 " $<
	grep -q "^R13 PASS" $<

$(COUPLING_DIR)/base.spef $(COUPLING_DIR)/wires.spef: $(COUPLING_DIR)/%.spef: $(COUPLING_ODB) \
  $(HANDOFF_SCRIPTS)/coupling_extract.tcl $(FLOW_ROOT)/flow/geometry.tcl
	@mkdir -p $(COUPLING_DIR)
	$(COUPLING_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/coupling_extract.tcl RUN_LOG_NAME_STEM=coupling_extract_$* \
	  COUPLING_WIRES=$(if $(filter wires,$*),1,0) COUPLING_SPEF=$@

# Coupling to the wires folded into ground capacitance, by case
$(COUPLING_DIR)/wires_setup.spef: $(COUPLING_DIR)/wires.spef $(HANDOFF_SCRIPTS)/coupling_spef.py
	python3 $(HANDOFF_SCRIPTS)/coupling_spef.py $< --factor 2 --output $@ --table $(COUPLING_DIR)/coupling_nets.txt

$(COUPLING_DIR)/wires_hold.spef: $(COUPLING_DIR)/wires.spef $(HANDOFF_SCRIPTS)/coupling_spef.py
	python3 $(HANDOFF_SCRIPTS)/coupling_spef.py $< --factor 0 --output $@

$(COUPLING_DIR)/wires_setup_clock.spef: $(COUPLING_DIR)/wires.spef $(HANDOFF_SCRIPTS)/coupling_spef.py
	python3 $(HANDOFF_SCRIPTS)/coupling_spef.py $< --factor 2 --clock-nets $(COUPLING_DIR)/clock_nets.txt \
	  --clock-factor 0 --output $@

$(COUPLING_DIR)/wires_hold_clock.spef: $(COUPLING_DIR)/wires.spef $(HANDOFF_SCRIPTS)/coupling_spef.py
	python3 $(HANDOFF_SCRIPTS)/coupling_spef.py $< --factor 0 --clock-nets $(COUPLING_DIR)/clock_nets.txt \
	  --clock-factor 2 --output $@

# Timing of each case, setup at SS and hold at FF
$(COUPLING_DIR)/base_%.txt: $(COUPLING_DIR)/base.spef $(COUPLING_DIR)/wires_setup.spef \
  $(HANDOFF_SCRIPTS)/coupling_timing.tcl
	$(COUPLING_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/coupling_timing.tcl RUN_LOG_NAME_STEM=coupling_base_$* \
	  COUPLING_CHECK=$* COUPLING_CORNER=$(if $(filter setup,$*),slow,fast) COUPLING_SPEF=$< \
	  COUPLING_NETS="$(COUPLING_NETS)" COUPLING_RESULT=$@

$(COUPLING_DIR)/wires_%.txt: $(COUPLING_DIR)/wires_%.spef $(COUPLING_DIR)/wires_setup.spef \
  $(HANDOFF_SCRIPTS)/coupling_timing.tcl
	$(COUPLING_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/coupling_timing.tcl RUN_LOG_NAME_STEM=coupling_wires_$* \
	  COUPLING_CHECK=$(firstword $(subst _, ,$*)) COUPLING_CORNER=$(if $(filter setup%,$*),slow,fast) \
	  COUPLING_SPEF=$< COUPLING_NETS="$(COUPLING_NETS)" COUPLING_RESULT=$@

$(COUPLING_DIR)/report.txt: $(COUPLING_TIMING) $(HANDOFF_SCRIPTS)/coupling_report.py
	python3 $(HANDOFF_SCRIPTS)/coupling_report.py --work $(COUPLING_DIR) --output $@

# A routed window of the block with its whole clock tree, to try the
# coupling analysis before the block is routed. Point COUPLING_ODB at it.
COUPLING_TRIAL_SOURCE ?= $(FLOW_ROOT)/build/flow_cts/results/asap7/lumut_fh/banks20_cts/4_cts.odb
COUPLING_TRIAL_ODB ?= $(HANDOFF_DIR)/trial/window.odb
COUPLING_WINDOW ?= 205 150 245 190
COUPLING_LOWER_ADJUSTMENT ?= 0.6

coupling-window: $(COUPLING_TRIAL_ODB)

$(COUPLING_TRIAL_ODB): $(COUPLING_TRIAL_SOURCE) $(HANDOFF_SCRIPTS)/route_window.tcl
	@mkdir -p $(dir $@)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/route_window.tcl RUN_LOG_NAME_STEM=coupling_window \
	  COUPLING_SOURCE_ODB=$(COUPLING_TRIAL_SOURCE) COUPLING_WINDOW="$(COUPLING_WINDOW)" \
	  COUPLING_LOWER_ADJUSTMENT=$(COUPLING_LOWER_ADJUSTMENT) COUPLING_TRIAL_ODB=$@
