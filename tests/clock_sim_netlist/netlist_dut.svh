// The whole routed netlist in place of clock_reset, bound to the unit's cells by instance name

  vashka_src dut (
    .clk_f(clk_f),
    .scan_clk(scan_clk),
    .rst_f_n(rst_f_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .sync_in(sync_in),
    .env_valid(1'b0),
    .env_cfg(1'b0),
    .env_i(12'd0),
    .env_q(12'd0),
    .us_valid(1'b0),
    .us_i(14'd0),
    .us_q(14'd0),
    .cancel_valid(),
    .cancel_i(),
    .cancel_q(),
    .rsp_valid(),
    .rsp_data()
  );

  // Test multiplexer outputs
  assign clk_f_root = dut.\u_clock_reset.u_clk_f_mux.u_cell .Y;
  assign clk_h_root = dut.\u_clock_reset.u_clk_h_mux.u_cell .Y;
  assign clk_q_root = dut.\u_clock_reset.u_clk_q_mux.u_cell .Y;

  // Register outputs
  // The registers of the netlist drive only QN, and cnt is merged into frame_phase.
  assign rst_f_sync_n = !dut.\u_clock_reset.u_rst_f_sync.sync_stage[2]$_DFF_PN0_ .QN;
  assign rst_h_sync_n = !dut.\u_clock_reset.u_rst_h_sync.sync_stage[2]$_DFF_PN0_ .QN;
  assign rst_q_sync_n = !dut.\u_clock_reset.u_rst_q_sync.sync_stage[2]$_DFF_PN0_ .QN;
  assign frame_phase = ~{dut.\u_clock_reset.frame_phase[1]$_SDFF_PN1_ .QN,
                         dut.\u_clock_reset.frame_phase[0]$_SDFF_PN1_ .QN};
  assign frame_lost = !(dut.\u_clock_reset.lost_count[0]$_SDFFE_PN0P_ .QN &&
                        dut.\u_clock_reset.lost_count[1]$_SDFFE_PP0P_ .QN &&
                        dut.\u_clock_reset.lost_count[2]$_SDFFE_PN0P_ .QN);
  assign synced = !dut.\u_clock_reset.synced$_SDFF_PN0_ .QN;

  // Register clock pins
  `include "clock_pins.svh"

  initial $display("clock pins compared with their tree roots: %s", CLOCK_PIN_SUMMARY);
