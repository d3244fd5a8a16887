include = "signoff/vashka_src.limits.toml"
name = "vashka_src_eco"
design = "build/eco/src/design.json"
patience = 4

# Release 1.4 is release 1.2's flow run on a copy of the RTL, bench, model and design description
# with the patches of eco/ applied, and then the clock mend of eco/clock_edit.tcl on that flow's
# final database. Equivalence compares its netlist with that flow's own synthesis of the patched
# RTL.
[files]
synth = "build/release_1_4/results/asap7/vashka_src/base/1_2_yosys.v"
odb = "build/release_1_4_clock/results/asap7/vashka_src/base/6_final.odb"
gds = "build/release_1_4_clock/results/asap7/vashka_src/base/6_final.gds"

# The block keeps release 1.2's footprint: the same ports, pin shapes, pin order, die and core.
[frozen]
start = "build/vashka_src/results/asap7/vashka_src/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/vashka_src_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vashka_src_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains with their lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
from = ["rst_f_n"]
modes = ["func"]
reason = "asynchronous reset pin, cleared through the reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "lone domain resets, synchronised on assertion and release by their own two-stage synchronisers"

[[rebuilt]]
committed = "views/vashka_src.lef"
built = "build/eco/views/vashka_src.lef"

# The pin table's clock insertion figures change with the added clk_f sink, so the table is
# release 1.4's own; make eco-pins-check holds its pin rows to release 1.2's.
[[rebuilt]]
committed = "views/eco/vashka_src.pins"
built = "build/eco/views/vashka_src.pins"

[[rebuilt]]
committed = "views/eco/vashka_src_slow.lib"
built = "build/eco/views/vashka_src_slow.lib"

[[rebuilt]]
committed = "views/eco/vashka_src_fast.lib"
built = "build/eco/views/vashka_src_fast.lib"

[[rebuilt]]
committed = "views/eco/vashka_src_func.sdc"
built = "build/eco/views/vashka_src_func.sdc"

[[rebuilt]]
committed = "views/eco/vashka_src_shift.sdc"
built = "build/eco/views/vashka_src_shift.sdc"

# Mutants of the bypass logic and of the clears with the clk_q domain that the bench must catch
[[fault]]
patch = "tests/faults_eco/ingress_control_readback.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_eco/subtractor_capture_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_eco/subtractor_residual_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_eco/basis_gen_reset_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_eco/interp_stage2_clk_q_ungated.patch"
fails = "bench"
