// Self-checking testbench of vashka_src, replaying reference-model cases one after another
`timescale 1ns/1ps

module vashka_src_tb;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_PRINTED = 20;
  localparam int WATCHDOG_MARGIN = 1000;
  localparam int WORKLOAD_WINDOW = 4096;
  localparam int ADAPT_SAMPLES = 2048;
  localparam real ADAPT_MIN_DB = 10.0;
  localparam int BANK_WAIT_FRAMES = 256;
  localparam logic [31:0] ID_VALUE = 32'h5352_4301;

  // Status codes
  localparam int OK = 0;
  localparam int BAD_OPCODE = 1;
  localparam int BAD_ADDRESS = 2;
  localparam int RANGE = 3;
  localparam int NOT_FROZEN = 4;
  localparam int BUSY = 5;
  localparam int READ_ONLY = 6;

  // Ports
  // The reset pins start high, so the case's first reset is a real falling edge that
  // clears the synchronisers from any start state of a netlist.
  logic        clk_f = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_f_n = 1'b1;
  logic        rst_h_n = 1'b1;
  logic        rst_q_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic        sync_in = 1'b0;
  logic [11:0] env_i = 12'h000;
  logic [11:0] env_q = 12'h000;
  logic        env_valid = 1'b0;
  logic        env_cfg = 1'b0;
  wire  [7:0]  rsp_data;
  wire         rsp_valid;
  logic [13:0] us_i = 14'h0000;
  logic [13:0] us_q = 14'h0000;
  logic        us_valid = 1'b0;
  wire  [13:0] cancel_i;
  wire  [13:0] cancel_q;
  wire         cancel_valid;

  vashka_src dut (
    .clk_f        (clk_f),
    .scan_clk     (scan_clk),
    .rst_f_n      (rst_f_n),
    .rst_h_n      (rst_h_n),
    .rst_q_n      (rst_q_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sync_in      (sync_in),
    .env_i        (env_i),
    .env_q        (env_q),
    .env_valid    (env_valid),
    .env_cfg      (env_cfg),
    .rsp_data     (rsp_data),
    .rsp_valid    (rsp_valid),
    .us_i         (us_i),
    .us_q         (us_q),
    .us_valid     (us_valid),
    .cancel_i     (cancel_i),
    .cancel_q     (cancel_q),
    .cancel_valid (cancel_valid)
  );

  // Case data
  logic [63:0] stimulus [MAX_CYCLES];
  logic [63:0] expected [MAX_CYCLES];
  string case_list;
  string case_names [$];
  string case_name;
  string case_dir;
  int    case_length;
  real   period_ns;

  // Error counts
  localparam int FIELDS = 5;

  int mismatches = 0;
  int check_errors = 0;
  int field_mismatches [FIELDS];
  int field_first [FIELDS];

  function automatic string field_name(input int field);
    case (field)
      0: return "cancel_valid";
      1: return "cancel_i";
      2: return "cancel_q";
      3: return "rsp_valid";
      default: return "rsp_data";
    endcase
  endfunction

  task automatic report_mismatch(input int cycle, input int field, input logic [31:0] want,
                                 input logic [31:0] seen);
    mismatches++;
    if (field_mismatches[field] == 0) field_first[field] = cycle;
    field_mismatches[field]++;
    if (mismatches <= MAX_PRINTED)
      $display("MISMATCH cycle %0d %s expected 0x%0h seen 0x%0h", cycle, field_name(field), want, seen);
    if (mismatches == MAX_PRINTED)
      $display("MISMATCH further mismatches are counted but not printed");
  endtask

  task automatic report_check(input int cycle, input string text);
    check_errors++;
    if (check_errors <= MAX_PRINTED)
      $display("CHECK cycle %0d %s", cycle, text);
    if (check_errors == MAX_PRINTED)
      $display("CHECK further check errors are counted but not printed");
  endtask

  // Case files
  function automatic int read_length(input string path);
    int    fd;
    int    value;
    int    length;
    string line;

    length = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while (!$feof(fd)) begin
      if ($fgets(line, fd) > 0 && line.len() >= 1 && line.substr(0, 1) != "//")
        if ($sscanf(line, "%d", value) == 1 && length < 0) length = value;
    end
    $fclose(fd);
    return length;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Clock and reset model
  // Registers of the clock and reset unit as the bench sees them from the pins. They mean
  // nothing until the bench has driven rst_f_n low once, so no own check runs before that.
  logic       model_known = 1'b0;
  int         known_cycles = 0;
  logic [1:0] f_sync = 2'b00;
  logic [1:0] q_sync = 2'b00;
  logic       f_in_reset = 1'b1;
  logic       q_in_reset = 1'b1;
  logic [1:0] divider = 2'd3;
  logic [1:0] hold = 2'd0;
  logic       sync_sample = 1'b0;
  logic       synced = 1'b0;
  logic       frame_start = 1'b0;
  logic       stay;
  logic       frame_edge;

  // Cancel-valid history
  logic [1:0] us_valid_history = 2'b00;
  logic [1:0] f_reset_history = 2'b11;

  // Port register and packet parser model
  typedef enum logic [1:0] {IDLE, RECEIVE, WAITING} parser_state_t;

  parser_state_t parser = IDLE;
  logic       port_valid = 1'b0;
  logic       port_start = 1'b0;
  logic [7:0] port_byte = 8'h00;
  logic [7:0] packet [10];
  int         packet_count = 0;
  int         packet_length = 1;
  logic       flag_overrun = 1'b0;
  logic       flag_truncated = 1'b0;
  logic       flag_framing = 1'b0;
  logic [2:0] edge_events = 3'b000;
  logic       status_read = 1'b0;
  logic [31:0] registers [6];

  // Response expected by the parser model
  logic [3:0]  pending_opcode;
  logic [7:0]  pending_allowed;
  logic        pending_immediate;
  logic        pending_read;
  logic [31:0] pending_value;
  logic [31:0] pending_mask;
  int          pending_frames = 0;
  logic        pending_started = 1'b0;

  // Response seen on the port
  logic        response_active = 1'b0;
  logic        response_expected = 1'b0;
  int          response_bytes = 0;
  int          response_length = 1;
  logic [7:0]  response [9];
  logic        frame_rsp_valid = 1'b0;
  logic [7:0]  frame_rsp_data = 8'h00;
  logic        frame_seen = 1'b0;

  function automatic int packet_bytes(input logic [3:0] opcode);
    case (opcode)
      4'h1: return 5;
      4'h2: return 1;
      4'h3: return 10;
      4'h4: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic bit register_legal(input logic [3:0] address, input logic [31:0] value);
    case (address)
      4'h1: return value <= 32'd1;
      4'h4: return value >= 32'd2 && value <= 32'd1000;
      4'h5: return value >= 32'd7 && value <= 32'd15;
      default: return 1'b1;
    endcase
  endfunction

  task automatic reset_registers;
    registers[0] = ID_VALUE;
    registers[1] = 32'd0;
    registers[2] = 32'd0;
    registers[3] = 32'd0;
    registers[4] = 32'd2;
    registers[5] = 32'd10;
    flag_overrun = 1'b0;
    flag_truncated = 1'b0;
    flag_framing = 1'b0;
  endtask

  task automatic reset_parser;
    parser = IDLE;
    packet_count = 0;
    port_valid = 1'b0;
    pending_started = 1'b0;
    reset_registers();
  endtask

  // Bench state at the start of a case
  // A case that follows another starts from whatever state the last one left, which the
  // model treats as unknown until its first rst_f_n, so only the bench's own view restarts.
  task automatic restart_tracking;
    model_known = 1'b0;
    known_cycles = 0;
    f_sync = 2'b00;
    q_sync = 2'b00;
    f_in_reset = 1'b1;
    q_in_reset = 1'b1;
    divider = 2'd3;
    hold = 2'd0;
    sync_sample = 1'b0;
    synced = 1'b0;
    frame_start = 1'b0;
    us_valid_history = 2'b00;
    f_reset_history = 2'b11;
    port_start = 1'b0;
    port_byte = 8'h00;
    packet_length = 1;
    edge_events = 3'b000;
    status_read = 1'b0;
    pending_frames = 0;
    response_active = 1'b0;
    response_expected = 1'b0;
    response_bytes = 0;
    response_length = 1;
    frame_rsp_valid = 1'b0;
    frame_rsp_data = 8'h00;
    frame_seen = 1'b0;
    reset_parser();
    mismatches = 0;
    check_errors = 0;
    for (int field = 0; field < FIELDS; field++) begin
      field_mismatches[field] = 0;
      field_first[field] = 0;
    end
  endtask

  // Completion edge: predict the status from what does not depend on the block's state
  task automatic complete_packet;
    logic [3:0]  opcode;
    logic [3:0]  address;
    logic [31:0] value;

    opcode = packet[0][7:4];
    address = packet[0][3:0];
    value = {packet[4], packet[3], packet[2], packet[1]};
    pending_opcode = opcode;
    pending_immediate = 1'b1;
    pending_read = 1'b0;
    pending_value = 32'h0;
    pending_mask = 32'h0;

    case (opcode)
      4'h1: begin
        if (address > 4'd5) pending_allowed = 8'(1 << BAD_ADDRESS);
        else if (address == 4'd0 || address == 4'd2) pending_allowed = 8'(1 << READ_ONLY);
        else if (!register_legal(address, value)) pending_allowed = 8'(1 << RANGE);
        else begin
          pending_allowed = 8'(1 << OK);
          registers[address[2:0]] = value;
        end
      end
      4'h2: begin
        if (address > 4'd5) pending_allowed = 8'(1 << BAD_ADDRESS);
        else begin
          pending_allowed = 8'(1 << OK);
          pending_read = 1'b1;
          pending_mask = 32'hffff_ffff;
          pending_value = registers[address[2:0]];

          // STATUS: frozen, sweeping and window valid are not predicted
          if (address == 4'd2) begin
            pending_mask = 32'hffff_fff8;
            pending_value = {25'd0, flag_framing, flag_truncated, flag_overrun, 1'b1, 3'b000};
            status_read = 1'b1;
          end
        end
      end
      4'h3, 4'h4: begin
        if (packet[0][3:2] != 2'b00) pending_allowed = 8'(1 << BAD_ADDRESS);
        else begin
          pending_immediate = 1'b0;
          pending_allowed = (opcode == 4'h3) ? 8'((1 << OK) | (1 << NOT_FROZEN) | (1 << BUSY))
                                             : 8'((1 << OK) | (1 << BUSY));
        end
      end
      default: pending_allowed = 8'(1 << BAD_OPCODE);
    endcase

    parser = WAITING;
    pending_frames = 0;
    pending_started = 1'b0;
  endtask

  task automatic begin_packet(input logic [7:0] data);
    packet[0] = data;
    packet_count = 1;
    packet_length = packet_bytes(data[7:4]);
    parser = RECEIVE;
    if (packet_count == packet_length) complete_packet();
  endtask

  // A sticky event at the edge that executes a STATUS read is not in the value read, and
  // its bit stays set after the read clears the others.
  task automatic consume_word(input logic start, input logic [7:0] data);
    edge_events = 3'b000;
    status_read = 1'b0;
    case (parser)
      IDLE:
        if (start) begin_packet(data);
        else edge_events[2] = 1'b1;
      RECEIVE:
        if (start) begin
          edge_events[1] = 1'b1;
          begin_packet(data);
        end else begin
          packet[packet_count] = data;
          packet_count++;
          if (packet_count == packet_length) complete_packet();
        end
      default:
        edge_events[0] = 1'b1;
    endcase

    if (status_read) {flag_framing, flag_truncated, flag_overrun} = edge_events;
    else {flag_framing, flag_truncated, flag_overrun} = {flag_framing, flag_truncated, flag_overrun} | edge_events;
  endtask

  // Response framing, once per frame
  task automatic start_response(input int cycle, input logic [7:0] status_byte);
    int status;

    response_active = 1'b1;
    response_bytes = 0;
    response_length = 9;
    response_expected = (parser == WAITING) && !pending_started;
    if (!response_expected) begin
      report_check(cycle, $sformatf("response 0x%02h starts with no packet outstanding", status_byte));
      return;
    end

    pending_started = 1'b1;
    status = int'(status_byte[3:0]);
    if (status_byte[7:4] != pending_opcode)
      report_check(cycle, $sformatf("response opcode 0x%0h, packet opcode 0x%0h",
                                    status_byte[7:4], pending_opcode));
    if (status > 7 || !pending_allowed[status])
      report_check(cycle, $sformatf("response status %0d for packet 0x%02h, allowed mask 0x%02h",
                                    status, packet[0], pending_allowed));
    else if (pending_frames == 0 && !pending_immediate && status == OK)
      report_check(cycle, $sformatf("bank command 0x%02h answered OK without a bank access", packet[0]));
    else if (pending_frames != 0 && status != OK)
      report_check(cycle, $sformatf("late response status %0d for packet 0x%02h", status, packet[0]));

    if (status == OK && status_byte[7:4] == 4'h2) response_length = 5;
    else if (status == OK && status_byte[7:4] == 4'h4) response_length = 9;
    else response_length = 1;
  endtask

  task automatic end_response(input int cycle);
    logic [31:0] value;

    response_active = 1'b0;
    if (!response_expected) return;
    parser = IDLE;
    pending_started = 1'b0;
    if (response_bytes != response_length) begin
      report_check(cycle, $sformatf("response to packet 0x%02h has %0d bytes, expected %0d",
                                    packet[0], response_bytes, response_length));
      return;
    end
    if (pending_read && response[0][3:0] == 4'(OK)) begin
      value = {response[4], response[3], response[2], response[1]};
      if ((value & pending_mask) != (pending_value & pending_mask))
        report_check(cycle, $sformatf("register 0x%0h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                      packet[0][3:0], value, pending_value, pending_mask));
    end
  endtask

  task automatic observe_frame(input int cycle);
    if (q_in_reset) begin
      response_active = 1'b0;
      return;
    end

    if (rsp_valid === 1'b1) begin
      if (!response_active) start_response(cycle, rsp_data);
      if (response_bytes < 9) response[response_bytes] = rsp_data;
      response_bytes++;
      if (response_expected && response_bytes == response_length + 1)
        report_check(cycle, $sformatf("response to packet 0x%02h runs past %0d bytes",
                                      packet[0], response_length));
    end else if (response_active) begin
      end_response(cycle);
    end else if (parser == WAITING && !pending_started) begin
      if (pending_immediate && pending_frames == 0)
        report_check(cycle, $sformatf("no response in the frame after packet 0x%02h completed",
                                      packet[0]));
      if (pending_frames == BANK_WAIT_FRAMES)
        report_check(cycle, $sformatf("no response %0d frames after packet 0x%02h completed",
                                      BANK_WAIT_FRAMES, packet[0]));
    end
    if (parser == WAITING) pending_frames++;
  endtask

  // Cycle steps
  task automatic drive(input logic [63:0] word);
    rst_f_n   = word[0];
    rst_h_n   = word[1];
    rst_q_n   = word[2];
    sync_in   = word[3];
    env_valid = word[4];
    env_cfg   = word[5];
    env_i     = word[17:6];
    env_q     = word[29:18];
    us_valid  = word[30];
    us_i      = word[44:31];
    us_q      = word[58:45];

    // rst_f_n clears every reset synchroniser as it falls
    if (!rst_f_n) begin
      model_known = 1'b1;
      f_sync = 2'b00;
      q_sync = 2'b00;
    end
    f_in_reset = !f_sync[1];
    q_in_reset = !q_sync[1];
  endtask

  task automatic compare(input int cycle, input logic [63:0] word);
    if (word[48]) begin
      if (model_known && $isunknown(cancel_valid)) report_check(cycle, "cancel_valid is X or Z");
      if (cancel_valid !== word[0]) report_mismatch(cycle, 0, 32'(word[0]), 32'(cancel_valid));
    end
    if (word[49]) begin
      if (model_known && $isunknown({cancel_i, cancel_q})) report_check(cycle, "cancel_i or cancel_q is X or Z");
      if (cancel_i !== word[14:1]) report_mismatch(cycle, 1, 32'(word[14:1]), 32'(cancel_i));
      if (cancel_q !== word[28:15]) report_mismatch(cycle, 2, 32'(word[28:15]), 32'(cancel_q));
    end
    if (word[50]) begin
      if (model_known && $isunknown(rsp_valid)) report_check(cycle, "rsp_valid is X or Z");
      if (rsp_valid !== word[29]) report_mismatch(cycle, 3, 32'(word[29]), 32'(rsp_valid));
    end
    if (word[51]) begin
      if (model_known && $isunknown(rsp_data)) report_check(cycle, "rsp_data is X or Z");
      if (rsp_data !== word[37:30]) report_mismatch(cycle, 4, 32'(word[37:30]), 32'(rsp_data));
    end
  endtask

  task automatic check_own(input int cycle);
    logic want_cancel_valid;

    if (!model_known) return;

    // Valid outputs in reset
    if (!rst_f_n && rsp_valid !== 1'b0) report_check(cycle, "rsp_valid high while rst_f_n is low");
    else if (q_in_reset && rsp_valid !== 1'b0) report_check(cycle, "rsp_valid high while clk_q domain is in reset");
    if (!rst_f_n && cancel_valid !== 1'b0) report_check(cycle, "cancel_valid high while rst_f_n is low");

    // cancel_valid follows us_valid through the port register and K
    if (known_cycles >= 2) begin
      want_cancel_valid = us_valid_history[1] && !f_reset_history[1] && !f_reset_history[0] && !f_in_reset;
      if (cancel_valid !== want_cancel_valid)
        report_check(cycle, $sformatf("cancel_valid %b, us_valid two cycles earlier gives %b",
                                      cancel_valid, want_cancel_valid));
    end

    // Response port holds for a whole frame
    if (frame_start) begin
      observe_frame(cycle);
      frame_rsp_valid = rsp_valid;
      frame_rsp_data = rsp_data;
      frame_seen = !q_in_reset;
    end else if (frame_seen && !q_in_reset) begin
      if (rsp_valid !== frame_rsp_valid || (frame_rsp_valid && rsp_data !== frame_rsp_data))
        report_check(cycle, "rsp_valid or rsp_data changes inside a clk_q frame");
    end
  endtask

  // Clock edge at the end of the cycle, as the clock and reset unit and the ingress see it
  task automatic advance;
    stay = (hold != 2'd0) || (sync_sample && divider != 2'd2);
    frame_edge = !f_in_reset && divider == 2'd3 && !stay;

    if (frame_edge) begin
      if (q_in_reset) reset_parser();
      else begin
        if (port_valid) consume_word(port_start, port_byte);
        port_valid = env_valid && env_cfg && synced;
        port_start = env_i[8];
        port_byte = env_i[7:0];
      end
      q_sync = {q_sync[0], rst_q_n};
    end

    if (f_in_reset) begin
      divider = 2'd3;
      hold = 2'd0;
      sync_sample = 1'b0;
      synced = 1'b0;
    end else begin
      if (hold != 2'd0) hold = hold - 2'd1;
      else if (sync_sample && divider != 2'd2) hold = divider + 2'd1;
      if (!stay) divider = divider + 2'd1;
      synced = synced || sync_sample;
      sync_sample = sync_in;
    end

    if (rst_f_n) f_sync = {f_sync[0], 1'b1};
    frame_start = frame_edge;

    us_valid_history = {us_valid_history[0], us_valid};
    f_reset_history = {f_reset_history[0], f_in_reset};
    if (model_known) known_cycles++;
  endtask

  // Figures
  int  window_first = 0;
  int  window_last = -1;
  int  window_cancelled = 0;
  logic [28:0] upstream_power [ADAPT_SAMPLES];
  logic [28:0] residual_power [ADAPT_SAMPLES];
  int  adapt_samples = 0;

  function automatic logic [28:0] power(input logic [13:0] i, input logic [13:0] q);
    return 29'($signed(i) * $signed(i) + $signed(q) * $signed(q));
  endfunction

  task automatic find_window;
    int run_first;
    int run_length;
    logic eligible;

    run_first = 0;
    run_length = 0;
    for (int cycle = 0; cycle < case_length; cycle++) begin
      eligible = cycle >= 4 && stimulus[cycle - 2][30];
      for (int back = 0; back <= 4 && cycle >= back; back++)
        if (!stimulus[cycle - back][0]) eligible = 1'b0;
      if (!eligible) run_length = 0;
      else begin
        if (run_length == 0) run_first = cycle;
        run_length++;
        if (run_length > window_last - window_first + 1) begin
          window_first = run_first;
          window_last = cycle;
        end
      end
    end
  endtask

  task automatic collect_figures(input int cycle);
    if (cycle >= window_first && cycle <= window_last && cancel_valid === 1'b1) window_cancelled++;
    if (case_name == "adapt" && model_known && cycle >= 2 && cancel_valid === 1'b1) begin
      upstream_power[adapt_samples % ADAPT_SAMPLES] = power(stimulus[cycle - 2][44:31], stimulus[cycle - 2][58:45]);
      residual_power[adapt_samples % ADAPT_SAMPLES] = power(cancel_i, cancel_q);
      adapt_samples++;
    end
  endtask

  task automatic report_figures;
    int  window_length;
    real ratio;
    real upstream;
    real residual;
    real full_scale;

    window_length = window_last - window_first + 1;
    if (case_name == "workload") begin
      if (window_length < WORKLOAD_WINDOW) begin
        report_check(case_length, $sformatf("longest us_valid window is %0d cycles, below %0d",
                                            window_length, WORKLOAD_WINDOW));
      end else begin
        ratio = real'(window_cancelled) / real'(window_length);
        $display("FIGURE cancelled_per_cycle %.4f", ratio);
        $display("cancelled samples %0d over cycles %0d to %0d", window_cancelled, window_first, window_last);
        if (window_cancelled != window_length)
          report_check(case_length, "cancelled_per_cycle is not 1.0");
      end
    end

    if (case_name == "adapt") begin
      if (adapt_samples < ADAPT_SAMPLES) begin
        report_check(case_length, $sformatf("only %0d valid cancelled samples, %0d needed",
                                            adapt_samples, ADAPT_SAMPLES));
      end else begin
        upstream = 0.0;
        residual = 0.0;
        for (int index = 0; index < ADAPT_SAMPLES; index++) begin
          upstream += real'(upstream_power[index]);
          residual += real'(residual_power[index]);
        end

        // dBFS against a full-scale 14-bit complex sample; floor of one LSB to avoid log of zero
        full_scale = 8192.0 * 8192.0 * ADAPT_SAMPLES;
        if (upstream < 1.0) upstream = 1.0;
        if (residual < 1.0) residual = 1.0;
        upstream = 10.0 * $log10(upstream / full_scale);
        residual = 10.0 * $log10(residual / full_scale);
        $display("FIGURE upstream_power_dbfs %.2f", upstream);
        $display("FIGURE residual_power_dbfs %.2f", residual);
        $display("FIGURE cancellation_db %.2f", upstream - residual);
        if (upstream - residual < ADAPT_MIN_DB)
          report_check(case_length, $sformatf("residual only %.2f dB below the upstream input, %.1f dB needed",
                                              upstream - residual, ADAPT_MIN_DB));
      end
    end
  endtask

  // Case loading
  task automatic load_case(output string problem);
    string stem;
    int    bad_lines;

    problem = "";
    stem = {case_dir, "/", case_name};
    if (case_name == "") begin
      problem = "no +case given";
      return;
    end
    if (!file_exists({stem, ".stim"}) || !file_exists({stem, ".exp"})) begin
      problem = $sformatf("case files %s.stim or %s.exp not found", stem, stem);
      return;
    end
    case_length = read_length({stem, ".len"});
    if (case_length < 1 || case_length >= MAX_CYCLES) begin
      problem = $sformatf("case length in %s.len is missing or out of range (%0d)", stem, case_length);
      return;
    end

    // Bits that the case format keeps at zero mark lines that the files did not fill
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus[index] = '1;
      expected[index] = '1;
    end
    $readmemh({stem, ".stim"}, stimulus);
    $readmemh({stem, ".exp"}, expected);
    bad_lines = 0;
    for (int index = 0; index < case_length; index++)
      if (stimulus[index][63:59] !== 5'd0 || expected[index][63:52] !== 12'd0) bad_lines++;
    if (bad_lines != 0 || stimulus[case_length][63:59] !== 5'h1f || expected[case_length][63:52] !== 12'hfff)
      problem = $sformatf("case files of %s do not hold exactly %0d valid lines", case_name, case_length);
  endtask

  // Test clock run
  // Every clock tree runs from scan_clk undivided, so the ingress takes a word at each scan_clk
  // edge. A word driven in cycle n is in the port register in n+1 and completes the packet at
  // the edge that ends n+1, so the first response byte is due in cycle n+2.
  localparam string TEST_CLOCK_RUN = "test_clock";
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int TEST_CLOCK_CYCLES = 48;
  localparam int TEST_RESET_CYCLES = 4;
  localparam int TEST_SYNC_CYCLE = 12;
  localparam int TEST_WORD_CYCLE = 24;
  localparam int TEST_CANCEL_CHECKED = 8;
  localparam int RESPONSE_LATENCY = 2;
  localparam int RESPONSE_SLACK = 8;
  localparam int ID_RESPONSE_BYTES = 5;

  function automatic logic [7:0] id_response_byte(input int index);
    if (index == 0) return 8'h20;
    return ID_VALUE[8 * (index - 1) +: 8];
  endfunction

  task automatic run_test_clock;
    int         first_byte;
    int         latency;
    logic [7:0] held_data;

    $display("run %s, scan_clk period %.1f ns, clk_f held low", TEST_CLOCK_RUN, SCAN_PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h00;

    fork
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
      begin
        #(SCAN_PERIOD_NS * (TEST_CLOCK_CYCLES + WATCHDOG_MARGIN));
        $display("watchdog expired after %0d scan_clk cycles", TEST_CLOCK_CYCLES + WATCHDOG_MARGIN);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    first_byte = -1;
    held_data = 8'h00;
    for (int cycle = 0; cycle < TEST_CLOCK_CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS * 0.1);
      rst_f_n = cycle >= TEST_RESET_CYCLES;
      rst_h_n = cycle >= TEST_RESET_CYCLES;
      rst_q_n = cycle >= TEST_RESET_CYCLES;
      sync_in = cycle == TEST_SYNC_CYCLE;
      env_valid = cycle == TEST_WORD_CYCLE;
      env_cfg = cycle == TEST_WORD_CYCLE;
      env_i = (cycle == TEST_WORD_CYCLE) ? 12'h120 : 12'h000;
      #(SCAN_PERIOD_NS * 0.8);

      // Upstream held at zero with no estimate
      if (cancel_valid !== 1'b0) report_check(cycle, $sformatf("cancel_valid is %b, expected 0", cancel_valid));
      if (cycle >= TEST_CANCEL_CHECKED && (cancel_i !== 14'd0 || cancel_q !== 14'd0))
        report_check(cycle, $sformatf("cancel_i 0x%0h cancel_q 0x%0h, expected 0", cancel_i, cancel_q));

      // READ_REG ID response
      if (first_byte < 0 && rsp_valid === 1'b1) begin
        first_byte = cycle;
        latency = cycle - TEST_WORD_CYCLE;
        $display("response starts %0d scan_clk cycles after the word", latency);
        if (latency < RESPONSE_LATENCY || latency > RESPONSE_LATENCY + RESPONSE_SLACK)
          report_check(cycle, $sformatf("response starts %0d cycles after the word, allowed %0d to %0d",
                                        latency, RESPONSE_LATENCY, RESPONSE_LATENCY + RESPONSE_SLACK));
      end
      if (first_byte >= 0 && cycle - first_byte < ID_RESPONSE_BYTES) begin
        held_data = id_response_byte(cycle - first_byte);
        if (rsp_valid !== 1'b1)
          report_check(cycle, $sformatf("rsp_valid %b in response byte %0d", rsp_valid, cycle - first_byte));
        if (rsp_data !== held_data)
          report_check(cycle, $sformatf("response byte %0d is 0x%02h, expected 0x%02h", cycle - first_byte,
                                        rsp_data, held_data));
      end else begin
        if (rsp_valid !== 1'b0) report_check(cycle, $sformatf("rsp_valid is %b outside the response", rsp_valid));
        if (cycle >= TEST_RESET_CYCLES && rsp_data !== held_data)
          report_check(cycle, $sformatf("rsp_data 0x%02h while idle, expected 0x%02h", rsp_data, held_data));
      end
    end
    if (first_byte < 0) report_check(TEST_CLOCK_CYCLES, "no response to READ_REG ID");

    $display("check errors %0d", check_errors);
    if (check_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d check errors", check_errors);
    $finish;
  endtask

  // Run
  // +case takes one case or a comma-separated list. The simulator's random start state acts
  // on the first case alone, so a case that must start from it goes first.
  function automatic void split_case_list(input string list);
    int first;

    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > first) case_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  task automatic check_case_list(output string problem, output int total_length);
    int length;

    problem = "";
    total_length = 0;
    if (case_names.size() == 0) problem = "no +case given";
    foreach (case_names[index]) begin
      if (case_names[index] == TEST_CLOCK_RUN && case_names.size() > 1)
        problem = $sformatf("%s runs alone", TEST_CLOCK_RUN);
      length = read_length({case_dir, "/", case_names[index], ".len"});
      if (case_names[index] != TEST_CLOCK_RUN && length < 1 && problem == "")
        problem = $sformatf("case length of %s is missing", case_names[index]);
      total_length += length;
    end
  endtask

  task automatic run_case(output bit passed);
    window_first = 0;
    window_last = -1;
    window_cancelled = 0;
    adapt_samples = 0;
    restart_tracking();
    $display("case %s, %0d cycles, clk_f period %.3f ns", case_name, case_length, period_ns);
    find_window();

    for (int cycle = 0; cycle < case_length; cycle++) begin
      @(posedge clk_f);
      #(period_ns * 0.1);
      drive(stimulus[cycle]);
      #(period_ns * 0.8);
      compare(cycle, expected[cycle]);
      check_own(cycle);
      collect_figures(cycle);
      advance();
    end

    report_figures();
    for (int field = 0; field < FIELDS; field++)
      if (field_mismatches[field] != 0)
        $display("%s: %0d mismatches, first in cycle %0d", field_name(field), field_mismatches[field],
                 field_first[field]);
    passed = mismatches == 0 && check_errors == 0;
    $display("case %s: mismatches %0d, check errors %0d, %s", case_name, mismatches, check_errors,
             passed ? "pass" : "fail");
  endtask

  initial begin
    string problem;
    string failed;
    int    total_length;
    bit    passed;

    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    split_case_list(case_list);
    check_case_list(problem, total_length);

    // $finish returns to this process in Verilator, so the run sits in an else arm
    if (problem != "") begin
      $display("%s", problem);
      $display("BENCH FAIL");
      $finish;
    end else if (case_names[0] == TEST_CLOCK_RUN) begin
      case_name = TEST_CLOCK_RUN;
      run_test_clock();
    end else begin
      fork
        forever #(period_ns / 2.0) clk_f = ~clk_f;
        begin
          #(period_ns * (total_length + WATCHDOG_MARGIN * case_names.size()));
          $display("watchdog expired after %0d cycles", total_length + WATCHDOG_MARGIN * case_names.size());
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      failed = "";
      foreach (case_names[index]) begin
        case_name = case_names[index];
        load_case(problem);
        if (problem != "") begin
          $display("%s", problem);
          failed = {failed, " ", case_name};
          break;
        end
        run_case(passed);
        if (!passed) failed = {failed, " ", case_name};
      end

      if (failed == "") $display("BENCH PASS");
      else $display("BENCH FAIL: cases%s", failed);
      $finish;
    end
  end

endmodule
