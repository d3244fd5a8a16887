// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic       scan_clk = 1'b0;
  logic       resets_n = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  vashka_src dut (
    .clk_f(1'b0),
    .scan_clk(scan_clk),
    .rst_f_n(resets_n),
    .rst_h_n(resets_n),
    .rst_q_n(resets_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sync_in(1'b0),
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

  always #(PERIOD / 2) scan_clk = !scan_clk;

  int   expected_length [CHAINS];
  bit   inverts [CHAINS];
  int   cycles;
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  initial begin
    int seed;
    int length;
    int parity;
    int longest;
    int observed;
    int compared;
    int mismatches;
    int unknown;
    int first_bad;
    bit failed;
    bit chain_failed;
    logic seen;
    string observed_text;
    string first_bad_text;

    // Expected chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), parity)) begin
        $display("FAIL: no expected length or parity for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      inverts[chain] = parity;
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    cycles = 2 * longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    if ($test$plusargs("resets_low")) resets_n = 1'b0;

    // Random bits, different for every chain, so that a crossing between chains shows
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        stimulus[chain][cycle] = $random(seed) & 1;

    // Shift
    // The response is read 1 ns before each rising edge, after any lockup latch has settled,
    // and the next bit is driven right after it.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle == 0) #(PERIOD / 2 - 1.0);
      else #(PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        if (cycle < cycles) scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // Compare
    // response[c][n] is scan_out after n rising edges. A chain of L flops first shows a known
    // value after L edges, and from then on shows the bit driven L edges earlier.
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Icarus misreads $isunknown of an array word with a variable index, so every word is
      // copied to a variable first.
      observed = -1;
      for (int cycle = 0; cycle <= cycles && observed < 0; cycle++) begin
        seen = response[chain][cycle];
        if (!$isunknown(seen)) observed = cycle;
      end

      compared = 0;
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int cycle = expected_length[chain]; cycle <= cycles; cycle++) begin
        compared++;
        seen = response[chain][cycle];
        if ($isunknown(seen)) begin
          unknown++;
          if (first_bad < 0) first_bad = cycle;
        end else if (observed >= 0 && seen !== (stimulus[chain][cycle - observed] ^ inverts[chain])) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end

      chain_failed = observed != expected_length[chain] || mismatches != 0 || unknown != 0;
      if (chain_failed) failed = 1'b1;
      observed_text = "none";
      if (observed >= 0) observed_text = $sformatf("%0d", observed);
      first_bad_text = "";
      if (first_bad >= 0) first_bad_text = $sformatf("  first at cycle %0d", first_bad);
      $display("chain %0d  %0s  length expected %0d  observed %0s  inverts %0s  compared %0d  mismatches %0d  unknown %0d%0s",
               chain, chain_failed ? "bad" : "ok ", expected_length[chain], observed_text,
               inverts[chain] ? "yes" : "no", compared, mismatches, unknown, first_bad_text);
    end

    $display("%0d shift cycles, resets %0s", cycles, resets_n ? "inactive" : "asserted");
    if (failed) begin
      $display("FAIL");
      $finish;
    end
    $display("PASS");
    $finish;
  end

endmodule
