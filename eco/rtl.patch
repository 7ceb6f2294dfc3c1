diff -ru a/rtl/rlm_core_regs.sv b/rtl/rlm_core_regs.sv
--- a/rtl/rlm_core_regs.sv	2026-12-26 01:22:05.707475341 +0000
+++ b/rtl/rlm_core_regs.sv	2026-12-26 01:22:05.712987138 +0000
@@ -21,6 +21,8 @@
   output logic [GROUPS-1:0][7:0]           ind_n310,
   output logic [GROUPS-1:0][7:0]           ind_n311,
   output logic [GROUPS-1:0][15:0]          ind_t310,
+  output logic [GROUPS-1:0][7:0]           ind_t312,
+  output logic [GROUPS-1:0]                ind_t312_enable,
   output logic [2:0]                       filter_k1,
   output logic [2:0]                       filter_k2,
   output logic [BLER_W-1:0]                qout,
@@ -29,7 +31,9 @@
   output res_cfg_t [RESOURCES-1:0]         res_cfg2,
   output logic [BLER_POINTS*BLER_W-1:0]    bler_table,
   output logic [GROUPS-1:0]                status_clear,
+  output logic [GROUPS-1:0]                t312_request,
   input  logic [GROUPS-1:0]                t310_running,
+  input  logic [GROUPS-1:0]                t312_running,
   input  logic [GROUPS-1:0]                event_overflow,
   input  logic [GROUPS-1:0][7:0]           n310_count,
   input  logic [GROUPS-1:0][7:0]           n311_count,
@@ -67,7 +71,7 @@
     endcase
   end
 
-  assign mapped         = mb_addr <= CORE_ID;
+  assign mapped         = mb_addr <= CORE_T312_START;
   assign refused        = !mapped || (mb_write && read_only);
   assign accepted_write = write && !refused;
 
@@ -129,6 +133,8 @@
     logic [7:0]            n311_value;
     logic [2:0]            filter_value;
     logic [15:0]           t310_value;
