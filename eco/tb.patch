diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -113,6 +113,7 @@
     int latency;
     int gap[4];
     bit [255:0] cipher;
+    bit bypass;
     bit [3:0] error;
     bit [3:0] flip_last;
     bit [1:0] block_error;
diff -ruN a/tb/yarra_xip_tb.sv b/tb/yarra_xip_tb.sv
--- a/tb/yarra_xip_tb.sv
+++ b/tb/yarra_xip_tb.sv
@@ -209,6 +209,7 @@
 
   // Register images on the APB side
   bit ctrl_enable = 1'b0;
+  bit ctrl_plain = 1'b0;
   bit enable_settled = 1'b1;
   int invalidate_state = INV_IDLE;
   bit invalidate_walk = 1'b0;
@@ -230,6 +231,8 @@
   block_t flash_key2 = '0;
   block_t pending_key1 = '0;
   block_t pending_key2 = '0;
+  bit flash_plain = 1'b0;
+  bit pending_plain = 1'b0;
   bit keys_pending = 1'b0;
   int keys_idle = 0;
 
@@ -263,9 +266,10 @@
     shadow_line.delete();
   endfunction
 
-  function automatic void request_key_switch(block_t key1, block_t key2);
+  function automatic void request_key_switch(block_t key1, block_t key2, bit plain);
     pending_key1 = key1;
     pending_key2 = key2;
+    pending_plain = plain;
     keys_pending = 1'b1;
     keys_idle = 0;
   endfunction
@@ -364,6 +368,9 @@
       core_release_cycle = core_cycle;
       enable_floor = epoch;
       walk_after_core_reset = ctrl_enable;
+      // The core takes keys and the plaintext bit again as it re-enables
+      if (ctrl_enable)
+        request_key_switch(apb_key1, apb_key2, ctrl_plain);
       if (!ctrl_enable) begin
         set_enable_state(EN_OFF);
         enable_settled = 1'b1;
@@ -377,6 +384,7 @@
   always @(negedge rst_apb_n) begin
     if ($realtime > 0.0) begin
       ctrl_enable = 1'b0;
+      ctrl_plain = 1'b0;
       apb_key1 = '0;
       apb_key2 = '0;
       enable_settled = 1'b0;
@@ -505,6 +513,21 @@
     return 1'b0;
   endfunction
 
+  // Names a beat that took the wrong side of the plaintext select in the latest fill of its line
+  function automatic string select_hint(bit [18:0] line, int word, bit [63:0] data);
+    fill_c f;
+    bit [255:0] decrypted;
+    if (!last_fill.exists(line))
+      return "";
+    f = last_fill[line];
+    if (!f.bypass && data == f.cipher[64 * word +: 64])
+      return " (the flash word, not decrypted)";
+    decrypted = xts_crypt(flash_key1, flash_key2, 128'(line), f.cipher, 1'b1);
+    if (f.bypass && data == decrypted[64 * word +: 64])
+      return " (the flash word decrypted, in the plaintext range)";
+    return "";
+  endfunction
+
   function automatic void check_beat();
     burst_c b = outstanding[0];
     int n = b.next_beat;
@@ -545,8 +568,8 @@
           report_error($sformatf("%s: expected SLVERR (flash error in this block), got OKAY with 0x%016h",
                                  where, axi_rdata));
         else if (!data_matches(line, word, b.epoch_floor, axi_rdata))
-          report_error($sformatf("%s: expected 0x%016h, got 0x%016h", where, plain_word(line, word, epoch),
-                                 axi_rdata));
+          report_error($sformatf("%s: expected 0x%016h, got 0x%016h%s", where, plain_word(line, word, epoch),
+                                 axi_rdata, select_hint(line, word, axi_rdata)));
       end else begin
         report_error($sformatf("%s: RRESP %0d is neither OKAY nor SLVERR", where, axi_rresp));
       end
@@ -633,6 +656,10 @@
   bit flash_rsp_busy = 1'b0;
   real stream_next = 0.0;
 
+  function automatic bit in_boot_range(bit [18:0] line);
+    return line < 19'd128;
+  endfunction
+
   function automatic bit line_needed(bit [18:0] line);
     foreach (outstanding[i]) begin
       burst_c b = outstanding[i];
@@ -666,7 +693,12 @@
       end
     endcase
 
-    f.cipher = xts_crypt(flash_key1, flash_key2, 128'(line), plain_line(line, epoch), 1'b0);
+    // With the plaintext bit taken, the first 4 KB of the flash holds plaintext
+    f.bypass = flash_plain && in_boot_range(line);
+    if (f.bypass)
+      f.cipher = plain_line(line, epoch);
+    else
+      f.cipher = xts_crypt(flash_key1, flash_key2, 128'(line), plain_line(line, epoch), 1'b0);
     if (poison.exists(line) && poison[line].shots != 0) begin
       f.error = poison[line].error;
       f.flip_last = poison[line].flip_last;
@@ -765,6 +797,7 @@
         if (keys_idle >= 8) begin
           flash_key1 = pending_key1;
           flash_key2 = pending_key2;
+          flash_plain = pending_plain;
           keys_pending = 1'b0;
         end
       end
@@ -805,6 +838,15 @@
       report_error($sformatf("PRDATA 0x%08h outside the access phase of a CTRL or STATUS read", apb_prdata));
   end
 
