# Macro pin trim after the last hold repair
# Swaps between threshold voltages only, so nothing is placed or routed again.
export PIN_TRIM_TCL = $(FLOW_DIR)/pin_trim.tcl
export TRIM_EXTRACT_TCL = $(FLOW_DIR)/clock_eco_extract.tcl
export CLOCK_REPORT_TCL = $(PROJECT_DIR)/scripts/clock_report.tcl

.PHONY: do-5_6_pin_trim
do-5_6_pin_trim:
	(ECO_ODB=$(RESULTS_DIR)/5_5_hold.odb ECO_SPEF=$(OBJECTS_DIR)/5_6_pin_trim.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(TRIM_EXTRACT_TCL)) > $(LOG_DIR)/5_6_pin_trim_extract.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_6_pin_trim_extract.log; exit 1)
	(ODB=$(RESULTS_DIR)/5_5_hold.odb SPEF=$(OBJECTS_DIR)/5_6_pin_trim.spef \
		SDC=$(PROJECT_DIR)/constraints/vashka_src_func.sdc CORNER=slow LIB_FILES="$(SLOW_LIB_FILES)" \
		REPORT=$(OBJECTS_DIR)/5_6_pin_trim_before.rpt SINK_TABLE=$(OBJECTS_DIR)/5_6_pin_trim_slow.sinks \
		$(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $(CLOCK_REPORT_TCL)) \
		> $(LOG_DIR)/5_6_pin_trim_report.log 2>&1; \
		grep -q '^result ' $(OBJECTS_DIR)/5_6_pin_trim_before.rpt \
		|| (tail -n 30 $(LOG_DIR)/5_6_pin_trim_report.log; exit 1)
	(TRIM_ODB_IN=$(RESULTS_DIR)/5_5_hold.odb TRIM_SPEF=$(OBJECTS_DIR)/5_6_pin_trim.spef \
		TRIM_TABLE=$(OBJECTS_DIR)/5_6_pin_trim_slow.sinks TRIM_ODB_OUT=$(RESULTS_DIR)/6_1_fill.odb \
		$(TIME_CMD) $(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $(PIN_TRIM_TCL)) \
		> $(LOG_DIR)/5_6_pin_trim.log 2>&1 || (tail -n 30 $(LOG_DIR)/5_6_pin_trim.log; exit 1)
