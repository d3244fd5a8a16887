# Vashka-SRC

SHELL    := /bin/bash
PYTHON   ?= python3
OPENROAD ?= openroad

.PHONY: help
help:
	@echo "Implementation flow:"
	@echo "  make synth            synthesis"
	@echo "  make floorplan        floorplan, macros, pins, taps, power grid, scan flops"
	@echo "  make place-gp         through global placement and its checks"
	@echo "  make place            through detailed placement"
	@echo "  make cts              clock trees and the repair after them"
	@echo "  make route            global and detailed routing, antenna repair, filler cells"
	@echo "  make eco              clock ECO on the routed database, with hold repair"
	@echo "  make hold             last hold repair on the clock ECO's database"
	@echo "  make trim             macro pin trim by threshold voltage, after the last routing"
	@echo "  make final            final report and GDS"
	@echo "  make views            hand-off views of the final layout into build/views"
	@echo "  make views-check      read the hand-off views back in OpenSTA, OpenROAD and KLayout"
	@echo "  make views-repeat     write the SDC views twice from the final database and compare them"
	@echo "  make signoff          the whole flow and the views, then every sign-off check"
	@echo "  make floorplan-size   size the die and fields from the synthesized area"
	@echo "  make floorplan-check  hold the placed design to the floorplan and scan targets"
	@echo "  make scan-shift-sim   flush every scan chain of the routed netlist"
	@echo "  make clock-sim-netlist  the clock and reset bench on the routed netlist"
	@echo "  make mutant-proof     equivalence proofs of the mutants that survive the bench"
	@echo "  make si-proof         proof that no SI pin reaches the design in functional mode"
	@echo "  make clock-report     insertion delay, skew and crossing alignment of the routed layout"
	@echo "  make path-report      worst path of each group and the hold buffers of the routed layout"
	@echo "  make power-report     workload power by class, from sign-off's power table and the routed layout"
	@echo "  make r14-final        release 1.4: the same flow on the patched RTL, in build/release_1_4"
	@echo "  make r14-clock-mend   release 1.4's clock mend on that final database, in build/release_1_4_clock"
	@echo "  make eco-views        release 1.4's hand-off views into build/eco/views"
	@echo "  make clean-flow       remove the flow's build folder"

# ==============================================================================
# Implementation flow (OpenROAD-flow-scripts)
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_DIR   ?= rtl
SDC_FILE  ?= constraints/vashka_src_func.sdc

WORK_HOME    := $(CURDIR)/build/vashka_src
FLOW_RESULTS := $(WORK_HOME)/results/asap7/vashka_src/base
FLOW_OBJECTS := $(WORK_HOME)/objects/asap7/vashka_src/base

# The platform overwrites DONT_USE_CELLS from the design configuration, so
# the list goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

TOOL_VERSIONS = $(shell $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -version; \
	$(FLOW_HOME)/../tools/install/yosys/bin/yosys -V)

# Each stage runs again only when the content of its inputs changes
STAGE = $(PYTHON) flow/stage.py \
	--make '$(ORFS)' \
	--work $(WORK_HOME) \
	--objects $(FLOW_OBJECTS) \
	--project $(CURDIR) \
	--flow-home $(FLOW_HOME) \
	--settings floorplan=flow/floorplan.mk \
	--settings cts=flow/cts.mk \
	--settings route=flow/route.mk \
	--settings eco=flow/eco.mk \
	--settings hold=flow/hold.mk \
	--settings trim=flow/trim.mk \
	--settings final=flow/final.mk \
	--tools "$(TOOL_VERSIONS)"

.PHONY: synth floorplan place-gp place cts route eco hold trim final
synth:
	$(STAGE) --result $(FLOW_RESULTS)/1_synth.odb synth \
		do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) --result $(FLOW_RESULTS)/2_floorplan.odb floorplan \
		do-floorplan