+  function automatic bit [31:0] ctrl_image();
+    return {29'h0, ctrl_plain, 1'b0, ctrl_enable};
+  endfunction
+
+  // CTRL value that keeps the plaintext bit as it is
+  function automatic bit [31:0] ctrl_word(bit enable, bit invalidate = 1'b0);
+    return {29'h0, ctrl_plain, invalidate, enable};
+  endfunction
+
   function automatic bit is_key(int addr);
     return addr >= REG_KEY1 && addr <= REG_KEY2 + 'hc && addr % 4 == 0;
   endfunction
@@ -879,6 +921,9 @@
             apb_key2[32 * word + 8 * j +: 8] = data[8 * j +: 8];
         end
     end else if (addr == REG_CTRL && strb[0]) begin
+      // PLAIN_BOOT is written only while ENABLE reads 0, including the write that sets ENABLE
+      if (!ctrl_enable)
+        ctrl_plain = data[2];
       if (data[0] != ctrl_enable) begin
         ctrl_enable = data[0];
         enable_settled = 1'b0;
@@ -889,7 +934,7 @@
           t_enable_write = t_end;
           enable_floor = epoch;
           walk_after_core_reset = 1'b0;
-          request_key_switch(apb_key1, apb_key2);
+          request_key_switch(apb_key1, apb_key2, ctrl_plain);
         end else begin
           disable_fills = fills;
         end
@@ -988,8 +1033,8 @@
     if (request.slverr != !is_register(request.addr))
       report_error($sformatf("%s: PSLVERR %0d, expected %0d", text, request.slverr, !is_register(request.addr)));
     if (request.addr == REG_CTRL) begin
-      if (request.rdata != {31'h0, ctrl_enable})
-        report_error($sformatf("CTRL read 0x%08h, expected 0x%08h", request.rdata, {31'h0, ctrl_enable}));
+      if (request.rdata != ctrl_image())
+        report_error($sformatf("CTRL read 0x%08h, expected 0x%08h", request.rdata, ctrl_image()));
     end else if (request.addr == REG_STATUS) begin
       observe_status(request.rdata, request.t_start, request.t_end);
     end else if (request.rdata != 32'h0) begin
@@ -1143,6 +1188,21 @@
     return fresh_next;
   endfunction
 
+  // Even lines of the plaintext range (the first 4 KB), from line 0 upward after each boot_restart. The
+  // odd line after each is left alone, because some bursts of the sequences run on into it.
+  int boot_next = 0;
+
+  function automatic bit [18:0] boot_line();
+    if (boot_next >= 64)
+      report_error("bench: the plaintext range is used up, the sequence needs a boot_restart");
+    boot_next++;
+    return 19'(2 * (boot_next - 1));
+  endfunction
+
+  function automatic bit [18:0] next_line(bit boot);
+    return boot ? boot_line() : fresh_line();
+  endfunction
+
   function automatic bit [18:0] line_in_set(bit [7:0] set_index, int tag);
     return {11'(tag), set_index};
   endfunction
@@ -1181,12 +1241,12 @@
 
   task automatic enable_with(block_t key1, block_t key2);
     load_keys(key1, key2);
-    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_CTRL, ctrl_word(1'b1));
     wait_status_enabled(1'b1);
   endtask
 
   task automatic disable_core();
-    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, ctrl_word(1'b0));
     wait_status_enabled(1'b0);
   endtask
 
@@ -1194,7 +1254,7 @@
   task automatic invalidate(bit new_contents = 1'b1);
     if (new_contents)
       epoch++;
-    reg_write(REG_CTRL, {30'h0, 1'b1, ctrl_enable});
+    reg_write(REG_CTRL, ctrl_word(ctrl_enable, 1'b1));
     wait_invalidated();
   endtask
 
@@ -1350,7 +1410,7 @@
       if (write_keys)
         load_keys(key1, key2);
       if (apb_key1 == key1 && apb_key2 == key2)
-        reg_write(REG_CTRL, 32'h1);
+        reg_write(REG_CTRL, ctrl_word(1'b1));
       if (!ctrl_enable) begin
         bit [31:0] data;
         reg_read(REG_STATUS, data);
@@ -1374,39 +1434,52 @@
     enable_with(key1_now, key2_now);
   endtask
 
-  task automatic test_workload();
-    bit [18:0] first = 19'h01000 + 19'(seed * 512);
-    int lines = 160;
-    int skip = 16;
-    int measured = 128;
-    real average;
+  // Consecutive uncached lines as INCR bursts of 16 beats with the flash beats back to back. The
+  // average interval between line completions on R is taken over lines skip to skip + measured.
+  longint sequential_span = -1;
+
+  task automatic measure_sequential(string name, bit [18:0] first, int lines, int skip, int measured, output real average);
+    int requests_before[];
+    requests_before = new[lines];
+    for (int i = 0; i < lines; i++)
+      requests_before[i] = fill_count.exists(first + 19'(i)) ? fill_count[first + 19'(i)] : 0;
 
-    bring_up();
     flash_fixed(12, 13, 14, 15);
     rready_percent = 100;
     record_line_done = 1'b1;
     line_done_cycles.delete();
     for (int i = 0; i < lines / 4; i++)
-      send(line_burst("workload", first + 19'(4 * i), 5'h0, 15, 3, BURST_INCR));
+      send(line_burst(name, first + 19'(4 * i), 5'h0, 15, 3, BURST_INCR));
     drain();
     record_line_done = 1'b0;
 
+    average = 0.0;
+    sequential_span = -1;
     if (line_done_cycles.size() != lines) begin
-      report_error($sformatf("workload: %0d lines completed on R, expected %0d", line_done_cycles.size(), lines));
+      report_error($sformatf("%s: %0d lines completed on R, expected %0d", name, line_done_cycles.size(), lines));
     end else begin
-      average = real'(line_done_cycles[skip + measured] - line_done_cycles[skip]) / real'(measured);
-      $display("FIGURE miss_line_cycles %0.1f", average);
+      sequential_span = line_done_cycles[skip + measured] - line_done_cycles[skip];
+      average = real'(sequential_span) / real'(measured);
       if (average > 22.0)
-        report_error($sformatf("sequential miss rate %0.1f cycles per line, the limit is 22", average));
+        report_error($sformatf("%s: sequential miss rate %0.1f cycles per line, the limit is 22", name, average));
     end
     for (int i = 0; i < lines; i++)
-      if (!fill_count.exists(first + 19'(i)) || fill_count[first + 19'(i)] != 1)
-        report_error($sformatf("workload: line 0x%05h was not requested from flash exactly once", first + 19'(i)));
+      if (!fill_count.exists(first + 19'(i)) || fill_count[first + 19'(i)] != requests_before[i] + 1)
+        report_error($sformatf("%s: line 0x%05h was not requested from flash exactly once", name, first + 19'(i)));
+  endtask
+
+  task automatic test_workload();
+    real average;
+    bring_up();
+    measure_sequential("workload", 19'h01000 + 19'(seed * 512), 160, 16, 128, average);
+    if (sequential_span >= 0)
+      $display("FIGURE miss_line_cycles %0.1f", average);
   endtask
 
   // Miss latency of one burst: last flash beat of its critical block to its first R beat
   int hit_worst = 0;
   int miss_worst = 0;
+  int miss_last = -1;
 
   task automatic measure_miss(string name, bit [4:0] offset, int len, int size, bit [1:0] kind, bit [18:0] line);
     burst_c b = line_burst(name, line, offset, len, size, kind);
@@ -1417,6 +1490,7 @@
     int flash_time;
     int latency;
 
+    miss_last = -1;
     read(b);
     if (!last_fill.exists(line)) begin
       report_error($sformatf("%s: line 0x%05h was not requested from flash", name, line));
@@ -1428,6 +1502,7 @@
     t_critical = f.t_beat[2 * critical + 1];
     flash_time = int'(t_critical - f.t_req);
     latency = int'(b.t_first_r - t_critical);
+    miss_last = latency;
     if (flash_time >= 11) begin
       if (latency > 14)
         report_error($sformatf("%s (offset 0x%02h, block %0d critical): miss latency %0d cycles, the limit is 14",
@@ -1441,45 +1516,60 @@
     wait_core(40);
   endtask
 
+  // Hit latency of one burst shape on a line filled just before
+  int hit_last = 0;
+
+  task automatic measure_hit(int shape, bit [18:0] line);
+    burst_c b;
+    int requests_before;
+    read_line("hit setup", line);
+    requests_before = fill_count[line];
+    wait_core(30);
+    case (shape % 4)
+      0: b = line_burst("hit latency", line, 5'(8 * (shape / 4)), 0, 3, BURST_INCR);
+      1: b = line_burst("hit latency", line, 5'h18, 3, 3, BURST_WRAP);
+      2: b = line_burst("hit latency", line, 5'h14, 2, 2, BURST_FIXED);
+      default: b = line_burst("hit latency", line, 5'h0d, 7, 0, BURST_INCR);
+    endcase
+    read(b);
+    hit_last = int'(b.t_first_r - b.t_ar);
+    if (hit_last > 5)
+      report_error($sformatf("%s: hit latency %0d cycles, the limit is 5", b.describe(), hit_last));
+    if (hit_last > hit_worst)
+      hit_worst = hit_last;
+    if (fill_count[line] != requests_before)
+      report_error($sformatf("hit latency: line 0x%05h was requested again", line));
+    wait_core(10);
+  endtask
+
+  // Burst shapes of the miss latency: INCR, single beat, WRAP 4 at 0x18, upper block, narrow INCR, FIXED
+  task automatic miss_shape(int shape, bit [18:0] line);
+    case (shape)
+      0: measure_miss("miss latency", 5'h00, 3, 3, BURST_INCR, line);
+      1: measure_miss("miss latency", 5'h08, 0, 3, BURST_INCR, line);
+      2: measure_miss("R3 miss latency", 5'h18, 3, 3, BURST_WRAP, line);
+      3: measure_miss("miss latency", 5'h10, 1, 3, BURST_INCR, line);
+      4: measure_miss("miss latency", 5'h13, 15, 0, BURST_INCR, line);
+      default: measure_miss("miss latency", 5'h04, 3, 2, BURST_FIXED, line);
+    endcase
+  endtask
+
+  int flash_timings[8][4] = '{'{10, 11, 12, 13}, '{8, 9, 10, 11}, '{6, 11, 17, 22}, '{30, 31, 32, 33},
+                              '{25, 31, 36, 42}, '{1, 2, 3, 4}, '{3, 4, 5, 6}, '{5, 7, 9, 11}};
+
   task automatic test_latency();
-    int offsets[8][4] = '{'{10, 11, 12, 13}, '{8, 9, 10, 11}, '{6, 11, 17, 22}, '{30, 31, 32, 33},
-                          '{25, 31, 36, 42}, '{1, 2, 3, 4}, '{3, 4, 5, 6}, '{5, 7, 9, 11}};
     bring_up();
     rready_percent = 100;
 
     // Hit latency
-    for (int i = 0; i < 8; i++) begin
-      bit [18:0] line = fresh_line();
-      burst_c b;
-      int latency;
-      read_line("hit setup", line);
-      wait_core(30);
-      case (i % 4)
-        0: b = line_burst("hit latency", line, 5'(8 * (i / 4)), 0, 3, BURST_INCR);
-        1: b = line_burst("hit latency", line, 5'h18, 3, 3, BURST_WRAP);
-        2: b = line_burst("hit latency", line, 5'h14, 2, 2, BURST_FIXED);
-        default: b = line_burst("hit latency", line, 5'h0d, 7, 0, BURST_INCR);
-      endcase
-      read(b);
-      latency = int'(b.t_first_r - b.t_ar);
-      if (latency > 5)
-        report_error($sformatf("%s: hit latency %0d cycles, the limit is 5", b.describe(), latency));
-      if (latency > hit_worst)
-        hit_worst = latency;
-      if (fill_count[line] != 1)
-        report_error($sformatf("hit latency: line 0x%05h was requested again", line));
-      wait_core(10);
-    end
+    for (int i = 0; i < 8; i++)
+      measure_hit(i, fresh_line());
 
     // Miss latency, with the flash at and below the documented timing (R3, R7)
     for (int t = 0; t < 8; t++) begin
-      flash_fixed(offsets[t][0], offsets[t][1], offsets[t][2], offsets[t][3]);
-      measure_miss("miss latency", 5'h00, 3, 3, BURST_INCR, fresh_line());
-      measure_miss("miss latency", 5'h08, 0, 3, BURST_INCR, fresh_line());
-      measure_miss("R3 miss latency", 5'h18, 3, 3, BURST_WRAP, fresh_line());
-      measure_miss("miss latency", 5'h10, 1, 3, BURST_INCR, fresh_line());
-      measure_miss("miss latency", 5'h13, 15, 0, BURST_INCR, fresh_line());
-      measure_miss("miss latency", 5'h04, 3, 2, BURST_FIXED, fresh_line());
+      flash_fixed(flash_timings[t][0], flash_timings[t][1], flash_timings[t][2], flash_timings[t][3]);
+      for (int shape = 0; shape < 6; shape++)
+        miss_shape(shape, fresh_line());
     end
 
     // S4: isolated sequential misses, the flash continuing at 200 MB/s
@@ -1654,25 +1744,27 @@
   endtask
 
   // R4: narrow, WRAP and joined bursts on misses
-  task automatic review_r4();
+  task automatic review_r4(bit boot = 1'b0);
     int starts[5] = '{0, 3, 8, 13, 16};
     flash_random(8, 30, 5, 100);
     foreach (starts[i])
-      read(line_burst("R4 narrow INCR", fresh_line(), 5'(starts[i]), 15, 0, BURST_INCR));
-    read(line_burst("R4 WRAP 4x8", fresh_line(), 5'h18, 3, 3, BURST_WRAP));
-    read(line_burst("R4 WRAP 16x1", fresh_line(), 5'h18, 15, 0, BURST_WRAP));
-    read(line_burst("R4 WRAP 8x4", fresh_line(), 5'h1c, 7, 2, BURST_WRAP));
-    read(line_burst("R4 WRAP 16x2", fresh_line(), 5'h0e, 15, 1, BURST_WRAP));
+      read(line_burst("R4 narrow INCR", next_line(boot), 5'(starts[i]), 15, 0, BURST_INCR));
+    read(line_burst("R4 WRAP 4x8", next_line(boot), 5'h18, 3, 3, BURST_WRAP));
+    read(line_burst("R4 WRAP 16x1", next_line(boot), 5'h18, 15, 0, BURST_WRAP));
+    read(line_burst("R4 WRAP 8x4", next_line(boot), 5'h1c, 7, 2, BURST_WRAP));
+    read(line_burst("R4 WRAP 16x2", next_line(boot), 5'h0e, 15, 1, BURST_WRAP));
     for (int i = 0; i < 12; i++) begin
-      bit [18:0] line = fresh_line();
+      bit [18:0] line = next_line(boot);
+      int requests_before = fill_count.exists(line) ? fill_count[line] : 0;
       send(line_burst("R4 join WRAP", line, 5'h18, 3, 3, BURST_WRAP));
       send(line_burst("R4 join narrow", line, 5'h02, 15, 0, BURST_INCR));
       send(line_burst("R4 join FIXED", line, 5'h10, 3, 3, BURST_FIXED));
       if (i % 2 == 1)
         send(line_burst("R4 join INCR", line, 5'h09, 7, 2, BURST_INCR));
       drain();
-      if (fill_count[line] != 1)
-        report_error($sformatf("R4: joined bursts on line 0x%05h made %0d flash requests, expected one", line, fill_count[line]));
+      if (fill_count[line] != requests_before + 1)
+        report_error($sformatf("R4: joined bursts on line 0x%05h made %0d flash requests, expected one", line,
+                               fill_count[line] - requests_before));
     end
   endtask
 
@@ -1959,7 +2051,7 @@
   endtask
 
   // R8: an error on each beat position, and a wrong flash_rsp_last
-  task automatic review_r8();
+  task automatic review_r8(bit boot = 1'b0);
     poison_t patterns[10];
     patterns[0] = '{error: 4'b0001, flip_last: 4'b0000, shots: 16'd1};
     patterns[1] = '{error: 4'b0010, flip_last: 4'b0000, shots: 16'd1};
@@ -1979,7 +2071,7 @@
         flash_random(1, 20, 6, 100);
       for (int p = 0; p < 10; p++)
         for (int critical = 0; critical < 2; critical++) begin
-          bit [18:0] line = fresh_line();
+          bit [18:0] line = next_line(boot);
           burst_c first;
           int requests_before;
           poison[line] = patterns[p];
@@ -2709,7 +2801,7 @@
     for (int addr = REG_KEY1; addr < REG_KEY2 + 16; addr += 4)
       reg_read(addr, data);
 
-    // Reserved bit, INVALIDATE while disabled, ENABLE with its strobe low
+    // Plaintext bit, INVALIDATE while disabled, ENABLE with its strobe low
     reg_write(REG_CTRL, 32'h4);
     reg_read(REG_CTRL, data);
     reg_write(REG_CTRL, 32'h2);
@@ -2771,6 +2863,477 @@
       reg_read(addr, data);
   endtask
 
+  // Plaintext boot
+
+  // Disable, then enable again with the plaintext bit, written together with ENABLE or just before it.
+  // The flash contents change as well, so a line kept from before the enable would return old data.
+  task automatic enable_plain(bit plain, bit separate = 1'b0);
+    disable_core();
+    epoch++;
+    if (separate)
+      reg_write(REG_CTRL, {29'h0, plain, 2'b00});
+    reg_write(REG_CTRL, {29'h0, plain, 2'b01});
+    wait_status_enabled(1'b1);
+  endtask
+
+  // New flash contents and an empty cache, then lines of the plaintext range from line 0 again
+  task automatic boot_restart();
+    invalidate();
+    boot_next = 0;
+  endtask
+
+  task automatic expect_ctrl_plain(string when, bit value);
+    bit [31:0] data;
+    reg_read(REG_CTRL, data);
+    if (data[2] != value)
+      report_error($sformatf("CTRL bit 2 reads %0d %s, expected %0d", data[2], when, value));
+  endtask
+
+  // The bench's own flash model must have filled the line the way the sequence intends
+  function automatic void expect_fill(string name, bit [18:0] line, bit bypass);
+    if (!last_fill.exists(line))
+      report_error($sformatf("%s: line 0x%05h was never requested from flash", name, line));
+    else if (last_fill[line].bypass != bypass)
+      report_error($sformatf("bench: %s: the flash model filled line 0x%05h %s", name, line,
+                             bypass ? "encrypted, expected plaintext" : "in plaintext, expected encrypted"));
+  endfunction
+
+  function automatic int requests_of(bit [18:0] line);
+    return fill_count.exists(line) ? fill_count[line] : 0;
+  endfunction
+
+  // One burst within a line, the flash requests it must cause, and how a request must be filled
+  task automatic plain_read(string name, bit [18:0] line, int requests, bit bypass, bit [4:0] offset = 5'h0,
+                            int len = 3, int size = 3, bit [1:0] kind = BURST_INCR);
+    burst_c b = line_burst(name, line, offset, len, size, kind);
+    int requests_before = requests_of(line);
+    read(b);
+    if (requests_of(line) != requests_before + requests)
+      report_error($sformatf("%s: line 0x%05h made %0d flash requests, expected %0d", b.describe(), line,
+                             requests_of(line) - requests_before, requests));
+    else if (requests != 0)
+      expect_fill(name, line, bypass);
+    foreach (b.resp_log[n])
+      if (b.resp_log[n] != RESP_OKAY)
+        report_error($sformatf("%s beat %0d returned SLVERR", b.describe(), n));
+  endtask
+
+  // A burst over two lines, both uncached
+  task automatic plain_cross(string name, bit [23:0] address, int len, int size, bit first_bypass, bit second_bypass);
+    burst_c b;
+    bit [18:0] first_line = address[23:5];
+    bit [18:0] second_line = first_line + 19'h1;
+    int first_before = requests_of(first_line);
+    int second_before = requests_of(second_line);
+    b = new(name, address, len, size, BURST_INCR, 8'(random_word()));
+    read(b);
+    if (b.line_of(b.beats() - 1) != second_line)
+      report_error($sformatf("bench: %s does not end in line 0x%05h", b.describe(), second_line));
+    if (requests_of(first_line) != first_before + 1 || requests_of(second_line) != second_before + 1)
+      report_error($sformatf("%s: lines 0x%05h and 0x%05h made %0d and %0d flash requests, expected one each",
+                             b.describe(), first_line, second_line, requests_of(first_line) - first_before,
+                             requests_of(second_line) - second_before));
+    expect_fill(name, first_line, first_bypass);
+    expect_fill(name, second_line, second_bypass);
+    foreach (b.resp_log[n])
+      if (b.resp_log[n] != RESP_OKAY)
+        report_error($sformatf("%s beat %0d returned SLVERR", b.describe(), n));
+  endtask
+
+  // Both ends of the range, and lines that differ from a range line in one upper bit of the line number
+  task automatic plain_boundary(bit plain);
+    bit [18:0] range_lines[6] = '{19'h00000, 19'h00001, 19'h0003f, 19'h00040, 19'h0007e, 19'h0007f};
+    bit [18:0] outside_lines[$] = '{19'h00080, 19'h00081, 19'h000ff, 19'h00100, 19'h0017f, 19'h7ffff};
+    for (int k = 7; k < 19; k++)
+      outside_lines.push_back(19'(1 << k) | 19'((11 * k) % 128));
+
+    invalidate();
+    flash_random(8, 24, 3, 100);
+    foreach (range_lines[i])
+      if (i % 2 == 0)
+        plain_read("range line", range_lines[i], 1, plain);
+      else
+        plain_read("range line", range_lines[i], 1, plain, 5'h18, 3, 3, BURST_WRAP);
+    foreach (outside_lines[i])
+      if (i % 2 == 0)
+        plain_read("outside line", outside_lines[i], 1, 1'b0);
+      else
+        plain_read("outside line", outside_lines[i], 1, 1'b0, 5'h18, 3, 3, BURST_WRAP);
+    foreach (range_lines[i])
+      plain_read("range line cached", range_lines[i], 0, plain, 5'(8 * (i % 4)), 0);
+    foreach (outside_lines[i])
+      plain_read("outside line cached", outside_lines[i], 0, 1'b0, 5'(8 * (i % 4)), 0);
+
+    // Bursts over the end of the range, and over the wrap at 16 MB into it
+    invalidate();
+    plain_cross("last range line to first outside", 24'h000fe0, 7, 3, plain, 1'b0);
+    invalidate();
+    plain_cross("narrow over the range end", 24'h000ff8, 15, 0, plain, 1'b0);
+    plain_cross("over the 16 MB wrap", 24'hffffe0, 7, 3, 1'b0, plain);
+    read(line_burst("range end cached", 19'h0007f, 5'h18, 1));
+    invalidate();
+    plain_cross("four beats over the range end", 24'h000ff0, 3, 3, plain, 1'b0);
+    invalidate();
+    read(line_burst("long burst over the range end", 19'h00070, 5'h0, 255));
+    for (int line = 'h70; line < 'hb0; line++)
+      expect_fill("long burst over the range end", 19'(line), plain && line < 'h80);
+  endtask
+
+  // Hits on lines filled in plaintext, and a set that holds one line of each kind
+  task automatic plain_hits();
+    boot_restart();
+    flash_fixed(12, 13, 14, 15);
+    for (int i = 0; i < 8; i++) begin
+      bit [18:0] line = boot_line();
+      measure_hit(i, line);
+      expect_fill("plaintext hit", line, 1'b1);
+    end
+
+    for (int round = 0; round < 4; round++) begin
+      bit [7:0] set_index = 8'(8'h20 + round);
+      bit [18:0] range_line = line_in_set(set_index, 0);
+      bit [18:0] outside = line_in_set(set_index, 5 + round);
+      bit [18:0] third = line_in_set(set_index, 9 + round);
+      bit [18:0] keep = round % 2 == 0 ? range_line : outside;
+      bit [18:0] lost = round % 2 == 0 ? outside : range_line;
+      flash_random(4, 20, 2, 100);
+      plain_read("mixed set fill", range_line, 1, 1'b1);
+      plain_read("mixed set fill", outside, 1, 1'b0);
+      for (int i = 0; i < 4; i++) begin
+        plain_read("mixed set hit", range_line, 0, 1'b1, 5'(8 * i), 0);
+        plain_read("mixed set hit", outside, 0, 1'b0, 5'(8 * (3 - i)), 0, 2, BURST_FIXED);
+      end
+      wait_core(20);
+      plain_read("mixed set hit last", keep, 0, keep == range_line, 5'h10, 1);
+      wait_core(20);
+      plain_read("mixed set miss", third, 1, 1'b0);
+      wait_core(20);
+      plain_read("mixed set kept", keep, 0, keep == range_line, 5'h18, 3, 3, BURST_WRAP);
+      plain_read("mixed set replaced", lost, 1, lost == range_line, 5'h08, 7, 2, BURST_WRAP);
+    end
+  endtask
+
+  // Traffic on range and outside lines in sets 0x10 to 0x31, away from the lines that a sequence keeps
+  task automatic plain_pool();
+    pool.delete();
+    for (int s = 0; s < 12; s++) begin
+      pool.push_back(line_in_set(8'(8'h10 + 3 * s), 0));
+      pool.push_back(line_in_set(8'(8'h10 + 3 * s), 6));
+    end
+    mix_pool = 100;
+    mix_long = 0;
+    max_len = 15;
+  endtask
+
+  task automatic traffic_write(bit [31:0] value);
+    start_traffic("plaintext change");
+    wait_core(200);
+    while (fills.size() < 2 && !run_over)
+      @(posedge clk_core);
+    reg_write(REG_CTRL, value);
+  endtask
+
+  // A change of the APB bit with lines cached and fills in flight. Bit 2 of a CTRL write counts only while
+  // ENABLE reads 0, and only an ENABLE rise takes it into the core.
+  task automatic plain_change();
+    bit [18:0] kept[8];
+    foreach (kept[i])
+      kept[i] = line_in_set(8'(8'h60 + i), i < 4 ? 0 : 3);
+    plain_pool();
+    flash_random(30, 60, 3, 100);
+
+    // Cleared while enabled: ignored, and the cached lines stay
+    enable_plain(1'b1);
+    foreach (kept[i])
+      plain_read("kept", kept[i], 1, i < 4);
+    traffic_write(32'h1);
+    expect_ctrl_plain("after a write of 0x1 while enabled", 1'b1);
+    wait_core(1500);
+    stop_traffic();
+    plain_read("range line after the write", 19'h00070, 1, 1'b1);
+    foreach (kept[i])
+      plain_read("kept after the write", kept[i], 0, i < 4, 5'h18, 3, 3, BURST_WRAP);
+
+    // Disabled by a write of 0x0, which leaves the bit set, then enabled with 0x1 while fills are in flight
+    traffic_write(32'h0);
+    expect_ctrl_plain("after a write of 0x0 that clears ENABLE", 1'b1);
+    wait_status_enabled(1'b0);
+    epoch++;
+    reg_write(REG_CTRL, 32'h1);
+    // Refused while the core is enabling, so the bit stays clear
+    reg_write(REG_CTRL, 32'h4);
+    expect_ctrl_plain("after a refused write of 0x4", 1'b0);
+    wait_status_enabled(1'b1);
+    wait_core(800);
+    stop_traffic();
+    foreach (kept[i])
+      plain_read("kept after enable", kept[i], 1, 1'b0);
+
+    // Set while enabled: ignored, and an INVALIDATE with it set changes nothing either
+    traffic_write(32'h5);
+    expect_ctrl_plain("after a write of 0x5 while enabled", 1'b0);
+    wait_core(1500);
+    stop_traffic();
+    plain_read("range line after the write", 19'h00071, 1, 1'b0);
+    foreach (kept[i])
+      plain_read("kept after the write", kept[i], 0, 1'b0, 5'h08, 0);
+    traffic_write(32'h7);
+    wait_invalidated();
+    wait_core(600);
+    stop_traffic();
+    expect_ctrl_plain("after a write of 0x7 while enabled", 1'b0);
+    foreach (kept[i])
+      plain_read("kept after INVALIDATE", kept[i], 1, 1'b0, 5'h10, 1);
+
+    // Set while disabled, then cleared by the write that sets ENABLE: that write's bit is taken
+    traffic_write(32'h4);
+    expect_ctrl_plain("after a write of 0x4 that clears ENABLE", 1'b0);
+    wait_status_enabled(1'b0);
+    reg_write(REG_CTRL, 32'h4);
+    expect_ctrl_plain("after a write of 0x4 while disabled", 1'b1);
+    reg_write(REG_CTRL, 32'h1);
+    wait_status_enabled(1'b1);
+    wait_core(400);
+    stop_traffic();
+    foreach (kept[i])
+      plain_read("kept after enable without the bit", kept[i], 1, 1'b0, 5'h18, 3, 3, BURST_WRAP);
+
+    // Enabled with the bit while fills are in flight: taken, and the cache emptied
+    traffic_write(32'h0);
+    wait_status_enabled(1'b0);
+    epoch++;
+    reg_write(REG_CTRL, 32'h5);
+    wait_status_enabled(1'b1);
+    wait_core(800);
+    stop_traffic();
+    foreach (kept[i])
+      plain_read("kept after enable with the bit", kept[i], 1, i < 4);
+
+    // CTRL writes with PSTRB[0] low leave the bit alone
+    disable_core();
+    reg_write(REG_CTRL, 32'h0, 4'b1110);
+    expect_ctrl_plain("after a write of 0x0 with PSTRB[0] low", 1'b1);
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, 32'h4, 4'b1110);
+    expect_ctrl_plain("after a write of 0x4 with PSTRB[0] low", 1'b0);
+    reg_write(REG_CTRL, 32'h4);
+    reg_write(REG_CTRL, 32'h5);
+    wait_status_enabled(1'b1);
+    plain_read("range line after the strobe writes", 19'h00072, 1, 1'b1);
+    mix_pool = 85;
+    mix_long = 5;
+    max_len = 255;
+  endtask
+
+  // After each reset the next enable decrypts range lines unless the bit is written again
+  bit [18:0] probes[4] = '{19'h00000, 19'h00045, 19'h0007f, 19'h00080};
+
+  task automatic probe_lines(string name, bit bypass);
+    foreach (probes[i])
+      plain_read(name, probes[i], 1, bypass && in_boot_range(probes[i]), 5'(8 * i), 3 - i, 3, BURST_INCR);
+  endtask
+
+  task automatic plain_resets();
+    plain_pool();
+    flash_random(2, 30, 3, 80);
+
+    // APB reset alone
+    for (int round = 0; round < 2; round++) begin
+      enable_plain(1'b1, round == 1);
+      probe_lines("before APB reset", 1'b1);
+      start_traffic("plaintext APB reset");
+      wait_core(random_range(100, 400));
+      #(random_range(0, 6000) / 1000.0);
+      pulse_apb_reset(4.0 + round);
+      expect_ctrl_plain("after the APB reset", 1'b0);
+      key1_now = random_key();
+      key2_now = random_key();
+      recover_apb_reset(key1_now, key2_now);
+      wait_core(300);
+      stop_traffic();
+      probe_lines("after APB reset", 1'b0);
+    end
+
+    // Core reset alone: the core takes the bit from CTRL again as it enables itself
+    for (int round = 0; round < 2; round++) begin
+      enable_plain(1'(round == 0));
+      probe_lines("before core reset", round == 0);
+      reg_write(REG_CTRL, round == 0 ? 32'h1 : 32'h5);
+      start_traffic("plaintext core reset");
+      wait_core(random_range(100, 400));
+      #(random_range(0, 6000) / 1000.0);
+      pulse_core_reset(4.0 + 2 * round);
+      recover_core_reset();
+      wait_core(300);
+      stop_traffic();
+      expect_ctrl_plain("after the core reset", round == 0);
+      probe_lines("after core reset", round == 0);
+    end
+
+    // Core reset while disabled with the bit set, then an enable that clears it
+    enable_plain(1'b1);
+    disable_core();
+    pulse_core_reset();
+    recover_core_reset();
+    expect_ctrl_plain("after the core reset while disabled", 1'b1);
+    reg_write(REG_CTRL, 32'h1);
+    wait_status_enabled(1'b1);
+    probe_lines("after core reset while disabled", 1'b0);
+
+    // Both resets, in each order
+    for (int order = 0; order < 4; order++) begin
+      enable_plain(1'b1, order % 2 == 1);
+      probe_lines("before both resets", 1'b1);
+      start_traffic("plaintext both resets");
+      both_resets_in_traffic(order);
+      wait_core(300);
+      stop_traffic();
+      expect_ctrl_plain("after both resets", 1'b0);
+      probe_lines("after both resets", 1'b0);
+    end
+  endtask
+
+  // Random traffic over range and outside lines sharing sets, with flash errors, INVALIDATE and
+  // enables that flip the bit
+  task automatic plain_random();
+    pool.delete();
+    for (int s = 0; s < 14; s++)
+      for (int t = 0; t < 3; t++)
+        pool.push_back(line_in_set(8'(8'h02 + 9 * s), t == 0 ? 0 : 4 * t));
+    pool.push_back(19'h0007f);
+    pool.push_back(19'h00080);
+    pool.push_back(19'h7ffff);
+    pool.push_back(19'h0017f);
+    mix_pool = 90;
+    mix_long = 4;
+    max_len = 63;
+    mix_join = 30;
+    foreach (pool[i])
+      if (i % 10 == 3)
+        poison[pool[i]] = '{error: 4'(1 << (i % 4)), flip_last: i % 20 == 13 ? 4'b1000 : 4'h0, shots: 16'hffff};
+
+    flash_random(1, 40, 6, 70);
+    rready_percent = 75;
+    start_traffic("plaintext random");
+    for (int round = 0; round < 16; round++) begin
+      wait_core(1000);
+      case (random_range(0, 3))
+        0: flash_fixed(random_range(1, 12), random_range(13, 14), 15, random_range(16, 20));
+        1: begin
+          flash_mode = FLASH_RATE;
+          flash_ready_percent = random_range(50, 100);
+        end
+        default: flash_random(1, random_range(2, 60), random_range(0, 8), random_range(40, 100));
+      endcase
+      rready_percent = random_range(30, 100);
+      traffic_depth = random_range(1, 8);
+      if (chance(15))
+        rready_low_cycles = random_range(20, 120);
+      if (round % 4 == 3)
+        invalidate();
+      if (round % 8 == 5)
+        enable_plain(!ctrl_plain, chance(50));
+    end
+    stop_traffic();
+    foreach (pool[i])
+      poison.delete(pool[i]);
+    mix_join = 20;
+    mix_pool = 85;
+    traffic_depth = 6;
+  endtask
+
+  task automatic test_plaintext();
+    expect_ctrl_plain("after power-on", 1'b0);
+    bring_up();
+    plain_boundary(1'b0);
+    enable_plain(1'b1, 1'b1);
+    plain_boundary(1'b1);
+    plain_hits();
+    boot_restart();
+    review_r4(1'b1);
+    boot_restart();
+    review_r8(1'b1);
+    plain_change();
+    plain_resets();
+    enable_plain(1'b1);
+    plain_random();
+  endtask
+
+  // Latencies and sequential rate in the plaintext range, each against the same case outside it
+  task automatic test_plaintext_rate();
+    real average[3];
+    longint span[3];
+    real worst_rate = 0.0;
+
+    bring_up();
+    enable_plain(1'b1);
+    rready_percent = 100;
+    boot_restart();
+
+    // Hit latency
+    for (int i = 0; i < 8; i++) begin
+      bit [18:0] line = boot_line();
+      int range_latency;
+      measure_hit(i, line);
+      expect_fill("hit latency", line, 1'b1);
+      range_latency = hit_last;
+      measure_hit(i, fresh_line());
+      if (hit_last != range_latency)
+        report_error($sformatf("hit latency of shape %0d: %0d cycles on a plaintext line, %0d on a decrypted one",
+                               i, range_latency, hit_last));
+    end
+
+    // Miss latency under the flash timings of the latency run
+    for (int t = 0; t < 8; t++) begin
+      flash_fixed(flash_timings[t][0], flash_timings[t][1], flash_timings[t][2], flash_timings[t][3]);
+      for (int shape = 0; shape < 6; shape++) begin
+        bit [18:0] line = boot_line();
+        int range_latency;
+        miss_shape(shape, line);
+        expect_fill("miss latency", line, 1'b1);
+        range_latency = miss_last;
+        miss_shape(shape, fresh_line());
+        if (miss_last != range_latency)
+          report_error($sformatf("miss latency of shape %0d, flash beats at %0d %0d %0d %0d: %0d cycles on a plaintext line, %0d on a decrypted one",
+                                 shape, flash_timings[t][0], flash_timings[t][1], flash_timings[t][2],
+                                 flash_timings[t][3], range_latency, miss_last));
+      end
+    end
+
+    // S4 in the range: line N, a pause, line N + 1, the flash at 200 MB/s
+    boot_restart();
+    flash_mode = FLASH_RATE;
+    for (int i = 0; i < 8; i++) begin
+      bit [18:0] line = boot_line();
+      read_line("S4 first line", line);
+      wait_core(40);
+      measure_miss("S4", 5'h00, 3, 3, BURST_INCR, line + 19'h1);
+      expect_fill("S4", line + 19'h1, 1'b1);
+    end
+
+    // Sequential misses in the range, over its end, and outside
+    boot_restart();
+    measure_sequential("plaintext sequential", 19'h00000, 128, 16, 96, average[0]);
+    span[0] = sequential_span;
+    boot_restart();
+    measure_sequential("sequential over the range end", 19'h00040, 128, 16, 96, average[1]);
+    span[1] = sequential_span;
+    measure_sequential("decrypted sequential", 19'h02000, 128, 16, 96, average[2]);
+    span[2] = sequential_span;
+    for (int i = 0; i < 128; i++)
+      expect_fill("plaintext sequential", 19'(i), 1'b1);
+    if (span[0] != span[2] || span[1] != span[2])
+      report_error($sformatf("sequential misses take %0d cycles for 96 lines in the range, %0d over its end and %0d outside",
+                             span[0], span[1], span[2]));
+    foreach (average[i])
+      if (average[i] > worst_rate)
+        worst_rate = average[i];
+
+    $display("FIGURE miss_line_cycles %0.1f", worst_rate);
+    $display("FIGURE hit_latency_cycles %0d", hit_worst);
+    $display("FIGURE miss_latency_cycles %0d", miss_worst);
+  endtask
+
   // Main
 
   initial begin
@@ -2786,7 +3349,7 @@
     end
 
     case (test_name)
-      "sweep": watchdog_us = 3000.0;
+      "sweep", "plaintext": watchdog_us = 3000.0;
       default: watchdog_us = 1500.0;
     endcase
 
@@ -2810,6 +3373,8 @@
         drain();
         test_disable_drain();
       end
+      "plaintext": test_plaintext();
+      "plaintext_rate": test_plaintext_rate();
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
     drain();