+    logic [7:0]            t312_value;
+    logic                  t312_enable_value;
 
     rlm_clock_gate u_budget_gate (
       .clk         (clk),
@@ -178,9 +184,13 @@
 
     always_ff @(posedge t310_clock[g]) begin
       if (rst) begin
-        t310_value <= T310_DEFAULT;
+        t310_value        <= T310_DEFAULT;
+        t312_value        <= 8'd0;
+        t312_enable_value <= 1'b0;
       end else begin
-        t310_value <= mb_wdata[15:0];
+        t310_value        <= mb_wdata[15:0];
+        t312_value        <= mb_wdata[23:16];
+        t312_enable_value <= mb_wdata[24];
       end
     end
 
@@ -190,6 +200,9 @@
     assign ind_n311[g]   = n311_value;
     assign filter_k[g]   = filter_value;
     assign ind_t310[g]   = t310_value;
+    assign ind_t312[g]   = t312_value;
+
+    assign ind_t312_enable[g] = t312_enable_value;
   end
 
   assign budget1   = budget[0];
@@ -260,7 +273,7 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Status clear
+  // Status clear and T312 start
   // ---------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -272,6 +285,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      t312_request <= '0;
+    end else if (accepted_write && (mb_addr == CORE_T312_START)) begin
+      t312_request <= mb_wdata[GROUPS-1:0];
+    end else begin
+      t312_request <= '0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
@@ -298,11 +321,11 @@
         CORE_G2_BUDGET: read_word = 32'(budget[1]);
         CORE_G1_IND:    read_word = {5'd0, filter_k[0], ind_n311[0], ind_n310[0], ind_period[0]};
         CORE_G2_IND:    read_word = {5'd0, filter_k[1], ind_n311[1], ind_n310[1], ind_period[1]};
-        CORE_G1_T310:   read_word = {16'd0, ind_t310[0]};
-        CORE_G2_T310:   read_word = {16'd0, ind_t310[1]};
+        CORE_G1_T310:   read_word = {7'd0, ind_t312_enable[0], ind_t312[0], ind_t310[0]};
+        CORE_G2_T310:   read_word = {7'd0, ind_t312_enable[1], ind_t312[1], ind_t310[1]};
         CORE_QLEVEL:    read_word = {qin, qout};
-        CORE_G1_STATUS: read_word = {8'd0, n311_count[0], n310_count[0], 6'd0, event_overflow[0], t310_running[0]};
-        CORE_G2_STATUS: read_word = {8'd0, n311_count[1], n310_count[1], 6'd0, event_overflow[1], t310_running[1]};
+        CORE_G1_STATUS: read_word = {8'd0, n311_count[0], n310_count[0], 5'd0, t312_running[0], event_overflow[0], t310_running[0]};
+        CORE_G2_STATUS: read_word = {8'd0, n311_count[1], n310_count[1], 5'd0, t312_running[1], event_overflow[1], t310_running[1]};
         CORE_G1_DROPS:  read_word = {16'd0, drop_count[0]};
         CORE_G2_DROPS:  read_word = {16'd0, drop_count[1]};
         CORE_TIMEBASE:  read_word = 32'(timebase);
diff -ru a/rtl/rlm_indication.sv b/rtl/rlm_indication.sv
--- a/rtl/rlm_indication.sv	2026-12-26 01:22:05.708333247 +0000
+++ b/rtl/rlm_indication.sv	2026-12-26 01:22:05.713516419 +0000
@@ -1,5 +1,5 @@
 // -----------------------------------------------------------------------------
-// rlm_indication.sv : frame-aligned indications, T310 and report stream
+// rlm_indication.sv : frame-aligned indications, T310, T312 and reports
 // -----------------------------------------------------------------------------
 module rlm_indication
   import rlm_pkg::*;
@@ -13,6 +13,9 @@
   input  logic [7:0]  n310,
   input  logic [7:0]  n311,
   input  logic [15:0] t310,
+  input  logic [7:0]  t312,
+  input  logic        t312_enable,
+  input  logic        t312_request,
   input  logic        clear,
   input  logic        decision_valid,
   input  logic        decision_oos,
@@ -23,6 +26,7 @@
   input  logic        ind_ready,
   output logic [31:0] ind_data,
   output logic        t310_running,
+  output logic        t312_running,
   output logic        event_overflow,
   output logic [7:0]  n310_count,
   output logic [7:0]  n311_count,
@@ -140,12 +144,16 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Radio link failure counters and T310
+  // Radio link failure counters, T310 and T312
   // ---------------------------------------------------------------------------
   logic [7:0]  n310_limit;
   logic [7:0]  n311_limit;
   logic [15:0] t310_timer;
   logic        expiry;
+  logic [7:0]  t312_timer;
+  logic        t312_expiry;
+  logic        link_failure;
+  logic        t312_start;
   logic        running_after_expiry;
   logic [7:0]  n310_after_expiry;
   logic [7:0]  n311_after_expiry;
@@ -162,9 +170,11 @@
 
   // Timer step first, then the indication of the same strobe
   assign expiry               = strobe && t310_running && (t310_timer <= 16'd1);
-  assign running_after_expiry = t310_running && !expiry;
-  assign n310_after_expiry    = expiry ? 8'd0 : n310_count;
-  assign n311_after_expiry    = expiry ? 8'd0 : n311_count;
+  assign t312_expiry          = strobe && t312_running && (t312_timer == 8'd0);
+  assign link_failure         = expiry || t312_expiry;
+  assign running_after_expiry = t310_running && !link_failure;
+  assign n310_after_expiry    = link_failure ? 8'd0 : n310_count;
+  assign n311_after_expiry    = link_failure ? 8'd0 : n311_count;
 
   assign indicate_is  = boundary && current_valid && current_is;
   assign indicate_oos = boundary && current_valid && current_oos && !current_is;
@@ -175,6 +185,9 @@
   assign t310_start = indicate_oos && !running_after_expiry && (n310_incremented >= n310_limit);
   assign t310_stop  = indicate_is && running_after_expiry && (n311_incremented >= n311_limit);
 
+  // A start request is evaluated last, on T310 after this cycle's strobe
+  assign t312_start = t312_request && t312_enable && !t312_running && running_after_expiry && !t310_stop;
+
   always_comb begin
     indication_count = 8'd0;
     if (indicate_oos) begin
@@ -194,7 +207,7 @@
       if (t310_start) begin
         t310_running <= 1'b1;
         t310_timer   <= t310;
-      end else if (expiry || t310_stop) begin
+      end else if (link_failure || t310_stop) begin
         t310_running <= 1'b0;
       end else if (strobe && t310_running) begin
         t310_timer <= t310_timer - 16'd1;
@@ -214,13 +227,31 @@
         end else begin
           n311_count <= 8'd0;
         end
-      end else if (expiry) begin
+      end else if (link_failure) begin
         n310_count <= 8'd0;
         n311_count <= 8'd0;
       end
     end
   end
 
+  // T312 counts from the strobe after its start, so a setting of S expires at
+  // the (S + 1)-th strobe and never less than S frames after the request.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      t312_running <= 1'b0;
+      t312_timer   <= '0;
+    end else begin
+      if (link_failure || t310_stop) begin
+        t312_running <= 1'b0;
+      end else if (t312_start) begin
+        t312_running <= 1'b1;
+        t312_timer   <= t312;
+      end else if (strobe && t312_running) begin
+        t312_timer <= t312_timer - 8'd1;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Event words, in stream order
   // ---------------------------------------------------------------------------
@@ -228,9 +259,11 @@
   logic               event_oos;
   logic               event_start;
   logic [7:0]         event_count_field;
-  logic [EVENT_W-1:0] event_word [3];
-  logic [1:0]         event_number;
-  logic [EVENT_W-1:0] event_packed [3];
+  logic               event_t312_expiry;
+  logic               event_t312_start;
+  logic [EVENT_W-1:0] event_word [5];
+  logic [2:0]         event_number;
+  logic [EVENT_W-1:0] event_packed [4];
 
   // Events are queued one cycle after the strobe, to keep the queue write
   // enables off the decision path. frame_count then holds the strobe's count.
@@ -240,33 +273,52 @@
       event_oos         <= 1'b0;
       event_start       <= 1'b0;
       event_count_field <= '0;
+      event_t312_expiry <= 1'b0;
+      event_t312_start  <= 1'b0;
     end else begin
       event_present     <= {t310_start || t310_stop, indicate_oos || indicate_is, expiry};
       event_oos         <= indicate_oos;
       event_start       <= t310_start;
       event_count_field <= indication_count;
+      event_t312_expiry <= t312_expiry;
+      event_t312_start  <= t312_start;
     end
   end
 
   assign event_word[0] = {IND_T310_EXPIRY, 8'd0, frame_count};
-  assign event_word[1] = {event_oos ? IND_OUT_OF_SYNC : IND_IN_SYNC, event_count_field, frame_count};
-  assign event_word[2] = {event_start ? IND_T310_START : IND_T310_STOP, 8'd0, frame_count};
-
-  assign event_number = 2'(event_present[0]) + 2'(event_present[1]) + 2'(event_present[2]);
-
-  // Pack the present events to the front
+  assign event_word[1] = {IND_T312_EXPIRY, 8'd0, frame_count};
+  assign event_word[2] = {event_oos ? IND_OUT_OF_SYNC : IND_IN_SYNC, event_count_field, frame_count};
+  assign event_word[3] = {event_start ? IND_T310_START : IND_T310_STOP, 8'd0, frame_count};
+  assign event_word[4] = {IND_T312_START, 8'd0, frame_count};
+
+  assign event_number = 3'(event_present[0]) + 3'(event_t312_expiry) + 3'(event_present[1])
+                      + 3'(event_present[2]) + 3'(event_t312_start);
+
+  // Pack the present events to the front. The selects cover only the sets
+  // that can occur: a T310 start or stop always comes with an indication,
+  // and a T312 start comes with nothing but an indication.
   always_comb begin
-    event_packed[0] = event_word[2];
+    event_packed[0] = event_word[4];
     if (event_present[0]) begin
       event_packed[0] = event_word[0];
-    end else if (event_present[1]) begin
+    end else if (event_t312_expiry) begin
       event_packed[0] = event_word[1];
+    end else if (event_present[1]) begin
+      event_packed[0] = event_word[2];
     end
-    event_packed[1] = event_word[2];
-    if (event_present[0] && event_present[1]) begin
+    event_packed[1] = event_word[4];
+    if (event_present[0] && event_t312_expiry) begin
       event_packed[1] = event_word[1];
+    end else if (event_present[0] || event_t312_expiry) begin
+      event_packed[1] = event_word[2];
+    end else if (event_present[2]) begin
+      event_packed[1] = event_word[3];
+    end
+    event_packed[2] = event_word[3];
+    if (event_present[0] && event_t312_expiry) begin
+      event_packed[2] = event_word[2];
     end
-    event_packed[2] = event_word[2];
+    event_packed[3] = event_word[3];
   end
 
   // ---------------------------------------------------------------------------
@@ -277,7 +329,7 @@
   logic [EVENT_PTR_W-1:0] event_read_pointer;
   logic [EVENT_PTR_W:0]   event_count;
   logic [EVENT_PTR_W:0]   event_space;
-  logic [1:0]             event_accepted;
+  logic [2:0]             event_accepted;
   logic                   event_dropped;
   logic [EVENT_PTR_W:0]   event_count_after_push;
   logic                   event_pop;
@@ -285,8 +337,8 @@
   // Space is taken at the start of the cycle, so a word leaving in the same
   // cycle makes no room. This keeps ind_ready off the write decision.
   assign event_space    = (EVENT_PTR_W+1)'(EVENT_DEPTH) - event_count;
-  assign event_accepted = ({2'b0, event_number} > event_space) ? event_space[1:0] : event_number;
-  assign event_dropped  = {2'b0, event_number} > event_space;
+  assign event_accepted = ({1'b0, event_number} > event_space) ? event_space[2:0] : event_number;
+  assign event_dropped  = {1'b0, event_number} > event_space;
   assign event_count_after_push = event_count + (EVENT_PTR_W+1)'(event_accepted);
 
   for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event_entry
@@ -296,7 +348,7 @@
     logic [EVENT_W-1:0]     entry;
 
     assign offset = EVENT_PTR_W'(i) - event_write_pointer;
-    assign write  = {1'b0, offset} < {2'b0, event_accepted};
+    assign write  = offset < event_accepted;
 
     rlm_clock_gate u_gate (
       .clk         (clk),
@@ -310,7 +362,7 @@
       if (rst) begin
         entry <= '0;
       end else begin
-        entry <= event_packed[offset[1] ? 2 : offset[0] ? 1 : 0];
+        entry <= event_packed[offset[1:0]];
       end
     end
 
diff -ru a/rtl/rlm_pkg.sv b/rtl/rlm_pkg.sv
--- a/rtl/rlm_pkg.sv	2026-12-26 01:22:05.708649328 +0000
+++ b/rtl/rlm_pkg.sv	2026-12-26 01:22:05.713844703 +0000
@@ -91,8 +91,9 @@
   localparam logic [5:0] CORE_CLEAR       = 6'h2C;
   localparam logic [5:0] CORE_TIMEBASE    = 6'h2D;
   localparam logic [5:0] CORE_ID          = 6'h2E;
+  localparam logic [5:0] CORE_T312_START  = 6'h2F;
 
-  localparam logic [31:0] BLOCK_ID        = 32'h524C_4D01;
+  localparam logic [31:0] BLOCK_ID        = 32'h524C_4D02;
 
   // ---------------------------------------------------------------------------
   // Front-end register bank, word addresses
@@ -110,6 +111,8 @@
   localparam logic [3:0] IND_T310_START   = 4'h3;
   localparam logic [3:0] IND_T310_STOP    = 4'h4;
   localparam logic [3:0] IND_T310_EXPIRY  = 4'h5;
+  localparam logic [3:0] IND_T312_START   = 4'h6;
+  localparam logic [3:0] IND_T312_EXPIRY  = 4'h7;
   localparam logic [3:0] IND_REPORT       = 4'h8;
 
   localparam int EVENT_DEPTH  = 8;
diff -ru a/rtl/rlm_top.sv b/rtl/rlm_top.sv
--- a/rtl/rlm_top.sv	2026-12-26 01:22:05.708920165 +0000
+++ b/rtl/rlm_top.sv	2026-12-26 01:22:05.714203805 +0000
@@ -126,6 +126,8 @@
   logic [GROUPS-1:0][7:0]        ind_n310;
   logic [GROUPS-1:0][7:0]        ind_n311;
   logic [GROUPS-1:0][15:0]       ind_t310;
+  logic [GROUPS-1:0][7:0]        ind_t312;
+  logic [GROUPS-1:0]             ind_t312_enable;
   logic [2:0]                    filter_k1;
   logic [2:0]                    filter_k2;
   logic [BLER_W-1:0]             qout;
@@ -134,7 +136,9 @@
   res_cfg_t [RESOURCES-1:0]      res_cfg2;
   logic [BLER_POINTS*BLER_W-1:0] bler_table;
   logic [GROUPS-1:0]             status_clear;
+  logic [GROUPS-1:0]             t312_request;
   logic [GROUPS-1:0]             t310_running;
+  logic [GROUPS-1:0]             t312_running;
   logic [GROUPS-1:0]             event_overflow;
   logic [GROUPS-1:0][7:0]        n310_count;
   logic [GROUPS-1:0][7:0]        n311_count;
@@ -472,6 +476,9 @@
       .n310           (ind_n310[g]),
       .n311           (ind_n311[g]),
       .t310           (ind_t310[g]),
+      .t312           (ind_t312[g]),
+      .t312_enable    (ind_t312_enable[g]),
+      .t312_request   (t312_request[g]),
       .clear          (status_clear[g]),
       .decision_valid (decision_valid[g]),
       .decision_oos   (decision_oos[g]),
@@ -482,6 +489,7 @@
       .ind_ready      (ind_ready[g]),
       .ind_data       (ind_data[g]),
       .t310_running   (t310_running[g]),
+      .t312_running   (t312_running[g]),
       .event_overflow (event_overflow[g]),
       .n310_count     (n310_count[g]),
       .n311_count     (n311_count[g]),
@@ -612,6 +620,8 @@
     .ind_n310       (ind_n310),
     .ind_n311       (ind_n311),
     .ind_t310       (ind_t310),
+    .ind_t312       (ind_t312),
+    .ind_t312_enable (ind_t312_enable),
     .filter_k1      (filter_k1),
     .filter_k2      (filter_k2),
     .qout           (qout),
@@ -620,7 +630,9 @@
     .res_cfg2       (res_cfg2),
     .bler_table     (bler_table),
     .status_clear   (status_clear),
+    .t312_request   (t312_request),
     .t310_running   (t310_running),
+    .t312_running   (t312_running),
     .event_overflow (event_overflow),
     .n310_count     (n310_count),
     .n311_count     (n311_count),