place-gp: floorplan
	$(STAGE) --result $(FLOW_RESULTS)/3_3_place_gp.odb place-gp \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: place-gp
	$(STAGE) --result $(FLOW_RESULTS)/3_place.odb place \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	$(STAGE) --result $(FLOW_RESULTS)/4_cts.odb cts \
		do-4_1_cts do-4_cts

route: cts
	$(STAGE) --result $(FLOW_RESULTS)/5_route.odb route \
		do-5_1_grt do-5_1_hold do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The clock ECO's settings and step come from a makefile of their own, read after the flow's
eco: route
	$(STAGE) --make '$(ORFS) -f $(CURDIR)/flow/eco.mk' --result $(FLOW_RESULTS)/5_4_clock_eco.odb \
		--inputs flow/eco.mk --inputs flow/clock_eco.sh --inputs flow/clock_eco.tcl \
		--inputs flow/clock_eco_extract.tcl --inputs scripts/clock_report.tcl eco \
		do-5_4_clock_eco

hold: eco
	$(STAGE) --make '$(ORFS) -f $(CURDIR)/flow/hold.mk' --result $(FLOW_RESULTS)/6_1_fill.odb \
		--inputs flow/hold.mk --inputs flow/hold_eco.tcl --inputs flow/hold_route.tcl \
		--inputs flow/power_swap.tcl --inputs flow/clock_eco_extract.tcl hold \
		do-5_5_hold_eco

trim: hold
	$(STAGE) --make '$(ORFS) -f $(CURDIR)/flow/trim.mk' --result $(FLOW_RESULTS)/6_1_fill.odb \
		--inputs flow/trim.mk --inputs flow/pin_trim.tcl --inputs flow/clock_eco_extract.tcl \
		--inputs scripts/clock_report.tcl trim \
		do-5_6_pin_trim

final: trim
	$(STAGE) --result $(FLOW_RESULTS)/6_final.gds final \
		do-6_final.sdc do-6_report do-gds

# The die follows synthesis only when asked: this rewrites the sized lines of
# flow/floorplan.mk, which then stay as they are until the next sizing.
.PHONY: floorplan-size
floorplan-size: synth
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_SETTINGS=flow/floorplan.mk \
		$(OPENROAD) -no_init -no_splash -exit flow/size_floorplan.tcl

PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: floorplan-check
floorplan-check: place-gp
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_SETTINGS=flow/floorplan.mk FLOW_CONFIG=flow/config.mk \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)

# ==============================================================================
# Verification and sign-off
# ==============================================================================

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/vashka_src.toml
SIGNOFF_OUT    := build/signoff_runs

.PHONY: model-check
model-check:
	$(PYTHON) model/test_model.py

# The committed cases are generated files: they must equal a fresh run of their generator.
# Release 1.4's cases in tests/cases/eco have a check of their own against the patched generator.
.PHONY: cases-check
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases > build/cases.log
	diff -r -q -x eco tests/cases build/cases

# Release 1.4: the patches of eco/ applied to a copy of the RTL, bench, model and design description.
# Release 1.2's files stay as they are, so that make still builds its database.
ECO_SRC     := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/design.patch

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		[ -f $$file ] || { echo "missing patch $$file"; exit 1; }; \
		patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file \
			|| { echo "patch $$file does not apply"; exit 1; }; \
	done
	if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "rejected hunks in $(ECO_SRC)"; exit 1; fi

# The patched model's own tests, those of the bypass and of the clears included
.PHONY: eco-model-check
eco-model-check: eco-src
	$(PYTHON) $(ECO_SRC)/model/test_model.py

.PHONY: eco-cases-check
eco-cases-check: eco-src
	rm -rf build/eco/cases
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out build/eco/cases > build/eco/cases.log
	diff -r -q tests/cases/eco build/eco/cases

.PHONY: eco-cases
eco-cases: eco-src
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out tests/cases/eco

