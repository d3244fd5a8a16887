// Envelope port, packet parser, configuration registers and response port. The port register
// takes the envelope pins at every clk_q edge and passes either a sample or a zero sample to the
// basis generator, while a configuration word carries one packet byte to the parser. Register
// commands and rejected commands are executed when the last byte arrives, and bank commands wait
// for the clk_f side through the bank request before they answer, one byte per frame.
module ingress #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] env_i,
  input  logic [11:0] env_q,
  input  logic        env_valid,
  input  logic        env_cfg,
  input  logic        synced,
  input  logic        frozen,
  input  logic        sweeping,
  input  logic        window_valid,
  input  logic        bank_done,
  input  logic [63:0] bank_done_word,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [31:0] nco_freq,
  output logic [9:0]  delay,
  output logic [4:0]  step,
  output logic        freeze_req,
  output logic        bank_req,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_bank,
  output logic [7:0]  bank_req_bin,
  output logic [63:0] bank_req_word,
  output logic [7:0]  rsp_data,
  output logic        rsp_valid
);

  // Opcodes
  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_READ_REG = 4'h2;
  localparam logic [3:0] OP_WRITE_WEIGHT = 4'h3;
  localparam logic [3:0] OP_READ_WEIGHT = 4'h4;

  // Response status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] ST_RANGE = 4'd3;
  localparam logic [3:0] ST_NOT_FROZEN = 4'd4;
  localparam logic [3:0] ST_BUSY = 4'd5;
  localparam logic [3:0] ST_READ_ONLY = 4'd6;

  // Register map
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_NCO_FREQ = 4'h3;
  localparam logic [3:0] ADDR_DELAY = 4'h4;
  localparam logic [3:0] ADDR_STEP = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h5352_4301;

  // Legal ranges
  localparam logic [31:0] DELAY_MIN = 32'd2;
  localparam logic [31:0] DELAY_MAX = 32'd1000;
  localparam logic [31:0] STEP_MIN = 32'd7;
  localparam logic [31:0] STEP_MAX = 32'd15;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    WAIT_BANK,
    RESPOND
  } state_t;

  state_t      state;
  logic [31:0] nco_freq_reg;
  logic [4:0]  step_reg;
  logic        freeze_reg;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_valid;
  logic        port_cfg;
  logic        port_synced;
  logic        sample_valid;
  logic        cfg_valid;
  logic [7:0]  cfg_byte;
  logic        cfg_start;
  logic [7:0]  command;
  logic [3:0]  byte_index;
  logic        packet_start;
  logic        packet_byte;
  logic [7:0]  header;
  logic [3:0]  opcode;
  logic [3:0]  field;
  logic        complete;
  logic [31:0] write_value;
  logic        write_in_range;
  logic [3:0]  status;
  logic        bank_command;
  logic        bank_address_ok;
  logic        bank_issue;
  logic        bank_finish;
  logic        reg_write;
  logic [31:0] read_value;
  logic        overrun;
  logic        truncated;
  logic        framing;
  logic        overrun_event;
  logic        truncated_event;
  logic        framing_event;
  logic        status_clear;
  logic        response_start;
  logic [7:0]  response_first;
  logic [3:0]  response_count;
  logic [63:0] response_payload;
  logic        rsp_valid_reg;
  logic [3:0]  rsp_count;
  logic [63:0] rsp_payload;

  function automatic logic [3:0] last_index(input logic [3:0] op);
    case (op)
      OP_WRITE_REG: return 4'd4;
      OP_WRITE_WEIGHT: return 4'd9;
      OP_READ_WEIGHT: return 4'd1;
      default: return 4'd0;
    endcase
  endfunction

  // Envelope port register
  always_ff @(posedge clk) begin
    port_i <= env_i;
    port_q <= env_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_cfg <= 1'b0;
      port_synced <= 1'b0;
    end else begin
      port_valid <= env_valid;
      port_cfg <= env_cfg;
      port_synced <= synced;
    end
  end

  assign sample_valid = port_valid && !port_cfg && port_synced;
  assign cfg_valid = port_valid && port_cfg && port_synced;
  assign sample_i = sample_valid ? port_i : 12'd0;
  assign sample_q = sample_valid ? port_q : 12'd0;
  assign cfg_byte = port_i[7:0];
  assign cfg_start = port_i[8];

  // Packet framing
  assign packet_start = cfg_valid && cfg_start && (state == IDLE || state == RECEIVE);
  assign packet_byte = cfg_valid && !cfg_start && state == RECEIVE;
  assign header = packet_start ? cfg_byte : command;
  assign opcode = header[7:4];
  assign field = header[3:0];

  always_comb begin
    if (packet_start) begin
      complete = last_index(cfg_byte[7:4]) == 4'd0;
    end else begin
      complete = packet_byte && byte_index == last_index(command[7:4]);
    end
  end

  // The data bytes shift into the request word from the top, so the last three of a register
  // write sit in its upper bytes when the fourth arrives.
  assign write_value = {cfg_byte, bank_req_word[63:40]};

  // Command checks
  always_comb begin
    case (field)
      ADDR_CONTROL: write_in_range = write_value[31:1] == 31'd0;
      ADDR_DELAY: write_in_range = write_value >= DELAY_MIN && write_value <= DELAY_MAX;
      ADDR_STEP: write_in_range = write_value >= STEP_MIN && write_value <= STEP_MAX;
      default: write_in_range = 1'b1;
    endcase
  end

  assign bank_address_ok = field[3:2] == 2'd0 && 32'(field[1:0]) < TAPS;

  always_comb begin
    status = ST_OK;
    bank_command = 1'b0;
    case (opcode)
      OP_WRITE_REG: begin
        if (field > ADDR_STEP) begin
          status = ST_BAD_ADDRESS;
        end else if (field == ADDR_ID || field == ADDR_STATUS) begin
          status = ST_READ_ONLY;
        end else if (!write_in_range) begin
          status = ST_RANGE;
        end
      end
      OP_READ_REG: begin
        if (field > ADDR_STEP) begin
          status = ST_BAD_ADDRESS;
        end
      end
      OP_WRITE_WEIGHT, OP_READ_WEIGHT: begin
        bank_command = 1'b1;
        if (!bank_address_ok) begin
          status = ST_BAD_ADDRESS;
        end else if (sweeping) begin
          status = ST_BUSY;
        end else if (opcode == OP_WRITE_WEIGHT && !frozen) begin
          status = ST_NOT_FROZEN;
        end
      end
      default: status = ST_BAD_OPCODE;
    endcase
  end

  // sweeping and frozen come from clk_f, so they enter the request decision last.
  assign bank_issue = complete && bank_command && bank_address_ok && !sweeping
                      && (frozen || opcode != OP_WRITE_WEIGHT);
  assign bank_finish = bank_req && bank_done;
  assign reg_write = complete && opcode == OP_WRITE_REG && status == ST_OK;

  // Register read
  always_comb begin
    case (field)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, freeze_reg};
      ADDR_STATUS: read_value = {25'd0, framing, truncated, overrun, synced, window_valid, sweeping, frozen};
      ADDR_NCO_FREQ: read_value = nco_freq_reg;
      ADDR_DELAY: read_value = {22'd0, delay};
      ADDR_STEP: read_value = {27'd0, step_reg};
      default: read_value = 32'd0;
    endcase
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_index <= 4'd0;
    end else begin
      case (state)
        IDLE, RECEIVE: begin
          if (bank_issue) begin
            state <= WAIT_BANK;
          end else if (complete) begin
            state <= RESPOND;
          end else if (packet_start) begin
            state <= RECEIVE;
          end
        end
        WAIT_BANK: begin
          if (bank_finish) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (rsp_count == 4'd0) begin
            state <= IDLE;
          end
        end
      endcase

      if (packet_start) begin
        byte_index <= 4'd1;
      end else if (packet_byte) begin
        byte_index <= byte_index + 4'd1;
      end
    end
  end

  // Packet bytes
  always_ff @(posedge clk) begin
    if (packet_start) begin
      command <= cfg_byte;
    end
    if (packet_byte) begin
      bank_req_word <= {cfg_byte, bank_req_word[63:8]};
    end
    if (packet_byte && byte_index == 4'd1) begin
      bank_req_bin <= cfg_byte;
    end
    if (packet_start) begin
      bank_req_write <= cfg_byte[7:4] == OP_WRITE_WEIGHT;
    end
  end

  assign bank_req_bank = command[1:0];

  // Bank request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req <= 1'b0;
    end else if (bank_issue) begin
      bank_req <= 1'b1;
    end else if (bank_finish) begin
      bank_req <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_reg <= 1'b0;
      nco_freq_reg <= 32'd0;
      delay <= 10'd2;
      step_reg <= 5'd10;
    end else if (reg_write) begin
      case (field)
        ADDR_CONTROL: freeze_reg <= write_value[0];
        ADDR_NCO_FREQ: nco_freq_reg <= write_value;
        ADDR_DELAY: delay <= write_value[9:0];
        ADDR_STEP: step_reg <= write_value[4:0];
        default: ;
      endcase
    end
  end

  // Sticky status bits
  // A STATUS read returns the bits held before its edge, so an event at that same edge stays set
  // for the next read.
  assign overrun_event = cfg_valid && (state == WAIT_BANK || state == RESPOND);
  assign truncated_event = cfg_valid && cfg_start && state == RECEIVE;
  assign framing_event = cfg_valid && !cfg_start && state == IDLE;
  assign status_clear = complete && opcode == OP_READ_REG && field == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      truncated <= 1'b0;
      framing <= 1'b0;
    end else begin
      overrun <= (overrun && !status_clear) || overrun_event;
      truncated <= (truncated && !status_clear) || truncated_event;
      framing <= (framing && !status_clear) || framing_event;
    end
  end

  // Response contents
  assign response_start = (complete && !bank_issue) || bank_finish;

  always_comb begin
    if (bank_finish) begin
      response_first = {command[7:4], ST_OK};
      response_count = bank_req_write ? 4'd0 : 4'd8;
    end else begin
      response_first = {opcode, status};
      response_count = (opcode == OP_READ_REG && status == ST_OK) ? 4'd4 : 4'd0;
    end
  end

  assign response_payload = state == WAIT_BANK ? bank_done_word : {32'd0, read_value};

  // Response port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_reg <= 1'b0;
      rsp_count <= 4'd0;
      rsp_data <= 8'd0;
    end else if (response_start) begin
      rsp_valid_reg <= 1'b1;
      rsp_count <= response_count;
      rsp_data <= response_first;
    end else if (state == RESPOND) begin
      if (rsp_count == 4'd0) begin
        rsp_valid_reg <= 1'b0;
      end else begin
        rsp_count <= rsp_count - 4'd1;
        rsp_data <= rsp_payload[7:0];
      end
    end
  end

  // The payload loads in every frame outside RESPOND rather than on response_start, so that the
  // clk_f inputs reach its 64 registers through multiplexers alone.
  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      rsp_payload <= {8'd0, rsp_payload[63:8]};
    end else begin
      rsp_payload <= response_payload;
    end
  end

  assign rsp_valid = rsp_valid_reg && rst_n;

  // Configuration to clk_f
  // clk_f logic keeps running while this domain is in reset, so it sees reset values here
  // rather than registers that clk_q has not cleared yet.
  assign nco_freq = rst_n ? nco_freq_reg : 32'd0;
  assign freeze_req = rst_n && freeze_reg;
  assign step = rst_n ? step_reg : 5'd10;

endmodule
