diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -19,6 +19,7 @@
   output logic         apb_pslverr,
 
   output logic         ctrl_enable,
+  output logic         ctrl_plain_boot,
   output logic [127:0] key1,
   output logic [127:0] key2,
   output logic         invalidate_request,
@@ -30,6 +31,7 @@
   // CTRL fields
   localparam int CtrlEnable = 0;
   localparam int CtrlInvalidate = 1;
+  localparam int CtrlPlainBoot = 2;
 
   logic status_enabled;
   logic done_seen;
@@ -88,11 +90,12 @@
   assign write_refused = is_status || ((is_key1 || is_key2) && key_refused) || (is_ctrl && ctrl_refused);
   assign access_error = !known_address || (apb_pwrite && write_refused);
 
-  // Read data; INVALIDATE and the reserved bit 2 read as zero
+  // Read data; INVALIDATE reads as zero
   always_comb begin
     read_value = 32'h0;
     if (is_ctrl) begin
       read_value[CtrlEnable] = ctrl_enable;
+      read_value[CtrlPlainBoot] = ctrl_plain_boot;
     end
     if (is_status) begin
       read_value[0] = status_enabled;
@@ -148,6 +151,17 @@
     end
   end
 
+  // PLAIN_BOOT crosses to the core as held data, like the keys, so it keeps its value while ENABLE
+  // is set. A write that sets ENABLE can still set it, because the core copies it only after the
+  // synchronized ENABLE rises.
+  always_ff @(posedge ctrl_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctrl_plain_boot <= 1'b0;
+    end else if (!ctrl_enable) begin
+      ctrl_plain_boot <= apb_pwdata[CtrlPlainBoot];
+    end
+  end
+
   // Key banks, one gate per byte lane so PSTRB needs no hold mux
   for (genvar index = 0; index < 16; index++) begin : key_byte
     logic key1_enable;
diff -ruN a/rtl/decrypt_engine.sv b/rtl/decrypt_engine.sv
--- a/rtl/decrypt_engine.sv
+++ b/rtl/decrypt_engine.sv
@@ -18,6 +18,7 @@
     input  logic [127:0] in_data,
     input  logic [127:0] in_tweak,
     input  logic [2:0]   in_tag,
+    input  logic         in_bypass,
     output logic         final_round,
     output logic         out_valid,
     output logic [127:0] out_data,
@@ -273,7 +274,8 @@
     end
   end
 
-  // final round and tweak into the output register
+  // Final round and tweak into the output register. A bypassed block leaves as the ciphertext that
+  // the fill buffer still presents on in_data, so it keeps the timing of a decrypted block.
   logic output_clk;
 
   clock_gate output_gate (
@@ -288,7 +290,7 @@
       out_data <= 128'd0;
       out_tag <= 3'd0;
     end else begin
-      out_data <= keyed ^ in_tweak;
+      out_data <= in_bypass ? in_data : keyed ^ in_tweak;
       out_tag <= in_tag;
     end
   end
diff -ruN a/rtl/fill_buffer.sv b/rtl/fill_buffer.sv
--- a/rtl/fill_buffer.sv
+++ b/rtl/fill_buffer.sv
@@ -9,6 +9,9 @@
   input  logic                rst_n,
   input  logic                scan_en,
 
+  // PLAIN_BOOT as copied at the last enable
+  input  logic                plain_boot,
+
   // Flash request, in allocation order, from flops
   output logic                flash_req_valid,
   input  logic                flash_req_ready,
@@ -63,6 +66,7 @@
   output logic [127:0]        engine_in_data,
   output logic [127:0]        engine_in_tweak,
   output logic [2:0]          engine_in_tag,
+  output logic                engine_in_bypass,
   input  logic                engine_final_round,
   input  logic                engine_out_valid,
   input  logic [2:0]          engine_out_tag,
@@ -85,6 +89,7 @@
   logic [3:0]         tweak_ready;
   logic [63:0]        entry_data [4][4];
   logic [127:0]       entry_tweak [4];
+  logic [3:0]         entry_bypass;
 
   // Flash stream registers
   logic        rsp_valid;
@@ -207,6 +212,7 @@
 
   assign engine_in_valid = select_valid && (select_cipher || select_closing) && select_tweak_ready;
   assign engine_in_tag = {select_entry, select_block};
+  assign engine_in_bypass = entry_bypass[select_entry];
 
   // Data and tweak muxes
   logic [63:0] select_low;
@@ -362,6 +368,7 @@
 
     logic [63:0]  data_words [4];
     logic [127:0] tweak;
+    logic         bypass;
 
     always_ff @(posedge entry_clk[e] or negedge rst_n) begin
       if (!rst_n) begin
@@ -383,10 +390,23 @@
       end
     end
 
+    // Bypass flag for a line in the first 4 KB of the window (lines 0 to 127). The gate does not open
+    // at allocation, so the flag is reloaded at every opening. The line and PLAIN_BOOT hold while the
+    // entry is live, and the tweak and the first beat both open the gate before the engine can take a
+    // block of the line.
+    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
+      if (!rst_n) begin
+        bypass <= 1'b0;
+      end else begin
+        bypass <= plain_boot && (entry_line[e][18:7] == 12'h000);
+      end
+    end
+
     for (genvar w = 0; w < 4; w++) begin : word
       assign entry_data[e][w] = data_words[w];
     end
     assign entry_tweak[e] = tweak;
+    assign entry_bypass[e] = bypass;
   end
 
   // Entry reads for R
diff -ruN a/rtl/tweak_encrypt.sv b/rtl/tweak_encrypt.sv
--- a/rtl/tweak_encrypt.sv
+++ b/rtl/tweak_encrypt.sv
@@ -14,6 +14,8 @@
     input  logic         scan_en,
     input  logic [127:0] key_data,
     input  logic         key_load,
+    input  logic         plain_boot_data,
+    output logic         plain_boot_copy,
     input  logic         in_valid,
     output logic         in_ready,
     input  logic [18:0]  in_line,
@@ -111,7 +113,7 @@
     end
   end
 
-  // key copy
+  // key copy, with the PLAIN_BOOT bit that is taken at the same enable
   logic [127:0] key_copy;
   logic         key_copy_clk;
 
@@ -125,8 +127,10 @@
   always_ff @(posedge key_copy_clk or negedge rst_n) begin
     if (!rst_n) begin
       key_copy <= 128'd0;
+      plain_boot_copy <= 1'b0;
     end else begin
       key_copy <= key_data;
+      plain_boot_copy <= plain_boot_data;
     end
   end
 
diff -ruN a/rtl/yarra_xip.sv b/rtl/yarra_xip.sv
--- a/rtl/yarra_xip.sv
+++ b/rtl/yarra_xip.sv
@@ -54,6 +54,7 @@
 
   // APB side
   logic         ctrl_enable;
+  logic         ctrl_plain_boot;
   logic [127:0] key1;
   logic [127:0] key2;
   logic         invalidate_request;
@@ -115,6 +116,7 @@
   // Cipher units
   logic         key_load;
   logic         key_ready;
+  logic         plain_boot;
   logic         tweak_in_valid;
   logic         tweak_in_ready;
   logic [18:0]  tweak_in_line;
@@ -126,6 +128,7 @@
   logic [127:0] engine_in_data;
   logic [127:0] engine_in_tweak;
   logic [2:0]   engine_in_tag;
+  logic         engine_in_bypass;
   logic         engine_final_round;
   logic         engine_out_valid;
   logic [127:0] engine_out_data;
@@ -177,6 +180,7 @@
     .apb_pready         (apb_pready),
     .apb_pslverr        (apb_pslverr),
     .ctrl_enable        (ctrl_enable),
+    .ctrl_plain_boot    (ctrl_plain_boot),
     .key1               (key1),
     .key2               (key2),
     .invalidate_request (invalidate_request),
@@ -184,7 +188,8 @@
     .invalidate_done    (invalidate_done)
   );
 
-  // Crossings into the core; the keys are held while they are copied, so they cross without flops
+  // Crossings into the core; the keys and PLAIN_BOOT are held while they are copied, so they cross
+  // without flops
   sync_bit enable_sync (
     .clk   (clk_core),
     .rst_n (core_rst_n),
@@ -305,6 +310,7 @@
     .clk                (clk_core),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
+    .plain_boot         (plain_boot),
     .flash_req_valid    (flash_req_valid),
     .flash_req_ready    (flash_req_ready),
     .flash_req_line     (flash_req_line),
@@ -344,28 +350,31 @@
     .engine_in_data     (engine_in_data),
     .engine_in_tweak    (engine_in_tweak),
     .engine_in_tag      (engine_in_tag),
+    .engine_in_bypass   (engine_in_bypass),
     .engine_final_round (engine_final_round),
     .engine_out_valid   (engine_out_valid),
     .engine_out_tag     (engine_out_tag),
     .engine_out_data    (engine_out_data)
   );
 
-  // Tweak encryptor, KEY2
+  // Tweak encryptor, KEY2, and the core's copy of PLAIN_BOOT
   tweak_encrypt #(
     .SBOX_COLUMNS (SBOX_COLUMNS)
   ) tweak_encrypt (
-    .clk       (clk_core),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .key_data  (key2),
-    .key_load  (key_load),
-    .in_valid  (tweak_in_valid),
-    .in_ready  (tweak_in_ready),
-    .in_line   (tweak_in_line),
-    .in_tag    (tweak_in_tag),
-    .out_valid (tweak_out_valid),
-    .out_tweak (tweak_out_tweak),
-    .out_tag   (tweak_out_tag)
+    .clk             (clk_core),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .key_data        (key2),
+    .key_load        (key_load),
+    .plain_boot_data (ctrl_plain_boot),
+    .plain_boot_copy (plain_boot),
+    .in_valid        (tweak_in_valid),
+    .in_ready        (tweak_in_ready),
+    .in_line         (tweak_in_line),
+    .in_tag          (tweak_in_tag),
+    .out_valid       (tweak_out_valid),
+    .out_tweak       (tweak_out_tweak),
+    .out_tag         (tweak_out_tag)
   );
 
   // Decrypt engine, KEY1
@@ -381,6 +390,7 @@
     .in_data     (engine_in_data),
     .in_tweak    (engine_in_tweak),
     .in_tag      (engine_in_tag),
+    .in_bypass   (engine_in_bypass),
     .final_round (engine_final_round),
     .out_valid   (engine_out_valid),
     .out_data    (engine_out_data),
