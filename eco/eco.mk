# Functional ECO on release 1.2's final database, read after the flow's own settings
# ECO_START_ODB and ECO_START_CHAINS name release 1.2's final database and its scan chain report.
# The stage leaves 6_1_fill.odb in this work area's results, for the flow's final report and GDS.
ECO_DIR := $(PROJECT_DIR)/eco

# The netlist edit: the functional ECO of release 1.4 at commit ee703c2 (edit.tcl), and release
# 1.4's clock mend on its own final database (clock_edit.tcl)
ECO_EDIT ?= $(ECO_DIR)/edit.tcl
ECO_PLACE_TIMING ?= $(ECO_DIR)/place_timing.tcl

# Routing of the new cells, as the routing trial of run record R13 found it to work: the nets of
# the new cells only, with no new pin access for the rest of the design
export ECO_PIN_ACCESS ?= 0

# Hold after the last routing: the largest movement that R12's reroutes gave, and the amount by
# which sign-off read below the flow on port paths (run record R12)
export ECO_HOLD_MARGIN = 6.1
export ECO_PORT_OFFSET = 3

ECO_HOLD_SESSIONS = shift:fast shift:slow func:fast func:slow

.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	rm -f $(OBJECTS_DIR)/eco_* $(REPORTS_DIR)/eco_*
	# netlist edit and placement
	(ECO_ODB_IN=$(ECO_START_ODB) ECO_ODB_OUT=$(OBJECTS_DIR)/eco_1_edit.odb ECO_CELLS=$(REPORTS_DIR)/eco_cells.txt \
		ECO_CHAIN_NEIGHBOURS=$(OBJECTS_DIR)/eco_chain_neighbours.txt \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_EDIT)) > $(LOG_DIR)/eco_1_edit.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_1_edit.log; exit 1; }
	python3 $(ECO_DIR)/chain_report.py --report $(ECO_START_CHAINS) \
		--neighbours $(OBJECTS_DIR)/eco_chain_neighbours.txt --output $(REPORTS_DIR)/scan_chains.rpt
	# new paths at placement, slow corner
	(ECO_ODB=$(OBJECTS_DIR)/eco_1_edit.odb ECO_REPORT=$(REPORTS_DIR)/eco_place_timing.rpt CORNERS=slow \
		$(OPENROAD_CMD) -no_splash $(ECO_PLACE_TIMING)) > $(LOG_DIR)/eco_1_place_timing.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_1_place_timing.log; exit 1; }
	# routing of the new cells
	(ECO_ROUTE_IN=$(OBJECTS_DIR)/eco_1_edit.odb ECO_NEW_CELLS=$(REPORTS_DIR)/eco_cells.txt \
		ECO_ROUTE_OUT=$(OBJECTS_DIR)/eco_2_route.odb ECO_ROUTE_LOG=$(LOG_DIR)/eco_2_route.log \
		ECO_DRC_REPORT=$(REPORTS_DIR)/eco_2_route_drc.rpt ECO_ROUTED_NETS=$(REPORTS_DIR)/eco_2_routed_nets.txt \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_DIR)/route.tcl) > $(LOG_DIR)/eco_2_route.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_2_route.log; exit 1; }
	(ECO_ODB=$(OBJECTS_DIR)/eco_2_route.odb ECO_SPEF=$(OBJECTS_DIR)/eco_2_route.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/clock_eco_extract.tcl) > $(LOG_DIR)/eco_2_extract.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_2_extract.log; exit 1; }
	# hold of every endpoint, each mode and corner in a session of its own
	rm -f $(OBJECTS_DIR)/eco_3_hold.cells
	touch $(OBJECTS_DIR)/eco_3_hold.cells
	odb=$(OBJECTS_DIR)/eco_2_route.odb; \
	for session in $(ECO_HOLD_SESSIONS); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		(ECO_HOLD_MODE=$$mode CORNERS=$$corner ECO_HOLD_IN=$$odb ECO_SPEF=$(OBJECTS_DIR)/eco_2_route.spef \
			ECO_HOLD_OUT=$(OBJECTS_DIR)/eco_3_hold_$${mode}_$$corner.odb ECO_HOLD_CELLS=$(OBJECTS_DIR)/eco_3_hold.cells \
			$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_DIR)/hold.tcl) > $(LOG_DIR)/eco_3_hold_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 30 $(LOG_DIR)/eco_3_hold_$${mode}_$$corner.log; exit 1; }; \
		odb=$(OBJECTS_DIR)/eco_3_hold_$${mode}_$$corner.odb; \
	done; \
	(ECO_PLACE_IN=$$odb ECO_PLACE_OUT=$(OBJECTS_DIR)/eco_4_placed.odb ECO_HOLD_CELLS=$(OBJECTS_DIR)/eco_3_hold.cells \
		ECO_HOLD_PLACED=$(REPORTS_DIR)/eco_hold_cells.txt \
		$(OPENROAD_CMD) -no_splash $(ECO_DIR)/place_buffers.tcl) > $(LOG_DIR)/eco_4_place.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_4_place.log; exit 1; }
	# routing of the hold buffers
	if [ -s $(OBJECTS_DIR)/eco_3_hold.cells ]; then \
		(ECO_ROUTE_IN=$(OBJECTS_DIR)/eco_4_placed.odb ECO_NEW_CELLS=$(OBJECTS_DIR)/eco_3_hold.cells \
			ECO_ROUTE_OUT=$(OBJECTS_DIR)/eco_5_route.odb ECO_ROUTE_LOG=$(LOG_DIR)/eco_5_route.log \
			ECO_DRC_REPORT=$(REPORTS_DIR)/eco_5_route_drc.rpt ECO_ROUTED_NETS=$(REPORTS_DIR)/eco_5_routed_nets.txt \
			$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_DIR)/route.tcl) > $(LOG_DIR)/eco_5_route.log 2>&1 \
			|| { tail -n 30 $(LOG_DIR)/eco_5_route.log; exit 1; }; \
	else \
		cp $(OBJECTS_DIR)/eco_4_placed.odb $(OBJECTS_DIR)/eco_5_route.odb; \
	fi
	(ECO_ODB=$(OBJECTS_DIR)/eco_5_route.odb ECO_SPEF=$(OBJECTS_DIR)/eco_5_route.spef \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/clock_eco_extract.tcl) > $(LOG_DIR)/eco_5_extract.log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/eco_5_extract.log; exit 1; }
	# setup and hold of every endpoint on the routed ECO, each mode and corner in a session of its own
	for session in $(ECO_HOLD_SESSIONS); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		(ECO_ODB=$(OBJECTS_DIR)/eco_5_route.odb ECO_SPEF=$(OBJECTS_DIR)/eco_5_route.spef ECO_MODE=$$mode CORNERS=$$corner \
			ECO_REPORT=$(REPORTS_DIR)/eco_6_timing_$${mode}_$$corner.rpt \
			$(OPENROAD_CMD) -no_splash $(ECO_DIR)/timing_check.tcl) > $(LOG_DIR)/eco_6_timing_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 30 $(LOG_DIR)/eco_6_timing_$${mode}_$$corner.log; exit 1; }; \
	done
	cp $(OBJECTS_DIR)/eco_5_route.odb $(RESULTS_DIR)/6_1_fill.odb
	cp $(ECO_START_SDC) $(RESULTS_DIR)/5_route.sdc
	cp $(ECO_START_SDC) $(RESULTS_DIR)/6_1_fill.sdc
