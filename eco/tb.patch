diff -ruN a/tb/savu_tf_tb.sv b/tb/savu_tf_tb.sv
--- a/tb/savu_tf_tb.sv
+++ b/tb/savu_tf_tb.sv
@@ -25,7 +25,12 @@
   localparam logic [7:0] ADDR_DROP = 8'h08;
   localparam logic [7:0] ADDR_OVERFLOW = 8'h10;
   localparam logic [7:0] ADDR_LINKERR = 8'h18;
-  localparam logic [7:0] ADDR_UNUSED [5] = '{8'h06, 8'h07, 8'h0F, 8'h20, 8'hFF};
+  localparam logic [7:0] ADDR_CLEAR = 8'h06;
+  localparam logic [7:0] ADDR_UNUSED [5] = '{8'h07, 8'h0E, 8'h0F, 8'h20, 8'hFF};
+
+  // COUNTER CLEAR (release 1.2)
+  localparam int CLEAR_WINDOW = 24;   // register clock cycles from the request's reg_ack to the last cut
+  localparam int CLEAR_BUSY_LIMIT = 32;
 
   // CLOCKS
   real period_ns = 7.407;
@@ -99,6 +104,10 @@
   // 0.25 ns late.
   // The resets start high and fall at the first copy, so that the flops see
   // an edge on their asynchronous reset whatever state they start in.
+  // With pins_parked set the copy is made once a clk cycle, for long
+  // stretches in which no sequence drives these pins: each copy costs a pass
+  // of the whole design.
+  bit pins_parked = 0;
   logic rst_n_pin = 1;
   logic reg_rst_n_pin = 1;
   logic reg_req_pin = 0;
@@ -110,7 +119,10 @@
   logic scan_en_pin = 0;
 
   always begin
-    #0.25;
+    if (pins_parked)
+      @(negedge clk);
+    else
+      #0.25;
     rst_n_pin = rst_n;
     reg_rst_n_pin = reg_rst_n;
     reg_req_pin = reg_req;
@@ -270,6 +282,7 @@
         booked[k] = 1;
         if (bist_mode)
           hits_taken_in_bist++;
+        model.date = cycle + 1;
         model.take(k, hit_data[k], $realtime, board.base_floor(model.close_next));
         if (hit_data[k][31])
           marker_cycle[k] = cycle + 1;
@@ -384,6 +397,10 @@
         end
         ADDR_FRAC: shadow_frac = reg_wdata;
         ADDR_WIN: shadow_win = reg_wdata[23:0];
+        ADDR_CLEAR: begin
+          if (reg_wdata[0])
+            clear_requested();
+        end
         default: ;
       endcase
       if (reg_addr == ADDR_FRAC || reg_addr == ADDR_WIN) begin
@@ -405,7 +422,8 @@
   always @(posedge reg_clk)
     req_at_edge = reg_req_pin;
 
