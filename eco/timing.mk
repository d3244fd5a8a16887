# Setup and hold of every endpoint of a routed database of the clock mend, in one mode at one
# corner, read after the flow's own settings. ECO_ODB, ECO_SPEF, ECO_MODE, CORNERS, ECO_REPORT and
# ECO_CHECK_LOG name the database, its parasitics, the mode, the corner, the report and the log.
ECO_DIR := $(PROJECT_DIR)/eco

.PHONY: do-eco-timing-check
do-eco-timing-check:
	($(OPENROAD_CMD) -no_splash $(ECO_DIR)/timing_check.tcl) > $(ECO_CHECK_LOG) 2>&1 \
		|| { tail -n 30 $(ECO_CHECK_LOG); exit 1; }
