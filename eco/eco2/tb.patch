diff -ruN a/tb/cde_slice_tb.sv b/tb/cde_slice_tb.sv
--- a/tb/cde_slice_tb.sv
+++ b/tb/cde_slice_tb.sv
@@ -38,11 +38,12 @@
   localparam logic [15:0] ERR_WRITE = 16'h0040;
   localparam logic [15:0] ERR_SWAP = 16'h0080;
   localparam logic [15:0] ERR_ALL = 16'h00F0;
+  localparam logic [15:0] ERR_SAT = 16'h0100;
 
   localparam int NEVER = 32'h3FFF_FFFF;
 
-  // release 1.1: ID revision 1, and the restore of the page after a reset of clk_core alone
-  localparam logic [15:0] ID_EXPECTED = {8'hCE, 4'h1, 4'(EDGE_TAPS)};
+  // release 1.1: the restore of the page after a reset of clk_core alone; release 2.1: ID revision 2 and ERR_SAT
+  localparam logic [15:0] ID_EXPECTED = {8'hCE, 4'h2, 4'(EDGE_TAPS)};
   localparam int STATUS_RESTORE = 3;
   // blocks whose in_sob is sampled at or after this rising clk_core edge after rst_n rises are bit-exact;
   // with clk_cfg stopped, those sampled six clk_cfg and ten clk_core periods after its first rising edge
@@ -107,6 +108,8 @@
   logic [63:0] in_words [0:MAX_BLOCKS*16];
   logic [15:0] coef_words [0:MAX_SETS*SET_WORDS];
   logic [63:0] exp_words [0:MAX_BLOCKS*MAX_SETS*NBEAT];
+  // the model's ERR_SAT flag of each block under each set, in the order of exp_words
+  logic [15:0] sat_words [0:MAX_BLOCKS*MAX_SETS];
   int block_count = 0;
   int set_count = 0;
   int special_block = 0;
@@ -312,6 +315,57 @@
   int first_new_min = NEVER;
   int first_new_max = 0;
 
+  // ERR_SAT (release 2.1)
+  // A saturated block's event sets the bit at the rising clk_core edge that ends its last beat. It crosses in
+  // u_cfg's two-flop synchronizer: a read taken at the third rising clk_cfg edge after the event shows it, or
+  // at the fourth where a first stage settles late (the synchronizer models of tests/meta, which read
+  // +late_cycles). An ERR_CLEAR with bit 8 raises err_clr_req one clk_cfg edge after its take, and the core
+  // clears at the third rising clk_core edge after that, or the fourth; an event at that edge wins. Where
+  // the order of two edges is not known, or the set that a block used, a read may show either value.
+  localparam real TIE_NS = 0.002;
+  localparam int EDGE_LOG = 64;
+  localparam int SAT_SETTLE = 40;
+  typedef struct {
+    real ns;
+    bit sure;
+    int serial;
+  } sat_event_t;
+
+  sat_event_t sat_events[$];
+  sat_event_t sat_gone[$];
+  real sat_gone_ns = -1.0;
+  event sat_clear_raised;
+  event sat_read_done;
+  logic [15:0] sat_read_data = 16'h0000;
+  bit sat_late = 1'b0;
+  real sat_clear_t1 = -1.0;
+  real sat_floor_may = 0.0;
+  real sat_floor_must = 0.0;
+  bit sat_floor_wait = 1'b0;
+  real cfg_reset_fall_ns = -1.0;
+  int cfg_high_edges = 0;
+  real core_rise_log [EDGE_LOG] = '{default: 0.0};
+  real cfg_rise_log [EDGE_LOG] = '{default: 0.0};
+  int core_rise_count = 0;
+  int cfg_rise_count = 0;
+  int sat_due = 0;
+  int sat_due_serial = 0;
+  int sat_last_edges = 0;
+  int sat_event_count = 0;
+  int sat_maybe_events = 0;
+  int sat_cleared_events = 0;
+  int sat_transient_events = 0;
+  int sat_reads = 0;
+  int sat_reads_set = 0;
+  int sat_reads_clear = 0;
+  int sat_reads_either = 0;
+  int sat_blocks_flagged = 0;
+  int sat_blocks_clean = 0;
+  int sat_edge_reads [8] = '{default: 0};
+  int sat_wins = 0;
+  int sat_clear_trials = 0;
+  int sat_traffic_clears [2] = '{default: 0};
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 20) begin
@@ -327,6 +381,184 @@
     return coef_words[set * SET_WORDS + word];
   endfunction
 
+  function automatic bit sat_flag(int index, int set);
+    return sat_words[index * set_count + set][0];
+  endfunction
+
+  // rising edges logged in (after_ns, until_ns], where until_ns is itself an edge, reckoned apart and so
+  // taken with a tolerance; a count past the log's reach is large
+  function automatic int edges_between(bit core, real after_ns, real until_ns);
+    int found;
+    int count;
+    real edge_ns;
+    found = 0;
+    count = core ? core_rise_count : cfg_rise_count;
+    for (int back = 1; back <= EDGE_LOG && back <= count; back++) begin
+      edge_ns = core ? core_rise_log[(count - back) % EDGE_LOG] : cfg_rise_log[(count - back) % EDGE_LOG];
+      if (edge_ns <= after_ns) begin
+        return found;
+      end
+      if (edge_ns <= until_ns + TIE_NS) begin
+        found++;
+      end
+    end
+    return count >= EDGE_LOG ? NEVER : found;
+  endfunction
+
+  function automatic int core_edges_between(real after_ns, real until_ns);
+    return edges_between(1'b1, after_ns, until_ns);
+  endfunction
+
+  function automatic int cfg_edges_between(real after_ns, real until_ns);
+    return edges_between(1'b0, after_ns, until_ns);
+  endfunction
+
+  // an event at this rising clk_core edge, kept unless a clear or a reset of clk_core acts after it
+  function automatic void sat_register(bit sure, int serial_number);
+    sat_event_t entry;
+    int early;
+    int late;
+    // a reset of clk_core clears the bit in any case, and a cut block's event lasts only until the reset acts;
+    // rise_ns not yet past fall_ns is a rise at this very edge
+    if (rst_n !== 1'b1 || rise_ns <= fall_ns || $realtime < rise_ns + 8.0 * period_ns) begin
+      sat_transient_events++;
+      return;
+    end
+    entry.ns = $realtime;
+    entry.sure = sure;
+    entry.serial = serial_number;
+    if (sat_clear_t1 >= 0.0) begin
+      // the clear's edge is the third after its request rises, or the fourth; with late crossings the
+      // request itself may rise an edge later, where the previous clear's acknowledge falls late
+      early = core_edges_between(sat_clear_t1 - TIE_NS, $realtime);
+      late = core_edges_between(sat_clear_t1 + (sat_late ? cfg_period_ns : 0.0) + TIE_NS, $realtime);
+      if (early <= 2) begin
+        sat_cleared_events++;
+        return;
+      end
+      if (late < (sat_late ? 4 : 3)) begin
+        entry.sure = 1'b0;
+      end
+    end
+    sat_event_count++;
+    if (!entry.sure) begin
+      sat_maybe_events++;
+    end
+    sat_events.push_back(entry);
+  endfunction
+
+  // an ERR_CLEAR with bit 8, whose request rises one clk_cfg edge after its take: every event so far is
+  // older than the clear's edge
+  function automatic void sat_clear_begin();
+    sat_clear_t1 = cfg_take_ns + cfg_period_ns;
+    sat_cleared_events += sat_events.size();
+    sat_events.delete();
+  endfunction
+
+  // a reset of clk_core clears the bit (both resets, and clk_core alone); a read taken before it, still
+  // under way, is judged with the events before it
+  function automatic void sat_reset();
+    sat_gone = sat_events;
+    sat_gone_ns = $realtime;
+    sat_events.delete();
+    sat_clear_t1 = -1.0;
+  endfunction
+
+  // bit 8 of a STATUS read taken at cfg_take_ns
+  function automatic void sat_check(logic [15:0] data);
+    sat_event_t alive[$];
+    bit must;
+    bit may;
+    int early;
+    int late;
+    real start_ns;
+    sat_reads++;
+    // as for ERR_ABORT and ERR_STRAY, a block that a reset of clk_core alone cuts can show before the reset clears it
+    if (core_only_reset && cfg_take_ns > fall_ns && cfg_take_ns < set_edge_ns - 0.01) begin
+      sat_reads_either++;
+      return;
+    end
+    must = 1'b0;
+    may = 1'b0;
+    sat_last_edges = NEVER;
+    alive = sat_events;
+    if (cfg_take_ns < sat_gone_ns) begin
+      alive = {sat_gone, sat_events};
+    end
+    foreach (alive[position]) begin
+      // a reset of clk_cfg alone restarts the crossing once u_cfg leaves reset
+      start_ns = alive[position].ns > sat_floor_may ? alive[position].ns : sat_floor_may;
+      early = cfg_edges_between(start_ns - TIE_NS, cfg_take_ns);
+      start_ns = alive[position].ns > sat_floor_must ? alive[position].ns : sat_floor_must;
+      late = cfg_edges_between(start_ns + TIE_NS, cfg_take_ns);
+      if (early >= 3) begin
+        may = 1'b1;
+      end
+      if (alive[position].sure && late >= (sat_late ? 4 : 3)) begin
+        must = 1'b1;
+      end
+      sat_last_edges = late;
+    end
+    if (must) begin
+      sat_reads_set++;
+    end else if (!may) begin
+      sat_reads_clear++;
+    end else begin
+      sat_reads_either++;
+    end
+    if (must && data[8] !== 1'b1) begin
+      fail($sformatf("STATUS %04h taken at %.3f ns: ERR_SAT clear, but the event of block %0d at %.3f ns is %0d rising clk_cfg edges before the read",
+                     data, cfg_take_ns, alive[alive.size() - 1].serial, alive[alive.size() - 1].ns, sat_last_edges));
+    end else if (!may && data[8] !== 1'b0) begin
+      fail($sformatf("STATUS %04h taken at %.3f ns: ERR_SAT set with no saturated block's event three rising clk_cfg edges or more before the read%s",
+                     data, cfg_take_ns, alive.size() > 0 ? $sformatf(" (last event block %0d at %.3f ns)", alive[alive.size() - 1].serial, alive[alive.size() - 1].ns) : ""));
+    end
+  endfunction
+
+  // the flag of a block from the sets that its output matches; 2 where they differ, or none matches
+  function automatic int sat_code(block_t blk, int candidates [$]);
+    int code;
+    int flag;
+    code = -1;
+    foreach (candidates[position]) begin
+      if (candidates[position] >= 0 && first_mismatch(blk, candidates[position]) < 0) begin
+        flag = sat_flag(blk.index, candidates[position]);
+        code = code < 0 || code == flag ? flag : 2;
+      end
+    end
+    return code < 0 ? 2 : code;
+  endfunction
+
+  // the block's last beat went out: its event, if any, comes at the next rising clk_core edge
+  function automatic void sat_note(block_t blk);
+    int candidates [$];
+    int code;
+    if (blk.seen[NBEAT - 1] !== 1'b1) begin
+      return;
+    end
+    if (blk.in_trial) begin
+      candidates = '{trial_new, trial_old, 0};
+    end else if (blk.set_new < 0) begin
+      for (int set = 0; set < set_count; set++) begin
+        candidates.push_back(set);
+      end
+    end else if (blk.restore > 0) begin
+      candidates = '{blk.set_new, 0};
+    end else begin
+      candidates = '{blk.set_old, blk.set_new};
+    end
+    code = sat_code(blk, candidates);
+    if (code == 1) begin
+      sat_blocks_flagged++;
+    end else if (code == 0) begin
+      sat_blocks_clean++;
+    end
+    if (code != 0) begin
+      sat_due = code;
+      sat_due_serial = blk.serial;
+    end
+  endfunction
+
   // clocks
   // the half period comes from +period_ns, so the simulator cannot see that it is never zero
   task automatic run_core_clock();
@@ -364,6 +596,44 @@
     cfg_count++;
   end
 
+  // rising edges for the ERR_SAT model, and the saturated block's event at the edge that ends its last beat
+  always @(posedge clk_core) begin
+    core_rise_log[core_rise_count % EDGE_LOG] = $realtime;
+    core_rise_count++;
+    if (sat_due != 0) begin
+      sat_register(sat_due == 1, sat_due_serial);
+      sat_due = 0;
+    end
+  end
+
+  // the host's accesses, each judged or noted once here rather than at each call of cfg_access
+  always @(sat_clear_raised) begin
+    sat_clear_begin();
+  end
+
+  always @(sat_read_done) begin
+    sat_check(sat_read_data);
+  end
+
+  // u_cfg's synchronizers start again after a reset of clk_cfg alone: from the second rising edge after
+  // rst_n rises, or the reset_edges-th where the reset synchronizer may take a third
+  always @(posedge clk_cfg) begin
+    cfg_rise_log[cfg_rise_count % EDGE_LOG] = $realtime;
+    cfg_rise_count++;
+    if (rst_n === 1'b1) begin
+      cfg_high_edges++;
+      if (sat_floor_wait && cfg_high_edges == 2) begin
+        sat_floor_may = $realtime;
+      end
+      if (sat_floor_wait && cfg_high_edges == reset_edges) begin
+        sat_floor_must = $realtime;
+        sat_floor_wait = 1'b0;
+      end
+    end else begin
+      cfg_high_edges = 0;
+    end
+  end
+
   initial begin
     cycle = 0;
   end
@@ -544,6 +814,7 @@
       blocks_cut++;
       return;
     end
+    sat_note(blk);
     if (blk.in_trial) begin
       evaluate_trial(blk);
       return;
@@ -882,6 +1153,9 @@
     if (write && address == ADDR_CTRL && wdata[0]) begin
       -> ctrl_request;
     end
+    if (write && address == ADDR_ERR_CLEAR && wdata[8]) begin
+      -> sat_clear_raised;
+    end
     guard = 0;
     do begin
       @(negedge clk_cfg);
@@ -894,6 +1168,11 @@
     cfg_ack_cycle = cycle;
     cfg_ack_waits = guard;
     rdata = cfg_rdata;
+    // every STATUS read's ERR_SAT against the model
+    if (!write && address == ADDR_STATUS) begin
+      sat_read_data = rdata;
+      -> sat_read_done;
+    end
     if (write && address == ADDR_CTRL && wdata[0]) begin
       -> ctrl_acked;
     end
@@ -950,6 +1229,12 @@
     if (core_only_reset && cfg_take_ns > fall_ns && cfg_take_ns < set_edge_ns - 0.01) begin
       return ~(ERR_ABORT | ERR_STRAY);
     end
+    // after a reset of clk_cfg alone they cross again, as ERR_SAT does: shown from the third rising clk_cfg
+    // edge after u_cfg's synchronizers start, or the fourth with a late first stage
+    if (cfg_reset_fall_ns >= 0.0 && cfg_take_ns > cfg_reset_fall_ns
+        && cfg_take_ns < sat_floor_must + (sat_late ? 4.0 : 3.0) * cfg_period_ns - 0.01) begin
+      return ~(ERR_ABORT | ERR_STRAY);
+    end
     return 16'hFFFF;
   endfunction
 
@@ -961,7 +1246,7 @@
   // restore pending is clear outside a restore, and judged by its own bounds during one
   function automatic void check_status(logic [15:0] data, string what);
     logic [15:0] mask;
-    mask = (swap_window ? ERR_ALL | 16'h0008 : 16'hFFFF) & cut_errors_mask();
+    mask = (swap_window ? ERR_ALL | 16'h0008 : 16'hFFFF) & cut_errors_mask() & ~ERR_SAT;
     if (restore_unsure) begin
       mask &= 16'hFFF7;
     end else if (restore_window) begin
@@ -1059,8 +1344,8 @@
     restore_unsure = 1'b0;
     swaps_done++;
     status_checks++;
-    if (status !== quiet_status()) begin
-      fail($sformatf("status %04h after the swap, expected %04h", status, quiet_status()));
+    if ((status & ~ERR_SAT) !== quiet_status()) begin
+      fail($sformatf("status %04h after the swap, expected %04h apart from ERR_SAT", status, quiet_status()));
     end
   endtask
 
@@ -1111,6 +1396,8 @@
     active_page = 1'b0;
     page_valid = 1'b0;
     sticky = 16'h0000;
+    cfg_reset_fall_ns = -1.0;
+    sat_reset();
     #(RESET_NS);
     clear_of_edges();
     rst_n = 1'b1;
@@ -1132,6 +1419,7 @@
     core_set = 0;
     epoch++;
     sticky &= ~(ERR_ABORT | ERR_STRAY);
+    sat_reset();
     if (trial_on) begin
       trial_stage++;
       trial_fall_ns[trial_stage] = $realtime;
@@ -1165,6 +1453,11 @@
     active_page = 1'b0;
     page_valid = 1'b0;
     sticky &= ~(ERR_WRITE | ERR_SWAP);
+    // the core keeps ERR_SAT, ERR_ABORT and ERR_STRAY; u_cfg's synchronizers cross them again after the reset
+    cfg_reset_fall_ns = $realtime;
+    sat_floor_may = NEVER;
+    sat_floor_must = NEVER;
+    sat_floor_wait = 1'b1;
     #(RESET_NS);
     clear_of_edges();
     rst_n = 1'b1;
@@ -1358,7 +1651,7 @@
     cfg_read(ADDR_ID, id);
     status_checks++;
     if (id !== ID_EXPECTED) begin
-      fail($sformatf("ID read %04h, expected %04h (revision 1)", id, ID_EXPECTED));
+      fail($sformatf("ID read %04h, expected %04h (revision 2)", id, ID_EXPECTED));
     end
 
     first_sob_cycle = -1;
@@ -1732,7 +2025,7 @@
     cfg_read(ADDR_ID, id);
     status_checks++;
     if (id !== ID_EXPECTED) begin
-      fail($sformatf("ID read %04h, expected %04h (revision 1)", id, ID_EXPECTED));
+      fail($sformatf("ID read %04h, expected %04h (revision 2)", id, ID_EXPECTED));
     end
     send_blocks(2, 0);
     drain();
@@ -2244,7 +2537,7 @@
     restoring = data[STATUS_RESTORE];
     trial_reads++;
     status_checks++;
-    if ((data & 16'hFF02) !== 16'h0002 || (data & ERR_ALL & cut_errors_mask()) !== (sticky & cut_errors_mask())) begin
+    if ((data & 16'hFE02) !== 16'h0002 || (data & ERR_ALL & cut_errors_mask()) !== (sticky & cut_errors_mask())) begin
       fail($sformatf("%s: STATUS %04h: expected bit 1 set, errors %04h", what, data, sticky));
     end
     if (pending === 1'b1) begin
@@ -2706,7 +2999,7 @@
     swap_refused("after a swap of an unwritten page");
     expect_read(8'h05, 16'h0000, "BIN read");
     expect_read(8'h60, 16'h0000, "unmapped read");
-    expect_read(ADDR_ID, ID_EXPECTED, "ID (revision 1)");
+    expect_read(ADDR_ID, ID_EXPECTED, "ID (revision 2)");
     clear_errors(ERR_WRITE);
     clear_errors(ERR_SWAP);
     send_blocks(2, 0);
@@ -2750,8 +3043,8 @@
         fail($sformatf("abort at cycle %0d, ERR_CLEAR acknowledged at cycle %0d: ERR_ABORT lost (status %04h)",
                        abort_cycle, ack_cycle, status));
       end
-      if ((status & ~ERR_ABORT) !== (quiet_status() & ~ERR_ABORT)) begin
-        fail($sformatf("status %04h after clearing ERR_ABORT alone, expected %04h", status, quiet_status() & ~ERR_ABORT));
+      if ((status & ~(ERR_ABORT | ERR_SAT)) !== (quiet_status() & ~ERR_ABORT)) begin
+        fail($sformatf("status %04h after clearing ERR_ABORT alone, expected %04h apart from ERR_SAT", status, quiet_status() & ~ERR_ABORT));
       end
       $display("clear race: abort %0d cycles after the ERR_CLEAR request, %0d before its acknowledge: ERR_ABORT %b",
                abort_cycle - request_cycle, ack_cycle - abort_cycle, status[4]);
@@ -2766,6 +3059,321 @@
     expect_status("after the errors");
   endtask
 
+  // ERR_SAT (release 2.1)
+  // err_sat's vectors under the pair set: block 0 saturates nowhere, 5 only in discarded samples, 12 only in
+  // word 0 (sample 16) and 13 only in word 15 (sample 47)
+  localparam int SAT_SET = 1;
+  localparam int SAT_QUIET = 0;
+  localparam int SAT_DISCARDED = 5;
+  localparam int SAT_FIRST_WORD = 12;
+  localparam int SAT_LAST_WORD = 13;
+
+  // a STATUS read once every event has crossed, with the flag that the test expects
+  task automatic sat_expect(bit expected, string what);
+    logic [15:0] status;
+    wait_cycles(SAT_SETTLE);
+    cfg_read(ADDR_STATUS, status);
+    status_checks++;
+    check_status(status, what);
+    if (status[8] !== expected) begin
+      fail($sformatf("%s: STATUS %04h, ERR_SAT expected %b", what, status, expected));
+    end
+  endtask
+
+  function automatic real last_core_rise();
+    return core_rise_log[(core_rise_count - 1) % EDGE_LOG];
+  endfunction
+
+  // each block alone, its flag read and cleared
+  task automatic sat_each_block(int set);
+    load_page(set);
+    swap(set);
+    for (int index = 0; index < block_count; index++) begin
+      next_block = index;
+      send_block();
+      drain();
+      sat_expect(sat_flag(index, set), $sformatf("block %0d alone under set %0d", index, set));
+      clear_errors(ERR_SAT);
+    end
+  endtask
+
+  // STATUS reads back to back around the last beats of a block, or of two back to back, which start one
+  // clk_core cycle later on each pass, so that reads fall at every edge around each block's event
+  task automatic sat_read_sweep(int first, int second);
+    logic [15:0] status;
+    for (int offset = 0; offset < 13; offset++) begin
+      fork
+        begin
+          idle(offset);
+          next_block = first;
+          send_block();
+          if (second >= 0) begin
+            next_block = second;
+            send_block();
+          end
+          idle(1);
+        end
+        begin
+          @(block_opened);
+          wait_cycles(LATENCY + NBEAT - 28);
+          repeat (second >= 0 ? 7 : 5) begin
+            cfg_read(ADDR_STATUS, status, 1'b1);
+            status_checks++;
+            check_status(status, $sformatf("reads around the last beat of block %0d%s", first,
+                                           second >= 0 ? $sformatf(" and block %0d", second) : ""));
+            if (second < 0 && sat_events.size() > 0 && sat_last_edges < 8) begin
+              sat_edge_reads[sat_last_edges]++;
+            end
+          end
+        end
+      join
+      drain();
+      sat_expect(sat_flag(first, SAT_SET) | (second >= 0 && sat_flag(second, SAT_SET)),
+                 $sformatf("after block %0d%s", first, second >= 0 ? $sformatf(" and block %0d", second) : ""));
+      clear_errors(ERR_SAT);
+    end
+  endtask
+
+  // an ERR_CLEAR whose clear edge, the third rising clk_core edge after err_clr_req rises, falls offset
+  // cycles before the edge that ends the last beat of block first; block second, if any, follows back to back
+  task automatic sat_timed_clear(int first, int second, int offset);
+    int ahead;
+    real take_ns;
+    real request_ns;
+    real clear_ns;
+    real sob_ns;
+    real phase;
+    bit expected;
+    logic [15:0] status;
+
+    @(negedge clk_cfg);
+    // the request rises half a clk_cfg period before its take, and err_clr_req one period after it; no
+    // clk_core edge may fall within 0.08 ns of that edge, so that the synchronizer's first edge is known
+    ahead = 24;
+    forever begin
+      take_ns = $realtime + ahead * cfg_period_ns + cfg_half_ns;
+      request_ns = take_ns + cfg_period_ns;
+      phase = (request_ns - last_core_rise()) / period_ns;
+      phase = phase - $floor(phase);
+      if (phase > 0.1 && phase < 0.9) begin
+        break;
+      end
+      ahead++;
+    end
+    clear_ns = last_core_rise() + ($floor((request_ns - last_core_rise()) / period_ns) + 3.0) * period_ns;
+    // in_sob at edge T puts the last beat out from edge T + LATENCY + NBEAT - 2 to the next
+    sob_ns = clear_ns + (offset - LATENCY - NBEAT + 1) * period_ns;
+    fork
+      begin
+        @(negedge clk_core);
+        while ($realtime + period_ns < sob_ns - core_half_ns - 0.01) begin
+          @(negedge clk_core);
+        end
+        next_block = first;
+        send_block();
+        if (pending.size() == 0 || pending[pending.size() - 1].sob_ns - sob_ns > 0.01
+            || sob_ns - pending[pending.size() - 1].sob_ns > 0.01) begin
+          fail($sformatf("timed clear: block %0d did not open at %.3f ns", first, sob_ns));
+        end
+        if (second >= 0) begin
+          next_block = second;
+          send_block();
+        end
+        idle(1);
+      end
+      begin
+        repeat (ahead) @(negedge clk_cfg);
+        cfg_write(ADDR_ERR_CLEAR, ERR_SAT, 1'b1);
+        if (cfg_take_ns - take_ns > 0.01 || take_ns - cfg_take_ns > 0.01) begin
+          fail($sformatf("timed clear: taken at %.3f ns, not %.3f ns", cfg_take_ns, take_ns));
+        end
+      end
+    join
+    drain();
+    wait_cycles(SAT_SETTLE);
+    cfg_read(ADDR_STATUS, status);
+    status_checks++;
+    check_status(status, $sformatf("ERR_CLEAR edge %0d cycles before the event of block %0d", offset, first));
+    sat_clear_trials++;
+    // the event wins at the clear's own edge; a late crossing may move that edge one cycle on
+    expected = (offset >= 0 && sat_flag(first, SAT_SET)) || (second >= 0 && sat_flag(second, SAT_SET));
+    if ((!sat_late || offset != 0) && status[8] !== expected) begin
+      fail($sformatf("ERR_CLEAR edge %0d cycles before the event of block %0d%s: STATUS %04h, ERR_SAT expected %b",
+                     offset, first, second >= 0 ? $sformatf(" (then block %0d)", second) : "", status, expected));
+    end
+    if (offset == 0 && sat_flag(first, SAT_SET) && status[8] === 1'b1) begin
+      sat_wins++;
+    end
+    $display("ERR_SAT timed clear: clear edge %0d cycles before block %0d's event%s: ERR_SAT %b",
+             offset, first, second >= 0 ? $sformatf(", block %0d back to back", second) : "", status[8]);
+    clear_errors(ERR_SAT);
+  endtask
+
+  task automatic run_err_sat();
+    logic [15:0] status;
+    logic [15:0] id;
+
+    if (!sat_flag(SAT_LAST_WORD, SAT_SET) || !sat_flag(SAT_FIRST_WORD, SAT_SET) || sat_flag(SAT_QUIET, SAT_SET)
+        || sat_flag(SAT_DISCARDED, SAT_SET)) begin
+      fail("err_sat vectors: blocks 0, 5, 12 and 13 do not have the flags that the run needs");
+    end
+    cfg_read(ADDR_ID, id);
+    status_checks++;
+    if (id !== ID_EXPECTED) begin
+      fail($sformatf("ID read %04h, expected %04h (revision 2)", id, ID_EXPECTED));
+    end
+
+    // every block alone: the pair set, then the dispersion filter
+    sat_each_block(SAT_SET);
+    sat_each_block(2);
+
+    // the event at the last beat: a block alone, then a saturated last word followed back to back by a block
+    // without saturation, and the reverse with the saturation in the next block's first word
+    load_page(SAT_SET);
+    swap(SAT_SET);
+    sat_read_sweep(SAT_LAST_WORD, -1);
+    sat_read_sweep(SAT_LAST_WORD, SAT_QUIET);
+    sat_read_sweep(SAT_QUIET, SAT_FIRST_WORD);
+    if (!sat_late && (sat_edge_reads[2] == 0 || sat_edge_reads[3] == 0)) begin
+      fail($sformatf("the read sweep took %0d reads at the second and %0d at the third rising clk_cfg edge after the event",
+                     sat_edge_reads[2], sat_edge_reads[3]));
+    end
+    $display("ERR_SAT read sweep: reads at the 1st to 6th rising clk_cfg edge after the event: %0d %0d %0d %0d %0d %0d",
+             sat_edge_reads[1], sat_edge_reads[2], sat_edge_reads[3], sat_edge_reads[4], sat_edge_reads[5], sat_edge_reads[6]);
+
+    // the clear around the event's own edge, where the event wins; between two blocks back to back
+    for (int offset = -3; offset <= 3; offset++) begin
+      sat_timed_clear(SAT_LAST_WORD, -1, offset);
+    end
+    sat_timed_clear(SAT_LAST_WORD, SAT_QUIET, -8);
+    sat_timed_clear(SAT_QUIET, SAT_FIRST_WORD, -8);
+    sat_timed_clear(SAT_DISCARDED, SAT_LAST_WORD, -8);
+    if (!sat_late && sat_wins == 0) begin
+      fail("no saturated block's event fell at the edge of an ERR_CLEAR");
+    end
+
+    // clears during traffic
+    traffic_stop = 1'b0;
+    fork
+      traffic(9);
+      begin
+        for (int round = 0; round < 12; round++) begin
+          cfg_write(ADDR_ERR_CLEAR, ERR_SAT);
+          cfg_read(ADDR_STATUS, status);
+          status_checks++;
+          check_status(status, "after an ERR_SAT clear during traffic");
+          sat_traffic_clears[status[8]]++;
+          wait_cycles(3 * round);
+        end
+        traffic_stop = 1'b1;
+      end
+    join
+    drain();
+    $display("ERR_SAT clears during traffic: %0d reads after them showed ERR_SAT clear, %0d set", sat_traffic_clears[0],
+             sat_traffic_clears[1]);
+    clear_errors(ERR_SAT);
+
+    // ERR_CLEAR bits clear only their own errors
+    next_block = SAT_LAST_WORD;
+    send_block();
+    idle(5);
+    stray_beat(0);
+    idle(5);
+    send_block(7);
+    idle(4);
+    drain();
+    sticky |= ERR_ABORT | ERR_STRAY;
+    sat_expect(1'b1, "after a saturated block, a stray beat and a cut block");
+    clear_errors(ERR_ABORT | ERR_STRAY);
+    sat_expect(1'b1, "after ERR_CLEAR of ERR_ABORT and ERR_STRAY");
+    stray_beat(1);
+    idle(5);
+    sticky |= ERR_STRAY;
+    clear_errors(ERR_SAT);
+    sat_expect(1'b0, "after ERR_CLEAR of ERR_SAT with ERR_STRAY set");
+    cfg_write(8'h60, 16'h1111);
+    sticky |= ERR_WRITE;
+    next_block = SAT_FIRST_WORD;
+    send_block();
+    drain();
+    sat_expect(1'b1, "after a refused write and a saturated block");
+    clear_errors(ERR_SAT | ERR_WRITE | ERR_STRAY);
+
+    // saturated blocks dropped at beat 12 or 15, from every frame phase: some after their read started
+    for (int phase = 0; phase < FRAME; phase++) begin
+      idle(phase);
+      next_block = SAT_LAST_WORD;
+      send_block(phase % 2 == 0 ? 15 : 12);
+      idle(3);
+    end
+    sticky |= ERR_ABORT;
+    next_block = SAT_QUIET;
+    send_block();
+    drain();
+    sat_expect(1'b0, "after saturated blocks dropped at beats 12 and 15");
+    clear_errors(ERR_ABORT);
+
+    // a reset of clk_core alone clears it; a saturated block after the restore sets it again
+    next_block = SAT_LAST_WORD;
+    send_block();
+    drain();
+    sat_expect(1'b1, "before a reset of clk_core alone");
+    reset_core_only();
+    restore_read("first clk_cfg cycle after a reset of clk_core alone with ERR_SAT set", 1'b1);
+    restore_finish("restore after a reset of clk_core alone with ERR_SAT set");
+    sat_expect(1'b0, "after a reset of clk_core alone");
+    next_block = SAT_FIRST_WORD;
+    send_block();
+    drain();
+    sat_expect(1'b1, "a saturated block after a reset of clk_core alone");
+
+    // and in mid-traffic, with beats of saturated blocks flowing
+    traffic_stop = 1'b0;
+    fork
+      traffic(0);
+      begin
+        wait_cycles(LATENCY + 2 * FRAME + 6);
+        reset_core_only();
+        restore_read("first clk_cfg cycle after a reset of clk_core alone in mid-output", 1'b1);
+        restore_finish("restore after a reset of clk_core alone in mid-output");
+        traffic_stop = 1'b1;
+      end
+    join
+    drain();
+    restore_report(restore_count, 1'b1);
+    expect_status("after a reset of clk_core alone in mid-output");
+    clear_errors(ERR_SAT);
+
+    // a reset of clk_cfg alone: the core keeps ERR_SAT and ERR_ABORT, which cross again after it
+    next_block = SAT_LAST_WORD;
+    send_block();
+    idle(3);
+    send_block(7);
+    idle(4);
+    drain();
+    sticky |= ERR_ABORT;
+    sat_expect(1'b1, "before a reset of clk_cfg alone");
+    reset_cfg_only();
+    wait_cfg_reset_end();
+    repeat (4) begin
+      expect_status("after a reset of clk_cfg alone, with ERR_SAT and ERR_ABORT held in the core");
+    end
+    core_clock_run = 1'b1;
+    sat_expect(1'b1, "after a reset of clk_cfg alone, clk_core running");
+    clear_errors(ERR_SAT | ERR_ABORT);
+    load_page(SAT_SET);
+    swap(SAT_SET);
+    next_block = SAT_QUIET;
+    send_block();
+    next_block = SAT_DISCARDED;
+    send_block();
+    drain();
+    sat_expect(1'b0, "at the end of the run");
+    if (sat_blocks_flagged == 0 || sat_blocks_clean == 0) begin
+      fail($sformatf("%0d blocks flagged and %0d clean: the run needs both", sat_blocks_flagged, sat_blocks_clean));
+    end
+  endtask
+
   // end of run
   task automatic finish_run();
     bit passed;
@@ -2778,6 +3386,9 @@
                restore_count, restores_done, restores_watched, first_exact_min, first_exact_max, last_zero_max,
                bound_checks, RESTORE_EDGES);
     end
+    $display("ERR_SAT: %0d blocks flagged and %0d clean by the model, %0d events (%0d uncertain), %0d cleared by ERR_CLEAR, %0d cut by a reset; %0d STATUS reads judged: %0d set, %0d clear, %0d either (synchronizer, reset or set unknown)",
+             sat_blocks_flagged, sat_blocks_clean, sat_event_count, sat_maybe_events, sat_cleared_events, sat_transient_events,
+             sat_reads, sat_reads_set, sat_reads_clear, sat_reads_either);
     if (ack_trials + swap_ack_trials > 0) begin
       $display("at an acknowledge: %0d second resets at a restore's acknowledge with a swap behind it (%0d in the window), %0d resets at a swap's acknowledge (%0d in the window, %0d before the acknowledge), first exact block with the new page at edge %0d to %0d, %0d STATUS reads judged",
                ack_trials, ack_hits, swap_ack_trials, swap_ack_hits, swap_ack_kept, first_new_min, first_new_max, trial_reads);
@@ -2796,11 +3407,20 @@
   // every file ends with an end mark after its last word, so a short file is seen
   function automatic bit load_vectors();
     string base;
+    string name;
     foreach (meta_words[position]) begin
       meta_words[position] = 32'h0;
     end
-    // the restore runs reuse the reset run's vectors
-    base = $sformatf("tests/cases/e%0d/%s", EDGE_TAPS, test_name.substr(0, 6) == "restore" ? "reset" : test_name);
+    // the restore runs reuse the reset run's vectors; the ERR_SAT flags of every run, and run err_sat's
+    // vectors, stand in tests/cases_sat
+    name = test_name;
+    if (test_name.substr(0, 6) == "restore") begin
+      name = "reset";
+    end
+    base = $sformatf("tests/cases/e%0d/%s", EDGE_TAPS, name);
+    if (name == "err_sat") begin
+      base = $sformatf("tests/cases_sat/e%0d/%s", EDGE_TAPS, name);
+    end
     $readmemh({base, "_meta.hex"}, meta_words);
     if (meta_words[0] !== MAGIC || meta_words[1] != EDGE_TAPS || meta_words[2] != NBEAT) begin
       $display("ERROR vectors %s_meta.hex missing or made for another EDGE_TAPS", base);
@@ -2822,6 +3442,11 @@
       $display("ERROR vectors %s_*.hex incomplete", base);
       return 1'b0;
     end
+    $readmemh($sformatf("tests/cases_sat/e%0d/%s_sat.hex", EDGE_TAPS, name), sat_words);
+    if (sat_words[block_count * set_count] !== MAGIC[15:0]) begin
+      $display("ERROR ERR_SAT flags tests/cases_sat/e%0d/%s_sat.hex missing or not made for these vectors", EDGE_TAPS, name);
+      return 1'b0;
+    end
     return 1'b1;
   endfunction
 
@@ -2853,6 +3478,8 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    // the synchronizer models of tests/meta take +late_cycles, and may take a third edge
+    sat_late = $test$plusargs("late_cycles");
 
     rst_n = 1'b0;
     in_valid = 1'b0;
@@ -2873,6 +3500,9 @@
     foreach (exp_words[position]) begin
       exp_words[position] = '0;
     end
+    foreach (sat_words[position]) begin
+      sat_words[position] = '0;
+    end
     if (!load_vectors()) begin
       $display("BENCH FAIL");
       $finish;
@@ -2900,6 +3530,7 @@
       "restore": run_restore();
       "restore_meet": run_restore_meet();
       "restore_flow": run_restore_flow();
+      "err_sat": run_err_sat();
       default: fail({"unknown test ", test_name});
     endcase
     drain();
