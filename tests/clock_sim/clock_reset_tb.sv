// Four-state clock and reset simulation of clock_reset
`timescale 1ns / 1ps

module clock_reset_tb;

  logic       clk_f;
  logic       scan_clk;
  logic       test_mode;
  logic       rst_f_n;
  logic       rst_h_n;
  logic       rst_q_n;
  logic       sync_in;
  logic       clk_f_root;
  logic       clk_h_root;
  logic       clk_q_root;
  logic       rst_f_sync_n;
  logic       rst_h_sync_n;
  logic       rst_q_sync_n;
  logic [1:0] frame_phase;
  logic       frame_lost;
  logic       synced;

`ifdef NETLIST
  `include "netlist_dut.svh"
`else
  clock_reset dut (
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
`endif

  // The netlist's register models switch 20 ps after their clock, so there the divided clocks
  // and the synchronized resets follow their clock edge by that much instead of coinciding.
`ifdef NETLIST
  localparam realtime LAG = 0.05;
  localparam string OBSERVED_AT = "the outputs of the clk_h and clk_q test multiplexers";
`else
  localparam realtime LAG = 0.0;
  localparam string OBSERVED_AT = "clk_h_root and clk_q_root of clock_reset";
`endif

  function automatic logic follows(input realtime time_of_edge);
    return $realtime >= time_of_edge && $realtime - time_of_edge <= LAG;
  endfunction

  // clk_f at 1 GHz, rising at 0.5 ns + k
  initial begin
    clk_f = 1'b0;
    forever #0.5 clk_f = ~clk_f;
  end

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL: %0.3f ns: %s", $realtime, message);
  endtask

  // clk_f edge count
  int      edge_count = 0;
  realtime clk_f_rise_time = -1.0;

  always @(posedge clk_f) begin
    edge_count++;
    clk_f_rise_time = $realtime;
  end

  // Checker state, set by the stimulus
  logic armed = 1'b0;
  logic running = 1'b0;
  int   q_target = 0;
  int   stretch_edge = -100;
  int   first_sample_edge = -1;
  logic q_resync_pending = 1'b0;
  logic h_resync_pending = 1'b0;

  // Edges of the divided clocks
  int      q_rise_edge = -100;
  int      h_rise_edge = -100;
  realtime q_rise_time = -100.0;
  realtime q_fall_time = -100.0;
  realtime h_rise_time = -100.0;
  realtime h_fall_time = -100.0;

  // Alignment table
  // Edges count from 1 at the first clk_f rise of the run (0.5 ns). A row holds the first two
  // rises of clk_h and of clk_q after the edge of its event.
  string row_event;
  int    row_edge;
  logic  row_open = 1'b0;
  int    h_expected [2];
  int    q_expected [2];
  int    h_observed [2];
  int    q_observed [2];
  int    h_count;
  int    q_count;
  string table_rows [$];

  always @(posedge clk_q_root) begin
    if (running && !test_mode) begin
      if (!follows(clk_f_rise_time)) begin
        fail("clk_q rose off a clk_f rising edge");
      end
      if (edge_count % 4 != q_target) begin
        fail($sformatf("clk_q rose at edge %0d, phase %0d, expected phase %0d", edge_count, edge_count % 4, q_target));
      end
      if (q_rise_edge >= 0 && !q_resync_pending && edge_count - q_rise_edge != 4) begin
        fail($sformatf("clk_q period of %0d clk_f cycles without a resync", edge_count - q_rise_edge));
      end
      if (q_rise_edge >= 0 && q_resync_pending && (edge_count - q_rise_edge < 4 || edge_count - q_rise_edge > 7)) begin
        fail($sformatf("clk_q period of %0d clk_f cycles across a resync", edge_count - q_rise_edge));
      end
      if ($realtime - q_fall_time < 1.999) begin
        fail($sformatf("clk_q low phase of %0.3f ns", $realtime - q_fall_time));
      end
    end
    if (row_open && edge_count > row_edge && q_count < 2) begin
      q_observed[q_count] = edge_count;
      q_count++;
    end
    q_resync_pending = 1'b0;
    q_rise_edge = edge_count;
    q_rise_time = $realtime;
  end

  always @(negedge clk_q_root) begin
    if (running && !test_mode && $realtime - q_rise_time < 1.999) begin
      fail($sformatf("clk_q high phase of %0.3f ns", $realtime - q_rise_time));
    end
    q_fall_time = $realtime;
  end

  always @(posedge clk_h_root) begin
    if (running && !test_mode) begin
      if (!follows(clk_f_rise_time)) begin
        fail("clk_h rose off a clk_f rising edge");
      end
      if (h_rise_edge >= 0 && !h_resync_pending && edge_count - h_rise_edge != 2) begin
        fail($sformatf("clk_h period of %0d clk_f cycles without a resync", edge_count - h_rise_edge));
      end
      if ($realtime - h_fall_time < 0.999) begin
        fail($sformatf("clk_h low phase of %0.3f ns", $realtime - h_fall_time));
      end
    end
    if (row_open && edge_count > row_edge && h_count < 2) begin
      h_observed[h_count] = edge_count;
      h_count++;
    end
    h_resync_pending = 1'b0;
    h_rise_edge = edge_count;
    h_rise_time = $realtime;
  end

  always @(negedge clk_h_root) begin
    if (running && !test_mode && $realtime - h_rise_time < 0.999) begin
      fail($sformatf("clk_h high phase of %0.3f ns", $realtime - h_rise_time));
    end
    h_fall_time = $realtime;
  end

  // Domain resets assert on their own clock edges
  always @(negedge rst_h_sync_n) begin
    if (running && rst_f_n && !follows(h_rise_time)) begin
      fail("rst_h_sync_n fell off a clk_h rising edge");
    end
  end

  always @(negedge rst_q_sync_n) begin
    if (running && rst_f_n && !follows(q_rise_time)) begin
      fail("rst_q_sync_n fell off a clk_q rising edge");
    end
  end

  // Outputs that must never be unknown after reset
  // Icarus misreads $isunknown of a concatenation, so the outputs are gathered in one vector first.
  logic [9:0] watched;

  assign watched = {clk_f_root, clk_h_root, clk_q_root, rst_f_sync_n, rst_h_sync_n, rst_q_sync_n, frame_phase, frame_lost, synced};

  // Mid-cycle checks
  logic [1:0] previous_phase = 2'd3;
  int         lost_frames = 0;

  always @(negedge clk_f) begin
    if (armed && $isunknown(watched)) begin
      fail($sformatf("a clock, reset or frame output is unknown: %b", watched));
    end
    if (running && !test_mode) begin
      if (q_rise_edge == edge_count && h_rise_edge != edge_count) begin
        fail("clk_q rose without clk_h");
      end
      if (frame_phase != previous_phase && frame_phase != previous_phase + 2'd1) begin
        fail($sformatf("frame phase went from %0d to %0d", previous_phase, frame_phase));
      end
      if ((q_rise_edge == edge_count) != (frame_phase == 2'd0 && previous_phase != 2'd0)) begin
        fail($sformatf("frame phase %0d does not follow clk_q", frame_phase));
      end
      if (edge_count == stretch_edge) begin
        lost_frames = 5;
      end else if (q_rise_edge == edge_count && lost_frames != 0) begin
        lost_frames--;
      end
      if (frame_lost !== (lost_frames != 0)) begin
        fail($sformatf("frame_lost is %b with %0d lost frames to go", frame_lost, lost_frames));
      end
      if (synced !== (first_sample_edge >= 0 && edge_count > first_sample_edge)) begin
        fail($sformatf("synced is %b", synced));
      end
    end
    previous_phase = frame_phase;
  end

  // Table rows
  // clk_h rises with clk_q and two edges before and after it, and not at all between the event
  // and the clk_h rise just before the first clk_q rise.
  task automatic open_row(input string name, input int event_edge, input int first_q);
    row_event = name;
    row_edge = event_edge;
    q_expected = '{first_q, first_q + 4};
    if (first_q - 2 > event_edge) begin
      h_expected = '{first_q - 2, first_q};
    end else begin
      h_expected = '{first_q, first_q + 2};
    end
    h_count = 0;
    q_count = 0;
    row_open = 1'b1;
  endtask

  function automatic string observed_text(input int first, input int second, input int count);
    case (count)
      0: return "none";
      1: return $sformatf("%0d", first);
      default: return $sformatf("%0d, %0d", first, second);
    endcase
  endfunction

  task automatic close_row();
    string h_text;
    string q_text;
    string h_wanted;
    string q_wanted;
    row_open = 1'b0;
    h_text = observed_text(h_observed[0], h_observed[1], h_count);
    q_text = observed_text(q_observed[0], q_observed[1], q_count);
    h_wanted = $sformatf("%0d, %0d", h_expected[0], h_expected[1]);
    q_wanted = $sformatf("%0d, %0d", q_expected[0], q_expected[1]);
    if (h_text != h_wanted) begin
      fail($sformatf("%s: clk_h rose at edges %s, expected %s", row_event, h_text, h_wanted));
    end
    if (q_text != q_wanted) begin
      fail($sformatf("%s: clk_q rose at edges %s, expected %s", row_event, q_text, q_wanted));
    end
    table_rows.push_back($sformatf("%-28s %-6d %-10s %-10s %-10s %s", row_event, row_edge, h_wanted, h_text, q_wanted, q_text));
  endtask

  // The table is a reStructuredText simple table, written to clock_alignment.rst and the log.
  task automatic write_table();
    string rule;
    string lines [$];
    int    file;
    rule = {{28{"="}}, " ", {6{"="}}, " ", {10{"="}}, " ", {10{"="}}, " ", {10{"="}}, " ", {10{"="}}};
    lines.push_back(rule);
    lines.push_back($sformatf("%-28s %-6s %-10s %-10s %-10s %s", "Event", "clk_f", "clk_h", "clk_h", "clk_q", "clk_q"));
    lines.push_back($sformatf("%-28s %-6s %-10s %-10s %-10s %s", "", "edge", "expected", "observed", "expected", "observed"));
    lines.push_back(rule);
    foreach (table_rows[index]) begin
      lines.push_back(table_rows[index]);
    end
    lines.push_back(rule);
    $display("clk_f edges count from 1 at 0.5 ns, clocks observed at %s", OBSERVED_AT);
    file = $fopen("clock_alignment.rst", "w");
    if (file == 0) begin
      fail("cannot write clock_alignment.rst");
    end
    foreach (lines[index]) begin
      $display("%s", lines[index]);
      if (file != 0) begin
        $fdisplay(file, "%s", lines[index]);
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  endtask

`ifdef NETLIST
  // Every register clock pin against its tree root, a quarter cycle after each clk_f edge
  always @(clk_f) begin
    #0.25;
    if (armed) begin
      check_clock_pins();
    end
  end

`endif
  // Stimulus helpers
  task automatic expect_value(input logic actual, input logic expected, input string name);
    if (actual !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, actual, expected));
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_f);
  endtask

  // Release rst_f_n between edges and check the restart at the fixed phase.
  task automatic release_f_reset(input string name);
    int release_edge;
    @(negedge clk_f);
    #0.2;
    rst_f_n = 1'b1;
    release_edge = edge_count;
    // The first edge to sample rst_f_n high is release_edge + 1, and the synchronizer lets the
    // divider go at the second edge after it.
    open_row(name, release_edge + 1, release_edge + 3);
    q_target = (release_edge + 3) % 4;
    q_rise_edge = -100;
    h_rise_edge = -100;
    previous_phase = 2'd3;
    lost_frames = 0;
    first_sample_edge = -1;
    running = 1'b1;
    @(posedge clk_q_root);
    if (edge_count != release_edge + 3) begin
      fail($sformatf("first clk_q rise %0d edges after release, expected 3", edge_count - release_edge));
    end
    #0.1;
    expect_value(clk_h_root, 1'b1, "clk_h at the first clk_q rise");
    expect_value(rst_f_sync_n, 1'b1, "rst_f_sync_n");
    expect_value(rst_h_sync_n, 1'b0, "rst_h_sync_n at the first clk_h rise");
    expect_value(rst_q_sync_n, 1'b0, "rst_q_sync_n at the first clk_q rise");
    @(posedge clk_h_root);
    #0.1;
    expect_value(rst_h_sync_n, 1'b1, "rst_h_sync_n at the second clk_h rise");
    @(posedge clk_q_root);
    #0.1;
    expect_value(rst_q_sync_n, 1'b1, "rst_q_sync_n at the second clk_q rise");
    close_row();
  endtask

  // Send a sync pulse sampled at the next edge s whose count value is phase (2 agrees).
  task automatic send_pulse(input int phase, output int sample_edge);
    @(negedge clk_f);
    while ((edge_count + 1 - q_target + 4) % 4 != phase) begin
      @(negedge clk_f);
    end
    sync_in = 1'b1;
    @(negedge clk_f);
    sync_in = 1'b0;
    sample_edge = edge_count;
    if (first_sample_edge < 0) begin
      first_sample_edge = sample_edge;
    end
    q_target = (sample_edge + 2) % 4;
    q_resync_pending = 1'b1;
    h_resync_pending = 1'b1;
    if (phase != 2) begin
      stretch_edge = sample_edge + 1;
    end
  endtask

  // Resync in mid-run and check the edge of the next clk_q rise.
  task automatic resync(input int phase);
    int sample_edge;
    int expected_rise;
    send_pulse(phase, sample_edge);
    expected_rise = (phase == 2 || phase == 3) ? sample_edge + 2 : sample_edge + 6;
    open_row($sformatf("resync in phase %0d", phase), sample_edge, expected_rise);
    @(posedge clk_q_root);
    if (edge_count != expected_rise) begin
      fail($sformatf("pulse sampled at edge %0d (phase %0d): clk_q rose at %0d, expected %0d", sample_edge, phase, edge_count, expected_rise));
    end
    $display("resync at phase %0d: sampled at edge %0d, clk_q rose at edge %0d", phase, sample_edge, edge_count);
    wait_cycles(28);
    close_row();
  endtask

  // Assert and release rst_h_n or rst_q_n alone, away from any edge.
  task automatic domain_reset(input logic quarter);
    string name;
    name = quarter ? "rst_q_sync_n" : "rst_h_sync_n";
    @(negedge clk_f);
    #0.2;
    if (quarter) begin
      rst_q_n = 1'b0;
    end else begin
      rst_h_n = 1'b0;
    end
    #0.1;
    expect_value(quarter ? rst_q_sync_n : rst_h_sync_n, 1'b1, {name, " right after assertion"});
    if (quarter) @(posedge clk_q_root);
    else @(posedge clk_h_root);
    #0.1;
    expect_value(quarter ? rst_q_sync_n : rst_h_sync_n, 1'b1, {name, " after one edge"});
    if (quarter) @(posedge clk_q_root);
    else @(posedge clk_h_root);
    #0.1;
    expect_value(quarter ? rst_q_sync_n : rst_h_sync_n, 1'b0, {name, " after two edges"});
    expect_value(rst_f_sync_n, 1'b1, "rst_f_sync_n during a domain reset");
    expect_value(quarter ? rst_h_sync_n : rst_q_sync_n, 1'b1, "the other domain reset");
    wait_cycles(9);
    #0.3;
    if (quarter) begin
      rst_q_n = 1'b1;
    end else begin
      rst_h_n = 1'b1;
    end
    if (quarter) @(posedge clk_q_root);
    else @(posedge clk_h_root);
    #0.1;
    expect_value(quarter ? rst_q_sync_n : rst_h_sync_n, 1'b0, {name, " one edge after release"});
    if (quarter) @(posedge clk_q_root);
    else @(posedge clk_h_root);
    #0.1;
    expect_value(quarter ? rst_q_sync_n : rst_h_sync_n, 1'b1, {name, " two edges after release"});
    $display("%s alone: asserted and released on its own clock", quarter ? "rst_q_n" : "rst_h_n");
    wait_cycles(8);
  endtask

  // Sequence
  int sample_edge;

  initial begin
    $dumpfile("clock_reset_tb.vcd");
`ifdef NETLIST
    // Only the bench's own signals, because the whole netlist would make a huge dump
    $dumpvars(1, clock_reset_tb);
`else
    $dumpvars(0, clock_reset_tb);
`endif
    scan_clk = 1'b0;
    test_mode = 1'b0;
    rst_f_n = 1'b0;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    sync_in = 1'bx;

    // Power-up in reset, with every register unknown
    @(negedge clk_f);
    armed = 1'b1;
    expect_value(clk_h_root, 1'b0, "clk_h in reset");
    expect_value(clk_q_root, 1'b0, "clk_q in reset");
    expect_value(rst_f_sync_n, 1'b0, "rst_f_sync_n in reset");
    expect_value(rst_h_sync_n, 1'b0, "rst_h_sync_n in reset");
    expect_value(rst_q_sync_n, 1'b0, "rst_q_sync_n in reset");
    wait_cycles(3);
    sync_in = 1'b0;
    release_f_reset("reset release at power-up");
    $display("reset release: first clk_q rise at the fixed phase");
    wait_cycles(16);

    // Resync at each phase
    resync(2);
    resync(3);
    resync(0);
    resync(1);
    resync(2);

    // Domain resets alone
    domain_reset(1'b0);
    domain_reset(1'b1);

    // rst_f_n in mid-run, during a stretch
    resync(0);
    send_pulse(1, sample_edge);
    @(negedge clk_f);
    expect_value(frame_lost, 1'b1, "frame_lost in the stretch");
    #0.2;
    rst_f_n = 1'b0;
    running = 1'b0;
    #0.1;
    expect_value(rst_f_sync_n, 1'b0, "rst_f_sync_n right after rst_f_n");
    expect_value(rst_h_sync_n, 1'b0, "rst_h_sync_n right after rst_f_n");
    expect_value(rst_q_sync_n, 1'b0, "rst_q_sync_n right after rst_f_n");
    repeat (6) begin
      @(negedge clk_f);
      expect_value(clk_h_root, 1'b0, "clk_h while rst_f_n is held");
      expect_value(clk_q_root, 1'b0, "clk_q while rst_f_n is held");
      expect_value(frame_lost, 1'b0, "frame_lost while rst_f_n is held");
      expect_value(synced, 1'b0, "synced while rst_f_n is held");
    end
    release_f_reset("reset release in mid-run");
    $display("rst_f_n in mid-run: restart at the fixed phase");
    wait_cycles(8);
    resync(3);

    // Test mode: every root follows scan_clk
    running = 1'b0;
    test_mode = 1'b1;
    repeat (4) begin
      #5 scan_clk = ~scan_clk;
      #0.1;
      expect_value(clk_f_root, scan_clk, "clk_f_root in test mode");
      expect_value(clk_h_root, scan_clk, "clk_h_root in test mode");
      expect_value(clk_q_root, scan_clk, "clk_q_root in test mode");
    end

    write_table();
    if (table_rows.size() != 9) begin
      fail($sformatf("the table has %0d rows, expected 9", table_rows.size()));
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $fatal(1, "FAIL: %0d errors", errors);
  end

  // Watchdog
  initial begin
    #2000;
    $fatal(1, "FAIL: watchdog, the sequence did not finish");
  end

endmodule
