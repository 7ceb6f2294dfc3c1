// -----------------------------------------------------------------------------
// rlm_ring_node.sv : register ring node with one mailbox
// -----------------------------------------------------------------------------
module rlm_ring_node
  import rlm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  output logic [2:0]       mb_start,
  input  logic [2:0]       mb_busy,
  input  logic [2:0]       mb_done,
  input  logic [2:0]       mb_target_in_reset,
  output logic             mb_write,
  output logic [5:0]       mb_addr,
  output logic [31:0]      mb_wdata,
  input  logic [2:0][31:0] mb_rdata,
  input  logic [2:0]       mb_error
);

  localparam int         STAGES    = 6;
  localparam logic [2:0] LAST_BYTE = 3'd5;

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------
  logic       aligned;
  logic       byte_accepted;
  logic [2:0] input_position;
  logic       framing_error;

  // After reset the node waits for a gap, so that it never takes the tail
  // of a packet for a header.
  assign byte_accepted = ring_in_valid && aligned;
  assign framing_error = !byte_accepted && (input_position != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned        <= 1'b0;
      input_position <= '0;
    end else begin
      if (!ring_in_valid) begin
        aligned <= 1'b1;
      end
      if (!byte_accepted || (input_position == LAST_BYTE)) begin
        input_position <= '0;
      end else begin
        input_position <= input_position + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte pipeline
  // ---------------------------------------------------------------------------
  // A header leaves the last stage only when its whole packet is inside, so a
  // packet cut by a framing error is dropped before any of it is forwarded.
  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_data     [STAGES];
  logic [2:0]        stage_position [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      for (int k = 0; k < STAGES; k++) begin
        stage_data[k]     <= '0;
        stage_position[k] <= '0;
      end
    end else begin
      stage_valid[0]    <= byte_accepted;
      stage_data[0]     <= ring_in_data;
      stage_position[0] <= input_position;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k]    <= stage_valid[k-1] && !(framing_error && (3'(k - 1) < input_position));
        stage_data[k]     <= stage_data[k-1];
        stage_position[k] <= stage_position[k-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic        header_leaving;
  logic [1:0]  command;
  logic [1:0]  status;
  logic [3:0]  node;
  logic [1:0]  space;
  logic [5:0]  register;
  logic [31:0] write_data;
  logic        request;
  logic        known_command;
  logic        command_write;

  assign header_leaving = stage_valid[STAGES-1] && (stage_position[STAGES-1] == 3'd0);
  assign {command, status, node} = stage_data[STAGES-1];
  assign {space, register}       = stage_data[STAGES-2];
  assign write_data = {stage_data[0], stage_data[1], stage_data[2], stage_data[3]};

  assign request       = header_leaving && (node == RING_NODE) && (status == STS_NONE) && (command != CMD_NOP);
  assign known_command = (command == CMD_WRITE) || (command == CMD_READ);
  assign command_write = command == CMD_WRITE;

  // ---------------------------------------------------------------------------
  // Mailbox
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    MAILBOX_IDLE,
    MAILBOX_BUSY,
    MAILBOX_HELD
  } mailbox_state_t;

  typedef enum logic [1:0] {
    REPLY_NONE,
    REPLY_RESULT,
    REPLY_ID
  } reply_t;

  mailbox_state_t mailbox_state;
  mailbox_state_t mailbox_state_next;
  logic [1:0]     mailbox_space;
  logic [1:0]     held_status;
  logic [31:0]    result_data;
  logic           same_access;
  logic           access_start;
  logic           access_cut;
  logic           access_done;
  logic [1:0]     answer;
  reply_t         reply_next;
  reply_t         reply;

  // Space 3 has no handshake; its entries read as idle
  logic [3:0]       target_busy;
  logic [3:0]       target_done;
  logic [3:0]       target_in_reset;
  logic [3:0]       target_error;
  logic [3:0][31:0] target_rdata;

  assign target_busy     = {1'b0, mb_busy};
  assign target_done     = {1'b0, mb_done};
  assign target_in_reset = {1'b0, mb_target_in_reset};
  assign target_error    = {1'b0, mb_error};
  assign target_rdata    = {32'd0, mb_rdata};

  assign same_access = (mailbox_state == MAILBOX_HELD) && (mb_write == command_write)
                       && (mailbox_space == space) && (mb_addr == register);

  always_comb begin
    mailbox_state_next = mailbox_state;
    access_start       = 1'b0;
    answer             = STS_RETRY;
    reply_next         = REPLY_NONE;
    if (request) begin
      if (!known_command) begin
        answer = STS_ERROR;
      end else if (mailbox_state == MAILBOX_BUSY) begin
        answer = STS_RETRY;
      end else if (same_access) begin
        answer             = held_status;
        mailbox_state_next = MAILBOX_IDLE;
        if ((held_status == STS_ACK) && !command_write) begin
          reply_next = REPLY_RESULT;
        end
      end else if (space == SPACE_NODE) begin
        mailbox_state_next = MAILBOX_IDLE;
        if (!command_write && (register == 6'd0)) begin
          answer     = STS_ACK;
          reply_next = REPLY_ID;
        end else begin
          answer = STS_ERROR;
        end
      end else if (target_in_reset[space]) begin
        answer             = STS_ERROR;
        mailbox_state_next = MAILBOX_IDLE;
      end else if (target_busy[space]) begin
        answer             = STS_RETRY;
        mailbox_state_next = MAILBOX_IDLE;
      end else begin
        answer             = STS_RETRY;
        access_start       = 1'b1;
        mailbox_state_next = MAILBOX_BUSY;
      end
    end
  end

  // A reset of the target wins over a completion seen in the same cycle
  assign access_cut  = (mailbox_state == MAILBOX_BUSY) && target_in_reset[mailbox_space];
  assign access_done = (mailbox_state == MAILBOX_BUSY) && !access_cut && target_done[mailbox_space];

  always_ff @(posedge clk) begin
    if (rst) begin
      mailbox_state <= MAILBOX_IDLE;
      held_status   <= STS_NONE;
      mb_start      <= '0;
      reply         <= REPLY_NONE;
    end else begin
      mb_start <= '0;
      if (access_start) begin
        mb_start[space] <= 1'b1;
      end

      if (access_cut) begin
        mailbox_state <= MAILBOX_HELD;
        held_status   <= STS_ERROR;
      end else if (access_done) begin
        mailbox_state <= MAILBOX_HELD;
        held_status   <= target_error[mailbox_space] ? STS_ERROR : STS_ACK;
      end else begin
        mailbox_state <= mailbox_state_next;
      end

      if (header_leaving) begin
        reply <= reply_next;
      end
    end
  end

  // Mailbox words are held while the bank reads them and carry no reset.
  // The access gate opens only when an access starts, never for the ring
  // reset, since a bank may still sample the words after the node's reset
  // has begun.
  logic access_clock;
  logic result_clock;

  rlm_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gclk        (access_clock)
  );

  always_ff @(posedge access_clock) begin
    mb_write      <= command_write;
    mailbox_space <= space;
    mb_addr       <= register;
    mb_wdata      <= write_data;
  end

  rlm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= target_rdata[mailbox_space];
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  logic [31:0] reply_word;
  logic [7:0]  reply_byte;
  logic [1:0]  data_index;

  assign reply_word = (reply == REPLY_ID) ? BLOCK_ID : result_data;
  assign data_index = 2'(stage_position[STAGES-1] - 3'd2);
  assign reply_byte = reply_word[8*data_index +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= stage_valid[STAGES-1];
      if (request) begin
        ring_out_data <= {command, answer, node};
      end else if ((reply != REPLY_NONE) && (stage_position[STAGES-1] >= 3'd2)) begin
        ring_out_data <= reply_byte;
      end else begin
        ring_out_data <= stage_data[STAGES-1];
      end
    end
  end

endmodule
