// directed check of the swap/restore and error-clear handshakes between u_cfg and u_ctrl
// +case=NAME runs one case, which ends with one line: PASS NAME: what it checked, or FAIL NAME: reason.
//   normal_swap     two swaps
//   normal_clear    two ERR_CLEARs of one bit each, ERR_ABORT and ERR_STRAY set
//   race            a swap queued behind a restore, a second reset of clk_core alone at the restore's
//                   acknowledge, clk_core stopped just after it leaves that reset
//   race_late       the same, with u_cfg's first stage of the core's request level taking its change at
//                   the first clk_cfg edge after the restore's request fell one edge late
//   clearstale      clk_core stopped with the clear synchronizer's first stage high, a reset of clk_cfg
//                   alone, a new ERR_CLEAR as clk_core runs two edges
//   cfgreset_drain  a reset of clk_cfg alone, clk_core stopped inside a swap's drain, a new swap
//   cfgreset_ack    the same, clk_core stopped holding the swap's acknowledge
//   cfgreset_clear  a reset of clk_cfg alone, clk_core stopped holding a clear's acknowledge, a new
//                   ERR_CLEAR held through the reset
// Throughout every case:
//   - a swap or restore completes (swap_req falls, not by a reset of clk_cfg) only after the core has
//     loaded the request's page (a rise of its synchronized request after swap_req rose, with the
//     request's page, valid bit and taps) and then run T_DRAIN clk_core cycles out of reset;
//   - cfg_ack of an ERR_CLEAR of clk_core bits rises only after the core, since the clk_cfg edge that
//     took the write, has cleared the bits of the write's mask;
//   - each load and clear of the core takes what its request carries.
// At the end, with clk_core running: no swap or restore pending, STATUS as the host expects it, and
// the core holding the active page with the taps that the host wrote. The normal cases also hold the
// swap to step 4 of Pages and the clear to the cfg_ack bound of Sticky errors (interface document).
// +xdelay_ps must match the synchronizer model's, for the timing of clearstale. CDE_NO_LEVEL_RETURN is for
// an RTL without u_cfg's synchronizers of the core's request levels (before release 2.2).
`ifndef XDELAY_PS
`define XDELAY_PS 0
`endif
module handshake_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import cde_pkg::*;

  // clk_core of the 1.25 GHz grade, clk_cfg 5 ns
  localparam real CORE_HALF = 0.4;
  localparam real CFG_HALF = 2.5;
  // a case takes under 5 us; a handshake that hangs ends here
  localparam real CASE_LIMIT = 100000.0;
  localparam int TAP_BITS = NPAIR * 16;
  localparam logic [15:0] CORE_ERR_BITS = 16'h0130;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sob = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic [7:0]  scan_out;

  cde_slice dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_n(rst_n),
    .in_valid(in_valid), .in_sob(in_sob), .in_data(in_data),
    .out_valid(out_valid), .out_data(out_data),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // verdict
  string case_name = "";
  string waiting = "the start";
  string first_error = "";
  int    errors = 0;
  bit    verdict_given = 1'b0;

  function automatic void error(string why);
    $display("%10.3f ns  ERROR %s", $realtime, why);
    if (errors == 0) first_error = why;
    errors++;
  endfunction

  function automatic void verdict(string checked);
    if (verdict_given) return;
    verdict_given = 1'b1;
    if (errors == 0) $display("PASS %s: %s", case_name, checked);
    else if (errors == 1) $display("FAIL %s: %s", case_name, first_error);
    else $display("FAIL %s: %s (and %0d more errors)", case_name, first_error, errors - 1);
  endfunction

  // clocks: clk_cfg rises at 2.5 + 5n ns, clk_core while core_run is set
  initial forever #(CFG_HALF) clk_cfg = ~clk_cfg;

  // +core_phase_ps delays clk_core's first edge; +restart_ps is where clk_core runs again after a stop,
  // from a falling clk_cfg edge
  bit  core_run = 1'b1;
  int  phase_ps = 0;
  int  restart_ps = 300;
  real restart;
  initial begin
    void'($value$plusargs("core_phase_ps=%d", phase_ps));
    void'($value$plusargs("restart_ps=%d", restart_ps));
    restart = restart_ps / 1000.0;
    #(phase_ps / 1000.0);
    forever begin
      wait (core_run);
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(CORE_HALF);
    end
  end

  // stops after the next falling edge, so no rising edge comes until core_start_at
  task automatic core_stop();
    @(negedge clk_core);
    core_run = 1'b0;
  endtask

  task automatic core_start_at(real t);
    if (t > $realtime) #(t - $realtime);
    core_run = 1'b1;
  endtask

  task automatic core_restart(output real t);
    @(negedge clk_cfg);
    t = $realtime + restart;
    core_start_at(t);
  endtask

  // edge records
  real cfg_edges[$];
  real core_edges[$];

  // n-th rising edge strictly after t; -1 if the run has not reached it
  function automatic real nth_after(bit core, real t, int n);
    int seen = 0;
    if (core) begin
      foreach (core_edges[i]) if (core_edges[i] > t + 0.0001) begin
        seen++;
        if (seen == n) return core_edges[i];
      end
    end else begin
      foreach (cfg_edges[i]) if (cfg_edges[i] > t + 0.0001) begin
        seen++;
        if (seen == n) return cfg_edges[i];
      end
    end
    return -1.0;
  endfunction

  // the monitors start after the first reset of both domains
  bit                  armed = 1'b0;
  // what the case reached; with exact first stages a case that misses its state fails
  string               state = "";
  int unsigned         late_percent = 0;

  function automatic void reached(bit hit, string what);
    if (hit) begin
      state = {state, what, "; "};
    end else if (late_percent == 0) begin
      error({"bench: the case did not reach its state: ", what});
    end else begin
      state = {state, "not reached with late first stages: ", what, "; "};
    end
  endfunction

  // host's view
  bit                  host_active = 1'b0;
  logic [TAP_BITS-1:0] host_taps[2];

  // swap and restore requests, seen at clk_cfg edges
  int                  requests = 0;
  int                  completions = 0;
  int                  withdrawn = 0;
  real                 req_rise = -1.0;
  bit                  req_page;
  bit                  req_valid;
  logic [TAP_BITS-1:0] req_taps;
  int                  req_drain = -1;
  real                 req_drained_at = -1.0;
  real                 last_done = -1.0;

  // the core's loads and clears, seen at clk_core edges
  int                  loads = 0;
  int                  clears = 0;
  real                 ld_at = -1.0;
  bit                  ld_page;
  bit                  ld_valid;
  logic [TAP_BITS-1:0] ld_taps;
  bit                  ld_live = 1'b0;
  int                  drain = 0;
  bit                  seen_last = 1'b0;
  bit                  clear_last = 1'b0;
  real                 clear_at = -1.0;
  logic [2:0]          clear_mask = '0;

  // host accesses: the edge that takes each, and for an ERR_CLEAR of clk_core bits its mask,
  // the core's clear of that mask after the take and the rise of cfg_ack
  real                 take_at = -1.0;
  bit                  took = 1'b0;
  bit                  clr_open = 1'b0;
  real                 clr_taken = -1.0;
  logic [2:0]          clr_mask;
  real                 clr_done_at = -1.0;
  real                 clr_ack_at = -1.0;
  int                  clr_acks = 0;
  real                 clr_req_rise = -1.0;
  bit                  clr_req_last = 1'b0;

  always @(posedge clk_cfg) cfg_edges.push_back($realtime);

  always @(posedge clk_cfg) if (armed) begin
    real        t;
    bit         in_reset;
    bit         req_before;
    bit         ack_before;
    bit         active_before;
    bit         pending_before;
    bit         done_now;
    t = $realtime;
    in_reset = dut.u_cfg.rst;
    req_before = dut.swap_req;
    ack_before = cfg_ack;
    active_before = dut.u_cfg.status_word[0];
    pending_before = dut.u_cfg.status_word[2];
    done_now = 1'b0;
    if (in_reset || !cfg_req) took = 1'b0;
    if (in_reset) clr_open = 1'b0;
    if (!in_reset && cfg_req && !cfg_ack && !took) begin
      took = 1'b1;
      take_at = t;
      clr_open = cfg_we && cfg_addr == ADDR_ERR_CLEAR && (cfg_wdata & CORE_ERR_BITS) != 0;
      if (clr_open) begin
        clr_taken = t;
        clr_mask = {cfg_wdata[8], cfg_wdata[5:4]};
        clr_done_at = -1.0;
      end
    end
    #0.1;
    if (!clr_req_last && dut.err_clr_req === 1'b1) clr_req_rise = t;
    clr_req_last = dut.err_clr_req;
    if (!req_before && dut.swap_req === 1'b1) begin
      requests++;
      req_rise = t;
      req_page = dut.swap_page;
      req_valid = dut.swap_valid;
      req_taps = dut.swap_taps;
      req_drain = -1;
      req_drained_at = -1.0;
    end else if (req_before && dut.swap_req !== 1'b1) begin
      if (in_reset) begin
        withdrawn++;
      end else begin
        string kind;
        completions++;
        last_done = t;
        done_now = 1'b1;
        kind = (req_page != active_before) ? "swap" : "restore";
        if (req_drained_at < 0 || req_drained_at >= t) begin
          if (req_drain < 0) begin
            error($sformatf("%s to page %0d (request up at %0.3f ns) completed at %0.3f ns with no load of the core since the request rose; last load at %0.3f ns, page %0d valid %0d",
                            kind, req_page, req_rise, t, ld_at, ld_page, ld_valid));
          end else begin
            error($sformatf("%s to page %0d (request up at %0.3f ns) completed at %0.3f ns after %0d of %0d drain cycles of the core's load at %0.3f ns",
                            kind, req_page, req_rise, t, req_drain, T_DRAIN, ld_at));
          end
        end
      end
    end
    if (pending_before && dut.u_cfg.status_word[2] !== 1'b1 && !in_reset && !done_now) begin
      error($sformatf("STATUS shows the swap complete from %0.3f ns with no completion of its request", t));
    end
    if (!ack_before && cfg_ack === 1'b1 && clr_open) begin
      clr_acks++;
      clr_ack_at = t;
      clr_open = 1'b0;
      if (clr_done_at < 0) begin
        error($sformatf("ERR_CLEAR mask %03b (taken at %0.3f ns) acknowledged at %0.3f ns with no clear of that mask in the core since; last core clear at %0.3f ns, mask %03b",
                        clr_mask, clr_taken, t, clear_at, clear_mask));
      end
    end
  end

  always @(posedge clk_core) core_edges.push_back($realtime);

  always @(posedge clk_core) if (armed) begin
    real                 t;
    bit                  in_reset;
    bit                  seen;
    bit                  clear_seen;
    bit                  page;
    bit                  valid;
    logic [TAP_BITS-1:0] taps;
    logic [2:0]          mask;
    logic [2:0]          err;
    logic [2:0]          events;
    bit                  is_load;
    bit                  is_clear;
    t = $realtime;
    in_reset = dut.u_ctrl.rst;
    seen = dut.u_ctrl.swap_seen;
    clear_seen = dut.u_ctrl.clear_seen;
    page = dut.swap_page;
    valid = dut.swap_valid;
    taps = dut.swap_taps;
    mask = dut.err_clr_mask;
    err = dut.core_err;
    events = {dut.ev_sat, dut.ev_stray, dut.ev_abort};
    is_load = 1'b0;
    is_clear = 1'b0;
    if (in_reset) begin
      ld_live = 1'b0;
      seen_last = 1'b0;
      clear_last = 1'b0;
    end else begin
      is_load = seen && !seen_last;
      is_clear = clear_seen && !clear_last;
      seen_last = seen;
      clear_last = clear_seen;
      if (is_load) begin
        loads++;
        ld_at = t;
        ld_page = page;
        ld_valid = valid;
        ld_taps = taps;
        ld_live = 1'b1;
        drain = 0;
      end else if (ld_live) begin
        drain++;
      end
      if (ld_live && req_rise >= 0 && ld_at > req_rise &&
          {ld_page, ld_valid, ld_taps} == {req_page, req_valid, req_taps}) begin
        if (drain > req_drain) req_drain = drain;
        if (drain == T_DRAIN && req_drained_at < 0) req_drained_at = t;
      end
      if (is_clear) begin
        clears++;
        clear_at = t;
        clear_mask = mask;
        if (clr_open && t > clr_taken && mask == clr_mask) clr_done_at = t;
      end
    end
    #0.1;
    if (is_load && !(dut.u_ctrl.cur_tag.page === page && dut.u_ctrl.cur_tag.valid === valid &&
                     dut.u_ctrl.core_taps[page * TAP_BITS +: TAP_BITS] === taps)) begin
      error($sformatf("the core's load at %0.3f ns took tag %0d/%0d, not the request's %0d/%0d, or other taps",
                      t, dut.u_ctrl.cur_tag.page, dut.u_ctrl.cur_tag.valid, page, valid));
    end
    if (is_clear && dut.core_err !== ((err & ~mask) | events)) begin
      error($sformatf("the core's clear at %0.3f ns with mask %03b left its errors at %03b, from %03b", t, mask,
                      dut.core_err, err));
    end
  end

  // acknowledge of a swap in u_cfg's first synchronizer stage, for race
  real ack_first_at = -1.0;
  always @(posedge dut.u_cfg.u_swap_ack_sync.first_stage) ack_first_at = $realtime;

  // host port
  task automatic cfg_raise(bit we, logic [7:0] a, logic [15:0] wd);
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = a;
    cfg_wdata = wd;
    cfg_req = 1'b1;
  endtask

  task automatic cfg_finish(output logic [15:0] rd);
    do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
    rd = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  task automatic wr(logic [7:0] a, logic [15:0] d);
    logic [15:0] unused;
    cfg_raise(1'b1, a, d);
    cfg_finish(unused);
  endtask

  task automatic rd(logic [7:0] a, output logic [15:0] d);
    cfg_raise(1'b0, a, 16'h0);
    cfg_finish(d);
  endtask

  // every bin and tap of the inactive page
  task automatic load_page(int seed);
    logic [TAP_BITS-1:0] taps;
    for (int k = 0; k < 64; k++) wr(8'(k), 16'(seed * 256 + k));
    for (int p = 0; p < NPAIR; p++) begin
      taps[p * 16 +: 16] = 16'(16'h1000 * seed + p + 1);
      wr(ADDR_TAP + 8'(p), taps[p * 16 +: 16]);
    end
    host_taps[~host_active] = taps;
  endtask

  task automatic wait_status(logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] s;
    waiting = what;
    do rd(ADDR_STATUS, s); while ((s & mask) != value);
  endtask

  task automatic swap();
    wr(ADDR_CTRL, 16'h0001);
    host_active = ~host_active;
  endtask

  task automatic expect_status(logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] s;
    rd(ADDR_STATUS, s);
    if ((s & mask) != value) error($sformatf("STATUS %04h %s, not %04h in bits %04h", s, what, value, mask));
  endtask

  task automatic full_reset();
    #10;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    host_active = 1'b0;
    host_taps[0] = '0;
    host_taps[1] = '0;
    #100;
    armed = 1'b1;
  endtask

  // 2 ns, 1.5 ns after a rising clk_cfg edge: seen by clk_core alone
  task automatic core_reset_pulse();
    @(posedge clk_cfg);
    #1.5;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
  endtask

  // 20 ns, four clk_cfg edges, with clk_core stopped: seen by clk_cfg alone
  task automatic cfg_reset_alone();
    if (core_run) error("bench: a reset of clk_cfg alone needs clk_core stopped");
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    host_active = 1'b0;
    host_taps[0] = '0;
    host_taps[1] = '0;
  endtask

  // ERR_STRAY: a beat with no block open; ERR_ABORT: a block cut after its first beat
  task automatic stray_beat();
    @(negedge clk_core);
    in_valid = 1'b1;
    in_sob = 1'b0;
    @(negedge clk_core);
    in_valid = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  task automatic abort_block();
    @(negedge clk_core);
    in_valid = 1'b1;
    in_sob = 1'b1;
    @(negedge clk_core);
    in_valid = 1'b0;
    in_sob = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  // step 4 of Pages: a STATUS read taken at or after the sixth rising clk_cfg edge after the 166th rising
  // clk_core edge after the second clk_cfg edge after the take shows the swap complete
  task automatic swap_checked(string what);
    real take, bound;
    swap();
    take = take_at;
    wait_status(16'h0004, 16'h0000, {what, " to complete"});
    bound = nth_after(0, nth_after(1, nth_after(0, take, 2), 166), 6);
    $display("%10.3f ns  %s: taken at %0.3f ns, completed at %0.3f ns, step 4 bound %0.3f ns", $realtime, what, take,
             last_done, bound);
    if (bound >= 0 && last_done >= bound) begin
      error($sformatf("%s taken at %0.3f ns completed at %0.3f ns, at or after step 4's bound %0.3f ns", what, take,
                      last_done, bound));
    end
  endtask

  // Sticky errors: cfg_ack by the fourth rising clk_cfg edge after the fifth rising clk_core edge after the
  // clk_cfg edge that follows the take
  task automatic clear_checked(logic [15:0] bits, string what);
    real bound;
    wr(ADDR_ERR_CLEAR, bits);
    bound = nth_after(0, nth_after(1, nth_after(0, clr_taken, 1), 5), 4);
    $display("%10.3f ns  %s: taken at %0.3f ns, cfg_ack at %0.3f ns, bound %0.3f ns", $realtime, what, clr_taken,
             clr_ack_at, bound);
    if (bound >= 0 && clr_ack_at > bound) begin
      error($sformatf("%s taken at %0.3f ns acknowledged at %0.3f ns, after the bound %0.3f ns", what, clr_taken,
                      clr_ack_at, bound));
    end
  endtask

  // the end of every case
  task automatic finish_case(bit exp_active, bit exp_valid, logic [15:0] exp_err);
    logic [15:0] s;
    real         t;
    string       tail;
    if (!core_run) error("bench: clk_core stopped at the end of the case");
    wait_status(16'h000c, 16'h0000, "no swap or restore pending at the end");
    #200;
    rd(ADDR_STATUS, s);
    t = $realtime;
    if (s[0] !== exp_active || s[1] !== exp_valid || s[2] !== 1'b0 || s[3] !== 1'b0) begin
      error($sformatf("STATUS %04h at the end: page %0d valid %0d, not page %0d valid %0d, none pending", s, s[0], s[1],
                      exp_active, exp_valid));
    end
    if ((s & 16'h01f0) !== exp_err) error($sformatf("STATUS %04h at the end: errors %04h, not %04h", s, s & 16'h01f0, exp_err));
    if (exp_valid && !(dut.u_ctrl.cur_tag.page === exp_active && dut.u_ctrl.cur_tag.valid === 1'b1)) begin
      error($sformatf("the core tags new blocks %0d/%0d at the end, not the active page %0d", dut.u_ctrl.cur_tag.page,
                      dut.u_ctrl.cur_tag.valid, exp_active));
    end
    if (exp_valid && dut.u_ctrl.core_taps[exp_active * TAP_BITS +: TAP_BITS] !== host_taps[exp_active]) begin
      error($sformatf("the core's taps of page %0d are %h at the end, not the host's %h", exp_active,
                      dut.u_ctrl.core_taps[exp_active * TAP_BITS +: TAP_BITS], host_taps[exp_active]));
    end
    if (nth_after(1, t - 50.0, 1) < 0) error("clk_core not running at the end");
    if (requests > 0) begin
      state = {state, $sformatf("%0d requests: %0d completed, each after a load of its page and %0d drain cycles, %0d withdrawn by reset; ",
                                requests, completions, T_DRAIN, withdrawn)};
    end
    if (clr_acks > 0) state = {state, $sformatf("%0d ERR_CLEARs acknowledged after the core cleared their masks; ", clr_acks)};
    tail = exp_valid ? " with the host's taps" : "";
    verdict($sformatf("%send STATUS %04h, core on page %0d/%0d%s", state, s, dut.u_ctrl.cur_tag.page,
                      dut.u_ctrl.cur_tag.valid, tail));
  endtask

  task automatic run_normal_swap();
    full_reset();
    load_page(1);
    swap_checked("the first swap");
    expect_status(16'h0003, 16'h0003, "after the first swap");
    load_page(2);
    swap_checked("the second swap");
    finish_case(1'b0, 1'b1, 16'h0000);
  endtask

  task automatic run_normal_clear();
    full_reset();
    abort_block();
    stray_beat();
    #50;
    expect_status(16'h0030, 16'h0030, "after a cut block and a stray beat");
    clear_checked(16'h0020, "ERR_CLEAR of ERR_STRAY");
    expect_status(16'h0030, 16'h0010, "after the clear of ERR_STRAY");
    clear_checked(16'h0010, "ERR_CLEAR of ERR_ABORT");
    finish_case(1'b0, 1'b0, 16'h0000);
  endtask

  // the restore's request falls at the clk_cfg edge P that takes its acknowledge; the core leaves a second
  // reset just before P, sees the old request rise again and stops with its synchronized request high, so
  // the queued swap must wait until the core sees it low. With crossings that add to more than one
  // clk_core period, u_cfg's sample of the core at P still reads the level low from the reset.
  task automatic run_race(bit late);
    real a, p, run_at;
    full_reset();
    load_page(1);
    swap();
    wait_status(16'h0004, 16'h0000, "the first swap");
    load_page(2);
    core_reset_pulse();
    waiting = "the restore's request";
    wait (dut.swap_req === 1'b1);
    swap();
    expect_status(16'h000c, 16'h000c, "with the swap queued behind the restore");
    waiting = "the restore's acknowledge";
    @(posedge dut.swap_ack);
    a = $realtime;
    core_stop();
    waiting = "the acknowledge in u_cfg's first synchronizer stage";
    wait (ack_first_at > a);
    p = ack_first_at + 10.0;
    fork
      begin
        #(p - 4.6 - $realtime);
        rst_n = 1'b0;
        #1.7;
        rst_n = 1'b1;
      end
      begin
        core_start_at(p - 4.4);
        #(p + 0.5 - $realtime);
        core_stop();
      end
      if (late) begin
        #(p + 0.1 - $realtime);
`ifdef CDE_NO_LEVEL_RETURN
        state = {state, "no synchronizer of the core's request level in this RTL, no late edge; "};
