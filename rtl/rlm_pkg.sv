// -----------------------------------------------------------------------------
// rlm_pkg.sv : shared sizes, types and register map
// -----------------------------------------------------------------------------
package rlm_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Estimator lanes, pilots per core cycle. Even, 2 to 6.
  localparam int LANES       = 4;
  localparam int READ_BEATS  = LANES / 2;

  localparam int BANKS       = 4;
  localparam int ROWS        = 128;
  localparam int BEATS       = 512;
  localparam int RUNS        = 24;
  localparam int RESOURCES   = 8;
  localparam int GROUPS      = 2;

  localparam int BEAT_W      = 9;     // beat index 0..511
  localparam int BEAT_COUNT_W = 10;   // beat count 0..512
  localparam int RUN_W       = 5;     // run index 0..23, count 0..24
  localparam int PILOT_COUNT_W = 11;  // pilot or pair count 0..1024
  localparam int ACC_W       = 48;
  localparam int DEADLINE_W  = 20;
  localparam int SINR_W      = 16;    // signed Q8.8 dB
  localparam int BLER_W      = 16;    // unsigned Q0.16
  localparam int BLER_POINTS = 32;    // -20 dB to +11 dB in 1 dB steps

  // ---------------------------------------------------------------------------
  // Run descriptor, written by the ingest unit at each tag change
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [BEAT_W-1:0] first_beat;
    logic [2:0]        resource;
    logic [6:0]        slot;
    logic [3:0]        symbol;
  } run_desc_t;

  // ---------------------------------------------------------------------------
  // Reference resource settings, one per group and resource
  // ---------------------------------------------------------------------------
  localparam logic SEQ_CSIRS = 1'b0;
  localparam logic SEQ_SSB   = 1'b1;

  typedef struct packed {
    logic        enable;
    logic        seq_type;     // SEQ_CSIRS or SEQ_SSB
    logic [2:0]  ssb_index;    // PBCH DMRS i_SSB bar
    logic [9:0]  id;           // CSI-RS scrambling ID or physical cell ID
    logic [10:0] m0;           // sequence index of the first pilot
  } res_cfg_t;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam logic [3:0] RING_NODE   = 4'd1;

  localparam logic [1:0] CMD_NOP     = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;
  localparam logic [1:0] CMD_READ    = 2'd2;

  localparam logic [1:0] STS_NONE    = 2'd0;
  localparam logic [1:0] STS_ACK     = 2'd1;
  localparam logic [1:0] STS_RETRY   = 2'd2;
  localparam logic [1:0] STS_ERROR   = 2'd3;

  localparam logic [1:0] SPACE_CORE  = 2'd0;
  localparam logic [1:0] SPACE_FE1   = 2'd1;
  localparam logic [1:0] SPACE_FE2   = 2'd2;
  localparam logic [1:0] SPACE_NODE  = 2'd3;

  // ---------------------------------------------------------------------------
  // Core register bank, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [5:0] CORE_CTRL        = 6'h00;
  localparam logic [5:0] CORE_G1_BUDGET   = 6'h01;
  localparam logic [5:0] CORE_G2_BUDGET   = 6'h02;
  localparam logic [5:0] CORE_G1_IND      = 6'h03;
  localparam logic [5:0] CORE_G1_T310     = 6'h04;
  localparam logic [5:0] CORE_G2_IND      = 6'h05;
  localparam logic [5:0] CORE_G2_T310     = 6'h06;
  localparam logic [5:0] CORE_QLEVEL      = 6'h07;
  localparam logic [5:0] CORE_G1_RES0     = 6'h08;
  localparam logic [5:0] CORE_G2_RES0     = 6'h10;
  localparam logic [5:0] CORE_BLER0       = 6'h18;
  localparam logic [5:0] CORE_G1_STATUS   = 6'h28;
  localparam logic [5:0] CORE_G1_DROPS    = 6'h29;
  localparam logic [5:0] CORE_G2_STATUS   = 6'h2A;
  localparam logic [5:0] CORE_G2_DROPS    = 6'h2B;
  localparam logic [5:0] CORE_CLEAR       = 6'h2C;
  localparam logic [5:0] CORE_TIMEBASE    = 6'h2D;
  localparam logic [5:0] CORE_ID          = 6'h2E;

  localparam logic [31:0] BLOCK_ID        = 32'h524C_4D01;

  // ---------------------------------------------------------------------------
  // Front-end register bank, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [5:0] FE_CTRL          = 6'h00;
  localparam logic [5:0] FE_STATUS        = 6'h01;
  localparam logic [5:0] FE_COUNTS        = 6'h02;
  localparam logic [5:0] FE_CLEAR         = 6'h03;

  // ---------------------------------------------------------------------------
  // Indication stream words, type in bits 31:28
  // ---------------------------------------------------------------------------
  localparam logic [3:0] IND_IN_SYNC      = 4'h1;
  localparam logic [3:0] IND_OUT_OF_SYNC  = 4'h2;
  localparam logic [3:0] IND_T310_START   = 4'h3;
  localparam logic [3:0] IND_T310_STOP    = 4'h4;
  localparam logic [3:0] IND_T310_EXPIRY  = 4'h5;
  localparam logic [3:0] IND_REPORT       = 4'h8;

  localparam int EVENT_DEPTH  = 8;
  localparam int REPORT_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Default BLER table, Q0.16, entry i at SINR (i - 20) dB.
  // Round(65535 / (1 + exp(s + 12))), a logistic curve with 50% at -12 dB.
  localparam logic [BLER_POINTS*BLER_W-1:0] BLER_DEFAULT = {
    16'd0,     16'd0,     16'd0,     16'd0,     16'd0,     16'd0,     16'd0,     16'd0,
    16'd0,     16'd0,     16'd0,     16'd0,     16'd1,     16'd3,     16'd8,     16'd22,
    16'd60,    16'd162,   16'd439,   16'd1179,  16'd3108,  16'd7812,  16'd17625, 16'd32768,
    16'd47910, 16'd57723, 16'd62427, 16'd64356, 16'd65096, 16'd65373, 16'd65475, 16'd65513
  };

  localparam logic [BLER_W-1:0] QOUT_DEFAULT = 16'd6554;   // 10 %
  localparam logic [BLER_W-1:0] QIN_DEFAULT  = 16'd1311;   // 2 %

endpackage
