diff -ruN a/rtl/cde_cfg.sv b/rtl/cde_cfg.sv
--- a/rtl/cde_cfg.sv	2026-12-21 23:11:01.957439916 +0000
+++ b/rtl/cde_cfg.sv	2026-12-21 23:15:59.831339806 +0000
@@ -23,8 +23,13 @@
   output logic [cde_pkg::NPAIR*16-1:0] swap_taps,
   output logic                        swap_req,
   output logic                        swap_page,
+  output logic                        swap_valid,
   input  logic                        swap_ack,
 
+  // tag of the core's new blocks, from clk_core
+  input  logic                        core_page,
+  input  logic                        core_page_valid,
+
   // core errors and their clear
   input  logic [1:0]                  core_err,
   output logic                        err_clr_req,
@@ -62,11 +67,34 @@
     );
   end
 
+  // The tag bits cross as two levels. A mixture of old and new bits lasts one
+  // cycle and can only start a restore of the active page, which is harmless.
+  logic core_page_seen;
+  logic core_valid_seen;
+
+  cde_sync2 u_core_page_sync (
+    .clk(clk),
+    .rst(rst),
+    .d  (core_page),
+    .q  (core_page_seen)
+  );
+
+  cde_sync2 u_core_valid_sync (
+    .clk(clk),
+    .rst(rst),
+    .d  (core_page_valid),
+    .q  (core_valid_seen)
+  );
+
   // state
   logic                   active_page;
   logic                   page_valid;
   logic                   inactive_page;
   logic                   swap_pending;
+  logic                   restore_pending;
+  logic                   request_open;
+  logic                   request_page;
+  logic                   request_made;
   logic                   clear_pending;
   logic                   err_write;
   logic                   err_swap;
@@ -109,7 +137,11 @@
   logic refused_write;
   logic clear_write;
   logic clear_core;
+  logic core_lost;
+  logic restore_start;
+  logic request_start;
   logic swap_done;
+  logic page_done;
   logic clear_done;
 
   // A clear of core errors holds the host's request unacknowledged, so it
@@ -127,7 +159,11 @@
   assign refused_write = host_write & ((is_paged & swap_pending) | ~(is_paged | is_err_clear));
   assign clear_write = host_write & is_err_clear;
   assign clear_core = clear_write & (|cfg_wdata[5:4]);
+  assign core_lost = page_valid & ~(core_valid_seen & (core_page_seen == active_page));
+  assign restore_start = core_lost & ~swap_pending & ~restore_pending;
+  assign request_start = (swap_pending | restore_pending) & ~request_open & ~swap_ack_seen;
   assign swap_done = swap_req & swap_ack_seen;
+  assign page_done = swap_done & (request_page != active_page);
   assign clear_done = err_clr_req & clear_ack_seen;
 
   // read data
@@ -135,7 +171,13 @@
   logic [15:0] tap_read;
   logic [15:0] read_value;
 
