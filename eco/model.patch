diff -ru a/model/rlm_model_pkg.sv b/model/rlm_model_pkg.sv
--- a/model/rlm_model_pkg.sv	2026-12-26 03:39:29.292547021 +0000
+++ b/model/rlm_model_pkg.sv	2026-12-26 03:39:29.298353500 +0000
@@ -13,6 +13,11 @@
   localparam real PI              = 3.141592653589793;
   localparam int  Q88_ONE         = 256;
 
+  // Block identifier and the event types of release 1.1
+  localparam logic [31:0] RLM_IDENTIFIER    = 32'h524C_4D02;
+  localparam logic [3:0]  EVENT_T312_START  = 4'h6;
+  localparam logic [3:0]  EVENT_T312_EXPIRY = 4'h7;
+
   // ---------------------------------------------------------------------------
   // Types
   // ---------------------------------------------------------------------------
@@ -114,6 +119,10 @@
     return word;
   endfunction
 
+  function automatic logic [31:0] timer_word(int t310, int t312, bit t312_enable);
+    return {7'd0, t312_enable, 8'(t312), 16'(t310)};
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Gaussian noise
   // ---------------------------------------------------------------------------
@@ -551,6 +560,8 @@
     int n310;
     int n311;
     int t310;
+    int t312;
+    bit t312_enable;
 
     int frame_count;
     int strobes;
@@ -561,9 +572,19 @@
     int n311_count;
     bit t310_running;
     int timer;
+    bit t312_running;
+    int t312_timer;
 
     logic [31:0] events[$];
 
+    // Event queue behind a stream held not ready
+    int          event_depth = 8;
+    bit          stream_held;
+    bit          register_busy;
+    int          event_queued;
+    bit          overflow;
+    logic [31:0] dropped[$];
+
     function void reset();
       frame_count  = 0;
       strobes      = 0;
@@ -572,6 +593,10 @@
       n311_count   = 0;
       t310_running = 1'b0;
       timer        = 0;
+      t312_running = 1'b0;
+      t312_timer   = 0;
+      overflow     = 1'b0;
+      release_stream();
     endfunction
 
     // Front-end reset of the group: nothing is indicated before a new decision
@@ -585,25 +610,86 @@
       held_is    = in_sync;
     endfunction
 
-    // The timer steps first, on the state before the strobe, then the period's
-    // indication is evaluated; the strobe that starts T310 never decrements it.
-    function void strobe();
+    // Status register fields
+    function logic [31:0] status();
+      return {8'd0, 8'(n311_count), 8'(n310_count), 5'd0, t312_running, overflow, t310_running};
+    endfunction
+
+    // ---------------------------------------------------------------------
+    // Stream held not ready
+    // ---------------------------------------------------------------------
+    // Nothing leaves while the stream is held, so the queue only fills. The
+    // events of one strobe arrive together and the earliest are kept.
+    function void hold_stream(bit busy);
+      stream_held   = 1'b1;
+      register_busy = busy;
+      event_queued  = 0;
+      dropped.delete();
+    endfunction
+
+    function void release_stream();
+      stream_held   = 1'b0;
+      register_busy = 1'b0;
+      event_queued  = 0;
+    endfunction
+
+    function void issue(logic [31:0] word);
+      if (stream_held && !register_busy) begin
+        register_busy = 1'b1;
+      end else if (stream_held && event_queued >= event_depth) begin
+        dropped.push_back(word);
+        overflow = 1'b1;
+        return;
+      end else if (stream_held) begin
+        event_queued++;
+      end
+      events.push_back(word);
+    endfunction
+
+    // T312 start request in a cycle without a strobe
+    function void start_request();
+      if (!t312_enable || !t310_running || t312_running) return;
+      t312_running = 1'b1;
+      t312_timer   = t312;
+      issue(event_word(EVENT_T312_START, 0, frame_count));
+    endfunction
+
+    // Both timers step on the state before the strobe, and a start request of
+    // the same cycle is taken last. No timer is stepped by the strobe that
+    // starts it.
+    function void strobe(bit request = 1'b0);
       int length;
-      length      = (period == 0) ? 1 : period;
-      frame_count = (frame_count + 1) & 'hFFFF;
-      strobes     = strobes + 1;
+      bit t310_before;
+      bit t310_ended;
+      bit t310_expired;
+      bit t312_expired;
+      length       = (period == 0) ? 1 : period;
+      frame_count  = (frame_count + 1) & 'hFFFF;
+      strobes      = strobes + 1;
+      t310_before  = t310_running;
+      t310_ended   = 1'b0;
+      t310_expired = 1'b0;
+      t312_expired = 1'b0;
 
-      // T310
+      // timers
       if (t310_running) begin
-        if (timer <= 1) begin
-          t310_running = 1'b0;
-          timer        = 0;
-          n310_count   = 0;
-          n311_count   = 0;
-          events.push_back(event_word(IND_T310_EXPIRY, 0, frame_count));
-        end else begin
-          timer--;
-        end
+        if (timer <= 1) t310_expired = 1'b1;
+        else timer--;
+      end
+      if (t312_running) begin
+        if (t312_timer == 0) t312_expired = 1'b1;
+        else t312_timer--;
+      end
+      if (t310_expired || t312_expired) begin
+        t310_running = 1'b0;
+        t312_running = 1'b0;
+        t310_ended   = 1'b1;
+        timer        = 0;
+        t312_timer   = 0;
+        n310_count   = 0;
+        n311_count   = 0;
+        if (t310_expired) issue(event_word(IND_T310_EXPIRY, 0, frame_count));
+        if (t312_expired) issue(event_word(EVENT_T312_EXPIRY, 0, frame_count));
       end
 
       // indication at every period-th strobe
@@ -612,32 +698,37 @@
           n310_count = 0;
           if (t310_running) begin
             n311_count++;
-            events.push_back(event_word(IND_IN_SYNC, n311_count, frame_count));
+            issue(event_word(IND_IN_SYNC, n311_count, frame_count));
             if (n311_count >= ((n311 == 0) ? 1 : n311)) begin
-              events.push_back(event_word(IND_T310_STOP, 0, frame_count));
+              issue(event_word(IND_T310_STOP, 0, frame_count));
               t310_running = 1'b0;
+              t312_running = 1'b0;
+              t310_ended   = 1'b1;
               n311_count   = 0;
             end
           end else begin
-            events.push_back(event_word(IND_IN_SYNC, n311_count, frame_count));
+            issue(event_word(IND_IN_SYNC, n311_count, frame_count));
           end
         end else if (held_oos) begin
           n311_count = 0;
           if (!t310_running) begin
             n310_count++;
-            events.push_back(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
+            issue(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
             if (n310_count >= ((n310 == 0) ? 1 : n310)) begin
-              events.push_back(event_word(IND_T310_START, 0, frame_count));
+              issue(event_word(IND_T310_START, 0, frame_count));
               t310_running = 1'b1;
               timer        = t310;
               n310_count   = 0;
             end
           end else begin
-            events.push_back(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
+            issue(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
           end
         end
         held_valid = 1'b0;
       end
+
+      // start request of the same cycle
+      if (request && t310_before && !t310_ended) start_request();
     endfunction
   endclass
 
