# SETTINGS
VIEWS_READ ?= $(VIEWS_BUILD)/read
VIEWS_READ_THREADS ?= 4

VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_READ_THREADS)
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_READ_THREADS)
VIEWS_NETLIST = VIEW_NETLIST=$(VIEWS_BUILD)/6_final.v VIEW_SPEF=$(VIEWS_BUILD)/frq.spef

.PHONY: views-read views-read-cases

# VIEWS READ BACK
# The abstract is placed in a scratch top, the netlist is timed with its SPEF in every mode at both
# corners, and each timing model is set beside the flat netlist at its corner. Every step runs, and
# the target fails if any of them failed.
views-read: views
	mkdir -p $(VIEWS_READ)
	status=0; \
	VIEW_LEF=$(VIEWS_BUILD)/frq.lef VIEW_REPORT=$(VIEWS_READ)/place.txt \
	  $(VIEWS_OPENROAD) scripts/views_place.tcl > $(VIEWS_READ)/place.log 2>&1 \
	  || { status=1; tail -n 2 $(VIEWS_READ)/place.log; }; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_NETLIST) VIEW_SDC=$(VIEWS_BUILD)/frq_$$mode.sdc \
	      VIEW_REPORT=$(VIEWS_READ)/time_$${mode}_$$corner.txt \
	      $(VIEWS_STA) scripts/views_time.tcl > $(VIEWS_READ)/time_$${mode}_$$corner.log 2>&1 \
	      || { status=1; tail -n 2 $(VIEWS_READ)/time_$${mode}_$$corner.log; }; \
	  done; \
	done; \
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_MODEL=$(VIEWS_BUILD)/frq_$$corner.lib $(VIEWS_NETLIST) \
	    VIEW_SDC=$(VIEWS_BUILD)/frq_func_views.sdc VIEW_REPORT=$(VIEWS_READ)/compare_$$corner.txt \
	    $(VIEWS_STA) scripts/views_compare.tcl > $(VIEWS_READ)/compare_$$corner.log 2>&1 \
	    || { status=1; tail -n 2 $(VIEWS_READ)/compare_$$corner.log; }; \
	done; \
	cat $(VIEWS_READ)/*.txt; \
	exit $$status

# BAD VIEWS
# Each script must fail on a damaged or missing view: an abstract without pins, a missing SPEF and
# a timing model without the clock to output arc of one port.
VIEWS_CASES = $(VIEWS_READ)/cases

views-read-cases: views
	mkdir -p $(VIEWS_CASES)
	sed -f tests/cases/views_lef_no_pins.sed $(VIEWS_BUILD)/frq.lef > $(VIEWS_CASES)/frq_no_pins.lef
	! VIEW_LEF=$(VIEWS_CASES)/frq_no_pins.lef VIEW_REPORT=$(VIEWS_CASES)/place.txt \
	  $(VIEWS_OPENROAD) scripts/views_place.tcl > $(VIEWS_CASES)/place.log 2>&1
	grep "has no signal pin" $(VIEWS_CASES)/place.log
	! VIEW_MODE=func VIEW_CORNER=slow VIEW_NETLIST=$(VIEWS_BUILD)/6_final.v \
	  VIEW_SPEF=$(VIEWS_CASES)/missing.spef VIEW_SDC=$(VIEWS_BUILD)/frq_func.sdc VIEW_REPORT=$(VIEWS_CASES)/time.txt \
	  $(VIEWS_STA) scripts/views_time.tcl > $(VIEWS_CASES)/time.log 2>&1
	grep "missing.spef is missing" $(VIEWS_CASES)/time.log
	sed -f tests/cases/views_model_arc_removed.sed $(VIEWS_BUILD)/frq_fast.lib > $(VIEWS_CASES)/frq_fast.lib
	! VIEW_CORNER=fast VIEW_MODEL=$(VIEWS_CASES)/frq_fast.lib $(VIEWS_NETLIST) \
	  VIEW_SDC=$(VIEWS_BUILD)/frq_func_views.sdc VIEW_REPORT=$(VIEWS_CASES)/compare.txt \
	  $(VIEWS_STA) scripts/views_compare.tcl > $(VIEWS_CASES)/compare.log 2>&1
	grep "no max path to host_rsp_valid" $(VIEWS_CASES)/compare.log