# Release 1.4's layout: release 1.2's flow, stage for stage, on the patched RTL in a work area
# of its own. The stages are keyed by content as release 1.2's are, so each runs again only when
# the content of its inputs changes. The flow's synthesis is the reference of equivalence.
R14_WORK    := $(CURDIR)/build/release_1_4
R14_RESULTS := $(R14_WORK)/results/asap7/vashka_src/base
R14_ARGS     = --no-print-directory WORK_HOME=$(R14_WORK) RTL_DIR=$(ECO_SRC)/rtl

.PHONY: r14-place-gp r14-floorplan-check r14-final
r14-place-gp: eco-src
	$(MAKE) $(R14_ARGS) place-gp

r14-floorplan-check: r14-place-gp
	$(MAKE) $(R14_ARGS) floorplan-check

r14-final: eco-src
	$(MAKE) $(R14_ARGS) final

# Release 1.4's clock mend, in a work area of its own, on release 1.4's final database. Two stages,
# each run again only when the content of its inputs changes:
# - the routed edit: the scripted stage of eco/eco.mk with the edit of eco/clock_edit.tcl, its
#   routing, hold repair and timing checks;
# - the threshold-voltage swaps of eco/clock_swap.tcl on that routed database, the timing checks
#   again, and then the flow's final report and GDS.
R14C_FLOW    := $(CURDIR)/build/release_1_4_clock
R14C_RESULTS := $(R14C_FLOW)/results/asap7/vashka_src/base
R14C_OBJECTS := $(R14C_FLOW)/objects/asap7/vashka_src/base
R14C_REPORTS := $(R14C_FLOW)/reports/asap7/vashka_src/base
R14C_LOGS    := $(R14C_FLOW)/logs/asap7/vashka_src/base
R14C_INPUTS  := eco/eco.mk eco/clock_edit.tcl eco/clock_place_timing.tcl eco/place_cells.tcl \
	eco/route.tcl eco/hold.tcl eco/place_buffers.tcl eco/timing_check.tcl eco/chain_report.py \
	flow/clock_eco_extract.tcl flow/route_check.tcl flow/config.mk \
	constraints/vashka_src_func.sdc constraints/vashka_src_shift.sdc
R14C_FINAL_INPUTS := eco/clock_swap.tcl eco/timing.mk eco/timing_check.tcl flow/final.mk flow/final_timing.tcl \
	flow/config.mk constraints/vashka_src_func.sdc constraints/vashka_src_shift.sdc

# Pin access of every instance again before each routing, as the flow's own clock and hold rounds
# take it: without it the router met DRT-1231 on an SI pin beside the first copy and ended with
# 72 violations (run record R16). The settings are part of the stage's key.
R14C_SETTINGS := ECO_PIN_ACCESS=1
# Leaf buffers that the swap stage takes from SLVT to LVT (eco/clock_swap.tcl says why)
R14C_SWAPS := clkbuf_leaf_12_u_lms_update.gated_clk

R14C_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(R14C_FLOW) \
	NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ECO_START_ODB=$(R14_RESULTS)/6_final.odb \
	ECO_START_SDC=$(R14_RESULTS)/5_route.sdc \
	ECO_START_CHAINS=$(R14_WORK)/reports/asap7/vashka_src/base/scan_chains.rpt \
	ECO_EDIT=$(CURDIR)/eco/clock_edit.tcl \
	ECO_PLACE_TIMING=$(CURDIR)/eco/clock_place_timing.tcl \
	$(R14C_SETTINGS)

.PHONY: r14-clock-route r14-clock-route-steps r14-clock-mend r14-clock-mend-steps
r14-clock-route: r14-final
	$(PYTHON) eco/keyed.py --stamp $(R14C_FLOW)/stamps/route.hash --result $(R14C_OBJECTS)/eco_5_route.odb \
		--input $(R14_WORK)/stamps/final.hash $(addprefix --input ,$(R14C_INPUTS)) \
		--key "$(TOOL_VERSIONS) $(NUM_CORES) $(R14C_SETTINGS)" -- \
		$(MAKE) --no-print-directory r14-clock-route-steps

r14-clock-route-steps:
	$(R14C_ORFS) -f $(CURDIR)/eco/eco.mk do-eco