`else
        // a level that already reached the first stage at P leaves no change for the late edge
        if (dut.u_cfg.u_core_swap_sync.first_stage !== 1'b1) begin
          dut.u_cfg.u_core_swap_sync.late_next = 1'b1;
          #5.0;
          reached(dut.u_cfg.u_core_swap_sync.first_stage === 1'b0 && dut.u_cfg.u_core_swap_sync.d_sampled === 1'b1,
                  "u_cfg's first stage took the core's request level one edge late at P + 5 ns");
        end else begin
          state = {state, "the core's request level reached u_cfg's first stage by P, no change for a late edge; "};
        end
`endif
      end
    join
    reached(last_done > p - 0.01 && last_done < p + 0.01 && dut.u_ctrl.swap_seen === 1'b1,
            $sformatf("the restore completed at %0.3f ns and clk_core stopped after its second reset with its synchronized request high",
                      p));
    #100;
    core_restart(run_at);
    wait_status(16'h0004, 16'h0000, "the queued swap");
    state = {state, $sformatf("the queued swap's request rose at %0.3f ns, clk_core ran again at %0.3f ns; ", req_rise, run_at)};
    finish_case(1'b0, 1'b1, 16'h0000);
  endtask

  // the stopped core's clear synchronizer holds the withdrawn request in its first stage; clk_core runs two
  // edges, and the stale rise's acknowledge reaches u_cfg's first stage just before the edge that takes the
  // new ERR_CLEAR
  task automatic run_clearstale();
    int  xdelay_ps = `XDELAY_PS;
    real t0, r1, run_at;
    logic [15:0] unused;
    void'($value$plusargs("xdelay_ps=%d", xdelay_ps));
    full_reset();
    stray_beat();
    #50;
    expect_status(16'h0020, 16'h0020, "after a stray beat");
    cfg_raise(1'b1, ADDR_ERR_CLEAR, 16'h0020);
    waiting = "the request in the core's first synchronizer stage";
    @(posedge dut.u_ctrl.u_clear_sync.first_stage);
    core_stop();
    reached(dut.u_ctrl.u_clear_sync.first_stage === 1'b1 && dut.u_ctrl.clear_seen === 1'b0,
            "clk_core stopped with the clear's first stage high");
    // the host drops the request inside the reset
    #3;
    rst_n = 1'b0;
    #10;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    #10;
    rst_n = 1'b1;
    host_active = 1'b0;
    #100;
    @(negedge clk_cfg);
    t0 = $realtime + CFG_HALF;
    cfg_we = 1'b1;
    cfg_addr = ADDR_ERR_CLEAR;
    cfg_wdata = 16'h0020;
    cfg_req = 1'b1;
    r1 = t0 - xdelay_ps / 1000.0 - 3 * CORE_HALF;
    core_start_at(r1);
    #(t0 + 0.1 - $realtime);
    reached(clear_at > r1 && clear_at < t0 && clear_mask == 3'b000 && dut.u_cfg.u_clear_ack_sync.first_stage === 1'b1,
            $sformatf("the core's stale rise at %0.3f ns cleared with mask 000, its acknowledge in u_cfg's first stage at the take",
                      clear_at));
    #(t0 + 2.0 - $realtime);
    core_stop();
    #200;
    core_restart(run_at);
    waiting = "cfg_ack of the ERR_CLEAR";
    cfg_finish(unused);
    expect_status(16'h0020, 16'h0000, "after the ERR_CLEAR's cfg_ack");
    state = {state, $sformatf("its request rose at %0.3f ns, clk_core ran again at %0.3f ns; ", clr_req_rise, run_at)};
    finish_case(1'b0, 1'b0, 16'h0000);
  endtask

  // a reset of clk_cfg alone with clk_core stopped holding the first swap's request, then a swap of a page
  // with other taps, written before clk_core runs
  task automatic run_cfgreset_swap(bit at_ack);
    real run_at;
    full_reset();
    load_page(1);
    swap();
    if (at_ack) begin
      waiting = "the swap's acknowledge";
      @(posedge dut.swap_ack);
      // the core's reset synchronizer samples only rising edges, none of which comes before core_start_at
      fork
        core_stop();
        #0.001 rst_n = 1'b0;
      join
      #20;
      rst_n = 1'b1;
      host_active = 1'b0;
      host_taps[0] = '0;
      host_taps[1] = '0;
      reached(completions == 0 && dut.swap_ack === 1'b1,
              "clk_core stopped holding the swap's acknowledge, which u_cfg had not taken before its reset");
    end else begin
      waiting = "the swap's drain";
      wait (dut.u_ctrl.draining === 1'b1);
      repeat (50) @(posedge clk_core);
      core_stop();
      reached(dut.u_ctrl.draining === 1'b1 && dut.u_ctrl.swap_seen === 1'b1 && completions == 0,
              "clk_core stopped 50 cycles into the swap's drain");
      cfg_reset_alone();
    end
    #50;
    expect_status(16'h000f, 16'h0000, "after the reset of clk_cfg alone");
    load_page(3);
    swap();
    #200;
    expect_status(16'h0004, 16'h0004, "with clk_core stopped");
    core_restart(run_at);
    wait_status(16'h0004, 16'h0000, "the swap after clk_core runs again");
    state = {state, $sformatf("the new swap's request rose at %0.3f ns, clk_core ran again at %0.3f ns; ", req_rise, run_at)};
    finish_case(1'b1, 1'b1, 16'h0000);
  endtask

  // a reset of clk_cfg alone with clk_core stopped holding a clear's acknowledge, and a new ERR_CLEAR held
  // through it
  task automatic run_cfgreset_clear();
    real run_at;
    logic [15:0] unused;
    full_reset();
    abort_block();
    stray_beat();
    #50;
    expect_status(16'h0030, 16'h0030, "after a cut block and a stray beat");
    cfg_raise(1'b1, ADDR_ERR_CLEAR, 16'h0020);
    waiting = "the core's acknowledge of the first clear";
    @(posedge dut.err_clr_ack);
    core_stop();
    waiting = "cfg_ack of the first ERR_CLEAR";
    cfg_finish(unused);
    reached(dut.err_clr_ack === 1'b1 && dut.u_ctrl.clear_seen === 1'b1,
            "clk_core stopped holding the first clear's acknowledge");
    expect_status(16'h0030, 16'h0010, "after the first ERR_CLEAR");
    cfg_raise(1'b1, ADDR_ERR_CLEAR, 16'h0010);
    #20;
    cfg_reset_alone();
    #200;
    core_restart(run_at);
    waiting = "cfg_ack of the ERR_CLEAR held through the reset";
    cfg_finish(unused);
    expect_status(16'h0030, 16'h0000, "after the second ERR_CLEAR");
    state = {state, $sformatf("its request rose at %0.3f ns, clk_core ran again at %0.3f ns; ", clr_req_rise, run_at)};
    finish_case(1'b0, 1'b0, 16'h0000);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    case (case_name)
      "normal_swap": run_normal_swap();
      "normal_clear": run_normal_clear();
      "race": run_race(1'b0);
      "race_late": run_race(1'b1);
      "clearstale": run_clearstale();
      "cfgreset_drain": run_cfgreset_swap(1'b0);
      "cfgreset_ack": run_cfgreset_swap(1'b1);
      "cfgreset_clear": run_cfgreset_clear();
      default: begin
        error($sformatf("unknown case '%s'", case_name));
        verdict("");
      end
    endcase
    $finish;
  end

  initial begin
    #(CASE_LIMIT);
    error($sformatf("time-out at %0.0f ns waiting for %s", $realtime, waiting));
    verdict("");
    $finish;
  end

endmodule
