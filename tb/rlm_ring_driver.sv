// -----------------------------------------------------------------------------
// rlm_ring_driver.sv : register ring requester and monitor
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module rlm_ring_driver (
  input  logic       clk,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  import rlm_pkg::*;
  import rlm_tb_pkg::*;

  localparam int KIND_ACCESS   = 0;
  localparam int KIND_TRANSACT = 2;
  localparam int KIND_PARTIAL  = 3;

  typedef struct {
    int          kind;
    packet_t     packet;
    int          bytes;
    int          tries;
  } request_t;

  typedef struct {
    bit          ok;
    logic [1:0]  status;
    logic [31:0] rdata;
    packet_t     reply;
  } result_t;

  packet_t    received[$];
  longint     received_cycle[$];
  realtime    received_time[$];
  longint     cycle;
  longint     sent_cycle;
  realtime    sent_time;
  realtime    header_time;
  realtime    access_sent_time;
  realtime    access_reply_time;
  int         latency;
  bit         judge;
  bit         judge_cuts;
  int         partial_count;
  packet_t    partial;
  logic [8:0] transmit[$];
  bit         sending;
  request_t   requests[$];
  result_t    results[$];

  initial begin
    in_valid      = 1'b0;
    in_data       = '0;
    cycle         = 0;
    sent_cycle    = 0;
    latency       = -1;
    judge         = 1'b0;
    judge_cuts    = 1'b0;
    partial_count = 0;
    sending       = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output framing
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (out_valid === 1'b1) begin
      if (partial_count == 0) header_time = $realtime;
      partial[partial_count] = out_data;
      partial_count++;
      if (partial_count == 6) begin
        received.push_back(partial);
        received_cycle.push_back(cycle - 5);
        received_time.push_back(header_time);
        partial_count = 0;
      end
    end else begin
      if (partial_count != 0 && (judge || judge_cuts)) fail($sformatf("ring_out packet cut after %0d bytes", partial_count));
      partial_count = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte transmitter
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (transmit.size() > 0) begin
      logic [8:0] item;
      item = transmit.pop_front();
      if (item[8] && !sending) begin
        sent_cycle = cycle;
        sent_time  = $realtime;
      end
      sending = item[8];
      in_valid <= #(DRIVE_DELAY) item[8];
      in_data  <= #(DRIVE_DELAY) item[7:0];
    end else begin
      sending = 1'b0;
      in_valid <= #(DRIVE_DELAY) 1'b0;
      in_data  <= #(DRIVE_DELAY) '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request service, one request at a time
  // ---------------------------------------------------------------------------
  task automatic send_bytes(packet_t packet, int bytes);
    while (transmit.size() > 0) @(posedge clk);
    transmit.push_back(9'h000);
    for (int i = 0; i < bytes; i++) transmit.push_back({1'b1, packet[i]});
    transmit.push_back(9'h000);
    while (transmit.size() > 0) @(posedge clk);
  endtask

  // One packet out and its reply back, with the node's latency held constant
  task automatic exchange(input packet_t request, output packet_t reply, output bit ok,
                          output realtime reply_time);
    longint start;
    int     delay;
    received.delete();
    received_cycle.delete();
    received_time.delete();
    send_bytes(request, 6);
    start = cycle;
    ok    = 1'b0;
    while (received.size() == 0 && cycle - start < 64) @(posedge clk);
    if (received.size() == 0) return;
    reply      = received.pop_front();
    reply_time = received_time.pop_front();
    delay = int'(received_cycle.pop_front() - sent_cycle);
    if (latency < 0) latency = delay;
    else if (judge && delay != latency) fail($sformatf("ring latency %0d, was %0d", delay, latency));
    ok = 1'b1;
  endtask

  initial begin
    forever begin
      request_t request;
      result_t  result;
      realtime  reply_time;
      wait (requests.size() > 0);
      request       = requests[0];
      result.ok     = 1'b0;
      result.status = STS_NONE;
      result.rdata  = '0;
      case (request.kind)
        KIND_PARTIAL: begin
          received.delete();
          received_cycle.delete();
          received_time.delete();
          send_bytes(request.packet, request.bytes);
          result.ok = 1'b1;
        end
        KIND_TRANSACT: begin
          exchange(request.packet, result.reply, result.ok, reply_time);
        end
        default: begin
          for (int attempt = 0; attempt < request.tries; attempt++) begin
            exchange(request.packet, result.reply, result.ok, reply_time);
            // The first attempt starts an access to an idle mailbox
            if (attempt == 0) begin
              access_sent_time  = sent_time;
              access_reply_time = reply_time;
            end
            if (!result.ok) begin
              if (judge) fail($sformatf("no ring reply to %02h %02h", request.packet[0], request.packet[1]));
              break;
            end
            if (result.reply[0][7:6] != request.packet[0][7:6] || result.reply[0][3:0] != RING_NODE
                || result.reply[1] != request.packet[1])
              fail($sformatf("ring reply header %02h %02h to request %02h %02h", result.reply[0],
                             result.reply[1], request.packet[0], request.packet[1]));
            result.status = result.reply[0][5:4];
            result.rdata  = {result.reply[5], result.reply[4], result.reply[3], result.reply[2]};
            if (result.status != STS_RETRY) break;
            if (request.tries > 1 && attempt == request.tries - 1)
              fail($sformatf("ring request %02h %02h still RETRY after %0d tries", request.packet[0],
                             request.packet[1], request.tries));
          end
        end
      endcase
      results.push_back(result);
      void'(requests.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  function automatic packet_t make_packet(logic [1:0] cmd, logic [1:0] status, logic [3:0] node,
                                          logic [1:0] space, logic [5:0] address,
                                          logic [31:0] data);
    packet_t packet;
    packet[0] = {cmd, status, node};
    packet[1] = {space, address};
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    packet[5] = data[31:24];
    return packet;
  endfunction

  task automatic issue(input request_t request, output result_t result);
    while (requests.size() > 0 || results.size() > 0) @(posedge clk);
    requests.push_back(request);
    while (results.size() == 0) @(posedge clk);
    result = results.pop_front();
  endtask

  // Register access, repeated while the node answers RETRY
  task automatic access(input logic [1:0] cmd, input logic [1:0] space, input logic [5:0] address,
                        input logic [31:0] wdata, output logic [1:0] status,
                        output logic [31:0] rdata, input int tries = 40);
    request_t request;
    result_t  result;
    request.kind   = KIND_ACCESS;
    request.packet = make_packet(cmd, STS_NONE, RING_NODE, space, address, wdata);
    request.bytes  = 6;
    request.tries  = tries;
    issue(request, result);
    status = result.status;
    rdata  = result.rdata;
  endtask

  // A single request without repetition, for mailbox protocol checks
  task automatic request_once(input logic [1:0] cmd, input logic [1:0] space,
                              input logic [5:0] address, input logic [31:0] wdata,
                              output logic [1:0] status, output logic [31:0] rdata);
    access(cmd, space, address, wdata, status, rdata, 1);
  endtask

  task automatic transact(input packet_t packet, output packet_t reply, output bit ok);
    request_t request;
    result_t  result;
    request.kind   = KIND_TRANSACT;
    request.packet = packet;
    request.bytes  = 6;
    request.tries  = 1;
    issue(request, result);
    reply = result.reply;
    ok    = result.ok;
  endtask

  // Fewer than six bytes make a framing error
  task automatic send_partial(input packet_t packet, input int bytes);
    request_t request;
    result_t  result;
    request.kind   = KIND_PARTIAL;
    request.packet = packet;
    request.bytes  = bytes;
    request.tries  = 1;
    issue(request, result);
  endtask

endmodule
