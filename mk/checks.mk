# SETTINGS
CHECK_BUILD    ?= build/checks
CHECK_THREADS  ?= 4
CHECK_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CHECK_SPEF     ?= $(basename $(CHECK_DATABASE)).spef
CHECK_SDC      ?= constraints/frq_func.sdc
CHECK_SCHEDULE ?= flow/skew_schedule.tcl
CHECK_FLOORPLAN ?= $(FLOW_BUILD)/2_1_floorplan.odb

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: checks checks-cases

# CLOCKS AND CELLS
# A database without its SPEF beside it is extracted by the clock report when routed, else estimated.
# Both checks run before the target fails, so that every figure is printed.
checks: $(CHECK_DATABASE) $(CHECK_FLOORPLAN)
	mkdir -p $(CHECK_BUILD)
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(wildcard $(CHECK_SPEF)) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SCHEDULE=$(CHECK_SCHEDULE) CHECK_OUTPUT=$(CHECK_BUILD)/clocks.csv \
	  $(CHECK_OPENROAD) -log $(CHECK_BUILD)/report_clocks.log scripts/report_clocks.tcl
	CHECK_DATABASE=$(CHECK_FLOORPLAN) CHECK_OUTPUT=$(CHECK_BUILD)/floorplan_cells.csv \
	  $(CHECK_OPENROAD) -log $(CHECK_BUILD)/report_floorplan_cells.log scripts/report_cells.tcl
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_OUTPUT=$(CHECK_BUILD)/cells.csv \
	  $(CHECK_OPENROAD) -log $(CHECK_BUILD)/report_cells.log scripts/report_cells.tcl
	python3 scripts/check_clocks.py $(CHECK_BUILD)/clocks.csv $(CHECK_SCHEDULE) > $(CHECK_BUILD)/clocks.txt; \
	  clocks=$$?; \
	  python3 scripts/check_cells.py $(CHECK_BUILD)/cells.csv $(CHECK_BUILD)/floorplan_cells.csv > $(CHECK_BUILD)/cells.txt; \
	  cells=$$?; \
	  cat $(CHECK_BUILD)/clocks.txt $(CHECK_BUILD)/cells.txt; \
	  test $$clocks -eq 0 && test $$cells -eq 0

# BAD INPUTS
# Each case must fail on exactly the target that it breaks, and a missing input must fail too.
CASE_BUILD = $(CHECK_BUILD)/cases

checks-cases:
	mkdir -p $(CASE_BUILD)
	! python3 scripts/check_clocks.py tests/cases/clocks_offset_off.csv tests/cases/clocks_schedule.tcl \
	  > $(CASE_BUILD)/clocks_offset_off.txt
	test "$$(grep ^FAIL $(CASE_BUILD)/clocks_offset_off.txt | cut -d: -f1)" = "FAIL landing translation_capture"
	! python3 scripts/check_cells.py tests/cases/cells_slvt_share.csv tests/cases/cells_slvt_share.csv \
	  > $(CASE_BUILD)/cells_slvt_share.txt
	test "$$(grep ^FAIL $(CASE_BUILD)/cells_slvt_share.txt | cut -d: -f1)" = "FAIL slvt share"
	! python3 scripts/check_cells.py tests/cases/cells_hold_area.csv tests/cases/cells_hold_area.csv \
	  > $(CASE_BUILD)/cells_hold_area.txt
	test "$$(grep ^FAIL $(CASE_BUILD)/cells_hold_area.txt | cut -d: -f1)" = "FAIL hold buffers"
	! python3 scripts/check_cells.py tests/cases/cells_hold_chain_area.csv tests/cases/cells_hold_chain_area.csv \
	  > $(CASE_BUILD)/cells_hold_chain_area.txt
	test "$$(grep ^FAIL $(CASE_BUILD)/cells_hold_chain_area.txt | cut -d: -f1)" = "FAIL hold buffers"
	! python3 scripts/check_clocks.py $(CASE_BUILD)/missing.csv tests/cases/clocks_schedule.tcl \
	  > $(CASE_BUILD)/clocks_missing.txt
	grep -q "^FAIL clock check could not run" $(CASE_BUILD)/clocks_missing.txt
	! python3 scripts/check_cells.py $(CASE_BUILD)/missing.csv tests/cases/cells_hold_area.csv \
	  > $(CASE_BUILD)/cells_missing.txt
	grep -q "^FAIL cell check could not run" $(CASE_BUILD)/cells_missing.txt
	cat $(CASE_BUILD)/*.txt

# SKEW SCHEDULE
# The schedule's table for the documents, from the clock measurement of make checks; RUN_NAME names
# the run whose database was measured, as in RUN_NAME='run 27'.
RUN_NAME ?=

doc/skew_schedule.rst: $(CHECK_BUILD)/clocks.csv $(CHECK_SCHEDULE) scripts/skew_schedule_table.py scripts/check_clocks.py
	test -n "$(RUN_NAME)" || { echo "RUN_NAME names the run of $(CHECK_BUILD)/clocks.csv, as in RUN_NAME='run 27'"; exit 1; }
	python3 scripts/skew_schedule_table.py --run "$(RUN_NAME)" --output $@ $(CHECK_BUILD)/clocks.csv $(CHECK_SCHEDULE)
