# Routing settings

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# Hold at global route
# The stock repair at global route does setup only (route_prepare.tcl). Hold follows in
# sessions of one mode at the fast corner each, which rewrite 5_1_grt.odb for detailed
# routing. Only paths that fail by more than routing can lift them are repaired here, up to
# GRT_HOLD_MARGIN: the 99th percentile of that lift was 4.0 ps (functional) and 5.1 ps (shift)
# on run R10's databases (run record R11).
export GRT_HOLD_TCL = $(FLOW_DIR)/grt_hold.tcl
export GRT_HOLD_MARGIN = -5
export GRT_HOLD_BUFFER_PERCENT = 5

.PHONY: do-5_1_hold
do-5_1_hold:
	for mode in func shift; do \
		(HOLD_MODE=$$mode CORNERS=fast $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(GRT_HOLD_TCL)) \
			> $(LOG_DIR)/5_1_hold_$${mode}_fast.log 2>&1 \
			|| { tail -n 30 $(LOG_DIR)/5_1_hold_$${mode}_fast.log; exit 1; }; \
	done