-  assign status_word = {8'h00, err_swap, err_write, core_err_seen, 1'b0, swap_pending, page_valid, active_page};
+  // Bit 3 also shows a loss that is seen but not yet taken up. A second reset of clk_core alone can
+  // meet the acknowledge of the restore before it, which then ends that restore while the core has
+  // no page, and the bit must not fall in the cycle before the next restore starts.
+  logic restore_shown;
+
+  assign restore_shown = restore_pending | (core_lost & ~swap_pending);
+  assign status_word = {8'h00, err_swap, err_write, core_err_seen, restore_shown, swap_pending, page_valid, active_page};
 
   always_comb begin
     tap_read = '0;
@@ -185,21 +227,39 @@
     end
   end
 
-  // swap handshake
+  // swap and restore handshake
   // A new request waits for the previous acknowledge to fall, so a stale
-  // acknowledge is never taken for the new one.
+  // acknowledge is never taken for the new one. Its page, the inactive one
+  // for a swap and the active one for a restore, is chosen a cycle before
+  // swap_req rises and held until the next request starts, so a core that
+  // leaves reset as the request falls still loads the page it carried. A swap
+  // taken before the request starts goes in place of the restore, and any
+  // completed request leaves the core with the active page, so it ends a restore.
   always_ff @(posedge clk) begin
     if (rst) begin
       swap_pending <= 1'b0;
+      restore_pending <= 1'b0;
+      request_open <= 1'b0;
+      request_page <= 1'b0;
+      request_made <= 1'b0;
       swap_req <= 1'b0;
     end else begin
-      swap_pending <= swap_start | (swap_pending & ~swap_done);
-      swap_req <= swap_pending & ~swap_ack_seen;
+      swap_pending <= swap_start | (swap_pending & ~page_done);
+      restore_pending <= restore_start | (restore_pending & ~swap_done);
+      request_open <= request_start | (request_open & ~swap_done);
+      if (request_start) begin
+        request_page <= swap_pending ? inactive_page : active_page;
+      end
+      request_made <= request_made | request_start;
+      swap_req <= request_open & ~swap_ack_seen;
     end
   end
 
-  assign swap_page = inactive_page;
-  assign swap_taps = inactive_taps;
+  // A request that the core sees rise after a reset of clk_cfg alone (its
+  // clock stopped inside the synchronizer) carries no valid page.
+  assign swap_page = request_page;
+  assign swap_taps = page_taps[request_page];
+  assign swap_valid = request_made;
 
   // core error clear handshake
   always_ff @(posedge clk) begin
@@ -220,7 +280,7 @@
   logic page_enable;
   logic page_clock;
 
-  assign page_enable = rst | swap_done;
+  assign page_enable = rst | page_done;
 
   cde_icg u_page_icg (
     .clk    (clk),
@@ -245,7 +305,7 @@
   logic [63:0]      bin_select;
   logic [NPAIR-1:0] tap_select;
 
-  assign written_enable = rst | swap_done | bin_write | tap_write;
+  assign written_enable = rst | page_done | bin_write | tap_write;
   assign bin_select = 64'(bin_write) << cfg_addr[5:0];
   assign tap_select = NPAIR'(tap_write) << tap_index;
 
@@ -257,7 +317,7 @@
   );
 
   always_ff @(posedge written_clock) begin
-    if (rst | swap_done) begin
+    if (rst | page_done) begin
       written_bins <= '0;
       written_taps <= '0;
     end else begin
diff -ruN a/rtl/cde_ctrl.sv b/rtl/cde_ctrl.sv
--- a/rtl/cde_ctrl.sv	2026-12-21 23:11:01.957657945 +0000
+++ b/rtl/cde_ctrl.sv	2026-12-21 23:11:01.966539289 +0000
@@ -8,6 +8,7 @@
   // page swap from clk_cfg
   input  logic                            swap_req,
   input  logic                            swap_page,
+  input  logic                            swap_valid,
   input  logic [cde_pkg::NPAIR*16-1:0]    swap_taps,
   output logic                            swap_ack,
 
@@ -61,8 +62,8 @@
     end
   end
 
-  // swap_page, swap_taps and err_clr_mask are held by clk_cfg while their
-  // request is high, so they are read only in the cycle of its synchronized rise
+  // swap_page, swap_valid, swap_taps and err_clr_mask are held by clk_cfg while
+  // their request is high, so they are read only in the cycle of its synchronized rise
   assign swap_rise = swap_seen & ~swap_prev;
   assign clear_rise = clear_seen & ~clear_prev;
 
@@ -84,7 +85,7 @@
       cur_tag <= '0;
     end else begin
       cur_tag.page <= swap_page;
-      cur_tag.valid <= 1'b1;
+      cur_tag.valid <= swap_valid;
     end
   end
 
diff -ruN a/rtl/cde_oro.sv b/rtl/cde_oro.sv
--- a/rtl/cde_oro.sv	2026-12-21 23:11:01.957957595 +0000
+++ b/rtl/cde_oro.sv	2026-12-21 23:11:01.966685923 +0000
@@ -240,10 +240,12 @@
     end
   end
 
+  // send is still high at the first edge of a reset while beats flow, and
+  // out_valid falls there, so the data must fall with it
   always_ff @(posedge read_clock) begin
     landing <= ram_rdata;
     previous <= landing;
-    out_data <= send ? aligned : 64'd0;
+    out_data <= (send & ~rst) ? aligned : 64'd0;
   end
 
 endmodule
diff -ruN a/rtl/cde_pkg.sv b/rtl/cde_pkg.sv
--- a/rtl/cde_pkg.sv	2026-12-21 23:11:01.957999734 +0000
+++ b/rtl/cde_pkg.sv	2026-12-21 23:11:01.966826907 +0000
@@ -124,7 +124,8 @@
   localparam logic [7:0] ADDR_STATUS = 8'h51;
   localparam logic [7:0] ADDR_ERR_CLEAR = 8'h52;
   localparam logic [7:0] ADDR_ID = 8'h53;
-  localparam logic [15:0] ID_WORD = {8'hCE, 4'h0, 4'(EDGE_TAPS)};
+  // revision 1: the core's page is restored after a reset of clk_core alone
+  localparam logic [15:0] ID_WORD = {8'hCE, 4'h1, 4'(EDGE_TAPS)};
 
   // page tag carried by every block from u_in to u_cmul and u_td
   typedef struct packed {
diff -ruN a/rtl/cde_slice.sv b/rtl/cde_slice.sv
--- a/rtl/cde_slice.sv	2026-12-21 23:11:01.958182226 +0000
+++ b/rtl/cde_slice.sv	2026-12-21 23:11:01.967068008 +0000
@@ -59,11 +59,13 @@
   logic [NPAIR*16-1:0]    swap_taps;
   logic                   swap_req;
   logic                   swap_page;
+  logic                   swap_valid;
   logic                   swap_ack;
   logic [1:0]             core_err;
   logic                   err_clr_req;
   logic [1:0]             err_clr_mask;
   logic                   err_clr_ack;
+  page_tag_t              cur_tag;
 
   cde_cfg u_cfg (
     .clk         (clk_cfg),
@@ -82,7 +84,10 @@
     .swap_taps   (swap_taps),
     .swap_req    (swap_req),
     .swap_page   (swap_page),
+    .swap_valid  (swap_valid),
     .swap_ack    (swap_ack),
+    .core_page   (cur_tag.page),
+    .core_page_valid(cur_tag.valid),
     .core_err    (core_err),
     .err_clr_req (err_clr_req),
     .err_clr_mask(err_clr_mask),
@@ -92,7 +97,6 @@
   // core-side control
   logic                   ev_abort;
   logic                   ev_stray;
-  page_tag_t              cur_tag;
   logic [2*NPAIR*16-1:0]  core_taps;
 
   cde_ctrl u_ctrl (
@@ -101,6 +105,7 @@
     .scan_en     (scan_en),
     .swap_req    (swap_req),
     .swap_page   (swap_page),
+    .swap_valid  (swap_valid),
     .swap_taps   (swap_taps),
     .swap_ack    (swap_ack),
     .err_clr_req (err_clr_req),
