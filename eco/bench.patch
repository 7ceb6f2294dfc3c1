diff -ruN a/tb/rlm_pilot_source.sv b/tb/rlm_pilot_source.sv
--- a/tb/rlm_pilot_source.sv	2026-12-26 11:17:18.425215687 +0000
+++ b/tb/rlm_pilot_source.sv	2026-12-26 11:17:18.430218451 +0000
@@ -26,6 +26,7 @@
   longint  lasts_accepted;
   int      frame_requests;
   longint  frames_sent;
+  realtime sample_time;
 
   initial begin
     valid             = 1'b0;
@@ -42,6 +43,7 @@
     lasts_accepted    = 0;
     frame_requests    = 0;
     frames_sent       = 0;
+    sample_time       = 0;
   end
 
   // ---------------------------------------------------------------------------
@@ -80,6 +82,7 @@
   // Frame strobes, one-cycle pulses
   // ---------------------------------------------------------------------------
   always @(posedge clk) begin
+    if (frame_start === 1'b1) sample_time = $realtime;
     if (frame_requests > 0 && frame_start !== 1'b1) begin
       frame_start <= #(DRIVE_DELAY) 1'b1;
       frame_requests--;
diff -ruN a/tb/rlm_tb.sv b/tb/rlm_tb.sv
--- a/tb/rlm_tb.sv	2026-12-26 11:17:18.425421872 +0000
+++ b/tb/rlm_tb.sv	2026-12-26 11:17:18.430282731 +0000
@@ -25,6 +25,19 @@
   localparam real FE2_RESET_MIN  = 50.0;
   localparam real RING_RESET_MIN = 20.0;
 
+  // Closest approach of a planned fe1 edge to a core edge
+  localparam real EDGE_MARGIN = 0.01;
+
+  // The node raises the core mailbox request this many ring_clk edges after
+  // the first byte of a write leaves the driver.
+  localparam int REQUEST_RING_EDGES = 8;
+
+  // Core cycles from the edge that takes a T312 request to its start word on
+  // the stream, and from the edge after an fe sampling edge to the first
+  // event word of that strobe
+  localparam int REQUEST_CORE_CYCLES = 7;
+  localparam int STROBE_CORE_CYCLES  = 8;
+
   real core_period;
   real ring_period;
 
@@ -233,6 +246,7 @@
   scoreboard  board;
   group_state groups[2];
   longint     core_cycle;
+  realtime    core_origin;
   bit         core_judge;
   int         ready_percent[2];
   bit         ready_hold[2];
@@ -294,12 +308,14 @@
 
   always @(posedge core_clk) begin
     core_cycle = core_cycle + 1;
+    if (core_cycle == 1) core_origin = $realtime;
     for (int g = 0; g < 2; g++) begin
       if (core_judge) begin
         if (stalled[g] && (ind_valid_bus[g] !== 1'b1 || ind_data_bus[g] !== stalled_data[g]))
           fail($sformatf("group %0d word %08h withdrawn or changed while not ready", g + 1,
                          stalled_data[g]));
         if (ind_valid_bus[g] === 1'b1 && ind_ready_bus[g] === 1'b1) begin
+          if (groups[g].recording) groups[g].stream_words.push_back(ind_data_bus[g]);
           if (ind_data_bus[g][31:28] == IND_REPORT) begin
             groups[g].take_report(ind_data_bus[g], core_cycle);
             last_report_cycle[g] = core_cycle;
@@ -307,6 +323,10 @@
           end else begin
             groups[g].got_events.push_back(ind_data_bus[g]);
             groups[g].got_event_cycle.push_back(core_cycle);
+            if (groups[g].logging) begin
+              groups[g].log_words.push_back(ind_data_bus[g]);
+              groups[g].log_times.push_back($realtime);
+            end
           end
         end
         stalled[g]      = ind_valid_bus[g] === 1'b1 && ind_ready_bus[g] !== 1'b1;
@@ -1148,6 +1168,7 @@
         in_sync_count(0, '{0, 5});
         in_sync_count(1, '{2, 6});
       join
+      t312_cases();
       drain();
       for (int g = 0; g < 2; g++)
         if (groups[g].threshold_reports == 0) fail($sformatf("group %0d: no report at a threshold", g + 1));
@@ -1203,6 +1224,627 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // T312 on the noise run's resources
+    // ---------------------------------------------------------------------------
+    int      decision_slot = 50;
+    realtime request_latency;
+    realtime strobe_latency[2];
+    int      reached_count[string];
+    string   reached_cases[$];
+
+    // Silent resources decide out of sync, strong links in sync
+    task automatic hold_decision(int g, bit oos);
+      occasion  occ;
+      channel_t channel[RESOURCES];
+      foreach (channel[r]) channel[r] = oos ? silent() : link(15.0);
+      occ = simple_occasion(g == 0 ? '{0, 5} : '{2, 6}, 12, decision_slot);
+      decision_slot = (decision_slot + 1) % 80;
+      send_occasion(g, occ, channel);
+      wait_resolved(g);
+    endtask
+
+    task automatic set_timers(int g, int t310, int t312, bit enable);
+      write_register(SPACE_CORE, g == 0 ? CORE_G1_T310 : CORE_G2_T310, timer_word(t310, t312, enable));
+    endtask
+
+    // The bank has performed the write by the time it is answered, and no
+    // strobe is in flight, so the model takes the request afterwards.
+    task automatic request_t312(logic [1:0] mask);
+      write_register(SPACE_CORE, T312_START_ADDRESS, 32'(mask));
+      for (int g = 0; g < 2; g++) if (mask[g]) groups[g].start_request();
+      wait_events(0);
+      wait_events(1);
+    endtask
+
+    task automatic strobes(int g, int count);
+      repeat (count) frame_strobe(g);
+      wait_events(g);
+    endtask
+
+    task automatic check_status(int g, string what);
+      check_register(SPACE_CORE, g == 0 ? CORE_G1_STATUS : CORE_G2_STATUS,
+                     groups[g].indication.status(), 32'h00FFFF05, $sformatf("group %0d %s", g + 1, what));
+    endtask
+
+    task automatic expect_quiet(int g, string what);
+      core_cycles(100);
+      wait_events(g);
+      while (groups[g].got_events.size() > 0) begin
+        fail($sformatf("group %0d %s: event %08h", g + 1, what, groups[g].got_events[0]));
+        void'(groups[g].got_events.pop_front());
+        void'(groups[g].got_event_cycle.pop_front());
+      end
+    endtask
+
+    // Frame field of the last logged event of a type, -1 if there is none
+    function automatic int logged_frame(int g, logic [3:0] kind);
+      int frame;
+      frame = -1;
+      foreach (groups[g].log_words[i])
+        if (groups[g].log_words[i][31:28] == kind) frame = int'(groups[g].log_words[i][15:0]);
+      return frame;
+    endfunction
+
+    function automatic int t312_frames(int g);
+      return (logged_frame(g, EVENT_T312_EXPIRY) - logged_frame(g, EVENT_T312_START)) & 'hFFFF;
+    endfunction
+
+    function automatic realtime core_edge_after(realtime moment);
+      return core_origin + core_period * ($floor((moment - core_origin) / core_period) + 1.0);
+    endfunction
+
+    function automatic bit near_core_edge(realtime moment, real margin = EDGE_MARGIN);
+      realtime phase;
+      phase = moment - core_origin - core_period * $floor((moment - core_origin) / core_period);
+      return phase < margin || phase > core_period - margin;
+    endfunction
+
+    // Core edge that takes a request whose first byte left at send
+    function automatic realtime request_edge(realtime send);
+      return core_edge_after(send + REQUEST_RING_EDGES * ring_period);
+    endfunction
+
+    // First ring edge from now whose request would be raised more than the
+    // margin from a core edge, less one ring period for the driver to start
+    task automatic ring_edge_for_request(output realtime send);
+      @(posedge ring_clk);
+      for (int rings = 2; rings < 200; rings++) begin
+        send = $realtime + rings * ring_period;
+        if (!near_core_edge(send + REQUEST_RING_EDGES * ring_period, RING_MARGIN)) begin
+          #(send - 2.0 * ring_period + 1.0 - $realtime);
+          return;
+        end
+      end
+      fail("no ring edge far enough from a core edge for a request");
+    endtask
+
+    task automatic fe_edge(int g);
+      if (g == 0) @(posedge fe1_clk);
+      else @(posedge fe2_clk);
+    endtask
+
+    function automatic realtime sample_time(int g);
+      return (g == 0) ? u_source1.sample_time : u_source2.sample_time;
+    endfunction
+
+    task automatic source_strobe(int g);
+      if (g == 0) u_source1.strobe();
+      else u_source2.strobe();
+    endtask
+
+    task automatic fe_reset(int g, logic level);
+      if (g == 0) fe1_rst_n = level;
+      else fe2_rst_n = level;
+    endtask
+
+    // Stream times of a strobe's first word after the core edge that follows
+    // its fe sampling edge, and of a lone request's start word after the core
+    // edge that takes its mailbox request. Both edges are chosen away from
+    // the edges of the other clock. T310 is stopped and N310 = 1 on entry.
+    task automatic measure_latencies(int g);
+      realtime send;
+      do begin
+        hold_decision(g, 1'b1);
+        groups[g].clear_log();
+        frame_strobe(g);
+        wait_events(g);
+      end while (near_core_edge(sample_time(g)));
+      strobe_latency[g] = groups[g].log_times[0] - core_edge_after(sample_time(g));
+
+      // T312 still disabled
+      repeat (10) @(posedge ring_clk);
+      groups[g].clear_log();
+      request_t312(2'(1 << g));
+      expect_quiet(g, "request with T312 disabled");
+      check_status(g, "T312 disabled");
+
+      set_timers(g, 200, 3, 1'b1);
+      repeat (10) @(posedge ring_clk);
+      groups[g].clear_log();
+      ring_edge_for_request(send);
+      request_t312(2'(1 << g));
+      if (groups[g].log_words.size() != 1) begin
+        fail($sformatf("group %0d T312 start not seen", g + 1));
+        request_latency = 10.0 * core_period;
+      end else if (u_ring_driver.access_sent_time > send + 0.001 || u_ring_driver.access_sent_time < send - 0.001) begin
+        fail($sformatf("group %0d reference request sent at %0.3f ns for %0.3f", g + 1,
+                       u_ring_driver.access_sent_time, send));
+        request_latency = 10.0 * core_period;
+      end else begin
+        request_latency = groups[g].log_times[0] - request_edge(send);
+      end
+      note($sformatf("group %0d T312 references: strobe %0.3f ns, request %0.3f ns", g + 1,
+                     strobe_latency[g], request_latency));
+      if (strobe_latency[g] > (STROBE_CORE_CYCLES * core_period) + 0.01
+          || strobe_latency[g] < (STROBE_CORE_CYCLES * core_period) - 0.01)
+        fail($sformatf("group %0d strobe latency %0.3f ns, not %0d core cycles", g + 1, strobe_latency[g],
+                       STROBE_CORE_CYCLES));
+      if (request_latency > (REQUEST_CORE_CYCLES * core_period) + 0.01
+          || request_latency < (REQUEST_CORE_CYCLES * core_period) - 0.01)
+        fail($sformatf("group %0d request latency %0.3f ns, not %0d core cycles", g + 1, request_latency,
+                       REQUEST_CORE_CYCLES));
+    endtask
+
+    // A start request and a frame strobe of one group, aimed so that the
+    // request arrives offset core cycles after the strobe (before it if
+    // negative). The order is taken from the core edges that follow the
+    // request's raise and the strobe's sampling edge, each planned away from
+    // the other clock's edges. The model takes both in that order, and the
+    // stream times of their first words are checked.
+    task automatic aimed_request(int g, string what, int offset, output int reached);
+      realtime fe_start;
+      realtime fe_period;
+      realtime ring_edge;
+      realtime send;
+      realtime target;
+      realtime sample;
+      realtime request_out;
+      realtime strobe_out;
+      realtime strobe_edge;
+      int      rings;
+
+      repeat (10) @(posedge ring_clk);
+      fe_edge(g);
+      fe_start = $realtime;
+      fe_edge(g);
+      fe_period = $realtime - fe_start;
+      fe_start  = $realtime;
+      @(posedge ring_clk);
+      ring_edge = $realtime;
+
+      // first ring edge whose request is raised away from a core edge and
+      // that has an fe edge in the sampling window of the strobe's core edge
+      for (rings = 0; rings < 200; rings++) begin
+        send = ring_edge + (rings + 2) * ring_period;
+        if (near_core_edge(send + REQUEST_RING_EDGES * ring_period, RING_MARGIN)) continue;
+        strobe_edge = request_edge(send) + request_latency - strobe_latency[g] - offset * core_period;
+        sample      = fe_start + fe_period * $ceil((strobe_edge - core_period + EDGE_MARGIN - fe_start) / fe_period);
+        if (sample <= strobe_edge - EDGE_MARGIN && sample >= send) break;
+      end
+      reached = offset;
+      if (rings == 200 || sample - 1.5 * fe_period < $realtime + 1.0) begin
+        fail($sformatf("group %0d T312 request at offset %0d cannot be aimed", g + 1, offset));
+        return;
+      end
+
+      groups[g].clear_log();
+      fork
+        begin
+          #(ring_edge + rings * ring_period + 1.0 - $realtime);
+          write_register(SPACE_CORE, T312_START_ADDRESS, 32'(1 << g));
+        end
+        begin
+          #(sample - 1.5 * fe_period - $realtime);
+          source_strobe(g);
+          #(sample + 0.5 - $realtime);
+          if (sample_time(g) > sample + 0.001 || sample_time(g) < sample - 0.001
+              || u_ring_driver.sent_time > send + 0.001 || u_ring_driver.sent_time < send - 0.001)
+            fail($sformatf("group %0d T312 aim missed: strobe at %0.3f ns for %0.3f, request at %0.3f ns for %0.3f",
+                           g + 1, sample_time(g), sample, u_ring_driver.sent_time, send));
+          request_out = request_edge(u_ring_driver.sent_time) + request_latency;
+          strobe_out  = core_edge_after(sample_time(g)) + strobe_latency[g];
+          reached     = int'((request_out - strobe_out) / core_period);
+          if (reached < 0) begin
+            groups[g].start_request();
+            groups[g].strobe();
+          end else if (reached == 0) begin
+            groups[g].strobe(1'b1);
+          end else begin
+            groups[g].strobe();
+            groups[g].start_request();
+          end
+        end
+      join
+      count_reached(what, reached);
+      wait_events(g);
+
+      // The first word leaves at its reference time, later ones never earlier.
+      foreach (groups[g].log_words[i]) begin
+        realtime expected;
+        expected = (groups[g].log_words[i][31:28] == EVENT_T312_START) ? request_out : strobe_out;
+        if (groups[g].log_times[i] < expected - 0.01 || (i == 0 && groups[g].log_times[i] > expected + 0.01))
+          fail($sformatf("group %0d event %08h at %0.3f ns, reference %0.3f ns", g + 1,
+                         groups[g].log_words[i], groups[g].log_times[i], expected));
+      end
+    endtask
+
+    // T312 of the given setting started at an offset from a strobe and run to
+    // its expiry, at the (setting + 1)-th strobe after the request. T310 runs
+    // on entry, and an out-of-sync decision at the expiry restarts it.
+    task automatic t312_expiry(int g, int setting, int offset);
+      int reached;
+      int remaining;
+      int frames;
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        set_timers(g, 200, setting, 1'b1);
+        hold_decision(g, 1'b1);
+        aimed_request(g, $sformatf("group %0d T312 of %0d frames", g + 1, setting), offset, reached);
+        check_status(g, "T312 started");
+        remaining = (reached < 0) ? setting : setting + 1;
+        if (remaining > 0) begin
+          strobes(g, remaining - 1);
+          hold_decision(g, 1'b1);
+          strobes(g, 1);
+        end
+        frames = t312_frames(g);
+        if (frames != setting + 1)
+          fail($sformatf("group %0d T312 of %0d frames requested at offset %0d expired after %0d frames",
+                         g + 1, setting, reached, frames));
+        check_status(g, "after T312 expiry");
+        note($sformatf("group %0d T312 of %0d frames, request %0d cycles from a strobe, expired after %0d frames",
+                       g + 1, setting, reached, frames));
+        if (reached == offset) return;
+      end
+      fail($sformatf("group %0d T312 request at offset %0d from a strobe never reached", g + 1, offset));
+    endtask
+
+    // A request around the strobe that starts T310, expires it or stops it
+    // after N311 in-sync indications. Only a request that finds T310 running
+    // before and after its cycle starts T312, which T310 then stops.
+    localparam int AT_T310_START  = 0;
+    localparam int AT_T310_EXPIRY = 1;
+    localparam int AT_T310_STOP   = 2;
+
+    task automatic t312_around(int g, int offset, int strobe_kind);
+      int reached;
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        set_timers(g, 3, 5, 1'b1);
+        hold_decision(g, 1'b1);
+        case (strobe_kind)
+          AT_T310_START: begin
+            aimed_request(g, $sformatf("group %0d request at T310 start", g + 1), offset, reached);
+            strobes(g, 3);
+          end
+          AT_T310_EXPIRY: begin
+            strobes(g, 3);
+            aimed_request(g, $sformatf("group %0d request at T310 expiry", g + 1), offset, reached);
+          end
+          default: begin
+            strobes(g, 1);
+            hold_decision(g, 1'b0);
+            strobes(g, 1);
+            hold_decision(g, 1'b0);
+            aimed_request(g, $sformatf("group %0d request at T310 stop", g + 1), offset, reached);
+          end
+        endcase
+        strobes(g, 6);
+        check_status(g, "after T310 ended");
+        if (reached == offset) return;
+      end
+      fail($sformatf("group %0d T312 request at offset %0d from a T310 strobe never reached", g + 1, offset));
+    endtask
+
+    // Every T312 case of one group. T310 is stopped on entry and exit.
+    task automatic t312_group(int g);
+      int reached;
+      int frames;
+      int settings[3] = '{0, 1, 5};
+      set_group(g, 1, 1, 2, 0, 200);
+      groups[g].logging = 1'b1;
+      measure_latencies(g);
+
+      // a running T312 ignores requests and changed settings
+      check_status(g, "T312 running");
+      request_t312(2'(1 << g));
+      expect_quiet(g, "request while T312 runs");
+      set_timers(g, 200, 9, 1'b0);
+      strobes(g, 3);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      frames = t312_frames(g);
+      if (frames != 4) fail($sformatf("group %0d T312 of 3 frames expired after %0d frames", g + 1, frames));
+
+      // expiry after requests just before, in and just after a strobe
+      foreach (settings[i])
+        for (int offset = -1; offset <= 1; offset++) t312_expiry(g, settings[i], offset);
+
+      // a request in the cycle of the T312 expiry finds T310 stopping, one a
+      // cycle earlier finds T312 running, and one a cycle later starts T312
+      // on the T310 that the out-of-sync decision restarts
+      for (int offset = -1; offset <= 1; offset++) begin
+        set_timers(g, 200, 1, 1'b1);
+        request_t312(2'(1 << g));
+        strobes(g, 1);
+        hold_decision(g, 1'b1);
+        aimed_request(g, $sformatf("group %0d request at T312 expiry", g + 1), offset, reached);
+        if (reached != offset)
+          fail($sformatf("group %0d request at offset %0d from a T312 expiry reached offset %0d", g + 1,
+                         offset, reached));
+        check_status(g, "request at a T312 expiry");
+        if (reached == 1) begin
+          strobes(g, 1);
+          hold_decision(g, 1'b1);
+          strobes(g, 1);
+          check_status(g, "after the second T312 expiry");
+        end
+      end
+
+      // N311 in-sync indications stop T310 and T312 without a T312 event
+      set_timers(g, 200, 10, 1'b1);
+      request_t312(2'(1 << g));
+      for (int n = 0; n < 2; n++) begin
+        hold_decision(g, 1'b0);
+        strobes(g, 1);
+      end
+      check_status(g, "T310 stopped by N311");
+      strobes(g, 11);
+
+      // requests around the strobes that start, expire and stop T310
+      for (int offset = -1; offset <= 1; offset++) t312_around(g, offset, AT_T310_START);
+      for (int offset = -1; offset <= 1; offset++) t312_around(g, offset, AT_T310_EXPIRY);
+      for (int offset = -1; offset <= 1; offset++) t312_around(g, offset, AT_T310_STOP);
+
+      // T310 and T312 expire on one strobe, which clears the N311 count of
+      // an earlier in-sync indication and then shows it in the next one
+      set_timers(g, 3, 2, 1'b1);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      request_t312(2'(1 << g));
+      hold_decision(g, 1'b0);
+      strobes(g, 1);
+      check_status(g, "N311 count before the double expiry");
+      strobes(g, 1);
+      hold_decision(g, 1'b0);
+      groups[g].clear_log();
+      strobes(g, 1);
+      if (groups[g].log_words.size() != 3)
+        fail($sformatf("group %0d: %0d events at the double expiry", g + 1, groups[g].log_words.size()));
+      check_status(g, "after the double expiry");
+
+      // the same with an out-of-sync decision, which starts T310 again
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      request_t312(2'(1 << g));
+      strobes(g, 2);
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      if (groups[g].log_words.size() != 4)
+        fail($sformatf("group %0d: %0d events at the double expiry", g + 1, groups[g].log_words.size()));
+      check_status(g, "after the double expiry and a new start");
+
+      // a request while the front-end reset is seen starts T312, which
+      // stands still until strobes are counted again
+      set_timers(g, 200, 1, 1'b1);
+      fe_reset(g, 1'b0);
+      groups[g].reset_front_end();
+      #(FE1_RESET_MIN + 50.0);
+      request_t312(2'(1 << g));
+      check_status(g, "request in front-end reset");
+      repeat (3) source_strobe(g);
+      #(20.0);
+      fe_reset(g, 1'b1);
+      #(200.0);
+      expect_quiet(g, "strobes in front-end reset");
+      write_after_reset(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_CTRL, 32'h1);
+      begin
+        channel_t channel[RESOURCES];
+        foreach (channel[r]) channel[r] = link(0.0);
+        send_occasion(g, simple_occasion('{0}, 1), channel);
+        source_wait_idle(g);
+      end
+      strobes(g, 1);
+      check_status(g, "one strobe after the front-end reset");
+      strobes(g, 1);
+      check_status(g, "T312 expired after the front-end reset");
+
+      // the largest setting, stepped by every strobe and not only at period
+      // boundaries
+      set_timers(g, 1000, 255, 1'b1);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      write_register(SPACE_CORE, g == 0 ? CORE_G1_IND : CORE_G2_IND, 32'h0002_0103);
+      request_t312(2'(1 << g));
+      strobes(g, 255);
+      check_status(g, "one strobe before the expiry of T312 at 255 frames");
+      strobes(g, 1);
+      check_status(g, "after the expiry of T312 at 255 frames");
+      write_register(SPACE_CORE, g == 0 ? CORE_G1_IND : CORE_G2_IND, 32'h0002_0101);
+      groups[g].logging = 1'b0;
+    endtask
+
+    // Event queue at its deepest: T310 of 1 frame, T312 of 0 frames and
+    // N310 = 1 give four events at each out-of-sync strobe and a T312 start
+    // between two. The stream is held over two strobes with a report in its
+    // register, so the ninth event, the second T310 start, finds no room.
+    localparam int WORST_EVENTS = 9;
+
+    // A silent occasion resolved by the model alone, its reports held back
+    task automatic held_oos_decision(int g);
+      occasion  occ;
+      channel_t channel[RESOURCES];
+      foreach (channel[r]) channel[r] = silent();
+      occ = simple_occasion(g == 0 ? '{0, 5} : '{2, 6}, 12, decision_slot);
+      decision_slot = (decision_slot + 1) % 80;
+      send_occasion(g, occ, channel);
+      source_wait_idle(g);
+      core_cycles(400);
+      groups[g].resolve_without_reports(core_cycle);
+    endtask
+
+    task automatic queue_worst_case(int g);
+      logic [3:0]  kinds[WORST_EVENTS] = '{IND_T310_EXPIRY, IND_T312_EXPIRY, IND_OUT_OF_SYNC,
+                                           IND_T310_START, IND_T312_START, IND_T310_EXPIRY,
+                                           IND_T312_EXPIRY, IND_OUT_OF_SYNC, IND_T310_START};
+      logic [31:0] kept[$];
+      logic [31:0] dropped[$];
+      int          reports;
+      int          events;
+
+      // T310 and T312 both due at the next strobe
+      set_timers(g, 1, 0, 1'b1);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      request_t312(2'(1 << g));
+      check_status(g, "T310 and T312 started");
+
+      // stream held with a report in its register
+      ready_hold[g]     = 1'b1;
+      groups[g].predict = 1'b1;
+      core_cycles(4);
+      held_oos_decision(g);
+      if (ind_valid_bus[g] !== 1'b1 || ind_data_bus[g][31:28] != IND_REPORT)
+        fail($sformatf("group %0d stream shows %08h before the held strobes, not a report", g + 1,
+                       ind_data_bus[g]));
+      groups[g].indication.hold_stream(1'b1);
+
+      // two strobes and a start request between them
+      frame_strobe(g);
+      core_cycles(100);
+      write_register(SPACE_CORE, T312_START_ADDRESS, 32'(1 << g));
+      groups[g].start_request();
+      held_oos_decision(g);
+      frame_strobe(g);
+      core_cycles(100);
+
+      kept    = groups[g].expected_events;
+      dropped = groups[g].indication.dropped;
+      if (kept.size() != WORST_EVENTS - 1 || dropped.size() != 1) begin
+        fail($sformatf("group %0d worst case: model keeps %0d events and drops %0d", g + 1,
+                       kept.size(), dropped.size()));
+      end else begin
+        foreach (kept[i])
+          if (kept[i][31:28] != kinds[i] || kept[i][15:0] != kept[0][15:0] + 16'(i >= 5))
+            fail($sformatf("group %0d worst case: model event %0d is %08h", g + 1, i + 1, kept[i]));
+        if (dropped[0] != event_word(kinds[WORST_EVENTS - 1], 0, int'(kept[WORST_EVENTS - 2][15:0])))
+          fail($sformatf("group %0d worst case: model drops %08h", g + 1, dropped[0]));
+      end
+      check_register(SPACE_CORE, g == 0 ? CORE_G1_STATUS : CORE_G2_STATUS,
+                     groups[g].indication.status(), 32'h00FFFF07,
+                     $sformatf("group %0d with the ninth event dropped", g + 1));
+      if (!groups[g].indication.overflow) fail($sformatf("group %0d worst case: model sets no overflow", g + 1));
+
+      // release and drain: the held report, the eight events, then the reports
+      reports = groups[g].predicted_reports.size();
+      groups[g].stream_words.delete();
+      groups[g].recording = 1'b1;
+      ready_hold[g]       = 1'b0;
+      groups[g].indication.release_stream();
+      wait_events(g);
+      core_cycles(100);
+      groups[g].recording = 1'b0;
+      events = 0;
+      foreach (groups[g].stream_words[i]) begin
+        logic [31:0] word;
+        word = groups[g].stream_words[i];
+        if (i == 0 || i > kept.size()) begin
+          if (word[31:28] != IND_REPORT)
+            fail($sformatf("group %0d drain word %0d is %08h, expected a report", g + 1, i + 1, word));
+        end else if (word != kept[i - 1]) begin
+          fail($sformatf("group %0d drain word %0d is %08h, model %08h", g + 1, i + 1, word, kept[i - 1]));
+        end else begin
+          events++;
+        end
+      end
+      if (groups[g].stream_words.size() != reports + kept.size() || events != kept.size()
+          || groups[g].predicted_reports.size() != 0)
+        fail($sformatf("group %0d drained %0d words with %0d events, expected %0d reports and %0d events",
+                       g + 1, groups[g].stream_words.size(), events, reports, kept.size()));
+      groups[g].predict = 1'b0;
+      note($sformatf("group %0d worst case: %0d events kept, %08h dropped, %0d words drained", g + 1,
+                     kept.size(), dropped.size() > 0 ? dropped[0] : 32'h0, groups[g].stream_words.size()));
+      check_register(SPACE_CORE, g == 0 ? CORE_G1_DROPS : CORE_G2_DROPS, 32'h0, 32'h0000FFFF,
+                     "no report dropped in the worst case");
+
+      // the flag stays until CLEAR, and the dropped start's T310 expires
+      check_register(SPACE_CORE, g == 0 ? CORE_G1_STATUS : CORE_G2_STATUS,
+                     groups[g].indication.status(), 32'h00FFFF07, "overflow after the drain");
+      write_register(SPACE_CORE, CORE_CLEAR, 32'(1 << g));
+      strobes(g, 1);
+      check_register(SPACE_CORE, g == 0 ? CORE_G1_STATUS : CORE_G2_STATUS,
+                     groups[g].indication.status(), 32'h00FFFF07, "after CLEAR and the T310 expiry");
+    endtask
+
+    // Requests that reached the core one cycle before, at and one cycle after
+    // their strobe, for each group and case
+    function automatic void count_reached(string what, int reached);
+      string key;
+      if (!reached_count.exists({what, " case"})) begin
+        reached_count[{what, " case"}] = 0;
+        reached_cases.push_back(what);
+      end
+      key = $sformatf("%s %0d", what, reached);
+      if (reached_count.exists(key)) reached_count[key]++;
+      else reached_count[key] = 1;
+    endfunction
+
+    task automatic report_reached();
+      foreach (reached_cases[i]) begin
+        int counts[3];
+        foreach (counts[j]) begin
+          string key;
+          key       = $sformatf("%s %0d", reached_cases[i], j - 1);
+          counts[j] = reached_count.exists(key) ? reached_count[key] : 0;
+          if (counts[j] == 0) fail($sformatf("%s: no request reached offset %0d", reached_cases[i], j - 1));
+        end
+        note($sformatf("%s: %0d requests one cycle before, %0d at and %0d one cycle after the strobe",
+                       reached_cases[i], counts[0], counts[1], counts[2]));
+      end
+    endtask
+
+    task automatic t312_cases();
+      t312_group(0);
+      t312_group(1);
+      report_reached();
+      queue_worst_case(0);
+      queue_worst_case(1);
+
+      // each group's own request bit, and both in one write
+      set_timers(0, 200, 20, 1'b1);
+      set_timers(1, 200, 2, 1'b1);
+      hold_decision(1, 1'b1);
+      strobes(1, 1);
+      request_t312(2'b01);
+      expect_quiet(0, "request without T310");
+      expect_quiet(1, "request for group 1");
+      hold_decision(0, 1'b1);
+      strobes(0, 1);
+      set_timers(1, 200, 2, 1'b0);
+      request_t312(2'b10);
+      expect_quiet(0, "request for group 2");
+      set_timers(1, 200, 2, 1'b1);
+      request_t312(2'b11);
+      check_status(0, "T312 running");
+      check_status(1, "T312 running");
+      for (int n = 0; n < 2; n++) begin
+        hold_decision(1, 1'b0);
+        strobes(1, 1);
+      end
+      check_status(1, "T310 stopped by N311");
+      strobes(1, 3);
+
+      // a core reset clears T312 and its settings
+      assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      #(CORE_RESET_MIN);
+      release_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      recover(1'b1, 1'b0, 1'b0, 1'b0);
+      for (int g = 0; g < 2; g++) begin
+        check_register(SPACE_CORE, g == 0 ? CORE_G1_STATUS : CORE_G2_STATUS, 32'h0, 32'h00FFFF07, "after core reset");
+        check_register(SPACE_CORE, g == 0 ? CORE_G1_T310 : CORE_G2_T310, 32'd100, 32'hFFFFFFFF, "after core reset");
+      end
+    endtask
+
+    // ---------------------------------------------------------------------------
     // errors: each protocol error, then a good occasion
     // ---------------------------------------------------------------------------
     task automatic send_bad(int g, occasion occ, int bad_beat, logic [2:0] resource,
@@ -1495,6 +2137,8 @@
     task automatic run_reset_core();
       logic [1:0]  status;
       logic [31:0] value;
+      logic [31:0] identifier;
+      u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd0, '0, status, identifier);
       basic_setup();
       check_both_groups();
 
@@ -1534,12 +2178,12 @@
           // a ring request in the first ring cycle after the release
           @(posedge ring_clk);
           u_ring_driver.access(CMD_READ, SPACE_CORE, CORE_ID, '0, status, value);
-          if (status == STS_ACK && value != BLOCK_ID) fail($sformatf("ID after core reset %08h", value));
+          if (status == STS_ACK && value != identifier) fail($sformatf("ID after core reset %08h", value));
         end
       join
       recover(1'b1, 1'b0, 1'b0, 1'b0);
       check_register(SPACE_CORE, CORE_CTRL, 32'h0, 32'h3, "after core reset");
-      check_register(SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF03, "after core reset");
+      check_register(SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF07, "after core reset");
       basic_setup();
       check_both_groups();
       check_both_groups(-15.0);
@@ -1687,6 +2331,8 @@
     task automatic run_reset_ring();
       logic [1:0]  status;
       logic [31:0] value;
+      logic [31:0] identifier;
+      u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd0, '0, status, identifier);
       basic_setup();
       fork
         begin
@@ -1718,7 +2364,7 @@
             @(posedge ring_clk);
             u_ring_driver.judge = 1'b1;
             u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
-            if (status != STS_ACK || value != BLOCK_ID)
+            if (status != STS_ACK || value != identifier)
               fail($sformatf("node ID after ring reset: status %0d value %08h", status, value));
             check_register(SPACE_CORE, CORE_G1_BUDGET, 32'd1000, 32'h000FFFFF, "after ring reset");
             check_register(SPACE_FE2, FE_CTRL, 32'h1, 32'h1, "after ring reset");
@@ -1812,22 +2458,23 @@
       map.push_back('{SPACE_CORE, CORE_G1_BUDGET, 32'd1000, 32'h000FFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_G2_BUDGET, 32'd1000, 32'h000FFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_G1_IND, 32'h00010101, 32'h07FFFFFF, 1, 1});
-      map.push_back('{SPACE_CORE, CORE_G1_T310, 32'd100, 32'h0000FFFF, 1, 1});
+      map.push_back('{SPACE_CORE, CORE_G1_T310, 32'd100, 32'h01FFFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_G2_IND, 32'h00010101, 32'h07FFFFFF, 1, 1});
-      map.push_back('{SPACE_CORE, CORE_G2_T310, 32'd100, 32'h0000FFFF, 1, 1});
+      map.push_back('{SPACE_CORE, CORE_G2_T310, 32'd100, 32'h01FFFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_QLEVEL, {16'(QIN_RESET), 16'(QOUT_RESET)}, 32'hFFFFFFFF, 1, 1});
       for (int r = 0; r < 16; r++)
         map.push_back('{SPACE_CORE, 6'(CORE_G1_RES0 + r), 32'h0, 32'h07FF7FFF, 1, 1});
       for (int i = 0; i < 16; i++)
         map.push_back('{SPACE_CORE, 6'(CORE_BLER0 + i), {16'(BLER_RESET[2 * i + 1]), 16'(BLER_RESET[2 * i])},
                         32'hFFFFFFFF, 1, 1});
-      map.push_back('{SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF03, 0, 1});
+      map.push_back('{SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF07, 0, 1});
       map.push_back('{SPACE_CORE, CORE_G1_DROPS, 32'h0, 32'h0000FFFF, 0, 1});
-      map.push_back('{SPACE_CORE, CORE_G2_STATUS, 32'h0, 32'h00FFFF03, 0, 1});
+      map.push_back('{SPACE_CORE, CORE_G2_STATUS, 32'h0, 32'h00FFFF07, 0, 1});
       map.push_back('{SPACE_CORE, CORE_G2_DROPS, 32'h0, 32'h0000FFFF, 0, 1});
       map.push_back('{SPACE_CORE, CORE_CLEAR, 32'h0, 32'hFFFFFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_TIMEBASE, 32'h0, 32'h0, 0, 1});
-      map.push_back('{SPACE_CORE, CORE_ID, BLOCK_ID, 32'hFFFFFFFF, 0, 1});
+      map.push_back('{SPACE_CORE, CORE_ID, RLM_IDENTIFIER, 32'hFFFFFFFF, 0, 1});
+      map.push_back('{SPACE_CORE, T312_START_ADDRESS, 32'h0, 32'hFFFFFFFF, 1, 1});
       for (int g = 0; g < 2; g++) begin
         logic [1:0] space;
         space = (g == 0) ? SPACE_FE1 : SPACE_FE2;
@@ -1936,12 +2583,24 @@
       // node register, answered at once
       expect_status(CMD_READ, SPACE_NODE, 6'd0, '0, STS_ACK, "node ID");
       u_ring_driver.request_once(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
-      if (value != BLOCK_ID) fail($sformatf("node ID %08h", value));
+      if (value != RLM_IDENTIFIER) fail($sformatf("node ID %08h", value));
       u_ring_driver.access(CMD_WRITE, SPACE_NODE, 6'd0, 32'h1234, status, value);
       if (status != STS_ERROR) fail("write to the node ID accepted");
       u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd1, '0, status, value);
       if (status != STS_ERROR) fail("node register 1 mapped");
 
+      // node ID while the core is in reset, core ID after it
+      assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      #(CORE_RESET_MIN);
+      repeat (4) @(posedge ring_clk);
+      u_ring_driver.request_once(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
+      if (status != STS_ACK || value != RLM_IDENTIFIER)
+        fail($sformatf("node ID in core reset: status %0d value %08h", status, value));
+      expect_status(CMD_READ, SPACE_CORE, CORE_ID, '0, STS_ERROR, "core ID in core reset");
+      release_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      recover(1'b1, 1'b0, 1'b0, 1'b0);
+      check_register(SPACE_CORE, CORE_ID, RLM_IDENTIFIER, '1, "after core reset");
+
       // reset values
       foreach (map[i]) begin
         if (map[i].mask != 0) check_register(map[i].space, map[i].address, map[i].reset_value,
@@ -1952,7 +2611,7 @@
       foreach (map[i]) begin
         pattern = $urandom();
         if (map[i].address == CORE_CTRL && map[i].space == SPACE_CORE) pattern[1:0] = 2'b00;
-        if (map[i].writable && !(map[i].space == SPACE_CORE && map[i].address == CORE_CLEAR)
+        if (map[i].writable && !(map[i].space == SPACE_CORE && map[i].address inside {CORE_CLEAR, T312_START_ADDRESS})
             && !(map[i].space != SPACE_CORE && map[i].address == FE_CLEAR)) begin
           write_register(map[i].space, map[i].address, pattern);
           check_register(map[i].space, map[i].address, pattern, map[i].mask, "written");
@@ -1972,7 +2631,7 @@
       end
 
       // unmapped addresses
-      for (int address = 6'h2F; address < 64; address += 3) begin
+      for (int address = 6'h30; address < 64; address += 3) begin
         u_ring_driver.access(CMD_READ, SPACE_CORE, 6'(address), '0, status, value);
         if (status != STS_ERROR) fail($sformatf("core register %02h mapped", address));
         u_ring_driver.access(CMD_WRITE, SPACE_CORE, 6'(address), '1, status, value);
diff -ruN a/tb/rlm_tb_pkg.sv b/tb/rlm_tb_pkg.sv
--- a/tb/rlm_tb_pkg.sv	2026-12-26 11:17:18.425549101 +0000
+++ b/tb/rlm_tb_pkg.sv	2026-12-26 11:17:18.429737030 +0000
@@ -40,6 +40,9 @@
   // model's own rounding adds half an LSB.
   localparam int SINR_TOLERANCE_SAMPLE = 26;
 
+  // Write-only T312 start register of the core bank, one bit per group
+  localparam logic [5:0] T312_START_ADDRESS = 6'h2F;
+
   function automatic bit inside_span(int value);
     return value >= -20 * 256 && value <= 11 * 256;
   endfunction
@@ -83,6 +86,11 @@
     int               predicted_floor[$];
     logic [31:0]      got_events[$];
     longint           got_event_cycle[$];
+    bit               logging;
+    logic [31:0]      log_words[$];
+    realtime          log_times[$];
+    bit               recording;
+    logic [31:0]      stream_words[$];
 
     bit     flush;
     bit     predict;
@@ -123,11 +131,13 @@
     // Core bank back to its reset values
     function void reset_core();
       indication.reset();
-      indication.period = 1;
-      indication.n310   = 1;
-      indication.n311   = 1;
-      indication.t310   = 100;
-      mapper.shift      = 0;
+      indication.period      = 1;
+      indication.n310        = 1;
+      indication.n311        = 1;
+      indication.t310        = 100;
+      indication.t312        = 0;
+      indication.t312_enable = 1'b0;
+      mapper.shift           = 0;
       mapper.clear();
       foreach (cfg[r]) begin
         cfg[r]           = '{default: 0};
@@ -315,12 +325,22 @@
     // -------------------------------------------------------------------------
     // Indications
     // -------------------------------------------------------------------------
-    function void strobe();
-      indication.strobe();
+    function void strobe(bit request = 1'b0);
+      indication.strobe(request);
       while (indication.events.size() > 0) expected_events.push_back(indication.events.pop_front());
       toggles++;
     endfunction
 
+    function void start_request();
+      indication.start_request();
+      while (indication.events.size() > 0) expected_events.push_back(indication.events.pop_front());
+    endfunction
+
+    function void clear_log();
+      log_words.delete();
+      log_times.delete();
+    endfunction
+
     // Pair received events with expected ones in order
     function void match_events();
       logic [31:0] word;
@@ -374,8 +394,16 @@
           groups[g].indication.n311   = int'(value[23:16]);
           groups[g].mapper.shift      = int'(value[26:24]);
         end
-        CORE_G1_T310: groups[0].indication.t310 = int'(value[15:0]);
-        CORE_G2_T310: groups[1].indication.t310 = int'(value[15:0]);
+        CORE_G1_T310, CORE_G2_T310: begin
+          g = (address == CORE_G1_T310) ? 0 : 1;
+          groups[g].indication.t310        = int'(value[15:0]);
+          groups[g].indication.t312        = int'(value[23:16]);
+          groups[g].indication.t312_enable = value[24];
+        end
+        CORE_CLEAR: begin
+          if (value[0]) groups[0].indication.overflow = 1'b0;
+          if (value[1]) groups[1].indication.overflow = 1'b0;
+        end
         CORE_QLEVEL: begin
           qout = int'(value[15:0]);
           qin  = int'(value[31:16]);
