# SETTINGS
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     ?= constraints/frq_func.sdc
SCAN_TCL     ?= flow/scan.tcl
# 1 places the transmit unit's flit registers under the replay macros by script, 2 in the corridor,
# 3 the link_tx_flit registers beside their pins (flow/place.tcl).
FLOW_TRANSMIT_PLACE ?= 3

# The platform sets its own list, so DFFHQx4 (which has no scan twin) is added here on make's command line.
# The place stage reads the same list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ABS     = $(abspath $(FLOW_BUILD))
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_ORFS    = $(FLOW_ABS)/orfs
FLOW_RESULTS = $(FLOW_ORFS)/results/asap7/frq/base

export FLOW_BUILD FLOW_THREADS SCAN_TCL FLOW_DONT_USE FLOW_TRANSMIT_PLACE
export FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
export FLOW_SDC_FILE = $(abspath $(FLOW_SDC))

OPENROAD_STAGE = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

.PHONY: flow-synth flow-floorplan flow-place flow FORCE
flow: flow-place
flow-synth: $(FLOW_BUILD)/1_synth.odb
flow-floorplan: $(FLOW_BUILD)/2_5_pdn.odb
flow-place: $(FLOW_BUILD)/3_place.odb

# CONTENT STAMPS
# A stage depends on the hash of its inputs, which is rewritten only when it changes, so a touched but
# unchanged input redoes nothing. A stage's make settings (stage_settings_NAME) join its stamp too.
.SECONDEXPANSION:
$(FLOW_STAMPS)/%.sha: $$(stage_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(stage_inputs_$*); $(if $(stage_settings_$*),echo "$(stage_settings_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# SYNTHESIS
stage_inputs_synth = flow/config.mk $(FLOW_RTL) $(FLOW_SDC)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	rm -rf $(FLOW_ORFS)
	mkdir -p $(FLOW_REPORTS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	  VERILOG_FILES="$(abspath $(FLOW_RTL))" SDC_FILE=$(abspath $(FLOW_SDC)) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_ORFS)/reports/asap7/frq/base/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt
	cp $(FLOW_RESULTS)/1_synth.odb $@

# FLOORPLAN STAGES
stage_inputs_floorplan = $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl flow/frq_setup.tcl $(SCAN_TCL)
stage_inputs_macros    = $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl flow/frq_setup.tcl
stage_inputs_pins      = $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl flow/frq_setup.tcl
stage_inputs_corridor  = $(FLOW_BUILD)/2_3_pins.odb flow/corridor.tcl flow/frq_setup.tcl
stage_inputs_pdn       = $(FLOW_BUILD)/2_4_corridor.odb flow/pdn.tcl flow/frq_setup.tcl
stage_inputs_place     = $(FLOW_BUILD)/2_5_pdn.odb flow/place.tcl flow/frq_setup.tcl $(FLOW_SDC) $(SCAN_TCL)
stage_settings_place   = FLOW_TRANSMIT_PLACE=$(FLOW_TRANSMIT_PLACE)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_STAMPS)/macros.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/2_2_macros.log flow/macros.tcl

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_STAMPS)/pins.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/2_3_pins.log flow/pins.tcl

$(FLOW_BUILD)/2_4_corridor.odb: $(FLOW_STAMPS)/corridor.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/2_4_corridor.log flow/corridor.tcl

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/2_5_pdn.log flow/pdn.tcl

# PLACEMENT
$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/3_place.log flow/place.tcl
	klayout -zz -rd layout_def=3_place.def -rd image=layout.png -r flow/layout_image.py

# FLOORPLAN CHECK
.PHONY: flow-check flow-check-case
flow-check: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/2_1_floorplan.def $(FLOW_BUILD)/3_place.def

# The check must fail on a placed design with one host pin moved to the south edge.
flow-check-case: $(FLOW_BUILD)/3_place.odb
	sed -f tests/cases/floorplan_pin_moved.sed $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/case_pin_moved.def
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/2_1_floorplan.def $(FLOW_BUILD)/case_pin_moved.def \
	  > $(FLOW_REPORTS)/case_pin_moved.txt
	grep "^FAIL pins host_req_" $(FLOW_REPORTS)/case_pin_moved.txt