r14-clock-mend: r14-clock-route
	$(PYTHON) eco/keyed.py --stamp $(R14C_FLOW)/stamps/mend.hash --result $(R14C_RESULTS)/6_final.gds \
		--input $(R14C_FLOW)/stamps/route.hash $(addprefix --input ,$(R14C_FINAL_INPUTS)) \
		--key "$(TOOL_VERSIONS) $(NUM_CORES) $(R14C_SWAPS)" -- \
		$(MAKE) --no-print-directory r14-clock-mend-steps

# The swaps keep every footprint, so the routed parasitics of the edit stand for the checks
r14-clock-mend-steps:
	rm -f $(R14C_RESULTS)/6_1_fill.odb $(R14C_RESULTS)/6_final.* $(R14C_REPORTS)/eco_7_*
	SWAP_ODB_IN=$(R14C_OBJECTS)/eco_5_route.odb SWAP_ODB_OUT=$(R14C_RESULTS)/6_1_fill.odb \
		SWAP_CELLS="$(R14C_SWAPS)" $(OPENROAD) -threads 2 -no_init -no_splash -exit eco/clock_swap.tcl \
		> $(R14C_LOGS)/eco_7_swap.log 2>&1 || { tail -n 30 $(R14C_LOGS)/eco_7_swap.log; exit 1; }
	for session in shift:fast shift:slow func:fast func:slow; do \
		mode=$${session%:*}; corner=$${session#*:}; \
		$(R14C_ORFS) ECO_ODB=$(R14C_RESULTS)/6_1_fill.odb ECO_SPEF=$(R14C_OBJECTS)/eco_5_route.spef \
			ECO_MODE=$$mode CORNERS=$$corner ECO_REPORT=$(R14C_REPORTS)/eco_7_timing_$${mode}_$$corner.rpt \
			ECO_CHECK_LOG=$(R14C_LOGS)/eco_7_timing_$${mode}_$$corner.log \
			-f $(CURDIR)/eco/timing.mk do-eco-timing-check || exit 1; \
	done
	$(R14C_ORFS) do-6_final.sdc do-6_report do-gds

ECO_VIEWS := build/eco/views

.PHONY: eco-views
eco-views: r14-clock-mend
	VIEWS_INPUT=$(R14C_RESULTS) VIEWS_OUT=$(ECO_VIEWS) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
		PYTHON=$(PYTHON) bash scripts/views/make_views.sh

.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py

.PHONY: clock-sim
clock-sim:
	FLOW_HOME=$(FLOW_HOME) bash tests/clock_sim/run.sh

.PHONY: xprop-sim
xprop-sim:
	FLOW_HOME=$(FLOW_HOME) bash tests/xprop_sim/run.sh

# Equivalence proofs of the two mutants that survive the bench
.PHONY: mutant-proof
mutant-proof:
	bash tests/mutant_proof/run.sh

# With scan_en and test_mode at 0, no SI pin of the routed netlist reaches a register, macro input
# or output port. This backs the false path to the SI pins in the functional constraints.
.PHONY: si-proof
si-proof:
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(NETLIST) bash tests/si_proof/run.sh

.PHONY: loop-latency
loop-latency:
	FLOW_HOME=$(FLOW_HOME) bash tests/loop_latency/run.sh

# Vt mix, utilization and outline of a placed database. CI does not build 3_place.odb, so
# this target is not in CI.
ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: vt-mix
vt-mix:
	ODB=$(ODB) timeout 600 $(OPENROAD) -no_init -no_splash -exit scripts/vt_mix.tcl \
		|| { status=$$?; [ $$status -ne 124 ] || echo "FAIL: vt-mix timed out"; exit $$status; }

# Insertion delay, skew, crossing alignment and macro lead of each clock on the routed
# database, at the slow and fast corners
.PHONY: clock-report
clock-report: ODB = $(FLOW_RESULTS)/6_final.odb
clock-report:
	ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) bash tests/clock_report/run.sh

