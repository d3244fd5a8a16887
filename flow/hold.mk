# Last hold repair on the clock ECO's database, and the power recovery after it
# Scan hops and short paths within one clock hold without a buffer by about as much as routing
# moves them, so they are repaired only here, on the routed database after the clock trim. Each
# mode and corner has a session of its own, the shift mode first, and their buffers are placed
# and routed together. Each round's routing takes pin access of every instance again and so
# reroutes the whole design; the second round measures again on the first round's routing and
# restores the margin where that moved. HOLD_ECO_BUFFER_PERCENT is about twice the count
# expected here.
export HOLD_ECO_TCL     = $(FLOW_DIR)/hold_eco.tcl
export HOLD_ROUTE_TCL   = $(FLOW_DIR)/hold_route.tcl
export HOLD_EXTRACT_TCL = $(FLOW_DIR)/clock_eco_extract.tcl
export HOLD_ECO_MARGIN  = 5
export HOLD_ECO_BUFFER_PERCENT = 2

# Power recovery: SLVT data-path cells go to LVT where setup at the slow corner keeps
# POWER_SETUP_MARGIN, the extraction's measured offset from sign-off (run record R11).
export POWER_SWAP_TCL     = $(FLOW_DIR)/power_swap.tcl
export POWER_SETUP_MARGIN = 10

HOLD_SESSIONS = shift:fast shift:slow func:fast func:slow

# One round: the four sessions on ROUND_ODB with ROUND_SPEF, then placement and routing of their
# buffers into ROUND_OUT. Argument: round number.
define hold_round
	rm -f $(OBJECTS_DIR)/5_5_hold_$(1).cells
	touch $(OBJECTS_DIR)/5_5_hold_$(1).cells
	odb=$$(cat $(OBJECTS_DIR)/5_5_hold_round.odb.path); \
	for session in $(HOLD_SESSIONS); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		(HOLD_MODE=$$mode CORNERS=$$corner HOLD_ODB_IN=$$odb HOLD_SPEF_IN=$$(cat $(OBJECTS_DIR)/5_5_hold_round.spef.path) \
			HOLD_ODB_OUT=$(OBJECTS_DIR)/5_5_hold_$(1)_$${mode}_$$corner.odb HOLD_NEW_CELLS=$(OBJECTS_DIR)/5_5_hold_$(1).cells \
			$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_ECO_TCL)) > $(LOG_DIR)/5_5_hold_$(1)_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 30 $(LOG_DIR)/5_5_hold_$(1)_$${mode}_$$corner.log; exit 1; }; \
		odb=$(OBJECTS_DIR)/5_5_hold_$(1)_$${mode}_$$corner.odb; \
	done; \
	(HOLD_ODB_IN=$$odb HOLD_NEW_CELLS=$(OBJECTS_DIR)/5_5_hold_$(1).cells HOLD_ODB_OUT=$(OBJECTS_DIR)/5_5_hold_$(1)_routed.odb \
		HOLD_LOG=$(LOG_DIR)/5_5_hold_$(1)_route.log HOLD_DRC_REPORT=$(REPORTS_DIR)/5_5_hold_$(1)_route_drc.rpt \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_ROUTE_TCL)) > $(LOG_DIR)/5_5_hold_$(1)_route.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/5_5_hold_$(1)_route.log; exit 1; }
	(ECO_ODB=$(OBJECTS_DIR)/5_5_hold_$(1)_routed.odb ECO_SPEF=$(OBJECTS_DIR)/5_5_hold_$(1)_routed.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_EXTRACT_TCL)) > $(LOG_DIR)/5_5_hold_$(1)_extract.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_hold_$(1)_extract.log; exit 1)
	echo $(OBJECTS_DIR)/5_5_hold_$(1)_routed.odb > $(OBJECTS_DIR)/5_5_hold_round.odb.path
	echo $(OBJECTS_DIR)/5_5_hold_$(1)_routed.spef > $(OBJECTS_DIR)/5_5_hold_round.spef.path
endef

.PHONY: do-5_5_hold_eco
do-5_5_hold_eco:
	(ECO_ODB=$(RESULTS_DIR)/5_4_clock_eco.odb ECO_SPEF=$(OBJECTS_DIR)/5_4_clock_eco.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(HOLD_EXTRACT_TCL)) > $(LOG_DIR)/5_5_hold_extract.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_hold_extract.log; exit 1)
	echo $(RESULTS_DIR)/5_4_clock_eco.odb > $(OBJECTS_DIR)/5_5_hold_round.odb.path
	echo $(OBJECTS_DIR)/5_4_clock_eco.spef > $(OBJECTS_DIR)/5_5_hold_round.spef.path
	$(call hold_round,1)
	$(call hold_round,2)
	(POWER_ODB_IN=$(OBJECTS_DIR)/5_5_hold_2_routed.odb POWER_SPEF=$(OBJECTS_DIR)/5_5_hold_2_routed.spef \
		POWER_ODB_OUT=$(RESULTS_DIR)/5_5_hold.odb POWER_SWAPS=$(REPORTS_DIR)/5_5_power_swaps.txt \
		$(TIME_CMD) $(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $(POWER_SWAP_TCL)) > $(LOG_DIR)/5_5_power.log 2>&1 \
		|| (tail -n 30 $(LOG_DIR)/5_5_power.log; exit 1)
	cp $(RESULTS_DIR)/5_5_hold.odb $(RESULTS_DIR)/6_1_fill.odb
	cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc
