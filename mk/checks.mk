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

# BENCH AT THE DEEPEST WINDOW
# The bench may not set the design's parameters, so the listed RTL is copied with the default
# WINDOW_DEPTH changed and the bench top is built with the same depth. The hazards run holds
# the full-window cases.
BENCH_DEPTH        ?= 128
BENCH_DEPTH_BUILD  ?= build/bench-depth
BENCH_DEPTH_RUNS   ?= hazards
BENCH_DEPTH_THREADS ?= 4
BENCH_DEPTH_PATCH  ?=

.PHONY: bench-depth bench-depth-case
bench-depth:
	rm -rf $(BENCH_DEPTH_BUILD)
	mkdir -p $(BENCH_DEPTH_BUILD)/rtl
	cp $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(BENCH_DEPTH_BUILD)/rtl/
	sed -i -E 's/(parameter int +WINDOW_DEPTH = )[0-9]+/\1$(BENCH_DEPTH)/' $(BENCH_DEPTH_BUILD)/rtl/frq.sv
	grep -Eq 'parameter int +WINDOW_DEPTH = $(BENCH_DEPTH),' $(BENCH_DEPTH_BUILD)/rtl/frq.sv
	$(if $(BENCH_DEPTH_PATCH),sed -i -f $(BENCH_DEPTH_PATCH) $(BENCH_DEPTH_BUILD)/rtl/*.sv)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_DEPTH_THREADS) \
	  --output-groups $(BENCH_DEPTH_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' \
	  --Mdir $(BENCH_DEPTH_BUILD)/obj -o frq_tb --top-module frq_tb -GWINDOW_DEPTH=$(BENCH_DEPTH) \
	  $$(python3 -c 'import tomllib; print(" ".join(m for macro in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["macro"] for m in macro["model"]))') \
	  tb/cells/*.sv $(BENCH_DEPTH_BUILD)/rtl/*.sv \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	  > $(BENCH_DEPTH_BUILD)/build.log 2>&1 || { tail -n 20 $(BENCH_DEPTH_BUILD)/build.log; exit 1; }
	status=0; \
	for run in $(BENCH_DEPTH_RUNS); do \
	  $(BENCH_DEPTH_BUILD)/obj/frq_tb +test=$$run +period_ns=1 > $(BENCH_DEPTH_BUILD)/$$run.log 2>&1; \
	  if grep -E '^BENCH' $(BENCH_DEPTH_BUILD)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DEPTH_BUILD)/$$run.log; then \
	    echo "PASS test=$$run at WINDOW_DEPTH $(BENCH_DEPTH)"; \
	  else \
	    grep -E 'BENCH FAIL|%Error' $(BENCH_DEPTH_BUILD)/$$run.log; \
	    echo "FAIL test=$$run at WINDOW_DEPTH $(BENCH_DEPTH)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The hazards run must fail at the deepest window when a full window still names its last
# entry as the free one.
bench-depth-case:
	! $(MAKE) --no-print-directory bench-depth BENCH_DEPTH_BUILD=build/bench-depth-case \
	  BENCH_DEPTH_PATCH=tests/cases/bench_window_full_names_entry.sed
	grep -q "read of the last write's line in a full window" build/bench-depth-case/hazards.log
