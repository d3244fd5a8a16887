# Clock tree settings, read by the tree hooks and by the repair after the tree

export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# The stock repair runs before the hook that sources the SDC again with the
# tree built, so it would time the ports against ideal clocks.
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Hold is not repaired here. The placement estimate moves by more than most hold paths keep,
# so hold is repaired at global route, then on the routed database (see route.mk and hold.mk).
