diff -ruN a/tb/rlm_tb.sv b/tb/rlm_tb.sv
--- a/tb/rlm_tb.sv	2026-12-26 19:04:55.976774821 +0000
+++ b/tb/rlm_tb.sv	2026-12-26 19:29:20.309261649 +0000
@@ -2472,7 +2472,7 @@
       map.push_back('{SPACE_CORE, CORE_G2_DROPS, 32'h0, 32'h0000FFFF, 0, 1});
       map.push_back('{SPACE_CORE, CORE_CLEAR, 32'h0, 32'hFFFFFFFF, 1, 1});
       map.push_back('{SPACE_CORE, CORE_TIMEBASE, 32'h0, 32'h0, 0, 1});
-      map.push_back('{SPACE_CORE, CORE_ID, RLM_IDENTIFIER, 32'hFFFFFFFF, 0, 1});
+      map.push_back('{SPACE_CORE, CORE_ID, BLOCK_IDENTIFIER, 32'hFFFFFFFF, 0, 1});
       map.push_back('{SPACE_CORE, T312_START_ADDRESS, 32'h0, 32'hFFFFFFFF, 1, 1});
       for (int g = 0; g < 2; g++) begin
         logic [1:0] space;
@@ -2583,7 +2583,7 @@
       // node register, answered at once
       expect_status(CMD_READ, SPACE_NODE, 6'd0, '0, STS_ACK, "node ID");
       u_ring_driver.request_once(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
-      if (value != RLM_IDENTIFIER) fail($sformatf("node ID %08h", value));
+      if (value != BLOCK_IDENTIFIER) fail($sformatf("node ID %08h", value));
       u_ring_driver.access(CMD_WRITE, SPACE_NODE, 6'd0, 32'h1234, status, value);
       if (status != STS_ERROR) fail("write to the node ID accepted");
       u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd1, '0, status, value);
@@ -2594,12 +2594,12 @@
       #(CORE_RESET_MIN);
       repeat (4) @(posedge ring_clk);
       u_ring_driver.request_once(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
-      if (status != STS_ACK || value != RLM_IDENTIFIER)
+      if (status != STS_ACK || value != BLOCK_IDENTIFIER)
         fail($sformatf("node ID in core reset: status %0d value %08h", status, value));
       expect_status(CMD_READ, SPACE_CORE, CORE_ID, '0, STS_ERROR, "core ID in core reset");
       release_resets(1'b1, 1'b0, 1'b0, 1'b0);
       recover(1'b1, 1'b0, 1'b0, 1'b0);
-      check_register(SPACE_CORE, CORE_ID, RLM_IDENTIFIER, '1, "after core reset");
+      check_register(SPACE_CORE, CORE_ID, BLOCK_IDENTIFIER, '1, "after core reset");
 
       // reset values
       foreach (map[i]) begin
@@ -2700,6 +2700,614 @@
       drain();
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Hold after radio link failure: common steps
+    // ---------------------------------------------------------------------------
+    function automatic logic [5:0] status_address(int g);
+      return (g == 0) ? CORE_G1_STATUS : CORE_G2_STATUS;
+    endfunction
+
+    function automatic logic [5:0] timer_address(int g);
+      return (g == 0) ? CORE_G1_T310 : CORE_G2_T310;
+    endfunction
+
+    task automatic set_hold_timers(int g, int t310, int t312, bit t312_enable, bit hold_enable);
+      write_register(SPACE_CORE, timer_address(g), timer_word(t310, t312, t312_enable, hold_enable));
+    endtask
+
+    task automatic release_hold(int g);
+      write_register(SPACE_CORE, CORE_CLEAR, 32'(4 << g));
+    endtask
+
+    // The caller states the hold it expects, so the model is checked too
+    // before the block is compared with it.
+    task automatic check_hold(int g, bit expected, string what);
+      if (groups[g].indication.hold != expected)
+        fail($sformatf("group %0d %s: model hold %0b, expected %0b", g + 1, what,
+                       groups[g].indication.hold, expected));
+      check_register(SPACE_CORE, status_address(g), groups[g].indication.status(), 32'h00FFFF0F,
+                     $sformatf("group %0d %s", g + 1, what));
+    endtask
+
+    // Event types on the stream since the log was cleared, in order
+    task automatic expect_words(int g, logic [3:0] kinds[$], string what);
+      string seen;
+      string wanted;
+      bit    differ;
+      core_cycles(30);
+      differ = groups[g].log_words.size() != kinds.size();
+      foreach (kinds[i])
+        if (!differ && groups[g].log_words[i][31:28] != kinds[i]) differ = 1'b1;
+      if (differ) begin
+        seen   = "";
+        wanted = "";
+        foreach (groups[g].log_words[i]) seen = {seen, $sformatf(" %08h", groups[g].log_words[i])};
+        foreach (kinds[i]) wanted = {wanted, $sformatf(" %0d", kinds[i])};
+        fail($sformatf("group %0d %s: events%s, expected types%s", g + 1, what, seen, wanted));
+      end
+    endtask
+
+    task automatic hold_settings();
+      set_group(0, 1, 1, 2, 0, 200);
+      set_group(1, 1, 1, 2, 0, 200);
+      set_resource(0, 0, csirs(33, 0));
+      set_resource(0, 5, csirs(34, 40));
+      set_resource(1, 2, ssb(3, 404, 0));
+      set_resource(1, 6, csirs(35, 0));
+      enable_all();
+      groups[0].logging = 1'b1;
+      groups[1].logging = 1'b1;
+    endtask
+
+    // Every sequence starts from all four resets at their minimum lengths
+    // and ready streams, so it can follow another in one run.
+    task automatic hold_restart();
+      ready_percent = '{100, 100};
+      ready_hold    = '{1'b0, 1'b0};
+      set_gap(0, 0);
+      set_gap(1, 0);
+      resets_together();
+      recover(1'b1, 1'b1, 1'b1, 1'b1);
+    endtask
+
+    task automatic hold_setup();
+      hold_restart();
+      hold_settings();
+    endtask
+
+    // A decision of the kind hold_decision makes, without waiting for it
+    task automatic send_decision(int g, bit oos);
+      occasion  occ;
+      channel_t channel[RESOURCES];
+      foreach (channel[r]) channel[r] = oos ? silent() : link(15.0);
+      occ = simple_occasion(g == 0 ? '{0, 5} : '{2, 6}, 12, decision_slot);
+      decision_slot = (decision_slot + 1) % 80;
+      send_occasion(g, occ, channel);
+    endtask
+
+    // T310 of one frame run to its expiry with the enable set. T310 must be
+    // stopped or at its last frame on entry.
+    task automatic enter_hold(int g);
+      set_hold_timers(g, 1, 0, 1'b0, 1'b1);
+      if (groups[g].indication.hold) return;
+      if (groups[g].indication.t310_running && groups[g].indication.timer > 1)
+        fail($sformatf("group %0d T310 at %0d frames before a hold", g + 1, groups[g].indication.timer));
+      if (!groups[g].indication.t310_running) begin
+        hold_decision(g, 1'b1);
+        strobes(g, 1);
+      end
+      strobes(g, 1);
+      check_hold(g, 1'b1, "hold entered");
+    endtask
+
+    // Held, with an out-of-sync decision in the held slot
+    task automatic prepare_held(int g);
+      enter_hold(g);
+      hold_decision(g, 1'b1);
+    endtask
+
+    // Not held, T310 at its last frame, an out-of-sync decision held
+    task automatic prepare_running(int g, bit enable);
+      if (groups[g].indication.hold) release_hold(g);
+      set_hold_timers(g, 1, 0, 1'b0, enable);
+      if (!groups[g].indication.t310_running) begin
+        hold_decision(g, 1'b1);
+        strobes(g, 1);
+      end
+      hold_decision(g, 1'b1);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // hold_expiry: set by either expiry, the mask, the register bits
+    // ---------------------------------------------------------------------------
+    task automatic hold_registers();
+      for (int g = 0; g < 2; g++) begin
+        check_register(SPACE_CORE, timer_address(g), 32'd100, '1, "reset value");
+        check_register(SPACE_CORE, status_address(g), 32'h0, '1, "reset value");
+        write_register(SPACE_CORE, timer_address(g), 32'hFFFF_FFFF);
+        check_register(SPACE_CORE, timer_address(g), 32'h03FF_FFFF, '1, "all ones written");
+        check_register(SPACE_CORE, status_address(g), 32'h0, '1, "enable alone");
+        write_register(SPACE_CORE, timer_address(g), timer_word(300, 7, 1'b0, 1'b1));
+        check_register(SPACE_CORE, timer_address(g), timer_word(300, 7, 1'b0, 1'b1), '1, "hold enable alone");
+        write_register(SPACE_CORE, timer_address(g), 32'd200);
+        check_register(SPACE_CORE, timer_address(g), 32'd200, '1, "hold enable cleared");
+      end
+      write_register(SPACE_CORE, CORE_CLEAR, 32'hC);
+      check_register(SPACE_CORE, CORE_CLEAR, 32'h0, '1, "after the release bits");
+      check_register(SPACE_CORE, CORE_ID, BLOCK_IDENTIFIER, '1, "identifier");
+    endtask
+
+    task automatic hold_expiry_group(int g);
+      int other;
+      int reports;
+      other = 1 - g;
+
+      // T310 expiry: the expiry word alone, though N310 is 1
+      set_hold_timers(g, 1, 0, 1'b0, 1'b1);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      check_hold(g, 1'b0, "T310 running with the hold enabled");
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_T310_EXPIRY}, "T310 expiry under the hold enable");
+      check_hold(g, 1'b1, "after the T310 expiry");
+
+      // masked indications and ignored T312 requests, reports carry on
+      set_hold_timers(g, 1, 0, 1'b1, 1'b1);
+      reports = groups[g].reports_checked;
+      groups[g].clear_log();
+      for (int n = 0; n < 4; n++) begin
+        hold_decision(g, n % 2 == 0);
+        strobes(g, 1);
+        request_t312(2'(1 << g));
+      end
+      expect_words(g, '{}, "decisions and T312 requests under the hold");
+      if (groups[g].reports_checked - reports != 8)
+        fail($sformatf("group %0d: %0d reports under the hold, expected 8", g + 1,
+                       groups[g].reports_checked - reports));
+      check_hold(g, 1'b1, "after four decisions under the hold");
+
+      // the other group still evaluates
+      hold_decision(other, 1'b0);
+      groups[other].clear_log();
+      strobes(other, 1);
+      expect_words(other, '{IND_IN_SYNC}, "beside a held group");
+
+      // a decision consumed under the hold is gone after the release
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      release_hold(g);
+      check_hold(g, 1'b0, "after CLEAR");
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{}, "first boundary after the release");
+      set_hold_timers(g, 200, 1, 1'b1, 1'b1);
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_OUT_OF_SYNC, IND_T310_START}, "first decision after the release");
+
+      // T312 expiry
+      request_t312(2'(1 << g));
+      strobes(g, 1);
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{EVENT_T312_EXPIRY}, "T312 expiry under the hold enable");
+      check_hold(g, 1'b1, "after the T312 expiry");
+
+      // both expiries on one strobe
+      release_hold(g);
+      set_hold_timers(g, 1, 0, 1'b1, 1'b1);
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      request_t312(2'(1 << g));
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_T310_EXPIRY, EVENT_T312_EXPIRY}, "double expiry under the hold enable");
+      check_hold(g, 1'b1, "after the double expiry");
+
+      // enable written 0 while held, then the behaviour of release 2.1
+      set_hold_timers(g, 1, 0, 1'b0, 1'b0);
+      check_hold(g, 1'b0, "enable written 0 under the hold");
+      hold_decision(g, 1'b1);
+      strobes(g, 1);
+      hold_decision(g, 1'b1);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_T310_EXPIRY, IND_OUT_OF_SYNC, IND_T310_START}, "T310 expiry with the enable at 0");
+      check_hold(g, 1'b0, "T310 expiry with the enable at 0");
+
+      // enable set again, then CLEAR bits of the flags and of the other group
+      set_hold_timers(g, 1, 0, 1'b0, 1'b1);
+      check_hold(g, 1'b0, "enable set again");
+      strobes(g, 1);
+      check_hold(g, 1'b1, "T310 expiry without a decision");
+      write_register(SPACE_CORE, CORE_CLEAR, 32'h3 | 32'(4 << other));
+      check_hold(g, 1'b1, "after CLEAR of the flags and the other hold");
+      release_hold(g);
+      check_hold(g, 1'b0, "after CLEAR");
+      release_hold(g);
+      check_hold(g, 1'b0, "CLEAR without a hold");
+      hold_decision(g, 1'b0);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_IN_SYNC}, "in sync after the release");
+      set_hold_timers(g, 200, 0, 1'b0, 1'b0);
+    endtask
+
+    // Both groups held, each released by its own bit
+    task automatic both_held();
+      enter_hold(0);
+      enter_hold(1);
+      release_hold(0);
+      check_hold(0, 1'b0, "released");
+      check_hold(1, 1'b1, "beside the release of group 1");
+      hold_decision(1, 1'b0);
+      hold_decision(0, 1'b0);
+      groups[0].clear_log();
+      groups[1].clear_log();
+      strobes(0, 1);
+      strobes(1, 1);
+      expect_words(0, '{IND_IN_SYNC}, "released beside a held group");
+      expect_words(1, '{}, "held beside a released group");
+      release_hold(1);
+      check_hold(1, 1'b0, "released");
+    endtask
+
+    task automatic run_hold_expiry();
+      hold_restart();
+      hold_registers();
+      hold_settings();
+      hold_expiry_group(0);
+      hold_expiry_group(1);
+      both_held();
+      drain();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // hold_release: release, enable and expiry aimed at one another
+    // ---------------------------------------------------------------------------
+    // A CLEAR or Gn_T310 write takes effect in the cycle after the bank
+    // performs it, as a T312 request does, so it is aimed like aimed_request
+    // to land offset core cycles after a strobe of group g. The model takes
+    // the write first when it lands in the strobe's cycle or earlier, which
+    // gives a release or an enable change precedence over a boundary there.
+    task automatic aimed_write(int g, logic [5:0] address, logic [31:0] value, string what,
+                               int offset, output int reached);
+      realtime     fe_start;
+      realtime     fe_period;
+      realtime     ring_edge;
+      realtime     send;
+      realtime     sample;
+      realtime     strobe_edge;
+      realtime     strobe_out;
+      int          rings;
+      logic [1:0]  status;
+      logic [31:0] answer;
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
+      for (rings = 0; rings < 200; rings++) begin
+        send = ring_edge + (rings + 2) * ring_period;
+        if (near_core_edge(send + REQUEST_RING_EDGES * ring_period, RING_MARGIN)) continue;
+        strobe_edge = request_edge(send) + request_latency - strobe_latency[g] - offset * core_period;
+        sample      = fe_start + fe_period * $ceil((strobe_edge - core_period + EDGE_MARGIN - fe_start) / fe_period);
+        if (sample <= strobe_edge - EDGE_MARGIN && sample >= send) break;
+      end
+      reached = offset;
+      if (rings == 200 || sample - 1.5 * fe_period < $realtime + 1.0) begin
+        fail($sformatf("%s at offset %0d cannot be aimed", what, offset));
+        return;
+      end
+
+      groups[g].clear_log();
+      fork
+        begin
+          #(ring_edge + rings * ring_period + 1.0 - $realtime);
+          u_ring_driver.access(CMD_WRITE, SPACE_CORE, address, value, status, answer);
+          if (status != STS_ACK) fail($sformatf("%s answered %0d", what, status));
+        end
+        begin
+          #(sample - 1.5 * fe_period - $realtime);
+          source_strobe(g);
+          #(sample + 0.5 - $realtime);
+          if (sample_time(g) > sample + 0.001 || sample_time(g) < sample - 0.001
+              || u_ring_driver.sent_time > send + 0.001 || u_ring_driver.sent_time < send - 0.001)
+            fail($sformatf("%s aim missed: strobe at %0.3f ns for %0.3f, write at %0.3f ns for %0.3f",
+                           what, sample_time(g), sample, u_ring_driver.sent_time, send));
+          strobe_out = core_edge_after(sample_time(g)) + strobe_latency[g];
+          reached    = int'((request_edge(u_ring_driver.sent_time) + request_latency - strobe_out) / core_period);
+          if (reached <= 0) begin
+            board.apply_write(SPACE_CORE, address, value);
+            groups[g].strobe();
+          end else begin
+            groups[g].strobe();
+            board.apply_write(SPACE_CORE, address, value);
+          end
+        end
+      join
+      count_reached(what, reached);
+      wait_events(g);
+      if (groups[g].log_words.size() > 0
+          && (groups[g].log_times[0] < strobe_out - 0.01 || groups[g].log_times[0] > strobe_out + 0.01))
+        fail($sformatf("%s: first event %08h at %0.3f ns, reference %0.3f ns", what,
+                       groups[g].log_words[0], groups[g].log_times[0], strobe_out));
+    endtask
+
+    localparam int RELEASE_AT_BOUNDARY        = 0;
+    localparam int RELEASE_AT_EXPIRY          = 1;
+    localparam int ENABLE_CLEARED_AT_BOUNDARY = 2;
+    localparam int ENABLE_SET_AT_EXPIRY       = 3;
+    localparam int ENABLE_CLEARED_AT_EXPIRY   = 4;
+
+    // One write aimed at a strobe, with the event types and the hold that
+    // the interface gives for the write landing before, in or after the
+    // strobe's cycle
+    task automatic aimed_case(int g, int kind, int offset);
+      string       what;
+      string       label;
+      logic [5:0]  address;
+      logic [31:0] value;
+      logic [3:0]  kinds[$];
+      bit          hold;
+      int          reached;
+
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        case (kind)
+          RELEASE_AT_BOUNDARY, ENABLE_CLEARED_AT_BOUNDARY: prepare_held(g);
+          ENABLE_SET_AT_EXPIRY:                            prepare_running(g, 1'b0);
+          default:                                         prepare_running(g, 1'b1);
+        endcase
+        case (kind)
+          RELEASE_AT_BOUNDARY:        what = "release at a boundary";
+          RELEASE_AT_EXPIRY:          what = "release at an expiry";
+          ENABLE_CLEARED_AT_BOUNDARY: what = "enable cleared at a boundary";
+          ENABLE_SET_AT_EXPIRY:       what = "enable set at an expiry";
+          default:                    what = "enable cleared at an expiry";
+        endcase
+        label   = $sformatf("group %0d %s", g + 1, what);
+        address = (kind == RELEASE_AT_BOUNDARY || kind == RELEASE_AT_EXPIRY) ? CORE_CLEAR : timer_address(g);
+        value   = (address == CORE_CLEAR) ? 32'(4 << g)
+                                          : timer_word(1, 0, 1'b0, kind == ENABLE_SET_AT_EXPIRY);
+        aimed_write(g, address, value, label, offset, reached);
+
+        kinds.delete();
+        case (kind)
+          RELEASE_AT_BOUNDARY, ENABLE_CLEARED_AT_BOUNDARY: begin
+            if (reached <= 0) kinds = '{IND_OUT_OF_SYNC, IND_T310_START};
+            hold = 1'b0;
+          end
+          RELEASE_AT_EXPIRY: begin
+            kinds = '{IND_T310_EXPIRY};
+            hold  = reached <= 0;
+          end
+          ENABLE_SET_AT_EXPIRY: begin
+            kinds = (reached <= 0) ? '{IND_T310_EXPIRY} : '{IND_T310_EXPIRY, IND_OUT_OF_SYNC, IND_T310_START};
+            hold  = reached <= 0;
+          end
+          default: begin
+            kinds = (reached <= 0) ? '{IND_T310_EXPIRY, IND_OUT_OF_SYNC, IND_T310_START} : '{IND_T310_EXPIRY};
+            hold  = 1'b0;
+          end
+        endcase
+        expect_words(g, kinds, $sformatf("%s %0d cycles after the strobe", what, reached));
+        check_hold(g, hold, $sformatf("%s %0d cycles after the strobe", what, reached));
+        note($sformatf("%s %0d cycles after the strobe: %0d events, hold %0b", label, reached,
+                       groups[g].log_words.size(), hold));
+        if (reached == offset) return;
+      end
+      fail($sformatf("%s at offset %0d never reached", label, offset));
+    endtask
+
+    task automatic hold_release_group(int g);
+      set_group(g, 1, 1, 2, 0, 200);
+      measure_latencies(g);
+
+      // the reference T312 expires into a hold
+      set_hold_timers(g, 1, 0, 1'b0, 1'b1);
+      for (int n = 0; n < 6 && !groups[g].indication.hold; n++) strobes(g, 1);
+      check_hold(g, 1'b1, "T312 expiry after the reference request");
+
+      for (int kind = RELEASE_AT_BOUNDARY; kind <= ENABLE_CLEARED_AT_EXPIRY; kind++)
+        for (int offset = -1; offset <= 1; offset++) aimed_case(g, kind, offset);
+
+      if (groups[g].indication.hold) release_hold(g);
+      set_hold_timers(g, 1, 0, 1'b0, 1'b0);
+      if (groups[g].indication.t310_running) strobes(g, 1);
+      check_hold(g, 1'b0, "after the aimed writes");
+    endtask
+
+    task automatic run_hold_release();
+      hold_setup();
+      hold_release_group(0);
+      hold_release_group(1);
+      report_reached();
+      drain();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // hold_reset: each reset alone with both groups held, then all together
+    // ---------------------------------------------------------------------------
+    // A grid of group 1 being read and an occasion of group 2 waiting
+    task automatic traffic_in_flight();
+      occasion  occ;
+      channel_t channel[RESOURCES];
+      longint   accepted;
+      foreach (channel[r]) channel[r] = link(6.0);
+      occ = new();
+      for (int symbol = 0; symbol < 8; symbol++) occ.add_run(0, 1, symbol, 64);
+      accepted = lasts_accepted(0);
+      send_occasion(0, occ, channel);
+      send_decision(1, 1'b0);
+      while (lasts_accepted(0) == accepted) @(posedge core_clk);
+      core_cycles(60);
+    endtask
+
+    task automatic hold_core_reset();
+      logic [1:0]  status;
+      logic [31:0] value;
+      enter_hold(0);
+      enter_hold(1);
+      traffic_in_flight();
+      assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      #(CORE_RESET_MIN);
+      release_resets(1'b1, 1'b0, 1'b0, 1'b0);
+
+      // first ring cycle after the release
+      @(posedge ring_clk);
+      u_ring_driver.access(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, status, value);
+      if (status == STS_ACK && value != 32'd100)
+        fail($sformatf("group 1 T310 register %08h in the first access after a core reset", value));
+      else if (status != STS_ACK && status != STS_ERROR)
+        fail($sformatf("first access after a core reset answered %0d", status));
+      recover(1'b1, 1'b0, 1'b0, 1'b0);
+
+      for (int g = 0; g < 2; g++) begin
+        check_register(SPACE_CORE, timer_address(g), 32'd100, '1, "after core reset");
+        check_hold(g, 1'b0, "after core reset");
+      end
+      hold_settings();
+      for (int g = 0; g < 2; g++) begin
+        hold_decision(g, 1'b0);
+        groups[g].clear_log();
+        strobes(g, 1);
+        expect_words(g, '{IND_IN_SYNC}, "after core reset");
+      end
+    endtask
+
+    task automatic hold_fe_reset(int g);
+      logic [1:0]  status;
+      logic [31:0] value;
+      longint      accepted;
+      enter_hold(0);
+      enter_hold(1);
+      accepted = lasts_accepted(g);
+      send_decision(g, 1'b0);
+      send_decision(1 - g, 1'b1);
+      while (lasts_accepted(g) == accepted) @(posedge core_clk);
+      assert_resets(1'b0, g == 0, g == 1, 1'b0);
+      #(g == 0 ? FE1_RESET_MIN : FE2_RESET_MIN);
+      release_resets(1'b0, g == 0, g == 1, 1'b0);
+
+      // first ring cycle after the release
+      @(posedge ring_clk);
+      u_ring_driver.access(CMD_READ, SPACE_CORE, status_address(g), '0, status, value);
+      if (status != STS_ACK || value[3] !== 1'b1)
+        fail($sformatf("group %0d status %08h (answer %0d) in the first access after its front-end reset",
+                       g + 1, value, status));
+      recover(1'b0, g == 0, g == 1, 1'b0);
+      write_after_reset(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_CTRL, 32'h1);
+      send_decision(g, 1'b0);
+      source_wait_idle(g);
+      wait_resolved(1 - g);
+
+      check_register(SPACE_CORE, timer_address(g), timer_word(1, 0, 1'b0, 1'b1), '1, "after front-end reset");
+      check_hold(0, 1'b1, "after a front-end reset");
+      check_hold(1, 1'b1, "after a front-end reset");
+      for (int h = 0; h < 2; h++) begin
+        hold_decision(h, 1'b0);
+        groups[h].clear_log();
+        strobes(h, 1);
+        expect_words(h, '{}, "held after a front-end reset");
+      end
+      release_hold(g);
+      hold_decision(g, 1'b0);
+      groups[g].clear_log();
+      strobes(g, 1);
+      expect_words(g, '{IND_IN_SYNC}, "released after a front-end reset");
+    endtask
+
+    // A CLEAR write cut by a ring reset may or may not release its hold, so
+    // the model follows the status read after it.
+    task automatic hold_ring_reset();
+      logic [1:0]  status;
+      logic [1:0]  clear_status;
+      logic [31:0] value;
+      int          released;
+      released = 0;
+      for (int offset = 0; offset < 12; offset++) begin
+        int g;
+        g = offset % 2;
+        enter_hold(0);
+        enter_hold(1);
+        send_decision(0, offset % 3 == 0);
+        send_decision(1, offset % 3 == 1);
+        fork
+          begin
+            u_ring_driver.access(CMD_WRITE, SPACE_CORE, CORE_CLEAR, 32'(4 << g), clear_status, value);
+          end
+          begin
+            repeat (offset) @(posedge ring_clk);
+            assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
+            #(RING_RESET_MIN);
+            release_resets(1'b0, 1'b0, 1'b0, 1'b1);
+            repeat (3) @(posedge ring_clk);
+            u_ring_driver.judge_cuts = 1'b1;
+          end
+        join
+
+        // first ring cycle after the release
+        @(posedge ring_clk);
+        u_ring_driver.judge = 1'b1;
+        u_ring_driver.access(CMD_READ, SPACE_CORE, status_address(g), '0, status, value);
+        if (status != STS_ACK) begin
+          fail($sformatf("group %0d status read after a ring reset answered %0d", g + 1, status));
+        end else if (!value[3]) begin
+          groups[g].indication.release_hold();
+          released++;
+        end else if (clear_status == STS_ACK) begin
+          fail($sformatf("group %0d hold kept after an acknowledged CLEAR", g + 1));
+        end
+        check_hold(g, groups[g].indication.hold, "after a cut CLEAR");
+        check_hold(1 - g, 1'b1, "after a ring reset");
+        check_register(SPACE_CORE, timer_address(1 - g), timer_word(1, 0, 1'b0, 1'b1), '1, "after a ring reset");
+        for (int h = 0; h < 2; h++) begin
+          wait_resolved(h);
+          strobes(h, 1);
+        end
+      end
+      note($sformatf("CLEAR cut by a ring reset: %0d of 12 released", released));
+    endtask
+
+    task automatic run_hold_reset();
+      hold_setup();
+      hold_core_reset();
+      hold_fe_reset(0);
+      hold_fe_reset(1);
+      hold_ring_reset();
+
+      // all four together, each at its minimum length
+      enter_hold(0);
+      enter_hold(1);
+      send_decision(0, 1'b1);
+      send_decision(1, 1'b0);
+      core_cycles(30);
+      resets_together();
+      recover(1'b1, 1'b1, 1'b1, 1'b1);
+      for (int g = 0; g < 2; g++) begin
+        check_register(SPACE_CORE, timer_address(g), 32'd100, '1, "after all resets");
+        check_hold(g, 1'b0, "after all resets");
+      end
+      hold_settings();
+      for (int g = 0; g < 2; g++) begin
+        hold_decision(g, 1'b1);
+        groups[g].clear_log();
+        strobes(g, 1);
+        expect_words(g, '{IND_OUT_OF_SYNC, IND_T310_START}, "after all resets");
+      end
+      drain();
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -2707,11 +3315,22 @@
   // ===========================================================================
   initial begin
     string   test;
+    string   names[$];
+    int      start;
     realtime limit;
     bench    runner;
     if (!$value$plusargs("test=%s", test)) test = "traffic";
     limit = 2.0e6;
 
+    // a comma-separated list runs its sequences one after the other
+    start = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        names.push_back(test.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+
     fork
       begin
         #(limit);
@@ -2721,27 +3340,32 @@
     join_none
 
     runner = new();
-    if (test == "reset_random" || test == "reset_min")
+    if (names[0] == "reset_random" || names[0] == "reset_min")
       runner.start_up(1'b1);
     else
       runner.start_up(1'b0);
 
-    note($sformatf("run %s, core period %0.3f ns", test, core_period));
-    case (test)
-      "workload":     runner.run_workload();
-      "traffic":      runner.run_traffic();
-      "review":       runner.run_review();
-      "noise":        runner.run_noise();
-      "errors":       runner.run_errors();
-      "stall":        runner.run_stall();
-      "reset_core":   runner.run_reset_core();
-      "reset_fe":     runner.run_reset_fe();
-      "reset_ring":   runner.run_reset_ring();
-      "reset_min":    runner.run_reset_min();
-      "reset_random": runner.run_reset_random();
-      "ring":         runner.run_ring();
-      default:        fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (names[n]) begin
+      note($sformatf("run %s, core period %0.3f ns", names[n], core_period));
+      case (names[n])
+        "workload":     runner.run_workload();
+        "traffic":      runner.run_traffic();
+        "review":       runner.run_review();
+        "noise":        runner.run_noise();
+        "errors":       runner.run_errors();
+        "stall":        runner.run_stall();
+        "reset_core":   runner.run_reset_core();
+        "reset_fe":     runner.run_reset_fe();
+        "reset_ring":   runner.run_reset_ring();
+        "reset_min":    runner.run_reset_min();
+        "reset_random": runner.run_reset_random();
+        "ring":         runner.run_ring();
+        "hold_expiry":  runner.run_hold_expiry();
+        "hold_release": runner.run_hold_release();
+        "hold_reset":   runner.run_hold_reset();
+        default:        fail($sformatf("unknown test %s", names[n]));
+      endcase
+    end
 
     for (int g = 0; g < 2; g++) begin
       note($sformatf("group %0d: %0d reports (%0d exact samples, %0d at a threshold), %0d decisions, %0d events checked, %0d reports in resets, worst sample error %0d LSB, %0d occasions drawn again",
diff -ruN a/tb/rlm_tb_pkg.sv b/tb/rlm_tb_pkg.sv
--- a/tb/rlm_tb_pkg.sv	2026-12-26 19:04:55.976971139 +0000
+++ b/tb/rlm_tb_pkg.sv	2026-12-26 19:13:11.014812039 +0000
@@ -43,6 +43,9 @@
   // Write-only T312 start register of the core bank, one bit per group
   localparam logic [5:0] T312_START_ADDRESS = 6'h2F;
 
+  // Identifier read from the core bank and the node register
+  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h524C_4D03;
+
   function automatic bit inside_span(int value);
     return value >= -20 * 256 && value <= 11 * 256;
   endfunction
@@ -399,10 +402,13 @@
           groups[g].indication.t310        = int'(value[15:0]);
           groups[g].indication.t312        = int'(value[23:16]);
           groups[g].indication.t312_enable = value[24];
+          groups[g].indication.set_hold_enable(value[25]);
         end
         CORE_CLEAR: begin
           if (value[0]) groups[0].indication.overflow = 1'b0;
           if (value[1]) groups[1].indication.overflow = 1'b0;
+          if (value[2]) groups[0].indication.release_hold();
+          if (value[3]) groups[1].indication.release_hold();
         end
         CORE_QLEVEL: begin
           qout = int'(value[15:0]);
