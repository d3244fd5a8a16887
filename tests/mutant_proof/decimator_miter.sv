// The RTL's LMS unit against the mutant's, with the clock and reset unit, the valid path of the
// estimate that feeds the residual and the valid bits of the tap window. The data inputs and
// every other input are shared and free, so this covers whatever the rest of the block drives.
module decimator_miter (
  input  logic               clk_f,
  input  logic               scan_clk,
  input  logic               rst_f_n,
  input  logic               rst_h_n,
  input  logic               rst_q_n,
  input  logic               sync_in,
  input  logic [31:0]        nco_freq,
  input  logic [15:0]        z1_i,
  input  logic [15:0]        z1_q,
  input  logic               z1_valid,
  input  logic [13:0]        us_i,
  input  logic [13:0]        us_q,
  input  logic               us_valid,
  input  logic               sweeping,
  input  logic               freeze_req,
  input  logic [4:0]         step,
  input  logic [13:0]        res_i,
  input  logic [13:0]        res_q,
  input  logic [15:0]        nco_cos,
  input  logic [15:0]        nco_sin,
  input  logic [4*64-1:0]    lms_word,
  input  logic [4*8-1:0]     lms_bin,
  input  logic [4*64-1:0]    bank_rdata,
  input  logic               frozen,
  input  logic               bank_done,
  input  logic [63:0]        bank_done_word,
  input  logic [63:0]        dl_word,
  input  logic               dl_ok
);

  // test_mode is a static pin
  logic test_mode;

  any_constant u_test_mode (
    .value(test_mode)
  );

  logic       clk_f_root;
  logic       clk_h_root;
  logic       clk_q_root;
  logic       rst_f_sync_n;
  logic       rst_h_sync_n;
  logic       rst_q_sync_n;
  logic [1:0] frame_phase;
  logic       frame_lost;
  logic       synced;

  clock_reset u_clock_reset (
    .clk_f(clk_f),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_f_n(rst_f_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .sync_in(sync_in),
    .clk_f_root(clk_f_root),
    .clk_h_root(clk_h_root),
    .clk_q_root(clk_q_root),
    .rst_f_sync_n(rst_f_sync_n),
    .rst_h_sync_n(rst_h_sync_n),
    .rst_q_sync_n(rst_q_sync_n),
    .frame_phase(frame_phase),
    .frame_lost(frame_lost),
    .synced(synced)
  );

  // Lost frames on clk_q and the valid bits of the tap window
  // The window's words and bins are left open, and the LMS units take free ones in their place.
  logic              synced_q;
  logic              frozen_q;
  logic              sweeping_q;
  logic              frame_lost_q;
  logic              bank_done_q;
  logic [63:0]       bank_done_word_q;
  logic              window_valid;
  logic [4*64-1:0]   tap_word;
  logic [4*8-1:0]    tap_bin;
  logic [4*64-1:0]   window_lms_word;
  logic [4*8-1:0]    window_lms_bin;
  logic [3:0]        lms_ok;

  frame_handoff u_frame_handoff (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .frame_phase(frame_phase),
    .synced(synced),
    .frozen(frozen),
    .sweeping(sweeping),
    .frame_lost(frame_lost),
    .bank_done(bank_done),
    .bank_done_word(bank_done_word),
    .synced_q(synced_q),
    .frozen_q(frozen_q),
    .sweeping_q(sweeping_q),
    .frame_lost_q(frame_lost_q),
    .bank_done_q(bank_done_q),
    .bank_done_word_q(bank_done_word_q)
  );

  tap_window #(.TAPS(4)) u_tap_window (
    .clk(clk_q_root),
    .rst_n(rst_q_sync_n),
    .frame_lost(frame_lost_q),
    .dl_word(dl_word),
    .dl_ok(dl_ok),
    .window_valid(window_valid),
    .tap_word(tap_word),
    .tap_bin(tap_bin),
    .lms_word(window_lms_word),
    .lms_bin(window_lms_bin),
    .lms_ok(lms_ok)
  );

  // Estimate and residual valid
  // Their data outputs are left open, and the LMS units take free data in their place.
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic        est_valid;
  logic [15:0] mix_i;
  logic [15:0] mix_q;
  logic        mix_valid;
  logic [13:0] cancel_i;
  logic [13:0] cancel_q;
  logic        cancel_valid;
  logic [13:0] subtractor_res_i;
  logic [13:0] subtractor_res_q;
  logic        res_valid;

  interp_stage2 u_interp_stage2 (
    .clk_h(clk_h_root),
    .clk(clk_f_root),
    .rst_h_n(rst_h_sync_n),
    .rst_n(rst_f_sync_n),
    .frame_phase(frame_phase),
    .frame_lost(frame_lost),
    .z1_i(z1_i),
    .z1_q(z1_q),
    .z1_valid(z1_valid),
    .est_i(est_i),
    .est_q(est_q),
    .est_valid(est_valid)
  );

  nco_mixer u_nco_mixer (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .nco_freq(nco_freq),
    .est_i(est_i),
    .est_q(est_q),
    .est_valid(est_valid),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .mix_valid(mix_valid),
    .nco_cos(),
    .nco_sin()
  );

  subtractor u_subtractor (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .us_i(us_i),
    .us_q(us_q),
    .us_valid(us_valid),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .mix_valid(mix_valid),
    .cancel_i(cancel_i),
    .cancel_q(cancel_q),
    .cancel_valid(cancel_valid),
    .res_i(subtractor_res_i),
    .res_q(subtractor_res_q),
    .res_valid(res_valid)
  );

  // LMS unit of each design
  typedef struct packed {
    logic [3:0]     rd_en;
    logic [4*8-1:0] rd_bin;
    logic [3:0]     wr_en;
    logic [4*8-1:0] wr_bin;
    logic [4*64-1:0] wr_word;
    logic           frozen;
  } lms_t;

  lms_t rtl_lms;
  lms_t mutant_lms;

  lms_update #(.TAPS(4)) u_rtl_lms (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .test_mode(test_mode),
    .frame_phase(frame_phase),
    .frame_lost(frame_lost),
    .sweeping(sweeping),
    .freeze_req(freeze_req),
    .step(step),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .nco_cos(nco_cos),
    .nco_sin(nco_sin),
    .lms_word(lms_word),
    .lms_bin(lms_bin),
    .lms_ok(lms_ok),
    .bank_rdata(bank_rdata),
    .lms_rd_en(rtl_lms.rd_en),
    .lms_rd_bin(rtl_lms.rd_bin),
    .lms_wr_en(rtl_lms.wr_en),
    .lms_wr_bin(rtl_lms.wr_bin),
    .lms_wr_word(rtl_lms.wr_word),
    .frozen(rtl_lms.frozen)
  );

  lms_update_mutant #(.TAPS(4)) u_mutant_lms (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .test_mode(test_mode),
    .frame_phase(frame_phase),
    .frame_lost(frame_lost),
    .sweeping(sweeping),
    .freeze_req(freeze_req),
    .step(step),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .nco_cos(nco_cos),
    .nco_sin(nco_sin),
    .lms_word(lms_word),
    .lms_bin(lms_bin),
    .lms_ok(lms_ok),
    .bank_rdata(bank_rdata),
    .lms_rd_en(mutant_lms.rd_en),
    .lms_rd_bin(mutant_lms.rd_bin),
    .lms_wr_en(mutant_lms.wr_en),
    .lms_wr_bin(mutant_lms.wr_bin),
    .lms_wr_word(mutant_lms.wr_word),
    .frozen(mutant_lms.frozen)
  );

  // rst_f_n is asserted first. Both LMS units start from zeros (see the proof script).
  logic first;

  initial_step u_initial_step (
    .first(first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_f_n);
    end
  end

  // Everything that leaves the LMS unit
  always_comb begin
    assert (mutant_lms == rtl_lms);
  end

endmodule
