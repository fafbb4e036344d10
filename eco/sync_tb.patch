diff -ruN a/tb/savu_tf_tb.sv b/tb/savu_tf_tb.sv
--- a/tb/savu_tf_tb.sv
+++ b/tb/savu_tf_tb.sv
@@ -310,6 +310,7 @@
   bit held = 0;
   logic [63:0] held_data;
   longint records_taken = 0;
+  logic [63:0] record_log [$];     // records as they leave
 
   always @(negedge clk) begin
     if (held && rst_n_pin && (trk_valid !== 1'b1 || trk_data !== held_data))
@@ -318,6 +319,7 @@
     trk_ready = !ready_hold && chance(ready_rate);
     if (trk_valid === 1'b1 && trk_ready && rst_n_pin) begin
       board.check(trk_data, $realtime, cycle + 1);
+      record_log.push_back(trk_data);
       records_taken++;
       last_progress = cycle;
     end
@@ -2580,6 +2582,443 @@
       check_counters("random");
     endtask
 
+    // CROSSINGS
+    image_t held_images [2];
+    int cases_run;
+    int cases_failed;
+
+    function automatic void tally(string what);
+      $display("CROSSINGS %s: %0d of %0d cases failed", what, cases_failed, cases_run);
+      cases_run = 0;
+      cases_failed = 0;
+    endfunction
+
+    // Port clock edges that keep a pin change out of a race with either clock.
+    task automatic clear_of_edges();
+      while ($realtime - clk_rise_time < 0.02 || clk_rise_time + period_ns - $realtime < 0.02 ||
+             $realtime - reg_clk_rise_time < 0.02 || reg_clk_rise_time + REG_PERIOD - $realtime < 0.02)
+        #0.05;
+    endtask
+
+    // Both resets, with the mode changed while both are low.
+    task automatic switch_mode(bit scan);
+      while (reg_busy)
+        @(posedge reg_clk);
+      between_edges();
+      rst_n = 0;
+      reg_rst_n = 0;
+      main_domain_cleared();
+      register_domain_cleared();
+      repeat (2)
+        @(posedge reg_clk);
+      test_mode = scan;
+      scan_en = 0;
+      repeat (RESET_REG_CYCLES)
+        @(posedge reg_clk);
+      off_clock_edges();
+      rst_n = 1;
+      reg_rst_n = 1;
+      reg_release_cycle = reg_cycle;
+      board.timeline.settle($realtime + 16 * REG_PERIOD);
+      check_links_return(reg_cycle);
+      repeat (4)
+        @(posedge reg_clk);
+    endtask
+
+    // IMAGE OVER A REGISTER RESET
+    // A bucket laid out under one image whose tracks differ under the other.
+    function automatic bucket contrast_bucket(image_t laid, image_t other);
+      bucket b;
+      logic [31:0] frac;
+      record_list first;
+      record_list second;
+      int tries;
+      frac = track_frac;
+      track_frac = laid.frac;
+      tries = 0;
+      do begin
+        b = straight_bucket(uniform(2, 4), 1);
+        first = find_tracks(b, laid);
+        second = find_tracks(b, other);
+        tries++;
+      end while ((first.size() == 0 || second.size() == 0 || first == second) && tries < 100);
+      track_frac = frac;
+      if (tries == 100)
+        fail($sformatf("no bucket tells FRAC 0x%08h WIN 0x%06h from FRAC 0x%08h WIN 0x%06h",
+                       laid.frac, laid.win, other.frac, other.win));
+      return b;
+    endfunction
+
+    function automatic void emit_known(bucket b);
+      b.coarse = next_coarse;
+      emit(b);
+    endfunction
+
+    function automatic record_list records_of(logic [15:0] coarse);
+      record_list result;
+      foreach (record_log[i])
+        if (record_log[i][63:52] == coarse[11:0])
+          result.push_back(record_log[i]);
+      return result;
+    endfunction
+
+    // Counts the buckets whose records are not those of the expected image.
+    function automatic int wrong_images(string what, bucket sent[$], image_t expected, image_t other);
+      int wrong;
+      wrong = 0;
+      foreach (sent[i]) begin
+        record_list seen;
+        record_list wanted;
+        seen = records_of(sent[i].coarse);
+        wanted = find_tracks(sent[i], expected);
+        if (seen == wanted)
+          continue;
+        wrong++;
+        if (seen == find_tracks(sent[i], other))
+          fail($sformatf("%s: bucket %0d used FRAC 0x%08h WIN 0x%06h, expected FRAC 0x%08h WIN 0x%06h",
+                         what, sent[i].coarse, other.frac, other.win, expected.frac, expected.win));
+        else
+          fail($sformatf("%s: bucket %0d gave %0d records, expected %0d under FRAC 0x%08h WIN 0x%06h",
+                         what, sent[i].coarse, seen.size(), wanted.size(), expected.frac, expected.win));
+      end
+      return wrong;
+    endfunction
+
+    // The writes leave an odd number of image transfers since the last
+    // register reset (the one after it and one a write), or an even number
+    // with one write more. Four buckets go through while reg_rst_n is low
+    // and four after the release.
+    task automatic image_over_register_reset(int index, bit even, ref int wrong_during, ref int wrong_after);
+      image_t held;
+      bucket during [$];
+      bucket after [$];
+      realtime low_since;
+      string what;
+      held = held_images[index % 2];
+      what = $sformatf("image over reg_rst_n %0d, %s transfers", index, even ? "even" : "odd");
+      if (even) begin
+        reg_write_word(ADDR_FRAC, held_images[1 - index % 2].frac);
+        repeat (12)
+          @(posedge reg_clk);
+      end
+      reg_write_word(ADDR_FRAC, held.frac);
+      repeat (12)
+        @(posedge reg_clk);
+      reg_write_word(ADDR_WIN, {8'd0, held.win});
+      repeat (12)
+        @(posedge reg_clk);
+
+      // the assertion steps through both clocks' phases
+      @(posedge reg_clk);
+      #(index * 6.3 + 0.4);
+      off_clock_edges();
+      reg_rst_n = 0;
+      low_since = $realtime;
+      register_domain_cleared();
+      record_log.delete();
+      repeat (20)
+        @(posedge reg_clk);
+      for (int i = 0; i < 4; i++) begin
+        during.push_back(contrast_bucket(held, IMAGE_RESET));
+        emit_known(during[i]);
+      end
+      close_all();
+      #(low_since + 50 * REG_PERIOD - $realtime);
+      off_clock_edges();
+      wrong_during += wrong_images({what, ", while reg_rst_n is low"}, during, held, IMAGE_RESET);
+      reg_rst_n = 1;
+      reg_release_cycle = reg_cycle;
+      board.timeline.settle($realtime + 16 * REG_PERIOD);
+
+      repeat (16)
+        @(posedge reg_clk);
+      reg_expect(ADDR_CTRL, 0, {what, ": CTRL after the release"});
+      reg_expect(ADDR_FRAC, FRAC_RESET, {what, ": FRAC after the release"});
+      reg_expect(ADDR_WIN, {8'd0, WIN_RESET}, {what, ": WIN after the release"});
+      for (int i = 0; i < 4; i++) begin
+        after.push_back(contrast_bucket(IMAGE_RESET, held));
+        emit_known(after[i]);
+      end
+      close_all();
+      wait_streams();
+      repeat (400)
+        @(posedge clk);
+      wrong_after += wrong_images({what, ", after the release"}, after, IMAGE_RESET, held);
+    endtask
+
+    // CLEAR AND MAIN RESET
+    function automatic void offer_drops(int link_first, int link_last, int words);
+      for (int k = link_first; k <= link_last; k++)
+        for (int i = 0; i < words; i++)
+          stream[k].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
+    endfunction
+
+    // Polls CLEAR from the release of rst_n, then reads DROP0 to DROP5 once
+    // the links are idle and a snapshot has followed them.
+    task automatic drops_after_reset(string what, realtime released, int expected);
+      logic [31:0] data;
+      real fall;
+      string counts;
+      bit wrong;
+      wrong = 0;
+      do begin
+        reg_read(ADDR_CLEAR, data);
+        fall = (ack_rise_time - released) / port_period();
+      end while (data[0] === 1'b1 && fall <= CLEAR_BUSY_LIMIT + 1);
+      if (data !== 0 || fall > CLEAR_BUSY_LIMIT + 0.01) begin
+        fail($sformatf("%s: CLEAR read 0x%08h %0.1f cycles after the release of rst_n", what, data, fall));
+        wrong = 1;
+      end
+      if (fall > reset_fall_last)
+        reset_fall_last = fall;
+      wait_streams();
+      repeat (20)
+        port_rise();
+      counts = "";
+      for (int k = 0; k < PLANES; k++) begin
+        reg_read(ADDR_DROP + 8'(k), data);
+        counts = {counts, $sformatf(" %0d", data)};
+        if (data !== expected)
+          wrong = 1;
+      end
+      if (wrong) begin
+        cases_failed++;
+        fail($sformatf("%s: DROP0 to DROP5 read%s, expected %0d", what, counts, expected));
+      end
+      cases_run++;
+    endtask
+
+    // Two requests, the second gap cycles after the first's reg_ack, and
+    // rst_n delay cycles after the second's.
+    task automatic clear_queued_at_reset(int gap, int delay);
+      logic [31:0] ignored;
+      realtime low_since;
+      wait_streams();
+      repeat (40)
+        port_rise();
+      reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b1}, ignored, 0, 0);
+      repeat (gap)
+        port_fall();
+      reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b1}, ignored, 0, 0);
+      repeat (delay)
+        port_rise();
+      off_clock_edges();
+      rst_n = 0;
+      low_since = $realtime;
+      main_domain_cleared();
+      #0.5;
+      offer_drops(0, PLANES - 1, 60);
+      #(low_since + RESET_REG_CYCLES * port_period() - $realtime);
+      rst_n = 1;
+      drops_after_reset($sformatf("%s second request %0d cycles after the first, rst_n %0d after it",
+                                  test_mode_pin ? "test mode," : "functional,", gap, delay),
+                        $realtime, 60);
+    endtask
+
+    // A request written while rst_n is low, which falls lead cycles after a
+    // read of CLEAR returned 0.
+    task automatic clear_written_in_reset(int lead, int late);
+      logic [31:0] data;
+      logic [31:0] ignored;
+      realtime low_since;
+      int polls;
+      wait_streams();
+      repeat (40)
+        port_rise();
+      clear_request();
+      polls = 0;
+      do begin
+        reg_read(ADDR_CLEAR, data);
+        polls++;
+      end while (data[0] === 1'b1 && polls < 60);
+      repeat (lead)
+        port_rise();
+      off_clock_edges();
+      rst_n = 0;
+      low_since = $realtime;
+      main_domain_cleared();
+      #0.5;
+      offer_drops(0, PLANES - 1, 60);
+      repeat (late)
+        port_rise();
+      reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b1}, ignored, 0, 0);
+      #(low_since + RESET_REG_CYCLES * port_period() - $realtime);
+      rst_n = 1;
+      drops_after_reset($sformatf("request while rst_n is low, rst_n %0d cycles after CLEAR read 0, write %0d after rst_n",
+                                  lead, late), $realtime, 60);
+    endtask
+
+    // STATUS OVER A REGISTER RESET
+    // The access is driven here, because its ack follows the release and not
+    // the request. With held set the read is presented and reg_rst_n falls
+    // before the edge that would take it, otherwise the read comes in the
+    // first cycle after the release. ack_edge counts the port clock's rising
+    // edges from the release to the one that raised reg_ack.
+    task automatic read_over_register_reset(logic [7:0] addr, int hold, bit held,
+                                            output logic [31:0] data, output int ack_edge);
+      while (reg_busy)
+        port_rise();
+      reg_busy = 1;
+      port_fall();
+      reg_write = 0;
+      reg_addr = addr;
+      reg_wdata = 0;
+      if (held) begin
+        reg_req = 1;
+        #(port_period() / 4.0);
+      end
+      reg_rst_n = 0;
+      register_domain_cleared();
+      repeat (hold)
+        port_rise();
+      port_fall();
+      reg_rst_n = 1;
+      reg_release_cycle = reg_cycle;
+      board.timeline.settle($realtime + 16 * REG_PERIOD);
+      reg_req = 1;
+      ack_edge = 0;
+      do begin
+        port_fall();
+        ack_edge++;
+      end while (reg_ack !== 1'b1 && ack_edge < 40);
+      data = reg_rdata;
+      reg_req = 0;
+      reg_busy = 0;
+    endtask
+
+    // 40 words dropped on link 0 alone, then reads of DROP0 and STATUS over
+    // register resets of hold cycles.
+    task automatic status_over_register_reset(int hold_low, int hold_high, int ack_expected);
+      string mode;
+      int edge_low;
+      int edge_high;
+      mode = test_mode_pin ? "test mode" : "functional";
+      offer_drops(0, 0, 40);
+      wait_streams();
+      repeat (40)
+        port_rise();
+      edge_low = 1000;
+      edge_high = -1;
+      for (int early = 1; early >= 0; early--) begin
+        for (int hold = hold_low; hold <= hold_high; hold++) begin
+          for (int status = 0; status < 2; status++) begin
+            logic [31:0] data;
+            logic [31:0] expected;
+            int ack_edge;
+            string what;
+            bit wrong;
+            what = $sformatf("%s, %s %s over reg_rst_n of %0d cycles", mode, status ? "STATUS" : "DROP0",
+                             early ? "read held" : "read after the release", hold);
+            expected = status ? 32'h1 : 32'd40;
+            read_over_register_reset(status ? ADDR_STATUS : ADDR_DROP, hold, early, data, ack_edge);
+            wrong = 0;
+            if (data !== expected) begin
+              fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
+              wrong = 1;
+            end
+            if (ack_edge != ack_expected) begin
+              fail($sformatf("%s: reg_ack at edge %0d after the release, expected %0d", what, ack_edge, ack_expected));
+              wrong = 1;
+            end
+            if (ack_edge < edge_low)
+              edge_low = ack_edge;
+            if (ack_edge > edge_high)
+              edge_high = ack_edge;
+            cases_run++;
+            cases_failed += wrong;
+            repeat (40)
+              port_rise();
+          end
+        end
+      end
+      $display("CROSSINGS status over reg_rst_n, %s: reg_ack at edge %0d to %0d after the release", mode,
+               edge_low, edge_high);
+    endtask
+
+    // RESET OVER THE STATUS HANDSHAKE
+    // rst_n falls count times, each step later after the twelfth reg_clk edge
+    // since the last release. No word is offered, so the fall may land
+    // anywhere off the clock edges.
+    // The RTL asserts that the snapshot never reloads while a transfer is
+    // open, and the simulator fails the run when it does.
+    task automatic reset_sweep(int count, real step);
+      for (int i = 0; i < count; i++) begin
+        @(posedge reg_clk);
+        #(i * step + 0.3);
+        clear_of_edges();
+        rst_n = 0;
+        main_domain_cleared();
+        #(RESET_REG_CYCLES * REG_PERIOD);
+        clear_of_edges();
+        rst_n = 1;
+        repeat (12)
+          @(posedge reg_clk);
+        cases_run++;
+      end
+    endtask
+
+    task automatic test_crossings();
+      int wrong_during;
+      int wrong_after;
+      start_block(0);
+      held_images[0] = '{frac: 32'hE0C0684C, win: 24'h060505};
+      held_images[1] = '{frac: 32'hD8A2702E, win: 24'h050606};
+
+      // image over a register reset
+      wrong_during = 0;
+      wrong_after = 0;
+      for (int i = 0; i < 8; i++)
+        image_over_register_reset(i, 0, wrong_during, wrong_after);
+      $display("CROSSINGS image over reg_rst_n, odd transfers: %0d of 32 buckets in the reset and %0d of 32 after it used the wrong image",
+               wrong_during, wrong_after);
+      wrong_during = 0;
+      wrong_after = 0;
+      for (int i = 0; i < 4; i++)
+        image_over_register_reset(i, 1, wrong_during, wrong_after);
+      $display("CROSSINGS image over reg_rst_n, even transfers: %0d of 16 buckets in the reset and %0d of 16 after it used the wrong image",
+               wrong_during, wrong_after);
+      drain("image over reg_rst_n");
+
+      // clear requests that meet rst_n
+      for (int gap = 0; gap <= 4; gap++)
+        for (int delay = 0; delay <= 6; delay++)
+          clear_queued_at_reset(gap, delay);
+      tally("second request queued at rst_n, functional");
+      for (int lead = 0; lead <= 4; lead++)
+        for (int late = 0; late <= 1; late++)
+          clear_written_in_reset(lead, late);
+      tally("request while rst_n is low after CLEAR read 0, functional");
+
+      // status reads over a register reset
+      main_reset(RESET_REG_CYCLES * REG_PERIOD);
+      status_over_register_reset(RESET_REG_CYCLES, RESET_REG_CYCLES + 2, 5);
+      tally("status over reg_rst_n, functional");
+
+      // rst_n over every phase of the snapshot handshake
+      reset_sweep(400, 1.0);
+      $display("CROSSINGS rst_n over the status handshake: %0d reset times", cases_run);
+      cases_run = 0;
+
+      // test mode with scan_en low
+      switch_mode(1);
+      status_over_register_reset(2, 10, 1);
+      tally("status over reg_rst_n, test mode");
+      for (int gap = 0; gap <= 4; gap++)
+        for (int delay = 0; delay <= 6; delay++)
+          clear_queued_at_reset(gap, delay);
+      tally("second request queued at rst_n, test mode");
+      for (int lead = 0; lead <= 4; lead++)
+        for (int late = 0; late <= 1; late++)
+          clear_written_in_reset(lead, late);
+      tally("request while rst_n is low after CLEAR read 0, test mode");
+
+      switch_mode(0);
+      for (int i = 0; i < 40; i++)
+        emit(random_bucket());
+      drain("after the crossings");
+      check_counters("after the crossings");
+    endtask
+
   endclass
 
   // BACKGROUND TRAFFIC
@@ -2609,9 +3048,15 @@
       "edges": run.test_edges();
       "stall": run.test_stall();
       "config": run.test_config();
-      "resets": run.test_resets();
+      // The crossing tests share the resets run, which keeps the bench
+      // within its twelve runs.
+      "resets": begin
+        run.test_resets();
+        run.test_crossings();
+      end
       "banks": run.test_banks();
       "random": run.test_random();
+      "crossings": run.test_crossings();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run.finish_run();
@@ -2626,3 +3071,4 @@
     $finish;
   end
 endmodule
+