# Worst path of each group and the hold buffer breakdown of the routed database
.PHONY: path-report
path-report: ODB = $(FLOW_RESULTS)/6_final.odb
path-report:
	ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) bash tests/path_report/run.sh

# Workload power of the routed database by class: clock trees, registers, logic and macros
.PHONY: power-report
power-report: ODB = $(FLOW_RESULTS)/6_final.odb
power-report: SIGNOFF_RUN = $(SIGNOFF_OUT)/full
power-report:
	ODB=$(ODB) SIGNOFF_RUN=$(SIGNOFF_RUN) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
		bash tests/power_report/run.sh

# Scan shift through the eight chains of the routed netlist
NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: scan-shift-sim
scan-shift-sim:
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(NETLIST) bash tests/scan_shift_sim/run.sh

# The clock and reset bench on the routed netlist, bound to the unit's cells by instance name
.PHONY: clock-sim-netlist
clock-sim-netlist:
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(NETLIST) bash tests/clock_sim_netlist/run.sh

# Hand-off views of the final layout into build/views, and their read-back. The committed
# copies in views/ are taken from build/views.
VIEWS_INPUT ?= $(FLOW_RESULTS)
VIEWS_OUT   ?= build/views

.PHONY: views
views: final
	VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_OUT=$(VIEWS_OUT) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
		PYTHON=$(PYTHON) bash scripts/views/make_views.sh

.PHONY: views-check
views-check:
	VIEWS_OUT=$(VIEWS_OUT) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) bash tests/views_check/run.sh

# The SDC views of two separate sessions on one database must be byte-identical
.PHONY: views-repeat
views-repeat: ODB = $(FLOW_RESULTS)/6_final.odb
views-repeat: SPEF = $(FLOW_RESULTS)/6_final.spef
views-repeat:
	ODB=$(ODB) SPEF=$(SPEF) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
		bash tests/views_repeat/run.sh

# Testbench on the RTL, with coverage and mutants
.PHONY: bench
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 -v \
		--out $(SIGNOFF_OUT)/bench

# Release 1.4's bench on the patched RTL, with coverage and mutants
.PHONY: eco-bench
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 -v \
		--out $(SIGNOFF_OUT)/eco_bench

# Constraints and taps on the globally placed database
.PHONY: early
early: place-gp
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -v \
		--out $(SIGNOFF_OUT)/early

# Release 1.4's constraints and taps on its globally placed database
.PHONY: eco-early
eco-early: r14-place-gp
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(R14_RESULTS)/3_3_place_gp.odb -v \
		--out $(SIGNOFF_OUT)/eco_early

# Every check on the final layout, from whatever the flow has to build first. A record or
# release run of sign-off is started on its own: a variable on make's command line reaches the
# flow's stage keys and would start the flow again.

# Release 1.2 and then release 1.4, each with its own sign-off configuration and the own checks
# on its own database.
ECO_SIGNOFF_CONFIG := signoff/vashka_src_eco.toml

.PHONY: signoff
signoff: views eco-views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/eco -j 8 || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The project's own checks, beside sign-off's: clock alignment, unknown control outputs, the
# weight loop latency, the SI proof, the scan chains, the Vt mix, the clock trees of the final
# layout, the power split of sign-off's power table and the read-back and repeat of the views.
# The power split reads the sign-off run of make signoff.
.PHONY: own-checks
own-checks:
	status=0; \
	for check in clock-sim clock-sim-netlist xprop-sim loop-latency mutant-proof si-proof scan-shift-sim; do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory vt-mix ODB=$(FLOW_RESULTS)/6_final.odb || { echo "own check vt-mix failed"; status=1; }; \
	$(MAKE) --no-print-directory clock-report || { echo "own check clock-report failed"; status=1; }; \
	$(MAKE) --no-print-directory power-report || { echo "own check power-report failed"; status=1; }; \
	$(MAKE) --no-print-directory views-check || { echo "own check views-check failed"; status=1; }; \
	$(MAKE) --no-print-directory views-repeat || { echo "own check views-repeat failed"; status=1; }; \
	exit $$status