-  always @(negedge reg_clk) begin
+  // In test mode the register port runs on scan_clk, and these checks do not apply.
+  always @(negedge reg_clk) if (!test_mode_pin) begin
     if (!reg_rst_n_pin && reg_ack !== 1'b0)
       fail("reg_ack high while reg_rst_n is low");
     if (reg_ack === 1'b1 && last_ack)
@@ -415,6 +433,103 @@
     last_ack = reg_ack === 1'b1;
   end
 
+  // CLEAR REQUESTS
+  // Each request has a window of clk edges for its cut: from the first edge
+  // after the edge that raised its reg_ack to the last edge at most
+  // CLEAR_WINDOW cycles of the register port's clock after it. Once the
+  // window has passed, the model takes it as the candidate cuts, unless a
+  // rst_n came first: a reset serves a pending request. A register reset
+  // inside the window may drop the request, so the earlier candidates stay.
+  realtime request_time[$];           // edge that raised reg_ack
+  longint request_from[$];            // first edge of the window
+  realtime request_from_time[$];
+  longint request_to[$];              // last edge of the window, -1 until it has passed
+  real request_period[$];             // register port's clock period
+  bit request_keep[$];                // a register reset came inside the window
+  int request_stalls[$];              // clk cycles in the window with a link stalled
+  int requests_open = 0;
+  int cut_request = -1;               // request that gave the model's candidates
+  int cut_reported = -1;
+  bit error_feed = 0;                 // error rounds in the background
+
+  function automatic void clear_requested();
+    request_time.push_back($realtime);
+    request_from.push_back(-1);
+    request_from_time.push_back(0.0);
+    request_to.push_back(-1);
+    request_period.push_back(REG_PERIOD);
+    request_keep.push_back(0);
+    request_stalls.push_back(0);
+    requests_open++;
+    fork
+      watch_request(request_time.size() - 1, rst_n_pin);
+    join_none
+  endfunction
+
+  task automatic watch_request(int id, bit main_running);
+    int epoch;
+    realtime window_end;
+    epoch = model.epoch;
+    @(negedge clk);
+    if (clk_rise_time > request_time[id]) begin
+      request_from[id] = cycle;
+      request_from_time[id] = clk_rise_time;
+    end else begin
+      request_from[id] = cycle + 1;
+      request_from_time[id] = clk_rise_time + period_ns;
+    end
+    repeat (CLEAR_WINDOW) begin
+      if (test_mode_pin)
+        @(posedge clk);
+      else
+        @(posedge reg_clk);
+    end
+    window_end = $realtime;
+    request_period[id] = (window_end - request_time[id]) / CLEAR_WINDOW;
+    @(negedge clk);
+    request_to[id] = clk_rise_time <= window_end ? cycle : cycle - 1;
+    requests_open--;
+    // a request written while rst_n is low, or one pending at rst_n, is served by the reset
+    if (main_running && model.epoch == epoch) begin
+      model.add_cut(request_from[id], request_to[id], request_keep[id]);
+      cut_request = id;
+    end
+  endtask
+
+  always @(negedge reg_rst_n_pin)
+    for (int id = 0; id < request_to.size(); id++)
+      if (request_to[id] < 0)
+        request_keep[id] = 1;
+
+  // A word that waits in a stalled link's input registers is dated by the
+  // edge at which the link is ready again, not by its transfer, which is the
+  // model's date. The clears are made under traffic that never stalls a link,
+  // and this counts the cycles in which one stalled all the same.
+  bit links_up = 0;
+
+  always @(negedge clk) begin
+    if (!rst_n_pin || bist_mode_pin)
+      links_up = 0;
+    else if (hit_ready === '1)
+      links_up = 1;
+    if (requests_open > 0 && links_up && hit_ready !== '1)
+      for (int id = 0; id < request_to.size(); id++)
+        if (request_to[id] < 0)
+          request_stalls[id]++;
+  end
+
+  // FIGURES OF THE CLEARS
+  int cuts_measured = 0;
+  real cut_first = 1.0e9;             // cut after the request's reg_ack, in register port cycles
+  real cut_last = -1.0e9;
+  int cut_edges_first = 1000000;      // in clk edges after the first edge of the window
+  int cut_edges_last = -1000000;
+  real fall_first = 1.0e9;            // CLEAR_BUSY fall after the write's reg_ack, in register port cycles
+  real fall_last = -1.0e9;
+  real reset_fall_last = -1.0e9;      // after the release of rst_n
+  int requests_dropped = 0;
+  int requests_kept = 0;
+
   function automatic image_t shadow_image();
     image_t image;
     image.frac = shadow_frac;
@@ -427,17 +542,41 @@
   // once instead of inlining it at every call.
   class bench;
 
+    // In test mode the register port runs on scan_clk, a copy of clk here.
+    task automatic port_rise();
+      if (test_mode_pin)
+        @(posedge clk);
+      else
+        @(posedge reg_clk);
+    endtask
+
+    task automatic port_fall();
+      if (test_mode_pin)
+        @(negedge clk);
+      else
+        @(negedge reg_clk);
+    endtask
+
+    function automatic real port_period();
+      if (test_mode_pin)
+        return period_ns;
+      if (reg_locked)
+        return REG_LOCK_RATIO * period_ns;
+      return REG_PERIOD;
+    endfunction
+
     // The master lowers reg_req in the ack cycle or in the cycle after it, or
     // with chain_next set presents the next access in the cycle after it. A
-    // chained access is the caller's very next call.
+    // chained access is the caller's very next call. lower: 0 lowers reg_req
+    // in the ack cycle, 1 in the cycle after, -1 either.
     task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
-                              output logic [31:0] result, input bit chain_next = 0);
+                              output logic [31:0] result, input bit chain_next = 0, input int lower = -1);
       int waited;
       if (!reg_chained) begin
         while (reg_busy)
-          @(posedge reg_clk);
+          port_rise();
         reg_busy = 1;
-        @(negedge reg_clk);
+        port_fall();
       end
       reg_chained = 0;
       reg_reset_seen = 0;
@@ -449,7 +588,7 @@
         reg_reset_seen = 1;
       waited = 0;
       do begin
-        @(negedge reg_clk);
+        port_fall();
         waited++;
         if (!reg_rst_n)
           reg_reset_seen = 1;
@@ -460,11 +599,11 @@
       end while (reg_ack !== 1'b1);
       result = reg_rdata;
       if (chain_next) begin
-        @(negedge reg_clk);
+        port_fall();
         reg_chained = 1;
       end else begin
-        if (chance(50))
-          @(negedge reg_clk);
+        if (lower < 0 ? chance(50) : lower == 1)
+          port_fall();
         reg_req = 0;
       end
 
@@ -499,45 +638,416 @@
         fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
     endtask
 
+    function automatic logic [7:0] counter_address(int i);
+      case (i / PLANES)
+        0: return ADDR_DROP + 8'(i % PLANES);
+        1: return ADDR_OVERFLOW + 8'(i % PLANES);
+        default: return ADDR_LINKERR + 8'(i % PLANES);
+      endcase
+    endfunction
+
+    function automatic string counter_name(int i);
+      case (i / PLANES)
+        0: return $sformatf("DROP%0d", i % PLANES);
+        1: return $sformatf("OVERFLOW%0d", i % PLANES);
+        default: return $sformatf("LINKERR%0d", i % PLANES);
+      endcase
+    endfunction
+
     // The counter snapshot is renewed within 16 reg_clk cycles. The reads go
-    // back to back, each presented in the cycle after the last ack.
-    task automatic check_counters(input string what);
+    // back to back, each presented in the cycle after the last ack. All 18
+    // counts must come from one cut among the model's candidates, the same
+    // edge for every counter.
+    task automatic check_counters(input string what, input bit park = 0);
+      int values [3*PLANES];
+      pins_parked = park;
       repeat (40)
         @(posedge reg_clk);
+      if (park)
+        unpark();
       for (int i = 0; i < 3 * PLANES; i++) begin
-        int k;
-        int low;
-        int high;
-        logic [7:0] addr;
         logic [31:0] data;
-        string name;
-        k = i % PLANES;
-        case (i / PLANES)
-          0: begin
-            addr = ADDR_DROP + 8'(k);
-            low = model.drop_low[k];
-            high = model.drop_high[k];
-            name = "DROP";
-          end
-          1: begin
-            addr = ADDR_OVERFLOW + 8'(k);
-            low = model.overflow[k];
-            high = model.overflow[k];
-            name = "OVERFLOW";
+        reg_access(0, counter_address(i), 0, data, i < 3 * PLANES - 1);
+        if (data[31:16] !== 0 || $isunknown(data)) begin
+          fail($sformatf("%s %s read 0x%08h", what, counter_name(i), data));
+          data = 32'hFFFF;
+        end
+        values[i] = int'(data[15:0]);
+      end
+      if (!model.fit_cuts(values)) begin
+        longint first;
+        longint last;
+        first = model.first_cut();
+        last = model.last_cut();
+        for (int i = 0; i < 3 * PLANES; i++)
+          if (values[i] < model.low_after(i, last) || values[i] > model.high_after(i, first))
+            fail($sformatf("%s %s read %0d, expected %0d to %0d", what, counter_name(i), values[i],
+                           model.low_after(i, last), model.high_after(i, first)));
+        fail($sformatf("%s: no cut in edges %0d to %0d gives all 18 counts", what, first, last));
+      end else begin
+        report_cut(what);
+      end
+    endtask
+
+    // CUTS
+    // Once the counts have placed the cut of a request, its place is told
+    // after the edge that raised the request's reg_ack.
+    task automatic report_cut(string what);
+      int id;
+      longint first;
+      longint last;
+      real cycles_first;
+      real cycles_last;
+      id = cut_request;
+      if (id < 0 || id == cut_reported)
+        return;
+      cut_reported = id;
+      first = model.first_cut();
+      last = model.last_cut();
+      if (request_stalls[id] > 0)
+        fail($sformatf("%s: a link stalled for %0d cycles in the clear's window, so the events are not dated by their transfer",
+                       what, request_stalls[id]));
+      if (last < request_from[id]) begin
+        requests_dropped++;
+        $display("CLEAR %s: request dropped by the register reset", what);
+        return;
+      end
+      if (first < request_from[id]) begin
+        requests_kept++;
+        $display("CLEAR %s: request carried out or dropped by the register reset, counts alike", what);
+        return;
+      end
+      if (first == request_from[id] && last == request_to[id]) begin
+        $display("CLEAR %s: no event placed the cut in its window", what);
+        return;
+      end
+      cycles_first = (request_from_time[id] + (first - request_from[id]) * period_ns - request_time[id]) /
+                     request_period[id];
+      cycles_last = (request_from_time[id] + (last - request_from[id]) * period_ns - request_time[id]) /
+                    request_period[id];
+      $display("CLEAR %s: cut at clk edge %0d to %0d of the window's %0d, %0.2f to %0.2f register cycles after reg_ack",
+               what, first - request_from[id] + 1, last - request_from[id] + 1,
+               request_to[id] - request_from[id] + 1, cycles_first, cycles_last);
+      cuts_measured++;
+      if (cycles_first < cut_first)
+        cut_first = cycles_first;
+      if (cycles_last > cut_last)
+        cut_last = cycles_last;
+      if (int'(first - request_from[id]) + 1 < cut_edges_first)
+        cut_edges_first = int'(first - request_from[id]) + 1;
+      if (int'(last - request_from[id]) + 1 > cut_edges_last)
+        cut_edges_last = int'(last - request_from[id]) + 1;
+    endtask
+
+    // CLEAR SEQUENCES
+    // The other bits of a request are random, and ignored.
+    task automatic clear_request(input bit chain_next = 0);
+      logic [31:0] ignored;
+      reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b1}, ignored, chain_next);
+    endtask
+
+    // Polls CLEAR, chained from the caller's last access, until CLEAR_BUSY
+    // falls, which must be at most CLEAR_BUSY_LIMIT cycles after the edge
+    // since, then reads counter watch in the very next access. A read after
+    // the fall must hold no event dated before the request's window. With
+    // busy_first set the first poll must read 1: a snapshot after the cut
+    // cannot have crossed both synchronizers by then.
+    task automatic wait_clear(string what, realtime since, int watch, bit busy_first, bit after_window,
+                              output real fall);
+      logic [31:0] data;
+      int polls;
+      real busy_cycles;
+      int id;
+      id = request_time.size() - 1;
+      polls = 0;
+      busy_cycles = -1.0;
+      do begin
+        reg_access(0, ADDR_CLEAR, 0, data, 1);
+        polls++;
+        if (data[31:1] !== 0 || $isunknown(data))
+          fail($sformatf("%s: CLEAR read 0x%08h", what, data));
+        if (data[0] === 1'b1) begin
+          busy_cycles = (ack_rise_time - since) / port_period();
+          if (busy_cycles > CLEAR_BUSY_LIMIT + 0.01) begin
+            fail($sformatf("%s: CLEAR_BUSY still 1 %0.1f cycles after its start", what, busy_cycles));
+            break;
           end
-          default: begin
-            addr = ADDR_LINKERR + 8'(k);
-            low = model.linkerr[k];
-            high = model.linkerr[k];
-            name = "LINKERR";
+        end else if (polls == 1 && busy_first) begin
+          fail($sformatf("%s: CLEAR_BUSY read 0 in the access right after the request", what));
+        end
+      end while (data[0] === 1'b1);
+      fall = (ack_rise_time - since) / port_period();
+      reg_access(0, counter_address(watch), 0, data);
+      if (after_window && request_from[id] >= 0) begin
+        int most;
+        most = model.high_between(watch, request_from[id], cycle);
+        most = most > 65535 ? 65535 : most;
+        if (int'(data[15:0]) > most)
+          fail($sformatf("%s: %s read %0d right after CLEAR_BUSY fell, at most %0d events since the window opened",
+                         what, counter_name(watch), data[15:0], most));
+      end
+      if (busy_cycles < 0.0)
+        $display("CLEAR %s: CLEAR_BUSY had fallen %0.2f cycles after its start", what, fall);
+      else
+        $display("CLEAR %s: CLEAR_BUSY fell %0.2f to %0.2f cycles after its start", what, busy_cycles, fall);
+    endtask
+
+    // ERROR TRAFFIC
+    // One coarse time on every link: a good marker, a straight bucket's
+    // SLOTS hits, hits beyond SLOTS, then a bad marker (the good one again)
+    // and hits dropped behind it. All 18 counters count and nearly every clk
+    // cycle dates an event on some link. A round takes longer than the engines
+    // need for its bucket, so the ring never stalls a link: every event is
+    // dated by its transfer.
+    function automatic void error_round();
+      bucket b;
+      b = straight_bucket(SLOTS, 1);
+      for (int k = 0; k < PLANES; k++) begin
+        int extra;
+        push_marker(k, next_coarse);
+        for (int i = 0; i < SLOTS; i++)
+          stream[k].push(b.hits[k].at(i));
+        extra = uniform(5, 12);
+        for (int i = 0; i < extra; i++)
+          stream[k].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
+        stream[k].push(make_marker(pushed_marker[k]));
+        extra = uniform(5, 12);
+        for (int i = 0; i < extra; i++)
+          stream[k].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
+      end
+      next_coarse = next_coarse + 16'd1;
+    endfunction
+
+    // In test mode no hit may be filed: bad markers and drops alone.
+    function automatic void drop_round();
+      for (int k = 0; k < PLANES; k++) begin
+        int extra;
+        stream[k].push(make_marker(pushed_marker[k]));
+        extra = uniform(2, 6);
+        for (int i = 0; i < extra; i++)
+          stream[k].push(make_hit(uniform(0, 1023), uniform(0, 1023), uniform(0, 127), uniform(0, 15)));
+      end
+    endfunction
+
+    // The waits of the clear sequences drive no pin, so the pin copy sleeps
+    // through them. It is awake again half a clk cycle before the next access
+    // or reset.
+    task automatic unpark();
+      pins_parked = 0;
+      @(negedge clk);
+      #0.5;
+    endtask
+
+    task automatic parked_cycles(int cycles);
+      pins_parked = 1;
+      repeat (cycles)
+        @(posedge clk);
+      unpark();
+    endtask
+
+    task automatic wait_streams();
+      pins_parked = 1;
+      while (!streams_empty())
+        @(posedge clk);
+      unpark();
+    endtask
+
+    task automatic wait_window(int id);
+      pins_parked = 1;
+      while (request_to[id] < 0)
+        @(posedge clk);
+      unpark();
+    endtask
+
+    // CLEARS UNDER ERRORS
+    // how: 0 one request; 1 two back to back; 2 a second while CLEAR_BUSY
+    // reads 1; 3 one in the image transfer after a FRAC or WIN write, with
+    // CTRL writes around it; 4 a write with bit 0 clear, which is no request;
+    // 5 a register reset while the request is pending; 6 a register reset
+    // after a completed clear. The counters are read once the traffic has
+    // ended, and must give the request's cut.
+    task automatic clear_under_errors(string what, int how, int watch = -1, int delay = 0);
+      int id;
+      real fall;
+      logic [31:0] data;
+      int rates [2];
+      while (reg_busy)
+        @(posedge reg_clk);
+      rates = '{link_rate, ready_rate};
+      link_rate = 100;
+      ready_rate = 100;
+      error_feed = 1;
+      parked_cycles(uniform(100, 200));
+      if (watch < 0)
+        watch = uniform(0, 2 * PLANES - 1);
+      case (how)
+        0: clear_request(1);
+        1: begin
+          clear_request(1);
+          clear_request(1);
+        end
+        2: begin
+          int reads;
+          clear_request(1);
+          reads = uniform(1, 4);
+          for (int i = 0; i < reads; i++) begin
+            reg_access(0, ADDR_CLEAR, 0, data, 1);
+            if (i == 0 && data !== 32'h1)
+              fail($sformatf("%s: CLEAR read 0x%08h in the access right after the request", what, data));
+            if (data !== 32'h1)
+              break;
           end
-        endcase
-        reg_access(0, addr, 0, data, i < 3 * PLANES - 1);
-        low = low > 65535 ? 65535 : low;
-        high = high > 65535 ? 65535 : high;
-        if (data[31:16] !== 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
-          fail($sformatf("%s %s%0d read %0d, expected %0d to %0d", what, name, k, data, low, high));
+          clear_request(1);
+        end
+        3: begin
+          image_t next;
+          next = image_choice[uniform(1, 3)];
+          reg_access(1, ADDR_CTRL, 32'h1, data, 1);
+          if (chance(50))
+            reg_access(1, ADDR_FRAC, next.frac, data, 1);
+          else
+            reg_access(1, ADDR_WIN, {8'h5A, next.win}, data, 1);
+          clear_request(1);
+          reg_access(1, ADDR_CTRL, 32'h0, data, 1);
+        end
+        4: begin
+          reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b0}, data, 1);
+          reg_access(0, ADDR_CLEAR, 0, data);
+          if (data !== 0)
+            fail($sformatf("%s: CLEAR read 0x%08h after a write with bit 0 clear", what, data));
+        end
+        5: begin
+          logic [31:0] ignored;
+          reg_access(1, ADDR_CLEAR, {next_random() >> 1, 1'b1}, ignored, 0, 0);
+        end
+        default: clear_request(1);
+      endcase
+      id = request_time.size() - 1;
+      if (how == 5) begin
+        // delay 0: reg_rst_n falls in the cycle after the request's reg_ack
+        repeat (delay)
+          @(posedge reg_clk);
+        register_reset(RESET_REG_CYCLES * REG_PERIOD, 0, 0);
+        reg_expect(ADDR_CLEAR, 0, {what, ": CLEAR after the register reset"});
+      end else if (how != 4) begin
+        wait_clear(what, request_time[id], watch, 1, 1, fall);
+        note_fall(fall);
+      end
+      if (how != 4)
+        wait_window(id);
+      if (how == 6) begin
+        parked_cycles(uniform(20, 100));
+        register_reset(RESET_REG_CYCLES * REG_PERIOD, 0, 0);
+      end
+      if (how == 3) begin
+        reg_expect(ADDR_FRAC, shadow_frac, {what, ": FRAC"});
+        reg_expect(ADDR_WIN, {8'd0, shadow_win}, {what, ": WIN"});
+        reg_expect(ADDR_CTRL, 0, {what, ": CTRL"});
+        reg_expect(ADDR_STATUS, 32'h1, {what, ": STATUS"});
+      end
+      parked_cycles(uniform(20, 100));
+      error_feed = 0;
+      wait_streams();
+      link_rate = rates[0];
+      ready_rate = rates[1];
+      check_counters(what, 1);
+      if ((how == 1 || how == 2) && model.last_cut() <= request_to[id - 1])
+        $display("CLEAR %s: the cut lies in the windows of both requests", what);
+      else if (how == 1 || how == 2)
+        $display("CLEAR %s: the cut lies in the second request's window alone", what);
+    endtask
+
+    function automatic void note_fall(real fall);
+      if (fall < fall_first)
+        fall_first = fall;
+      if (fall > fall_last)
+        fall_last = fall;
+    endfunction
+
+    // SATURATED COUNTERS
+    // DROP0, LINKERR1 and OVERFLOW2 pass 0xFFFF, one word a clk cycle each,
+    // and must count from 0 after a clear. The pin copy sleeps meanwhile.
+    task automatic saturate_and_clear(string what);
+      int words;
+      words = 65536 + 16;
+      while (reg_busy)
+        @(posedge reg_clk);
+      stream[0].push(make_marker(pushed_marker[0]));
+      push_marker(2, next_coarse);
+      next_coarse = next_coarse + 16'd1;
+      for (int i = 0; i < words + SLOTS; i++) begin
+        if (i < words) begin
+          stream[0].push(make_hit(7, 7, 7, 7));
+          stream[1].push(make_marker(pushed_marker[1]));
+        end
+        stream[2].push(make_hit(9, 9, 9, 9));
+      end
+      link_rate = 100;
+      wait_streams();
+      check_counters({what, ", saturated"}, 1);
+      case (uniform(0, 2))
+        0: clear_under_errors(what, 0, 0);
+        1: clear_under_errors(what, 0, PLANES + 2);
+        default: clear_under_errors(what, 0, 2 * PLANES + 1);
+      endcase
+    endtask
+
+    // MAIN RESET AND CLEAR
+    // rst_n alone while a request is pending, or a request written while
+    // rst_n is low: the reset serves it, CLEAR_BUSY falls at most
+    // CLEAR_BUSY_LIMIT cycles after the release, and no further clear
+    // follows, so the counters hold every event after the reset.
+    task automatic clear_main_reset(string what, bit during);
+      realtime low_since;
+      realtime released;
+      real fall;
+      int rates [2];
+      while (reg_busy)
+        @(posedge reg_clk);
+      rates = '{link_rate, ready_rate};
+      link_rate = 100;
+      ready_rate = 100;
+      error_feed = 1;
+      parked_cycles(uniform(100, 200));
+      if (!during) begin
+        clear_request();
+        #(uniform(0, 60));
       end
+      off_clock_edges();
+      rst_n = 0;
+      low_since = $realtime;
+      main_domain_cleared();
+      if (during)
+        clear_request();
+      #(low_since + RESET_REG_CYCLES * REG_PERIOD - $realtime);
+      rst_n = 1;
+      released = $realtime;
+      wait_clear(what, released, 0, 0, 0, fall);
+      if (fall > reset_fall_last)
+        reset_fall_last = fall;
+      parked_cycles(uniform(100, 300));
+      error_feed = 0;
+      wait_streams();
+      link_rate = rates[0];
+      ready_rate = rates[1];
+      check_counters(what, 1);
+    endtask
+
+    // TEST MODE CLEAR
+    // With scan_clk as both clocks, under bad markers and drops on every link.
+    task automatic test_mode_clear();
+      real fall;
+      int id;
+      for (int i = 0; i < 40; i++)
+        drop_round();
+      parked_cycles(uniform(30, 60));
+      clear_request(1);
+      id = request_time.size() - 1;
+      wait_clear("test mode", request_time[id], uniform(0, PLANES - 1) + (chance(50) ? 2 * PLANES : 0), 1, 1, fall);
+      note_fall(fall);
+      wait_window(id);
+      wait_streams();
+      check_counters("test mode clear", 1);
     endtask
 
     // STIMULUS
@@ -961,6 +1471,7 @@
 
     function automatic void main_domain_cleared();
       model.reset();
+      cut_request = -1;
       board.flush();
       held = 0;
     endfunction
@@ -1065,6 +1576,7 @@
       drain("test mode");
       if (words_taken - words_before != count * PLANES + PLANES * (PLANES + 1) / 2 + PLANES)
         fail($sformatf("%0d words taken in test mode", words_taken - words_before));
+      test_mode_clear();
 
       between_edges();
       rst_n = 0;
@@ -1125,6 +1637,7 @@
         fail($sformatf("%s: STATUS 0x%08h, expected IMAGE_VALID alone", what, data));
       foreach (ADDR_UNUSED[i])
         reg_expect(ADDR_UNUSED[i], 0, {what, " unlisted address"});
+      reg_expect(ADDR_CLEAR, 0, {what, " CLEAR"});
       for (int k = 0; k < PLANES; k++) begin
         reg_expect(ADDR_DROP + 8'(k), 0, what);
         reg_expect(ADDR_OVERFLOW + 8'(k), 0, what);
@@ -1150,6 +1663,18 @@
       $display("records %0d, buckets %0d (%0d with a choice of image), words %0d, errors %0d",
                board.records_checked, board.buckets_checked, board.buckets_with_choice,
                words_taken, total_errors());
+      if (cuts_measured > 0)
+        $display("CLEAR SUMMARY: %0d requests, %0d cuts placed at %0.2f to %0.2f register cycles after reg_ack (edges %0d to %0d of the window), window %0d cycles",
+                 request_time.size(), cuts_measured, cut_first, cut_last, cut_edges_first, cut_edges_last, CLEAR_WINDOW);
+      if (fall_last >= 0.0)
+        $display("CLEAR SUMMARY: CLEAR_BUSY fell %0.2f to %0.2f cycles after the write's reg_ack, limit %0d",
+                 fall_first, fall_last, CLEAR_BUSY_LIMIT);
+      if (reset_fall_last >= 0.0)
+        $display("CLEAR SUMMARY: CLEAR_BUSY fell %0.2f cycles at most after the release of rst_n, limit %0d",
+                 reset_fall_last, CLEAR_BUSY_LIMIT);
+      if (requests_dropped + requests_kept > 0)
+        $display("CLEAR SUMMARY: %0d requests dropped and %0d carried out or dropped by reg_rst_n",
+                 requests_dropped, requests_kept);
       if (total_errors() == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1217,6 +1742,7 @@
 
     task automatic test_full();
       bucket lone;
+      bucket kept;
       longint marker_at;
       longint offered_at;
       start_block(0);
@@ -1225,8 +1751,16 @@
       drain("full workload");
       $display("FIGURE full_cycles_per_bucket %0.2f", steady_rate());
 
-      // one full bucket in an idle block, closed by one late marker
-      lone = straight_bucket(8, 0);
+      // one full bucket in an idle block, closed by one late marker; the
+      // block keeps SLOTS of the eight hits a plane, which can leave no
+      // whole track, and then no record would come
+      do begin
+        lone = straight_bucket(8, 0);
+        kept = new(0);
+        for (int p = 0; p < PLANES; p++)
+          for (int i = 0; i < SLOTS; i++)
+            kept.hits[p].push(lone.hits[p].at(i));
+      end while (!has_tracks(kept));
       emit(lone);
       for (int k = 0; k < PLANES - 1; k++)
         push_marker(k, next_coarse);
@@ -1257,6 +1791,7 @@
       logic [31:0] data;
       realtime started;
       int waited;
+      real fall;
       start_block(1);
       for (int i = 0; i < 50; i++)
         emit(random_bucket());
@@ -1291,6 +1826,17 @@
       reg_expect(ADDR_STATUS, 32'h3, "STATUS after BIST");
       reg_expect(ADDR_BIST_RESULT, 0, "BIST_RESULT");
 
+      // A clear after the run, with BIST_RUN still 1, starts no run, and
+      // bist_done, STATUS and BIST_RESULT keep their values.
+      clear_request(1);
+      wait_clear("BIST mode", request_time[request_time.size() - 1], uniform(0, 3 * PLANES - 1), 1, 0, fall);
+      note_fall(fall);
+      reg_expect(ADDR_STATUS, 32'h3, "STATUS after a clear in BIST mode");
+      reg_expect(ADDR_BIST_RESULT, 0, "BIST_RESULT after a clear in BIST mode");
+      reg_expect(ADDR_CTRL, 1, "CTRL after a clear in BIST mode");
+      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
+        fail("bist_done or bist_fail changed by a clear");
+
       // a second run from a new rising edge of BIST_RUN
       reg_write_word(ADDR_CTRL, 0);
       reg_write_word(ADDR_CTRL, 1);
@@ -1301,6 +1847,10 @@
       end while (data[3] !== 1'b1 && waited < 40);
       if (data[3] !== 1'b1)
         fail("second BIST run did not start");
+      // a clear while BIST runs
+      clear_request(1);
+      wait_clear("BIST run", request_time[request_time.size() - 1], uniform(0, 3 * PLANES - 1), 1, 0, fall);
+      note_fall(fall);
       waited = 0;
       do begin
         repeat (50)
@@ -1311,6 +1861,7 @@
       if (data[3:0] !== 4'h3)
         fail($sformatf("STATUS 0x%08h after the second BIST run", data));
       reg_expect(ADDR_BIST_RESULT, 0, "BIST_RESULT after the second run");
+      check_counters("clears in BIST mode");
       if (hits_taken_in_bist != 0)
         fail($sformatf("%0d hit words taken in BIST mode", hits_taken_in_bist));
 
@@ -1453,6 +2004,14 @@
       drain("bad markers");
       check_counters("bad markers");
 
+      // COUNTER CLEAR
+      // under drops, overflows and bad markers on every link, then with
+      // three counters saturated
+      for (int i = 0; i < 2; i++)
+        clear_under_errors($sformatf("errors %0d", i), 0);
+      saturate_and_clear("saturated counters");
+      drain("counter clear");
+
       // a late link, and a marker that is ahead of its link but too far past the base
       main_reset(RESET_REG_CYCLES * REG_PERIOD);
       clear_streams();
@@ -1643,7 +2202,7 @@
             reg_write_word(8'h06 + 8'(uniform(0, 1)), 32'h12345678);
             reg_write_word(ADDR_DROP + 8'(uniform(0, 5)), 32'h0000FFFF);
             reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
-            reg_expect(8'h06, 0, "unlisted address after a write");
+            reg_expect(ADDR_CLEAR, 0, "CLEAR after a write with bit 0 clear");
             reg_write_word(ADDR_CTRL, 32'hFFFFFFFE);
             reg_expect(ADDR_CTRL, 0, "CTRL high bits");
             reg_write_word(ADDR_CTRL, 32'hFFFFFFFF);
@@ -1670,6 +2229,14 @@
         fail("no bucket met a configuration change");
       check_counters("configuration");
 
+      // COUNTER CLEAR
+      // requests back to back, one while another is pending, one in an image
+      // transfer, and a write that is no request
+      clear_under_errors("back to back", 1);
+      clear_under_errors("while pending", 2);
+      clear_under_errors("image transfer", 3);
+      clear_under_errors("bit 0 clear", 4);
+
       // LOCKED CLOCKS
       // With reg_clk at an even multiple of clk and one phase, the register
       // side samples the main side's handshake at the same point of every
@@ -1678,6 +2245,7 @@
       reg_locked = 1;
       repeat (4)
         @(posedge reg_clk);
+      clear_under_errors("locked clocks", 0);
       for (int i = 0; i < 60; i++)
         emit(i % 4 == 0 ? overflow_bucket() : random_bucket());
       drain("locked clocks");
@@ -1775,6 +2343,14 @@
       drain("resets");
       check_counters("resets");
 
+      // COUNTER CLEAR AND RESETS
+      clear_main_reset("rst_n while a request is pending", 0);
+      clear_main_reset("request while rst_n is low", 1);
+      for (int i = 0; i < 3; i++)
+        clear_under_errors($sformatf("reg_rst_n while a request is pending, %0d cycles after", 4 * i), 5, -1, 4 * i);
+      clear_under_errors("reg_rst_n after a clear", 6);
+      drain("counter clear and resets");
+
       // capture in test mode, then functional mode again
       test_mode_traffic(40);
       for (int i = 0; i < 40; i++)
@@ -1886,6 +2462,8 @@
     if (feed_left > 0 && run.longest_stream() <= 120) begin
       run.emit(run.fed_bucket());
       feed_left--;
+    end else if (error_feed && feed_left == 0 && run.longest_stream() <= 40) begin
+      run.error_round();
     end
 
   // MAIN
diff -ruN a/tb/track_model.sv b/tb/track_model.sv
--- a/tb/track_model.sv
+++ b/tb/track_model.sv
@@ -122,6 +122,46 @@
     endfunction
   endclass
 
+  // EVENT DATES
+  // The clk edges of the events of one counter, in order.
+  class date_list;
+    longint dates[$];
+
+    function void push(longint date);
+      dates.push_back(date);
+    endfunction
+
+    function int size();
+      return dates.size();
+    endfunction
+
+    function void clear();
+      dates.delete();
+    endfunction
+
+    // events dated after edge date
+    function int after(longint date);
+      int low;
+      int high;
+      low = 0;
+      high = dates.size();
+      while (low < high) begin
+        int middle;
+        middle = (low + high) / 2;
+        if (dates[middle] <= date)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return dates.size() - low;
+    endfunction
+
+    // events dated after edge from, up to and with edge to
+    function int between(longint from, longint to);
+      return after(from) - after(to);
+    endfunction
+  endclass
+
   // BUCKET
 
   class bucket;
@@ -293,9 +333,30 @@
     int linkerr[PLANES];
     string fault;                     // last protocol fault seen at the links
 
+    // COUNTER CLEAR
+    // Every event is dated by the clk edge of its transfer, which the bench
+    // sets before each take. A clear cuts all counters at one edge: events
+    // dated at or before it are cleared. The cut of the last clear is known
+    // as a set of candidate edges, kept as ranges; -1 stands for no clear
+    // since the reset.
+    longint date;
+    int epoch;                        // counts the resets
+    date_list drop_dates[PLANES];
+    date_list drop_open_dates[PLANES];  // bad markers in the drop state
+    date_list overflow_dates[PLANES];
+    date_list linkerr_dates[PLANES];
+    longint cut_from[$];
+    longint cut_to[$];
+
     function new();
-      for (int k = 0; k < PLANES; k++)
+      for (int k = 0; k < PLANES; k++) begin
         waiting[k] = new();
+        drop_dates[k] = new();
+        drop_open_dates[k] = new();
+        overflow_dates[k] = new();
+        linkerr_dates[k] = new();
+      end
+      epoch = 0;
       reset();
     endfunction
 
@@ -309,7 +370,14 @@
         overflow[k] = 0;
         linkerr[k] = 0;
         waiting[k].clear();
+        drop_dates[k].clear();
+        drop_open_dates[k].clear();
+        overflow_dates[k].clear();
+        linkerr_dates[k].clear();
       end
+      cut_from = '{-1};
+      cut_to = '{-1};
+      epoch++;
       base_set = 0;
       close_next = 0;
       open.delete();
@@ -369,6 +437,8 @@
           have_first[k] = 1;
           dropping[k] = 0;
           last_marker[k] = marker;
+          // Hits that waited for the base are dated when it is set. The
+          // bench makes no clear during that wait.
           if (all_first()) begin
             set_base();
             for (int link = 0; link < PLANES; link++)
@@ -396,16 +466,18 @@
             close_buckets(now);
           end else begin
             linkerr[k]++;
+            linkerr_dates[k].push(date);
             // whether a bad marker in the drop state also counts as dropped is open
-            if (dropping[k])
+            if (dropping[k]) begin
               drop_high[k]++;
+              drop_open_dates[k].push(date);
+            end
             dropping[k] = 1;
           end
         end
       end else begin
         if (dropping[k] || !have_first[k]) begin
-          drop_low[k]++;
-          drop_high[k]++;
+          count_drop(k);
         end else if (!base_set) begin
           waiting[k].push(word);
         end else begin
@@ -420,18 +492,102 @@
       logic [15:0] coarse;
       coarse = last_marker[k];
       if (distance(coarse, close_next) >= HALF) begin
-        drop_low[k]++;
-        drop_high[k]++;
+        count_drop(k);
         return;
       end
       if (!open.exists(coarse))
         open[coarse] = new(coarse);
       if (open[coarse].hits[k].size() >= SLOTS) begin
         overflow[k]++;
+        overflow_dates[k].push(date);
       end else begin
         open[coarse].hits[k].push(word);
       end
     endfunction
+
+    function void count_drop(int k);
+      drop_low[k]++;
+      drop_high[k]++;
+      drop_dates[k].push(date);
+    endfunction
+
+    // COUNTS AFTER A CUT
+    // Counter i is DROP<i> for i < 6, then OVERFLOW<i-6>, then LINKERR<i-12>.
+    // A counter stops at 0xFFFF.
+    function int low_after(int i, longint cut);
+      int count;
+      case (i / PLANES)
+        0: count = drop_dates[i % PLANES].after(cut);
+        1: count = overflow_dates[i % PLANES].after(cut);
+        default: count = linkerr_dates[i % PLANES].after(cut);
+      endcase
+      return count > 65535 ? 65535 : count;
+    endfunction
+
+    function int high_after(int i, longint cut);
+      int count;
+      if (i / PLANES != 0)
+        return low_after(i, cut);
+      count = drop_dates[i].after(cut) + drop_open_dates[i].after(cut);
+      return count > 65535 ? 65535 : count;
+    endfunction
+
+    // events of counter i dated after edge from, up to and with edge to
+    function int high_between(int i, longint from, longint to);
+      case (i / PLANES)
+        0: return drop_dates[i].between(from, to) + drop_open_dates[i].between(from, to);
+        1: return overflow_dates[i % PLANES].between(from, to);
+        default: return linkerr_dates[i % PLANES].between(from, to);
+      endcase
+    endfunction
+
+    function bit cut_fits(longint cut, int values[3*PLANES]);
+      for (int i = 0; i < 3 * PLANES; i++)
+        if (values[i] < low_after(i, cut) || values[i] > high_after(i, cut))
+          return 0;
+      return 1;
+    endfunction
+
+    // Keeps the candidate cuts that give all 18 values read, and tells
+    // whether any is left. With none left the candidates stay.
+    function bit fit_cuts(int values[3*PLANES]);
+      longint from[$];
+      longint to[$];
+      for (int r = 0; r < cut_from.size(); r++)
+        for (longint cut = cut_from[r]; cut <= cut_to[r]; cut++)
+          if (cut_fits(cut, values)) begin
+            if (to.size() > 0 && to[$] == cut - 1) begin
+              to[$] = cut;
+            end else begin
+              from.push_back(cut);
+              to.push_back(cut);
+            end
+          end
+      if (from.size() == 0)
+        return 0;
+      cut_from = from;
+      cut_to = to;
+      return 1;
+    endfunction
+
+    // A clear whose cut lies in edges from to to; with keep set the request
+    // may also have been dropped.
+    function void add_cut(longint from, longint to, bit keep);
+      if (!keep) begin
+        cut_from.delete();
+        cut_to.delete();
+      end
+      cut_from.push_back(from);
+      cut_to.push_back(to);
+    endfunction
+
+    function longint first_cut();
+      return cut_from[0];
+    endfunction
+
+    function longint last_cut();
+      return cut_to[$];
+    endfunction
   endclass
 
 endpackage
