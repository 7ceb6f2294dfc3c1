diff -ruN a/rtl/rlm_core_regs.sv b/rtl/rlm_core_regs.sv
--- a/rtl/rlm_core_regs.sv	2026-12-26 19:29:24.516300376 +0000
+++ b/rtl/rlm_core_regs.sv	2026-12-26 19:29:24.737904902 +0000
@@ -32,8 +32,11 @@
   output logic [BLER_POINTS*BLER_W-1:0]    bler_table,
   output logic [GROUPS-1:0]                status_clear,
   output logic [GROUPS-1:0]                t312_request,
+  output logic [GROUPS-1:0]                hold_enable,
+  output logic [GROUPS-1:0]                hold_release,
   input  logic [GROUPS-1:0]                t310_running,
   input  logic [GROUPS-1:0]                t312_running,
+  input  logic [GROUPS-1:0]                failure_hold,
   input  logic [GROUPS-1:0]                event_overflow,
   input  logic [GROUPS-1:0][7:0]           n310_count,
   input  logic [GROUPS-1:0][7:0]           n311_count,
@@ -137,6 +140,7 @@
     logic [15:0]           t310_value;
     logic [7:0]            t312_value;
     logic                  t312_enable_value;
+    logic                  hold_enable_value;
 
     rlm_clock_gate u_budget_gate (
       .clk         (clk),
@@ -196,6 +200,15 @@
       end
     end
 
+    // The hold enable is on the ungated clock, with the T310 gate's enable
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        hold_enable_value <= 1'b0;
+      end else if (accepted_write && (mb_addr == T310_ADDRESS[g])) begin
+        hold_enable_value <= mb_wdata[25];
+      end
+    end
+
     assign budget[g]     = budget_value;
     assign ind_period[g] = period_value;
     assign ind_n310[g]   = n310_value;
@@ -205,6 +218,7 @@
     assign ind_t312[g]   = t312_value;
 
     assign ind_t312_enable[g] = t312_enable_value;
+    assign hold_enable[g]     = hold_enable_value;
   end
 
   assign budget1   = budget[0];
@@ -275,7 +289,7 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Status clear and T312 start
+  // Status clear, T312 start and hold release
   // ---------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -297,6 +311,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_release <= '0;
+    end else if (clear_write) begin
+      hold_release <= mb_wdata[3:2];
+    end else begin
+      hold_release <= '0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
@@ -323,11 +347,13 @@
         CORE_G2_BUDGET: read_word = 32'(budget[1]);
         CORE_G1_IND:    read_word = {5'd0, filter_k[0], ind_n311[0], ind_n310[0], ind_period[0]};
         CORE_G2_IND:    read_word = {5'd0, filter_k[1], ind_n311[1], ind_n310[1], ind_period[1]};
-        CORE_G1_T310:   read_word = {7'd0, ind_t312_enable[0], ind_t312[0], ind_t310[0]};
-        CORE_G2_T310:   read_word = {7'd0, ind_t312_enable[1], ind_t312[1], ind_t310[1]};
+        CORE_G1_T310:   read_word = {6'd0, hold_enable[0], ind_t312_enable[0], ind_t312[0], ind_t310[0]};
+        CORE_G2_T310:   read_word = {6'd0, hold_enable[1], ind_t312_enable[1], ind_t312[1], ind_t310[1]};
         CORE_QLEVEL:    read_word = {qin, qout};
-        CORE_G1_STATUS: read_word = {8'd0, n311_count[0], n310_count[0], 5'd0, t312_running[0], event_overflow[0], t310_running[0]};
-        CORE_G2_STATUS: read_word = {8'd0, n311_count[1], n310_count[1], 5'd0, t312_running[1], event_overflow[1], t310_running[1]};
+        CORE_G1_STATUS: read_word = {8'd0, n311_count[0], n310_count[0], 4'd0, failure_hold[0], t312_running[0],
+                                     event_overflow[0], t310_running[0]};
+        CORE_G2_STATUS: read_word = {8'd0, n311_count[1], n310_count[1], 4'd0, failure_hold[1], t312_running[1],
+                                     event_overflow[1], t310_running[1]};
         CORE_G1_DROPS:  read_word = {16'd0, drop_count[0]};
         CORE_G2_DROPS:  read_word = {16'd0, drop_count[1]};
         CORE_TIMEBASE:  read_word = 32'(timebase);
diff -ruN a/rtl/rlm_indication.sv b/rtl/rlm_indication.sv
--- a/rtl/rlm_indication.sv	2026-12-26 19:29:24.516227159 +0000
+++ b/rtl/rlm_indication.sv	2026-12-26 19:29:24.737574544 +0000
@@ -16,6 +16,8 @@
   input  logic [7:0]  t312,
   input  logic        t312_enable,
   input  logic        t312_request,
+  input  logic        hold_enable,
+  input  logic        hold_release,
   input  logic        clear,
   input  logic        decision_valid,
   input  logic        decision_oos,
@@ -27,6 +29,7 @@
   output logic [31:0] ind_data,
   output logic        t310_running,
   output logic        t312_running,
+  output logic        failure_hold,
   output logic        event_overflow,
   output logic [7:0]  n310_count,
   output logic [7:0]  n311_count,
@@ -157,6 +160,8 @@
   logic        running_after_expiry;
   logic [7:0]  n310_after_expiry;
   logic [7:0]  n311_after_expiry;
+  logic        hold_mask;
+  logic        evaluated_valid;
   logic        indicate_oos;
   logic        indicate_is;
   logic [7:0]  n310_incremented;
@@ -176,8 +181,12 @@
   assign n310_after_expiry    = link_failure ? 8'd0 : n310_count;
   assign n311_after_expiry    = link_failure ? 8'd0 : n311_count;
 
-  assign indicate_is  = boundary && current_valid && current_is;
-  assign indicate_oos = boundary && current_valid && current_oos && !current_is;
+  // Under the hold's mask the boundary evaluates nothing. The held slot
+  // still takes and drops decisions on the unmasked valids.
+  assign evaluated_valid = current_valid && !hold_mask;
+
+  assign indicate_is  = boundary && evaluated_valid && current_is;
+  assign indicate_oos = boundary && evaluated_valid && current_oos && !current_is;
 
   assign n310_incremented = n310_after_expiry + 8'd1;
   assign n311_incremented = n311_after_expiry + 8'd1;
@@ -252,6 +261,21 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Hold after radio link failure
+  // ---------------------------------------------------------------------------
+  // The mask reads this cycle's expiry, so the expiry's own strobe is not
+  // evaluated. An expiry wins over a release pulse of the same cycle.
+  assign hold_mask = hold_enable && (link_failure || (failure_hold && !hold_release));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      failure_hold <= 1'b0;
+    end else begin
+      failure_hold <= hold_mask;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Event words, in stream order
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/rlm_pkg.sv b/rtl/rlm_pkg.sv
--- a/rtl/rlm_pkg.sv	2026-12-26 19:29:24.515609412 +0000
+++ b/rtl/rlm_pkg.sv	2026-12-26 19:29:24.737099845 +0000
@@ -93,7 +93,7 @@
   localparam logic [5:0] CORE_ID          = 6'h2E;
   localparam logic [5:0] CORE_T312_START  = 6'h2F;
 
-  localparam logic [31:0] BLOCK_ID        = 32'h524C_4D02;
+  localparam logic [31:0] BLOCK_ID        = 32'h524C_4D03;
 
   // ---------------------------------------------------------------------------
   // Front-end register bank, word addresses
diff -ruN a/rtl/rlm_top.sv b/rtl/rlm_top.sv
--- a/rtl/rlm_top.sv	2026-12-26 19:29:24.515988181 +0000
+++ b/rtl/rlm_top.sv	2026-12-26 19:29:24.738245249 +0000
@@ -137,8 +137,11 @@
   logic [BLER_POINTS*BLER_W-1:0] bler_table;
   logic [GROUPS-1:0]             status_clear;
   logic [GROUPS-1:0]             t312_request;
+  logic [GROUPS-1:0]             hold_enable;
+  logic [GROUPS-1:0]             hold_release;
   logic [GROUPS-1:0]             t310_running;
   logic [GROUPS-1:0]             t312_running;
+  logic [GROUPS-1:0]             failure_hold;
   logic [GROUPS-1:0]             event_overflow;
   logic [GROUPS-1:0][7:0]        n310_count;
   logic [GROUPS-1:0][7:0]        n311_count;
@@ -479,6 +482,8 @@
       .t312           (ind_t312[g]),
       .t312_enable    (ind_t312_enable[g]),
       .t312_request   (t312_request[g]),
+      .hold_enable    (hold_enable[g]),
+      .hold_release   (hold_release[g]),
       .clear          (status_clear[g]),
       .decision_valid (decision_valid[g]),
       .decision_oos   (decision_oos[g]),
@@ -490,6 +495,7 @@
       .ind_data       (ind_data[g]),
       .t310_running   (t310_running[g]),
       .t312_running   (t312_running[g]),
+      .failure_hold   (failure_hold[g]),
       .event_overflow (event_overflow[g]),
       .n310_count     (n310_count[g]),
       .n311_count     (n311_count[g]),
@@ -631,8 +637,11 @@
     .bler_table     (bler_table),
     .status_clear   (status_clear),
     .t312_request   (t312_request),
+    .hold_enable    (hold_enable),
+    .hold_release   (hold_release),
     .t310_running   (t310_running),
     .t312_running   (t312_running),
+    .failure_hold   (failure_hold),
     .event_overflow (event_overflow),
     .n310_count     (n310_count),
     .n311_count     (n311_count),
