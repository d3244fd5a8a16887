# Hand-off and ingress of the RTL against those of mutant 12; ABC proves it by PDR, z3 replays a counterexample
[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_verilog -formal formal_sources.v
read_slang kit_cells.sv reset_sync.sv clock_mux.sv clock_reset.sv frame_handoff.sv ingress.sv frame_handoff_mutant.sv handoff_miter.sv --top handoff_miter
prep -flatten -top handoff_miter

[files]
@PROOF@/formal_sources.v
@PROOF@/kit_cells.sv
@PROOF@/handoff_miter.sv
@RTL@/reset_sync.sv
@RTL@/clock_mux.sv
@RTL@/clock_reset.sv
@RTL@/frame_handoff.sv
@RTL@/ingress.sv
@MUTANT@/frame_handoff_mutant.sv
