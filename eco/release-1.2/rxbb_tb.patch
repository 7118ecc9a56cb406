--- a/tb/rxbb_tb.sv
+++ b/tb/rxbb_tb.sv
@@ -143,6 +143,8 @@
   endclass
 
   longint edge_count = 0;
+  realtime edge_time = 0;
+  realtime clk_period_seen = 0;
   bit timed = 0;
   longint t_now = 0;
   int low_edges = 0;
@@ -181,6 +183,8 @@
   // time base, counted from the first edge that samples rst_n high
   always @(posedge clk) begin
     edge_count++;
+    clk_period_seen = $realtime - edge_time;
+    edge_time = $realtime;
     if (rst_n !== 1'b1) begin
       timed = 0;
       low_edges++;
@@ -391,9 +395,25 @@
   int drops_expected = 0;
   int lost_expected = 0;
   int th_shadow = 16;
-  int fe_gain_shadow = 0;
-  int fe_gain_previous = 0;
-  longint fe_gain_settle = 0;
+
+  // values the requested gain may hold, oldest first
+  int gain_values[$] = '{0};
+  bit gain_moving = 0;
+  bit gain_writing = 0;
+  bit gain_abandoned = 0;
+  bit gain_reading = 0;
+  longint gain_setup_edge = 0;
+  longint gain_settle = 0;
+  longint gain_done_t = -1;
+  realtime gain_setup_time = 0;
+  realtime gain_done_time = 0;
+  realtime apb_edge_time = 0;
+  realtime apb_period_seen = 0;
+  int gain_write_resets = 0;
+  logic [63:0] gain_seen = '0;
+  logic [5:0] gain_port = '0;
+  logic rx_en_port = 1'b0;
+  int rise_gain[longint];
   bit irq_enable_shadow = 0;
   longint last_served_start = -1000000;
   int correlation_cycles = 0;
@@ -425,9 +445,10 @@
     gap_from.delete();
     gap_to.delete();
     th_shadow = 16;
-    fe_gain_shadow = 0;
-    fe_gain_previous = 0;
-    fe_gain_settle = 0;
+    gain_values = '{0};
+    gain_moving = 0;
+    gain_settle = 0;
+    gain_abandoned = 0;
     drops_expected = 0;
     lost_expected = 0;
     last_served_start = -1000000;
@@ -655,11 +676,35 @@
       1: if (fe_rx_en !== 1'b1) fail("fe_rx_en low inside a window");
       default: ;
     endcase
-    if (edge_count >= fe_gain_settle) begin
-      if (fe_gain !== fe_gain_shadow[5:0]) fail($sformatf("fe_gain %0d, FE_GAIN %0d", fe_gain, fe_gain_shadow));
-    end else if (fe_gain !== fe_gain_shadow[5:0] && fe_gain !== fe_gain_previous[5:0]) begin
-      fail($sformatf("fe_gain %0d while FE_GAIN changes to %0d", fe_gain, fe_gain_shadow));
+  endfunction
+
+  // fe_gain holds at every edge before which fe_rx_en was high, else takes the requested gain
+  function automatic void check_gain();
+    int found = -1;
+    if (timed && rx_en_port === 1'b1 && fe_gain !== gain_port)
+      fail($sformatf("fe_gain moved from %0d to %0d while fe_rx_en was high", gain_port, fe_gain));
+    if (gain_settle > 0 && edge_count >= gain_settle) begin
+      gain_values = '{gain_values[$]};
+      gain_settle = 0;
+      gain_moving = 0;
+    end
+    if (timed && main_resets > 0 && rx_en_port === 1'b0) begin
+      foreach (gain_values[k])
+        if (found < 0 && fe_gain === 6'(gain_values[k])
+            && (k < gain_values.size() - 1 || !gain_writing || edge_count > gain_setup_edge))
+          found = k;
+      if (found < 0) begin
+        fail($sformatf("fe_gain %0d, requested gain one of %p", fe_gain, gain_values));
+      end else if (gain_moving) begin
+        repeat (found) void'(gain_values.pop_front());
+      end else begin
+        gain_values = '{gain_values[found]};
+      end
     end
+    if (timed && rx_en_port === 1'b0 && fe_rx_en === 1'b1) rise_gain[t_now] = int'(fe_gain);
+    if (gain_reading && !$isunknown(fe_gain)) gain_seen[fe_gain] = 1'b1;
+    gain_port = fe_gain;
+    rx_en_port = fe_rx_en;
   endfunction
 
   bit main_reset_hold = 1;
@@ -671,6 +716,7 @@
     record_edge();
     nb_after_edge();
     check_clk_outputs();
+    check_gain();
     rst_n = !main_reset_hold;
     next_timed = rst_n;
     t_next = timed ? t_now + 1 : -3;
@@ -750,16 +796,57 @@
         irq_enable_shadow = data[0];
         irq_enable_age = 0;
       end
-      ADDR_FE_GAIN: begin
-        if (fe_gain_shadow != int'(data[5:0])) fe_gain_previous = fe_gain_shadow;
-        fe_gain_shadow = int'(data[5:0]);
-        fe_gain_settle = edge_count + 16;
-      end
       ADDR_TH_FACTOR: th_shadow = int'(data[7:0]);
       default: ;
     endcase
   endfunction
 
+  // FE_GAIN accesses as the slave samples them
+  always @(posedge apb_clk) begin
+    bit gain_address;
+    gain_address = (apb_addr & 16'hfffc) == ADDR_FE_GAIN;
+    apb_period_seen = $realtime - apb_edge_time;
+    apb_edge_time = $realtime;
+    if (apb_rst_n !== 1'b1) begin
+      if (gain_writing) gain_abandoned = 1;
+      gain_writing = 0;
+      gain_reading = 0;
+    end else if (apb_sel === 1'b1 && apb_enable !== 1'b1) begin
+      if (gain_address && apb_write === 1'b1 && apb_strb[0] === 1'b1) begin
+        gain_values.push_back(int'(apb_wdata[5:0]));
+        gain_writing = 1;
+        gain_moving = 1;
+        gain_setup_edge = edge_count;
+        gain_setup_time = $realtime;
+        gain_write_resets = main_resets;
+      end else if (gain_address && apb_write === 1'b0) begin
+        gain_reading = 1;
+        gain_seen = '0;
+        if (!$isunknown(gain_port)) gain_seen[gain_port] = 1'b1;
+      end
+    end else if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
+      if (gain_writing && main_resets == gain_write_resets) begin
+        if (apb_slverr === 1'b1) begin
+          void'(gain_values.pop_back());
+          gain_moving = 0;
+        end else begin
+          gain_settle = edge_count + 2;
+          gain_done_t = t_now;
+          gain_done_time = $realtime;
+        end
+      end
+      if (gain_reading && apb_slverr === 1'b0 && !gain_seen[apb_rdata[5:0]])
+        fail($sformatf("FE_GAIN reads %0d, not a gain that fe_gain had during the read", apb_rdata[5:0]));
+      // a main-domain access waits for an abandoned write, which cannot land after it
+      if (gain_abandoned && apb_addr >= 16'h0100 && !gain_writing) begin
+        gain_abandoned = 0;
+        if (gain_settle == 0) gain_moving = 0;
+      end
+      gain_writing = 0;
+      gain_reading = 0;
+    end
+  end
+
   task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
     bit error, abandoned;
     apb_access(0, addr, '0, 4'h0, data, error, abandoned);
@@ -778,18 +865,7 @@
                            input bit at_edge = 0);
     bit error, abandoned;
     logic [31:0] unused;
-    int gain = fe_gain_shadow;
-    bit gain_write = (addr & 16'hfffc) == ADDR_FE_GAIN && strb[0];
-    if (gain_write) begin
-      fe_gain_previous = fe_gain_shadow;
-      fe_gain_shadow = int'(data[5:0]);
-      fe_gain_settle = edge_count + 1000000;
-    end
     apb_access(1, addr, data, strb, unused, error, abandoned, 24, at_edge);
-    if (gain_write && (error || abandoned)) begin
-      fe_gain_shadow = gain;
-      fe_gain_settle = edge_count + 16;
-    end
     if (abandoned) fail($sformatf("write of %04h abandoned", addr));
     else if (error) fail($sformatf("write of %04h ended with slverr", addr));
     else write_shadows(addr, data, strb);
@@ -1408,9 +1484,6 @@
     reader_idle();
     reader_on = 0;
     setups = apb_setups;
-    fe_gain_previous = fe_gain_shadow;
-    fe_gain_shadow = 6'h33;
-    fe_gain_settle = edge_count + 1000000;
     fork
       begin
         apb_access(1, ADDR_FE_GAIN, 32'h33, 4'hf, data, error, abandoned);
@@ -1423,9 +1496,6 @@
     apb_access(0, ADDR_FE_GAIN, '0, 4'h0, data, error, abandoned, 48, 1);
     if (abandoned || error || (data[5:0] !== 6'h33 && data[5:0] !== 6'd9))
       fail($sformatf("FE_GAIN after a write cut by apb reset: slverr %0d, data %08h", error, data));
-    fe_gain_previous = int'(data[5:0]);
-    fe_gain_shadow = int'(data[5:0]);
-    fe_gain_settle = edge_count + 16;
     apb_store(ADDR_IRQ_ENABLE, 32'd1);
     reader_on = 1;
     check_time_register();
@@ -1725,6 +1795,192 @@
     expect_read(ADDR_RES_WRITE, 32'h1ff, 32'd5, "RES_WRITE after the counters wrapped");
   endtask
 
+  // fe_gain after the edge at T = t
+  task automatic expect_gain_at(longint t, int expected, string what);
+    if (t_now >= t) begin
+      fail($sformatf("%s: T=%0d passed before the check", what, t));
+      return;
+    end
+    wait_t(t);
+    @(negedge clk);
+    if (fe_gain !== 6'(expected)) fail($sformatf("%s: fe_gain %0d at T=%0d, expected %0d", what, fe_gain, t, expected));
+  endtask
+
+  // gain of the run of windows that request opens, taken at the edge that raises fe_rx_en
+  task automatic expect_window_gain(nb_request request, int expected, int other, string what);
+    longint rise = request.t_start - 32;
+    wait_t(rise + 1);
+    if (!rise_gain.exists(rise)) fail($sformatf("%s: fe_rx_en did not rise at T=%0d", what, rise));
+    else if (rise_gain[rise] != expected && rise_gain[rise] != other)
+      fail($sformatf("%s: window opened with gain %0d, expected %0d", what, rise_gain[rise], expected));
+  endtask
+
+  // a write of FE_GAIN that completes after the edge at T = T_start - 32 - lead of a window sent for it.
+  // a rewrite of the present gain times the write path first. 120 apb cycles match 624 clk cycles to 0.3 ns, so a
+  // write started 120 apb cycles later takes as long, and its window can be sent well ahead of it.
+  task automatic gain_near_rise(int anchor, int lead, int present, int gain, output nb_request request,
+                                output bit hit);
+    realtime setup_time;
+    longint done_t;
+    reader_idle();
+    reader_on = 0;
+    @(negedge apb_clk);
+    apb_store(ADDR_FE_GAIN, 32'(present), 4'hf, 1);
+    setup_time = gain_setup_time + 120 * apb_period_seen;
+    done_t = t_now + longint'($floor((gain_done_time + 120 * apb_period_seen - edge_time) / clk_period_seen));
+    request = send(anchor, anchor % 16, 1200 - 300 * lead, 0, anchor % 6, done_t + lead + 32);
+    void'(signal(request, 80, 11.0, 0));
+    #(setup_time - 0.75 * apb_period_seen - $realtime);
+    @(negedge apb_clk);
+    apb_store(ADDR_FE_GAIN, 32'(gain), 4'hf, 1);
+    hit = gain_done_t == done_t;
+    reader_on = 1;
+  endtask
+
+  // a write that completes at least one edge before fe_rx_en rises applies to the window, and a nearer one may
+  task automatic gain_at_rise(int lead, int anchor, int gain, inout int present);
+    nb_request request;
+    bit hit = 0;
+    longint ahead;
+    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
+      gain_near_rise(anchor + attempt, lead, present, gain + attempt, request, hit);
+      ahead = request.t_start - 32 - gain_done_t;
+      if (!hit) note($sformatf("write of FE_GAIN completed %0d edges before fe_rx_en rose, aimed at %0d", ahead, lead));
+      expect_window_gain(request, gain + attempt, ahead >= 2 ? gain + attempt : present,
+                         $sformatf("write completed %0d edges before fe_rx_en rose", ahead));
+      present = gain + attempt;
+      expect_gain_at(last_of(request.t_start, request.sample) + 2, present, "first edge after fe_rx_en falls");
+    end
+    if (!hit) fail($sformatf("no write of FE_GAIN completed %0d edges before fe_rx_en rose", lead));
+  endtask
+
+  // FE_GAIN writes before, during and between windows, next to the rising edge of fe_rx_en and in a run of windows
+  task automatic test_gain();
+    nb_request first, second, run [3];
+    int present;
+    longint start;
+
+    power_on();
+    configure(16, 5);
+    air_on = 1;
+    reader_on = 1;
+
+    // before, during and between windows
+    first = send(1, 2, 600, 100, 0, 1000, ALLOW_SERVED, 1);
+    second = send(2, 9, -800, 700, 3, last_of(1000, 0) + 800);
+    void'(signal(first, 70, 11.0, 1));
+    void'(signal(second, 120, 11.0, 0));
+    expect_window_gain(first, 5, 5, "write before the first window");
+    wait_t(first.t_start + 300);
+    apb_store(ADDR_FE_GAIN, 32'd17);
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd5, "FE_GAIN while a write of 17 is held");
+    expect_gain_at(last_of(first.t_start, 0) + 1, 5, "edge that clears fe_rx_en");
+    expect_gain_at(last_of(first.t_start, 0) + 2, 17, "first edge after fe_rx_en falls");
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd17, "FE_GAIN after the window");
+    apb_store(ADDR_FE_GAIN, 32'd23);
+    expect_window_gain(second, 23, 23, "write between windows");
+    present = 23;
+    wait_t(last_of(second.t_start, 3) + 10);
+
+    // next to the edge that raises fe_rx_en
+    gain_at_rise(2, 10, 30, present);
+    gain_at_rise(1, 13, 36, present);
+    gain_at_rise(0, 16, 42, present);
+
+    // a run of abutting windows holds one gain, and of two writes in it the last one wins
+    start = t_now + 600;
+    run[0] = send(20, 3, 1000, 0, 1, start);
+    run[1] = send(21, 5, -1500, 300, 4, last_of(start, 1) + 1);
+    run[2] = send(22, 7, 200, 900, 2, last_of(run[1].t_start, 4) + 1);
+    foreach (run[k]) void'(signal(run[k], 60 + 30 * k, 11.0, k));
+    expect_window_gain(run[0], present, present, "run of windows");
+    wait_t(run[0].t_start + 500);
+    apb_store(ADDR_FE_GAIN, 32'd50);
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'(present), "FE_GAIN while a write of 50 is held");
+    expect_gain_at(run[1].t_start, present, "start of the second window of the run");
+    wait_t(run[1].t_start + 200);
+    apb_store(ADDR_FE_GAIN, 32'd51);
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'(present), "FE_GAIN while a write of 51 is held");
+    expect_gain_at(run[2].t_start, present, "start of the third window of the run");
+    expect_gain_at(last_of(run[2].t_start, 2) + 1, present, "edge that clears fe_rx_en after the run");
+    expect_gain_at(last_of(run[2].t_start, 2) + 2, 51, "first edge after the run");
+    finish_test(7000);
+  endtask
+
+  // resets while a write of FE_GAIN is held, each followed by an access in its first cycle
+  task automatic test_gain_reset();
+    nb_request first, second, third;
+    logic [31:0] data;
+    bit error, abandoned;
+
+    power_on();
+    configure(16, 7);
+    air_on = 1;
+    reader_on = 1;
+
+    // rst_n clears the held write with both gains
+    first = send(4, 6, 900, 40, 2, 1000);
+    void'(signal(first, 90, 12.0, 2));
+    expect_window_gain(first, 7, 7, "window before the main reset");
+    wait_t(first.t_start + 300);
+    apb_store(ADDR_FE_GAIN, 32'd44);
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd7, "FE_GAIN while a write of 44 is held");
+    reader_idle();
+    reader_on = 0;
+    main_reset_hold = 1;
+    wait_edges(8);
+    main_reset_hold = 0;
+    wait (rst_n === 1'b1);
+    @(negedge apb_clk);
+    apb_access(1, ADDR_FE_GAIN, 32'd45, 4'hf, data, error, abandoned, 24, 1);
+    if (abandoned) fail("write of FE_GAIN in the first cycle after rst_n abandoned");
+    else note($sformatf("write of FE_GAIN in the first cycle after rst_n %s",
+                        error ? "ended with slverr" : "was served"));
+    wait_main_ready();
+    expect_read(ADDR_FE_GAIN, 32'h3f, error ? 32'd0 : 32'd45, "FE_GAIN after rst_n and a write in its first cycle");
+    wait_edges(4);
+    if (fe_gain !== (error ? 6'd0 : 6'd45)) fail($sformatf("fe_gain %0d after rst_n", fe_gain));
+
+    // apb_rst_n leaves a held write and the port's gain, and serves a read in its first cycle
+    reader_on = 1;
+    apb_store(ADDR_FE_GAIN, 32'd20);
+    second = send(5, 8, -300, 500, 5, t_now + 1000);
+    void'(signal(second, 60, 12.0, 1));
+    expect_window_gain(second, 20, 20, "window before the apb reset");
+    wait_t(second.t_start + 300);
+    apb_store(ADDR_FE_GAIN, 32'd48);
+    reader_idle();
+    reader_on = 0;
+    apb_reset_pulse(2);
+    apb_rst_n = 1;
+    apb_access(0, ADDR_FE_GAIN, '0, 4'h0, data, error, abandoned, 24, 1);
+    if (abandoned || error || data[5:0] !== 6'd20)
+      fail($sformatf("FE_GAIN read in the first cycle after apb reset: slverr %0d, data %08h", error, data));
+    apb_store(ADDR_IRQ_ENABLE, 32'd1);
+    reader_on = 1;
+    expect_gain_at(last_of(second.t_start, 5) + 1, 20, "edge that clears fe_rx_en after the apb reset");
+    expect_gain_at(last_of(second.t_start, 5) + 2, 48, "first edge after fe_rx_en falls, write held over apb reset");
+
+    // apb_rst_n, then a write in its first cycle replaces the held one
+    third = send(6, 12, 1500, 1500, 0, last_of(second.t_start, 5) + 900);
+    void'(signal(third, 110, 12.0, 3));
+    expect_window_gain(third, 48, 48, "window before the second apb reset");
+    wait_t(third.t_start + 300);
+    apb_store(ADDR_FE_GAIN, 32'd52);
+    reader_idle();
+    reader_on = 0;
+    apb_reset_pulse(3);
+    apb_rst_n = 1;
+    apb_access(1, ADDR_FE_GAIN, 32'd53, 4'hf, data, error, abandoned, 24, 1);
+    if (abandoned || error) fail($sformatf("FE_GAIN write in the first cycle after apb reset: slverr %0d", error));
+    expect_read(ADDR_FE_GAIN, 32'h3f, 32'd48, "FE_GAIN while a write of 53 is held");
+    apb_store(ADDR_IRQ_ENABLE, 32'd1);
+    reader_on = 1;
+    expect_gain_at(last_of(third.t_start, 0) + 1, 48, "edge that clears fe_rx_en after the second apb reset");
+    expect_gain_at(last_of(third.t_start, 0) + 2, 53, "first edge after fe_rx_en falls, write after apb reset");
+    finish_test(7000);
+  endtask
+
   // run selection and watchdog
   initial begin
     int seed;
@@ -1740,6 +1996,8 @@
       "collide": test_collide();
       "offsets": test_offsets();
       "ring": test_ring();
+      "gain": test_gain();
+      "gain_reset": test_gain_reset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     report();
