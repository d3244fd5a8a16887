include = "signoff/vashka_src.limits.toml"
name = "vashka_src_eco"
design = "build/eco/src/design.json"
patience = 4

# Release 1.4 is a functional ECO on release 1.2's final database. Its design is the copy of the
# RTL, bench and model with the patches of eco/ applied, and equivalence compares its netlist with
# a synthesis of that patched RTL.
[files]
synth = "build/eco/vashka_src/results/asap7/vashka_src/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/vashka_src/base/6_final.odb"
gds = "build/eco/flow/results/asap7/vashka_src/base/6_final.gds"

[frozen]
start = "build/vashka_src/results/asap7/vashka_src/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# 223 function cells (13 of the bypass, 191 clears of the basis registers with 16 leaves and a root
# of their reset, and the estimate valid bit's gate and leaf) and up to 177 hold buffers, 30% over
# release 1.3's 136
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The routing trial of the 13 bypass cells on a copy of release 1.2's database rerouted 59 nets for
# the 28 nets of the new cells, 2.1 for each. The function cells now touch about 432 nets, and each
# hold buffer splits one net into two, so 2.1 x (432 + 2 x 177) = 1,650.
[[goal]]
figure = "nets_rerouted"
max = 1650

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
reason = "scan flops are swapped in after the floorplan, and the chains with their lockup latches are stitched after global placement; the ECO adds two scan flops to two chains"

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
