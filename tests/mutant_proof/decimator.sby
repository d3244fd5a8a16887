# LMS unit of the RTL against that of mutant 98; ABC merges equal registers (scorr) and proves it by PDR, z3 replays a counterexample
[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc scorr; pdr

[script]
read_verilog -formal formal_sources.v
read_slang kit_cells.sv reset_sync.sv clock_mux.sv clock_reset.sv frame_handoff.sv isqrt.sv tap_window.sv interp_stage2.sv nco_table.sv mixer_multiply.sv nco_mixer.sv subtractor.sv clock_gate.sv downconvert.sv halfband_decimator.sv lms_update.sv halfband_decimator_mutant.sv lms_update_mutant.sv decimator_miter.sv --top decimator_miter
prep -flatten -top decimator_miter
select -set lms_registers decimator_miter/n:$driver$u_rtl_lms.* decimator_miter/n:$driver$u_mutant_lms.* %u
select -set lms_latches decimator_miter/w:u_rtl_lms.u_clock_gate.u_cell.enable_latched decimator_miter/w:u_mutant_lms.u_clock_gate.u_cell.enable_latched %u %ci1 decimator_miter/t:$dlatch %i
setundef -zero -init @lms_registers @lms_latches

[files]
@PROOF@/formal_sources.v
@PROOF@/kit_cells.sv
@PROOF@/decimator_miter.sv
@RTL@/reset_sync.sv
@RTL@/clock_mux.sv
@RTL@/clock_reset.sv
@RTL@/frame_handoff.sv
@RTL@/isqrt.sv
@RTL@/tap_window.sv
@RTL@/interp_stage2.sv
@RTL@/nco_table.sv
@RTL@/mixer_multiply.sv
@RTL@/nco_mixer.sv
@RTL@/subtractor.sv
@RTL@/clock_gate.sv
@RTL@/downconvert.sv
@RTL@/halfband_decimator.sv
@RTL@/lms_update.sv
@MUTANT@/halfband_decimator_mutant.sv
@MUTANT@/lms_update_mutant.sv