# Release 1.4 keeps release 1.2's pins: the pin rows of its pin table must equal release 1.2's
# committed ones. The clock insertion section after them is left out, since it is each layout's own.
ECO_PINS ?= $(ECO_VIEWS)/vashka_src.pins

.PHONY: eco-pins-check
eco-pins-check:
	@test -f $(ECO_PINS) || { echo "FAIL: $(ECO_PINS) is not there"; exit 1; }
	@sed '/insertion delay/,$$d' views/vashka_src.pins > build/eco/pins_release_1_2.txt
	@sed '/insertion delay/,$$d' $(ECO_PINS) > build/eco/pins_eco.txt
	@grep -q '^clk_f ' build/eco/pins_eco.txt || { echo "FAIL: no pin rows in $(ECO_PINS)"; exit 1; }
	@diff build/eco/pins_release_1_2.txt build/eco/pins_eco.txt \
		|| { echo "FAIL: release 1.4's pin rows differ from release 1.2's"; exit 1; }
	@echo "PASS: release 1.4's $$(grep -c ' input \| output \| inout ' build/eco/pins_eco.txt) pin rows equal release 1.2's"

# The own checks that apply to a layout or netlist, on release 1.4's database, and the loop latency
# and unknown-value simulations on the patched RTL. The clock simulation of the clock and reset unit
# is release 1.2's, which the patches do not change.
.PHONY: eco-own-checks
eco-own-checks: eco-src
	status=0; \
	run() { name=$$1; shift; "$$@" || { echo "own check $$name on release 1.4 failed"; status=1; }; }; \
	run clock-sim-netlist $(MAKE) --no-print-directory clock-sim-netlist NETLIST=$(R14C_RESULTS)/6_final.v \
		CLOCK_SIM_NETLIST_OUT=$(CURDIR)/build/eco/clock_sim_netlist; \
	run xprop-sim env XPROP_OUT=$(CURDIR)/build/eco/xprop_sim RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl \
		$(MAKE) --no-print-directory xprop-sim; \
	run loop-latency env LOOP_LATENCY_OUT=$(CURDIR)/build/eco/loop_latency RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl \
		$(MAKE) --no-print-directory loop-latency; \
	run si-proof env SI_PROOF_OUT=$(CURDIR)/build/eco/si_proof \
		$(MAKE) --no-print-directory si-proof NETLIST=$(R14C_RESULTS)/6_final.v; \
	run scan-shift-sim env SCAN_SHIFT_OUT=$(CURDIR)/build/eco/scan_shift_sim \
		$(MAKE) --no-print-directory scan-shift-sim NETLIST=$(R14C_RESULTS)/6_final.v; \
	run vt-mix $(MAKE) --no-print-directory vt-mix ODB=$(R14C_RESULTS)/6_final.odb; \
	run clock-report env CLOCK_REPORT_OUT=$(CURDIR)/build/eco/clock_report \
		$(MAKE) --no-print-directory clock-report ODB=$(R14C_RESULTS)/6_final.odb; \
	run power-report env POWER_REPORT_OUT=$(CURDIR)/build/eco/power_report \
		$(MAKE) --no-print-directory power-report ODB=$(R14C_RESULTS)/6_final.odb SIGNOFF_RUN=$(SIGNOFF_OUT)/eco; \
	run views-check env VIEWS_CHECK_OUT=build/eco/views_check \
		$(MAKE) --no-print-directory views-check VIEWS_OUT=$(ECO_VIEWS); \
	run pins-check $(MAKE) --no-print-directory eco-pins-check; \
	run views-repeat env VIEWS_REPEAT_OUT=build/eco/views_repeat \
		$(MAKE) --no-print-directory views-repeat ODB=$(R14C_RESULTS)/6_final.odb SPEF=$(R14C_RESULTS)/6_final.spef; \
	exit $$status

# The test command of continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
