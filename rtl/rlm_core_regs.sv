// -----------------------------------------------------------------------------
// rlm_core_regs.sv : core_clk settings and status registers
// -----------------------------------------------------------------------------
module rlm_core_regs
  import rlm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             mb_start,
  input  logic                             mb_write,
  input  logic [5:0]                       mb_addr,
  input  logic [31:0]                      mb_wdata,
  output logic                             mb_ack,
  output logic [31:0]                      mb_rdata,
  output logic                             mb_error,
  output logic [GROUPS-1:0]                group_enable,
  output logic [DEADLINE_W-1:0]            budget1,
  output logic [DEADLINE_W-1:0]            budget2,
  output logic [GROUPS-1:0][7:0]           ind_period,
  output logic [GROUPS-1:0][7:0]           ind_n310,
  output logic [GROUPS-1:0][7:0]           ind_n311,
  output logic [GROUPS-1:0][15:0]          ind_t310,
  output logic [2:0]                       filter_k1,
  output logic [2:0]                       filter_k2,
  output logic [BLER_W-1:0]                qout,
  output logic [BLER_W-1:0]                qin,
  output res_cfg_t [RESOURCES-1:0]         res_cfg1,
  output res_cfg_t [RESOURCES-1:0]         res_cfg2,
  output logic [BLER_POINTS*BLER_W-1:0]    bler_table,
  output logic [GROUPS-1:0]                status_clear,
  input  logic [GROUPS-1:0]                t310_running,
  input  logic [GROUPS-1:0]                event_overflow,
  input  logic [GROUPS-1:0][7:0]           n310_count,
  input  logic [GROUPS-1:0][7:0]           n311_count,
  input  logic [GROUPS-1:0][15:0]          drop_count,
  input  logic [DEADLINE_W-1:0]            timebase
);

  localparam int RES_REGISTERS  = GROUPS * RESOURCES;
  localparam int BLER_REGISTERS = BLER_POINTS / 2;

  localparam logic [DEADLINE_W-1:0] BUDGET_DEFAULT = DEADLINE_W'(1000);
  localparam logic [15:0]           T310_DEFAULT   = 16'd100;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic write;
  logic read_only;
  logic mapped;
  logic refused;
  logic accepted_write;

  assign write = mb_start && mb_write;

  always_comb begin
    read_only = 1'b0;
    case (mb_addr)
      CORE_G1_STATUS,
      CORE_G1_DROPS,
      CORE_G2_STATUS,
      CORE_G2_DROPS,
      CORE_TIMEBASE,
      CORE_ID: read_only = 1'b1;
      default: read_only = 1'b0;
    endcase
  end

  assign mapped         = mb_addr <= CORE_ID;
  assign refused        = !mapped || (mb_write && read_only);
  assign accepted_write = write && !refused;

  // ---------------------------------------------------------------------------
  // Settings registers, one clock gate each
  // ---------------------------------------------------------------------------
  logic                   ctrl_clock;
  logic [GROUPS-1:0]      budget_clock;
  logic [GROUPS-1:0]      ind_clock;
  logic [GROUPS-1:0]      t310_clock;
  logic                   qlevel_clock;
  logic [GROUPS-1:0][2:0] filter_k;

  rlm_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (accepted_write && (mb_addr == CORE_CTRL)),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (rst) begin
      group_enable <= '0;
    end else begin
      group_enable <= mb_wdata[1:0];
    end
  end

  rlm_clock_gate u_qlevel_gate (
    .clk         (clk),
    .enable      (accepted_write && (mb_addr == CORE_QLEVEL)),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (qlevel_clock)
  );

  always_ff @(posedge qlevel_clock) begin
    if (rst) begin
      qout <= QOUT_DEFAULT;
      qin  <= QIN_DEFAULT;
    end else begin
      qout <= mb_wdata[15:0];
      qin  <= mb_wdata[31:16];
    end
  end

  // Per-group registers
  localparam logic [5:0] BUDGET_ADDRESS [GROUPS] = '{CORE_G1_BUDGET, CORE_G2_BUDGET};
  localparam logic [5:0] IND_ADDRESS    [GROUPS] = '{CORE_G1_IND, CORE_G2_IND};
  localparam logic [5:0] T310_ADDRESS   [GROUPS] = '{CORE_G1_T310, CORE_G2_T310};

  logic [GROUPS-1:0][DEADLINE_W-1:0] budget;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [DEADLINE_W-1:0] budget_value;
    logic [7:0]            period_value;
    logic [7:0]            n310_value;
    logic [7:0]            n311_value;
    logic [2:0]            filter_value;
    logic [15:0]           t310_value;

    rlm_clock_gate u_budget_gate (
      .clk         (clk),
      .enable      (accepted_write && (mb_addr == BUDGET_ADDRESS[g])),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (budget_clock[g])
    );

    always_ff @(posedge budget_clock[g]) begin
      if (rst) begin
        budget_value <= BUDGET_DEFAULT;
      end else begin
        budget_value <= mb_wdata[DEADLINE_W-1:0];
      end
    end

    rlm_clock_gate u_ind_gate (
      .clk         (clk),
      .enable      (accepted_write && (mb_addr == IND_ADDRESS[g])),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (ind_clock[g])
    );

    always_ff @(posedge ind_clock[g]) begin
      if (rst) begin
        period_value <= 8'd1;
        n310_value   <= 8'd1;
        n311_value   <= 8'd1;
        filter_value <= 3'd0;
      end else begin
        period_value <= mb_wdata[7:0];
        n310_value   <= mb_wdata[15:8];
        n311_value   <= mb_wdata[23:16];
        filter_value <= mb_wdata[26:24];
      end
    end

    rlm_clock_gate u_t310_gate (
      .clk         (clk),
      .enable      (accepted_write && (mb_addr == T310_ADDRESS[g])),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (t310_clock[g])
    );

    always_ff @(posedge t310_clock[g]) begin
      if (rst) begin
        t310_value <= T310_DEFAULT;
      end else begin
        t310_value <= mb_wdata[15:0];
      end
    end

    assign budget[g]     = budget_value;
    assign ind_period[g] = period_value;
    assign ind_n310[g]   = n310_value;
    assign ind_n311[g]   = n311_value;
    assign filter_k[g]   = filter_value;
    assign ind_t310[g]   = t310_value;
  end

  assign budget1   = budget[0];
  assign budget2   = budget[1];
  assign filter_k1 = filter_k[0];
  assign filter_k2 = filter_k[1];

  // ---------------------------------------------------------------------------
  // Reference resources, G1_RES0 to G2_RES7
  // ---------------------------------------------------------------------------
  res_cfg_t [RES_REGISTERS-1:0] res_cfg;
  logic     [RES_REGISTERS-1:0] res_clock;

  for (genvar r = 0; r < RES_REGISTERS; r++) begin : g_res
    rlm_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted_write && (mb_addr == CORE_G1_RES0 + 6'(r))),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (res_clock[r])
    );

    res_cfg_t value;

    always_ff @(posedge res_clock[r]) begin
      if (rst) begin
        value <= '0;
      end else begin
        value.enable    <= mb_wdata[14];
        value.seq_type  <= mb_wdata[13];
        value.ssb_index <= mb_wdata[12:10];
        value.id        <= mb_wdata[9:0];
        value.m0        <= mb_wdata[26:16];
      end
    end

    assign res_cfg[r] = value;
  end

  assign res_cfg1 = res_cfg[RESOURCES-1:0];
  assign res_cfg2 = res_cfg[RES_REGISTERS-1:RESOURCES];

  // ---------------------------------------------------------------------------
  // BLER table, two entries a register
  // ---------------------------------------------------------------------------
  logic [BLER_REGISTERS-1:0] bler_clock;

  for (genvar b = 0; b < BLER_REGISTERS; b++) begin : g_bler
    rlm_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted_write && (mb_addr == CORE_BLER0 + 6'(b))),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (bler_clock[b])
    );

    logic [31:0] value;

    always_ff @(posedge bler_clock[b]) begin
      if (rst) begin
        value <= BLER_DEFAULT[32*b +: 32];
      end else begin
        value <= mb_wdata;
      end
    end

    assign bler_table[32*b +: 32] = value;
  end

  // ---------------------------------------------------------------------------
  // Status clear
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      status_clear <= '0;
    end else if (accepted_write && (mb_addr == CORE_CLEAR)) begin
      status_clear <= mb_wdata[GROUPS-1:0];
    end else begin
      status_clear <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_word;
  logic [3:0]  res_index;
  logic [3:0]  bler_index;
  res_cfg_t    res_selected;

  assign res_index    = 4'(mb_addr - CORE_G1_RES0);
  assign bler_index   = 4'(mb_addr - CORE_BLER0);
  assign res_selected = res_cfg[res_index];

  always_comb begin
    read_word = '0;
    if (mb_addr >= CORE_G1_RES0 && mb_addr < CORE_BLER0) begin
      read_word = {5'd0, res_selected.m0, 1'b0, res_selected.enable, res_selected.seq_type,
                   res_selected.ssb_index, res_selected.id};
    end else if (mb_addr >= CORE_BLER0 && mb_addr < CORE_G1_STATUS) begin
      read_word = bler_table[32*bler_index +: 32];
    end else begin
      case (mb_addr)
        CORE_CTRL:      read_word = {30'd0, group_enable};
        CORE_G1_BUDGET: read_word = 32'(budget[0]);
        CORE_G2_BUDGET: read_word = 32'(budget[1]);
        CORE_G1_IND:    read_word = {5'd0, filter_k[0], ind_n311[0], ind_n310[0], ind_period[0]};
        CORE_G2_IND:    read_word = {5'd0, filter_k[1], ind_n311[1], ind_n310[1], ind_period[1]};
        CORE_G1_T310:   read_word = {16'd0, ind_t310[0]};
        CORE_G2_T310:   read_word = {16'd0, ind_t310[1]};
        CORE_QLEVEL:    read_word = {qin, qout};
        CORE_G1_STATUS: read_word = {8'd0, n311_count[0], n310_count[0], 6'd0, event_overflow[0], t310_running[0]};
        CORE_G2_STATUS: read_word = {8'd0, n311_count[1], n310_count[1], 6'd0, event_overflow[1], t310_running[1]};
        CORE_G1_DROPS:  read_word = {16'd0, drop_count[0]};
        CORE_G2_DROPS:  read_word = {16'd0, drop_count[1]};
        CORE_TIMEBASE:  read_word = 32'(timebase);
        CORE_ID:        read_word = BLOCK_ID;
        default:        read_word = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Mailbox answer
  // ---------------------------------------------------------------------------
  logic answer_clock;

  rlm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gclk        (answer_clock)
  );

  // Read data is a held mailbox word and carries no reset. Its gate opens
  // only at an access's start, never for the bank's reset, since the node
  // may still sample the word after the bank's reset has begun.
  always_ff @(posedge answer_clock) begin
    mb_rdata <= (mb_write || refused) ? 32'd0 : read_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_ack   <= 1'b0;
      mb_error <= 1'b0;
    end else begin
      mb_ack <= mb_start;
      if (mb_start) begin
        mb_error <= refused;
      end
    end
  end

endmodule
