include = "signoff/vashka_src.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vashka_src/results/asap7/vashka_src/base/1_2_yosys.v"
odb = "build/vashka_src/results/asap7/vashka_src/base/6_final.odb"
gds = "build/vashka_src/results/asap7/vashka_src/base/6_final.gds"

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
built = "build/views/vashka_src.lef"

[[rebuilt]]
committed = "views/vashka_src_slow.lib"
built = "build/views/vashka_src_slow.lib"

[[rebuilt]]
committed = "views/vashka_src_fast.lib"
built = "build/views/vashka_src_fast.lib"

[[rebuilt]]
committed = "views/vashka_src_func.sdc"
built = "build/views/vashka_src_func.sdc"

[[rebuilt]]
committed = "views/vashka_src_shift.sdc"
built = "build/views/vashka_src_shift.sdc"

[[rebuilt]]
committed = "views/vashka_src.pins"
built = "build/views/vashka_src.pins"
