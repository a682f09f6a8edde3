diff -ruN a/rtl/cde_cfg.sv b/rtl/cde_cfg.sv
--- a/rtl/cde_cfg.sv
+++ b/rtl/cde_cfg.sv
@@ -31,9 +31,9 @@
   input  logic                        core_page_valid,
 
   // core errors and their clear
-  input  logic [1:0]                  core_err,
+  input  logic [2:0]                  core_err,
   output logic                        err_clr_req,
-  output logic [1:0]                  err_clr_mask,
+  output logic [2:0]                  err_clr_mask,
   input  logic                        err_clr_ack
 );
 
@@ -42,7 +42,7 @@
   // crossings from clk_core
   logic       swap_ack_seen;
   logic       clear_ack_seen;
-  logic [1:0] core_err_seen;
+  logic [2:0] core_err_seen;
 
   cde_sync2 u_swap_ack_sync (
     .clk(clk),
@@ -58,7 +58,7 @@
     .q  (clear_ack_seen)
   );
 
-  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_core_err_sync
+  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_core_err_sync
     cde_sync2 u_sync (
       .clk(clk),
       .rst(rst),
@@ -158,7 +158,7 @@
   assign swap_refuse = ctrl_write & ~page_complete;
   assign refused_write = host_write & ((is_paged & swap_pending) | ~(is_paged | is_err_clear));
   assign clear_write = host_write & is_err_clear;
-  assign clear_core = clear_write & (|cfg_wdata[5:4]);
+  assign clear_core = clear_write & (|{cfg_wdata[8], cfg_wdata[5:4]});
   assign core_lost = page_valid & ~(core_valid_seen & (core_page_seen == active_page));
   assign restore_start = core_lost & ~swap_pending & ~restore_pending;
   assign request_start = (swap_pending | restore_pending) & ~request_open & ~swap_ack_seen;
@@ -177,7 +177,8 @@
   logic restore_shown;
 
   assign restore_shown = restore_pending | (core_lost & ~swap_pending);
-  assign status_word = {8'h00, err_swap, err_write, core_err_seen, restore_shown, swap_pending, page_valid, active_page};
+  assign status_word = {7'h00, core_err_seen[2], err_swap, err_write, core_err_seen[1:0], restore_shown, swap_pending,
+                        page_valid, active_page};
 
   always_comb begin
     tap_read = '0;
@@ -271,7 +272,7 @@
       clear_pending <= clear_core | (clear_pending & ~clear_done);
       err_clr_req <= clear_pending & ~clear_ack_seen;
       if (clear_core) begin
-        err_clr_mask <= cfg_wdata[5:4];
+        err_clr_mask <= {cfg_wdata[8], cfg_wdata[5:4]};
       end
     end
   end
diff -ruN a/rtl/cde_ctrl.sv b/rtl/cde_ctrl.sv
--- a/rtl/cde_ctrl.sv
+++ b/rtl/cde_ctrl.sv
@@ -14,13 +14,14 @@
 
   // error clear from clk_cfg
   input  logic                            err_clr_req,
-  input  logic [1:0]                      err_clr_mask,
+  input  logic [2:0]                      err_clr_mask,
   output logic                            err_clr_ack,
-  output logic [1:0]                      core_err,
+  output logic [2:0]                      core_err,
 
-  // input errors from u_in
+  // input errors from u_in, output saturation from u_oro
   input  logic                            ev_abort,
   input  logic                            ev_stray,
+  input  logic                            ev_sat,
 
   // page of new blocks and the core copies of the taps
   output cde_pkg::page_tag_t              cur_tag,
@@ -140,13 +141,13 @@
     end
   end
 
-  // sticky input errors
+  // sticky errors: abort, stray and (release 2.1) output saturation
   // An event in the clear cycle wins over the clear, so no error is lost.
-  logic [1:0] events;
-  logic [1:0] clear_bits;
+  logic [2:0] events;
+  logic [2:0] clear_bits;
 
-  assign events = {ev_stray, ev_abort};
-  assign clear_bits = clear_rise ? err_clr_mask : 2'b00;
+  assign events = {ev_sat, ev_stray, ev_abort};
+  assign clear_bits = clear_rise ? err_clr_mask : 3'b000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/cde_oro.sv b/rtl/cde_oro.sv
--- a/rtl/cde_oro.sv
+++ b/rtl/cde_oro.sv
@@ -26,7 +26,11 @@
 
   // data out
   output logic        out_valid,
-  output logic [63:0] out_data
+  output logic [63:0] out_data,
+
+  // saturation: the block's flag from u_sum at the sample phase, and the event at its last output beat
+  input  logic        i_block_sat,
+  output logic        o_sat_event
 );
 
   localparam logic [1:0] INPUT_PHASE = 2'((IRO_READ_TO_OUT + LAT_FD + LAT_SUM) % 4);
@@ -209,6 +213,26 @@
   // with a lane shift the first landed beat only fills the previous register
   assign send = landing_valid & ~((SHIFT != 0) & landing_first);
 
+  // saturation (release 2.1)
+  // The sample phase falls on the block's last word in u_sum, so the flag taken with the record covers
+  // the whole block; it waits with the pending read and moves to the read at its start. The event is
+  // the block's last output beat (out_valid high, send low), so every sample of the block has been
+  // driven, and a block dropped before its read, or cut by a reset, gives none. No reset: each flag is
+  // loaded with the read state that uses it (pend_valid, start).
+  logic pend_sat;
+  logic read_sat;
+
+  always_ff @(posedge clk) begin
+    if (sample & ~i_dropped) begin
+      pend_sat <= i_block_sat;
+    end
+    if (start) begin
+      read_sat <= pend_sat;
+    end
+  end
+
+  assign o_sat_event = out_valid & ~send & read_sat;
+
   logic read_enable;
   logic read_clock;
 
diff -ruN a/rtl/cde_pkg.sv b/rtl/cde_pkg.sv
--- a/rtl/cde_pkg.sv
+++ b/rtl/cde_pkg.sv
@@ -125,7 +125,8 @@
   localparam logic [7:0] ADDR_ERR_CLEAR = 8'h52;
   localparam logic [7:0] ADDR_ID = 8'h53;
   // revision 1: the core's page is restored after a reset of clk_core alone
-  localparam logic [15:0] ID_WORD = {8'hCE, 4'h1, 4'(EDGE_TAPS)};
+  // revision 2: STATUS bit 8, ERR_SAT, flags an output sample that saturated
+  localparam logic [15:0] ID_WORD = {8'hCE, 4'h2, 4'(EDGE_TAPS)};
 
   // page tag carried by every block from u_in to u_cmul and u_td
   typedef struct packed {
diff -ruN a/rtl/cde_slice.sv b/rtl/cde_slice.sv
--- a/rtl/cde_slice.sv
+++ b/rtl/cde_slice.sv
@@ -61,9 +61,9 @@
   logic                   swap_page;
   logic                   swap_valid;
   logic                   swap_ack;
-  logic [1:0]             core_err;
+  logic [2:0]             core_err;
   logic                   err_clr_req;
-  logic [1:0]             err_clr_mask;
+  logic [2:0]             err_clr_mask;
   logic                   err_clr_ack;
   page_tag_t              cur_tag;
 
@@ -97,6 +97,7 @@
   // core-side control
   logic                   ev_abort;
   logic                   ev_stray;
+  logic                   ev_sat;
   logic [2*NPAIR*16-1:0]  core_taps;
 
   cde_ctrl u_ctrl (
@@ -114,6 +115,7 @@
     .core_err    (core_err),
     .ev_abort    (ev_abort),
     .ev_stray    (ev_stray),
+    .ev_sat      (ev_sat),
     .cur_tag     (cur_tag),
     .core_taps   (core_taps)
   );
@@ -331,6 +333,7 @@
   logic        sum_valid;
   logic        sum_first;
   logic [63:0] sum_data;
+  logic        sum_block_sat;
 
   cde_sum u_sum (
     .clk    (clk_core),
@@ -342,7 +345,8 @@
     .i_edge (edge_data),
     .o_valid(sum_valid),
     .o_first(sum_first),
-    .o_data (sum_data)
+    .o_data (sum_data),
+    .o_block_sat(sum_block_sat)
   );
 
   logic        oro_wen;
@@ -370,7 +374,9 @@
     .ram_raddr  (oro_raddr),
     .ram_rdata  (oro_rdata),
     .out_valid  (out_valid),
-    .out_data   (out_data)
+    .out_data   (out_data),
+    .i_block_sat(sum_block_sat),
+    .o_sat_event(ev_sat)
   );
 
   cde_rf64x64 u_oro_ram (
diff -ruN a/rtl/cde_sum.sv b/rtl/cde_sum.sv
--- a/rtl/cde_sum.sv
+++ b/rtl/cde_sum.sv
@@ -16,7 +16,10 @@
   // equalized samples, lane order, zero outside the kept samples
   output logic                 o_valid,
   output logic                 o_first,
-  output logic [63:0]          o_data
+  output logic [63:0]          o_data,
+
+  // a kept sample of the block saturated, in any of its words up to stage 2's
+  output logic                 o_block_sat
 );
 
   localparam int HALF = 1 << 6;
@@ -70,8 +73,10 @@
   // stage 2: truncate 7 bits, saturate to 8, zero the discarded samples
   logic signed [SUM_BITS-8:0] scaled [4][2];
   logic [63:0]                result;
+  logic                       word_sat;
 
   always_comb begin
+    word_sat = 1'b0;
     for (int q = 0; q < 4; q++) begin
       for (int part = 0; part < 2; part++) begin
         scaled[q][part] = sum[q][part][SUM_BITS-1:7];
@@ -79,8 +84,10 @@
           result[16*q + 8*(1-part) +: 8] = 8'd0;
         end else if (scaled[q][part] > 127) begin
           result[16*q + 8*(1-part) +: 8] = 8'h7f;
+          word_sat = 1'b1;
         end else if (scaled[q][part] < -128) begin
           result[16*q + 8*(1-part) +: 8] = 8'h80;
+          word_sat = 1'b1;
         end else begin
           result[16*q + 8*(1-part) +: 8] = scaled[q][part][7:0];
         end
@@ -88,6 +95,17 @@
     end
   end
 
+  // saturation of the block (release 2.1): gathered from the block's first word in stage 2, so at the
+  // block's last word o_block_sat covers all 16. u_oro takes it at its sample phase, which falls on
+  // that word. No reset: a block's first word always comes before u_oro takes it.
+  logic block_sat;
+
+  always_ff @(posedge clk) begin
+    block_sat <= word_sat | (block_sat & ~add_first);
+  end
+
+  assign o_block_sat = word_sat | block_sat;
+
   always_ff @(posedge pipe_clock) begin
     o_data <= result;
   end
