// The RTL's hand-off and ingress against the mutant's, on one clock and reset unit. Every other
// input of the two is shared and free, so this covers whatever the rest of the block drives.
module handoff_miter (
  input  logic        clk_f,
  input  logic        scan_clk,
  input  logic        rst_f_n,
  input  logic        rst_h_n,
  input  logic        rst_q_n,
  input  logic        sync_in,
  input  logic [11:0] env_i,
  input  logic [11:0] env_q,
  input  logic        env_valid,
  input  logic        env_cfg,
  input  logic        frozen,
  input  logic        sweeping,
  input  logic        bank_done,
  input  logic [63:0] bank_done_word,
  input  logic        window_valid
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

  // Hand-off and ingress of each design
  typedef struct packed {
    logic        synced_q;
    logic        frozen_q;
    logic        sweeping_q;
    logic        frame_lost_q;
    logic        bank_done_q;
    logic [63:0] bank_done_word_q;
  } handoff_t;

  typedef struct packed {
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [31:0] nco_freq;
    logic [9:0]  delay;
    logic [4:0]  step;
    logic        freeze_req;
    logic        bank_req;
    logic        bank_req_write;
    logic [1:0]  bank_req_bank;
    logic [7:0]  bank_req_bin;
    logic [63:0] bank_req_word;
    logic [7:0]  rsp_data;
    logic        rsp_valid;
  } ingress_t;

  handoff_t rtl_handoff;
  handoff_t mutant_handoff;
  ingress_t rtl_ingress;
  ingress_t mutant_ingress;

  frame_handoff u_rtl_handoff (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .frame_phase(frame_phase),
    .synced(synced),
    .frozen(frozen),
    .sweeping(sweeping),
    .frame_lost(frame_lost),
    .bank_done(bank_done),
    .bank_done_word(bank_done_word),
    .synced_q(rtl_handoff.synced_q),
    .frozen_q(rtl_handoff.frozen_q),
    .sweeping_q(rtl_handoff.sweeping_q),
    .frame_lost_q(rtl_handoff.frame_lost_q),
    .bank_done_q(rtl_handoff.bank_done_q),
    .bank_done_word_q(rtl_handoff.bank_done_word_q)
  );

  frame_handoff_mutant u_mutant_handoff (
    .clk(clk_f_root),
    .rst_n(rst_f_sync_n),
    .frame_phase(frame_phase),
    .synced(synced),
    .frozen(frozen),
    .sweeping(sweeping),
    .frame_lost(frame_lost),
    .bank_done(bank_done),
    .bank_done_word(bank_done_word),
    .synced_q(mutant_handoff.synced_q),
    .frozen_q(mutant_handoff.frozen_q),
    .sweeping_q(mutant_handoff.sweeping_q),
    .frame_lost_q(mutant_handoff.frame_lost_q),
    .bank_done_q(mutant_handoff.bank_done_q),
    .bank_done_word_q(mutant_handoff.bank_done_word_q)
  );

  ingress #(.TAPS(4)) u_rtl_ingress (
    .clk(clk_q_root),
    .rst_n(rst_q_sync_n),
    .env_i(env_i),
    .env_q(env_q),
    .env_valid(env_valid),
    .env_cfg(env_cfg),
    .synced(rtl_handoff.synced_q),
    .frozen(rtl_handoff.frozen_q),
    .sweeping(rtl_handoff.sweeping_q),
    .window_valid(window_valid),
    .bank_done(rtl_handoff.bank_done_q),
    .bank_done_word(rtl_handoff.bank_done_word_q),
    .sample_i(rtl_ingress.sample_i),
    .sample_q(rtl_ingress.sample_q),
    .nco_freq(rtl_ingress.nco_freq),
    .delay(rtl_ingress.delay),
    .step(rtl_ingress.step),
    .freeze_req(rtl_ingress.freeze_req),
    .bank_req(rtl_ingress.bank_req),
    .bank_req_write(rtl_ingress.bank_req_write),
    .bank_req_bank(rtl_ingress.bank_req_bank),
    .bank_req_bin(rtl_ingress.bank_req_bin),
    .bank_req_word(rtl_ingress.bank_req_word),
    .rsp_data(rtl_ingress.rsp_data),
    .rsp_valid(rtl_ingress.rsp_valid)
  );

  ingress #(.TAPS(4)) u_mutant_ingress (
    .clk(clk_q_root),
    .rst_n(rst_q_sync_n),
    .env_i(env_i),
    .env_q(env_q),
    .env_valid(env_valid),
    .env_cfg(env_cfg),
    .synced(mutant_handoff.synced_q),
    .frozen(mutant_handoff.frozen_q),
    .sweeping(mutant_handoff.sweeping_q),
    .window_valid(window_valid),
    .bank_done(mutant_handoff.bank_done_q),
    .bank_done_word(mutant_handoff.bank_done_word_q),
    .sample_i(mutant_ingress.sample_i),
    .sample_q(mutant_ingress.sample_q),
    .nco_freq(mutant_ingress.nco_freq),
    .delay(mutant_ingress.delay),
    .step(mutant_ingress.step),
    .freeze_req(mutant_ingress.freeze_req),
    .bank_req(mutant_ingress.bank_req),
    .bank_req_write(mutant_ingress.bank_req_write),
    .bank_req_bank(mutant_ingress.bank_req_bank),
    .bank_req_bin(mutant_ingress.bank_req_bin),
    .bank_req_word(mutant_ingress.bank_req_word),
    .rsp_data(mutant_ingress.rsp_data),
    .rsp_valid(mutant_ingress.rsp_valid)
  );

  // Both designs power up in the same state, and rst_f_n is asserted first
  logic first;

  initial_step u_initial_step (
    .first(first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_f_n);
      assume (u_mutant_handoff.synced_q == u_rtl_handoff.synced_q);
      assume (u_mutant_handoff.frozen_q == u_rtl_handoff.frozen_q);
      assume (u_mutant_handoff.sweeping_q == u_rtl_handoff.sweeping_q);
      assume (u_mutant_handoff.frame_lost_q == u_rtl_handoff.frame_lost_q);
      assume (u_mutant_handoff.bank_done_q == u_rtl_handoff.bank_done_q);
      assume (u_mutant_handoff.bank_done_word_q == u_rtl_handoff.bank_done_word_q);
      assume (u_mutant_ingress.port_i == u_rtl_ingress.port_i);
      assume (u_mutant_ingress.port_q == u_rtl_ingress.port_q);
      assume (u_mutant_ingress.port_valid == u_rtl_ingress.port_valid);
      assume (u_mutant_ingress.port_cfg == u_rtl_ingress.port_cfg);
      assume (u_mutant_ingress.port_synced == u_rtl_ingress.port_synced);
      assume (u_mutant_ingress.state == u_rtl_ingress.state);
      assume (u_mutant_ingress.byte_index == u_rtl_ingress.byte_index);
      assume (u_mutant_ingress.command == u_rtl_ingress.command);
      assume (u_mutant_ingress.bank_req_word == u_rtl_ingress.bank_req_word);
      assume (u_mutant_ingress.bank_req_bin == u_rtl_ingress.bank_req_bin);
      assume (u_mutant_ingress.bank_req_write == u_rtl_ingress.bank_req_write);
      assume (u_mutant_ingress.bank_req == u_rtl_ingress.bank_req);
      assume (u_mutant_ingress.freeze_reg == u_rtl_ingress.freeze_reg);
      assume (u_mutant_ingress.nco_freq_reg == u_rtl_ingress.nco_freq_reg);
      assume (u_mutant_ingress.delay == u_rtl_ingress.delay);
      assume (u_mutant_ingress.step == u_rtl_ingress.step);
      assume (u_mutant_ingress.overrun == u_rtl_ingress.overrun);
      assume (u_mutant_ingress.truncated == u_rtl_ingress.truncated);
      assume (u_mutant_ingress.framing == u_rtl_ingress.framing);
      assume (u_mutant_ingress.rsp_valid_reg == u_rtl_ingress.rsp_valid_reg);
      assume (u_mutant_ingress.rsp_count == u_rtl_ingress.rsp_count);
      assume (u_mutant_ingress.rsp_data == u_rtl_ingress.rsp_data);
      assume (u_mutant_ingress.rsp_payload == u_rtl_ingress.rsp_payload);
    end
  end

  // Everything that leaves the two toward the rest of the block or a port
  always_comb begin
    assert (mutant_ingress == rtl_ingress);
    assert (mutant_handoff.synced_q == rtl_handoff.synced_q);
    assert (mutant_handoff.frozen_q == rtl_handoff.frozen_q);
    assert (mutant_handoff.frame_lost_q == rtl_handoff.frame_lost_q);
    assert (mutant_handoff.bank_done_q == rtl_handoff.bank_done_q);
    assert (mutant_handoff.bank_done_word_q == rtl_handoff.bank_done_word_q);
  end

endmodule
