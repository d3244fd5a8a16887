# Last hold repair on the clock ECO's database
# The clock ECO repairs hold before its routing, which then changes the parasitics of the whole
# design. This step repairs what is left with the routed parasitics, as a small ECO of its own,
# the shift mode first in a session of its own.
export HOLD_ECO_TCL    = $(FLOW_DIR)/hold_eco.tcl
export HOLD_ECO_MARGIN = 5
export HOLD_EXTRACT_TCL = $(FLOW_DIR)/clock_eco_extract.tcl

.PHONY: do-5_5_hold_eco
do-5_5_hold_eco:
	(ECO_ODB=$(RESULTS_DIR)/5_4_clock_eco.odb ECO_SPEF=$(OBJECTS_DIR)/5_4_clock_eco.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_EXTRACT_TCL)) > $(LOG_DIR)/5_5_hold_extract.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_hold_extract.log; exit 1)
	(HOLD_MODE=shift HOLD_ODB_IN=$(RESULTS_DIR)/5_4_clock_eco.odb \
		HOLD_SPEF_IN=$(OBJECTS_DIR)/5_4_clock_eco.spef HOLD_ODB_OUT=$(OBJECTS_DIR)/5_5_hold_shift.odb \
		HOLD_NEW_CELLS=$(OBJECTS_DIR)/5_5_hold_shift.cells \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_ECO_TCL)) > $(LOG_DIR)/5_5_hold_shift.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_hold_shift.log; exit 1)
	(HOLD_ODB_IN=$(OBJECTS_DIR)/5_5_hold_shift.odb HOLD_SPEF_IN=$(OBJECTS_DIR)/5_4_clock_eco.spef \
		HOLD_NEW_CELLS=$(OBJECTS_DIR)/5_5_hold_shift.cells HOLD_LOG=$(LOG_DIR)/5_5_hold_eco.log \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_ECO_TCL)) > $(LOG_DIR)/5_5_hold_eco.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_hold_eco.log; exit 1)
	cp $(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/5_5_hold.odb
	cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc
