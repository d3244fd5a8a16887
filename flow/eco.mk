# Clock ECO settings
# Rounds on the routed database: delay on divided-clock leaves for the crossing window, macro
# pin buffers for the lead, and routing of the changed nets. Hold is left to the last repair.
# The last round's database is the one that the final stage reads. One round: the router's pin
# access pass reroutes the whole design, so a second round chases the changes of the first's
# routing (run record R9).
export CLOCK_ECO_SCRIPT = $(FLOW_DIR)/clock_eco.sh
export CLOCK_ECO_TCL    = $(FLOW_DIR)/clock_eco.tcl
export CLOCK_ECO_EXTRACT_TCL = $(FLOW_DIR)/clock_eco_extract.tcl
export CLOCK_REPORT_TCL = $(PROJECT_DIR)/scripts/clock_report.tcl
export CLOCK_ECO_ROUNDS = 1

.PHONY: do-5_4_clock_eco
do-5_4_clock_eco:
	($(TIME_CMD) bash $(CLOCK_ECO_SCRIPT)) > $(LOG_DIR)/5_4_clock_eco.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_4_clock_eco.log; exit 1)
