# Vashka-SRC on ASAP7, OpenROAD-flow-scripts design configuration

# Design
export DESIGN_NAME     = vashka_src
export DESIGN_NICKNAME = vashka_src
export PLATFORM        = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

RTL_DIR  ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/vashka_src_func.sdc

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT and SLVT is only
# picked where timing asks for it.
export ASAP7_USE_VT = LVT SLVT

MACRO_VIEWS      = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeregfile_64x64.lef \
                         $(MACRO_VIEWS)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeregfile_64x64.lib \
                         $(MACRO_VIEWS)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# -nofsm keeps each state register in the RTL's encoding. Yosys recoded the
# packet parser's two-bit state as one-hot, and sign-off's comparison with the
# RTL then paired the wrong bits and failed 214 registers of the parser.
export SYNTH_ARGS         = -noabc -nofsm
# ABC's area script maps with a delay target (map -B 0.9 -D period). With the
# speed script the adders stayed ripple chains of MAJ cells and placement
# missed clk_f by 220 ps; with this one the synthesized netlist met 1 GHz at
# +125 ps before wires, for 9% more cells.
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export DFF_LIB_FILE       = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export POST_SYNTH_TCL     = $(FLOW_DIR)/synth_report.tcl

# Floorplan
include $(FLOW_DIR)/floorplan.mk
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/floorplan_report.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The stitch hook runs the placement checks first, then builds the scan chains
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final stage, each in its own settings file
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
