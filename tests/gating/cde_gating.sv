package cde_gating;

  import cde_pkg::*;

  localparam int GATES = 21;
  localparam int MAX_MESSAGES = 20;

  // the synchronized reset ends two cycles after the last cycle with rst_n low
  localparam int RESET_TAIL = 2;

  // host writes
  localparam int WRITE_BIN = 1;
  localparam int WRITE_TAP = 2;

  // cycles after a block's first beat, for a wait of zero
  // u_iro takes beat IRO_READY_BEAT in cycle READY, and the block's read frame
  // starts after the first frame end from that cycle on.
  localparam int READY = LAT_IN + IRO_READY_BEAT;
  localparam int ENTER_FFT = LAT_IN + LAT_IRO;
  localparam int ENTER_CMUL = ENTER_FFT + LAT_FFT;
  localparam int ENTER_IFFT = ENTER_CMUL + LAT_CMUL;
  localparam int ENTER_SUM = ENTER_IFFT + LAT_IFFT;
  localparam int ENTER_ORO = ENTER_SUM + LAT_SUM;
  // the history is read E + 5 cycles before the IFFT output and lands two cycles later
  localparam int ENTER_TD = ENTER_SUM - (EDGE_TAPS + 5) + 2;
  localparam int LAST_WORD = FRAME - 1;
  // u_oro takes the wait back: its reads and output do not move with it
  localparam int FIRST_READ = LATENCY - ORO_READ_TO_OUT;
  localparam int LAST_OUT = LATENCY + NBEAT - 1;

  // A gate may open in a block's window, on an input beat, during a swap or on
  // a host write. A pipeline window runs from the cycle in which the block's
  // first word reaches the unit to the cycle before its last word leaves it.
  typedef struct {
    string name;
    bit    config_clock;
    bit    by_beat;
    bit    by_block;
    int    first;
    int    last;
    bit    waits;
    bit    by_swap;
    int    writes;
  } gate_t;

  function automatic gate_t unit_gate(string name, int first, int last, bit waits = 1'b1);
    gate_t g;
    g = '{name: name, config_clock: 1'b0, by_beat: 1'b0, by_block: 1'b1, first: first, last: last,
          waits: waits, by_swap: 1'b0, writes: 0};
    return g;
  endfunction

  function automatic gate_t event_gate(string name, bit config_clock, bit by_beat, bit by_swap, int writes);
    gate_t g;
    g = '{name: name, config_clock: config_clock, by_beat: by_beat, by_block: 1'b0, first: 0, last: -1,
          waits: 1'b0, by_swap: by_swap, writes: writes};
    return g;
  endfunction

  // the clock-gating rule: what opens each gate; a window that waits moves with the block's wait
  function automatic gate_t gate(int index);
    case (index)
      // the cycle after each input beat
      0: return event_gate("u_in.u_data_icg", 1'b0, 1'b1, 1'b0, 0);
      // the read frame and the frame after it
      1: return unit_gate("u_iro.u_turn_icg", READY + 1, READY + 2 * FRAME);
      2: return unit_gate("u_fft.u_icg", ENTER_FFT, ENTER_CMUL + LAST_WORD - 1);
      3: return unit_gate("u_cmul.u_icg", ENTER_CMUL, ENTER_IFFT + LAST_WORD - 1);
      4: return unit_gate("u_ifft.u_icg", ENTER_IFFT, ENTER_SUM + LAST_WORD - 1);
      // the write register takes the block's words from u_iro, the landing register its history words
      5: return unit_gate("u_hist.u_write_icg", ENTER_FFT, ENTER_FFT + LAST_WORD);
      6: return unit_gate("u_hist.u_landing_icg", ENTER_TD - 1, ENTER_TD + LAST_WORD - 1);
      7: return unit_gate("u_td.u_pipe_icg", ENTER_TD, ENTER_SUM + LAST_WORD - 1);
      // the held set loads as history word E - 1 lands, the taps one cycle later
      8: return unit_gate("u_td.u_hold_icg", ENTER_TD + EDGE_TAPS - 1, ENTER_TD + EDGE_TAPS - 1);
      9: return unit_gate("u_td.u_tap_icg", ENTER_TD + EDGE_TAPS, ENTER_TD + EDGE_TAPS);
      10: return unit_gate("u_sum.u_pipe_icg", ENTER_SUM, ENTER_ORO + LAST_WORD - 1);
      // the turn up to the write register, then the reads up to the output beat after the last
      11: return unit_gate("u_oro.u_turn_icg", ENTER_ORO, ENTER_ORO + LAST_WORD + ORO_TURN - 1);
      12: return unit_gate("u_oro.u_read_icg", FIRST_READ, LAST_OUT, 1'b0);
      13: return event_gate("u_ctrl.u_tag_icg", 1'b0, 1'b0, 1'b1, 0);
      14: return event_gate("u_ctrl.g_tap_page[0].u_copy_icg", 1'b0, 1'b0, 1'b1, 0);
      15: return event_gate("u_ctrl.g_tap_page[1].u_copy_icg", 1'b0, 1'b0, 1'b1, 0);
      16: return event_gate("u_cfg.u_page_icg", 1'b1, 1'b0, 1'b1, 0);
      17: return event_gate("u_cfg.u_written_icg", 1'b1, 1'b0, 1'b1, WRITE_BIN | WRITE_TAP);
      18: return event_gate("u_cfg.g_tap_page[0].u_tap_icg", 1'b1, 1'b0, 1'b0, WRITE_TAP);
      19: return event_gate("u_cfg.g_tap_page[1].u_tap_icg", 1'b1, 1'b0, 1'b0, WRITE_TAP);
      20: return event_gate("u_cfg.u_coef_icg", 1'b1, 1'b0, 1'b0, WRITE_BIN);
      default: return event_gate("", 1'b0, 1'b0, 1'b0, 0);
    endcase
  endfunction

  // a block as the ports show it
  typedef struct {
    int start;
    int beats;
    int ready;
    int read_start;
  } block_t;

  // cycles are numbered as in the bench: an edge ends the cycle in which the
  // ports were presented, and a gate judged open at that edge was enabled in it
  int core_cycle = -1;
  bit core_armed = 1'b0;
  int core_reset_last = 0;
  bit [1:0] beats_seen = '0;
  bit core_swap = 1'b0;
  block_t blocks[$];
  bit block_open = 1'b0;

  // the slice's reset synchronizer and frame counter, modelled from rst_n
  bit sync_first = 1'b1;
  bit sync_reset = 1'b1;
  bit sampled_reset = 1'b1;
  int phase = 0;

  int cfg_cycle = 0;
  bit cfg_armed = 1'b0;
  int cfg_reset_last = 0;
  bit cfg_swap = 1'b0;
  int host_writes = 0;

  // what the checkers saw
  int checkers[GATES] = '{default: 0};
  int judged[GATES] = '{default: 0};
  int violations[GATES] = '{default: 0};
  int read_frames = 0;
  int strangers = 0;
  int messages = 0;

  // a block is dropped by a reset and gone from every window once past its output
  function automatic void forget_blocks(bit all);
    block_t kept[$];
    foreach (blocks[position]) begin
      if (!all && core_cycle - blocks[position].start <= LAST_OUT + WAIT_MAX + 2 * FRAME) begin
        kept.push_back(blocks[position]);
      end
    end
    blocks = kept;
    if (all) begin
      block_open = 1'b0;
    end
  endfunction

  function automatic void core_edge(logic rst_n, logic in_valid, logic in_sob, bit swap_window);
    core_cycle++;

    // the state in the cycle that this edge ends
    phase = sync_reset ? 0 : (phase + 1) % FRAME;
    sync_reset = sync_first;
    sync_first = sampled_reset;
    sampled_reset = rst_n !== 1'b1;

    if (rst_n !== 1'b1) begin
      core_armed = 1'b1;
      core_reset_last = core_cycle;
    end
    core_swap = swap_window;
    // beats in this cycle and the one before
    beats_seen = {beats_seen[0], in_valid === 1'b1};

    // u_in takes no beat while the core is in reset
    if (sync_reset) begin
      forget_blocks(1'b1);
      return;
    end
    forget_blocks(1'b0);

    // read start: a block that is ready takes the frame that ends now
    if (phase == FRAME - 1) begin
      foreach (blocks[position]) begin
        if (blocks[position].read_start < 0 && blocks[position].ready >= 0
            && blocks[position].ready <= core_cycle) begin
          blocks[position].read_start = core_cycle;
          read_frames++;
        end
      end
    end

    if (in_valid === 1'b1 && in_sob === 1'b1) begin
      blocks.push_back('{start: core_cycle, beats: 1, ready: -1, read_start: -1});
      block_open = 1'b1;
    end else if (in_valid === 1'b1 && block_open) begin
      blocks[$].beats++;
      if (blocks[$].beats == IRO_READY_BEAT + 1) begin
        blocks[$].ready = core_cycle + LAT_IN;
      end
      block_open = blocks[$].beats < 16;
    end else begin
      block_open = 1'b0;
    end
  endfunction

  function automatic void cfg_edge(logic rst_n, logic cfg_req, logic cfg_we, logic [7:0] cfg_addr, bit swap_window);
    cfg_cycle++;
    if (rst_n !== 1'b1) begin
      cfg_armed = 1'b1;
      cfg_reset_last = cfg_cycle;
    end
    host_writes = 0;
    if (cfg_req === 1'b1 && cfg_we === 1'b1) begin
      if (cfg_addr < ADDR_TAP) begin
        host_writes = WRITE_BIN;
      end else if (cfg_addr < ADDR_TAP + 8'(NPAIR)) begin
        host_writes = WRITE_TAP;
      end
    end
    cfg_swap = swap_window;
  endfunction

  // a checker finds its gate by its own instance path
  function automatic int enlist(string path);
    for (int index = 0; index < GATES; index++) begin
      if (path == {"cde_slice_tb.dut.", gate(index).name, ".u_cell.u_gate_check"}) begin
        checkers[index]++;
        return index;
      end
    end
    strangers++;
    $display("ERROR clock gate cell %s is not in the gate table", path);
    return -1;
  endfunction

  function automatic int block_wait(block_t blk);
    return blk.read_start - blk.start - READY;
  endfunction

  function automatic bit in_block(gate_t g, int cycle);
    foreach (blocks[position]) begin
      int since;
      int wait_cycles;
      if (blocks[position].read_start >= 0) begin
        since = cycle - blocks[position].start;
        wait_cycles = block_wait(blocks[position]);
        if (!g.waits) begin
          wait_cycles = 0;
        end
        if (since >= g.first + wait_cycles && since <= g.last + wait_cycles) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string why_closed(gate_t g, int cycle);
    block_t blk;
    int wait_cycles;
    if (g.config_clock) begin
      return "with no write or swap";
    end
    if (g.by_swap) begin
      return "with no swap";
    end
    if (g.by_beat) begin
      return "with no input beat in the cycle before";
    end
    for (int position = blocks.size() - 1; position >= 0; position--) begin
      if (blocks[position].read_start >= 0 && blocks[position].read_start < cycle) begin
        blk = blocks[position];
        wait_cycles = g.waits ? block_wait(blk) : 0;
        return $sformatf("%0d cycles after the first beat of the last block, outside %0d to %0d",
                         cycle - blk.start, g.first + wait_cycles, g.last + wait_cycles);
      end
    end
    return "before any block's read frame";
  endfunction

  // the gated clock of each gate, 50 ps into the clock's high phase
  function automatic void judge(int index, logic gated_clock);
    gate_t g;
    bit allowed;
    int cycle;
    if (index < 0) begin
      return;
    end
    g = gate(index);
    if (g.config_clock) begin
      if (!cfg_armed) begin
        return;
      end
      cycle = cfg_cycle;
      allowed = cfg_cycle - cfg_reset_last <= RESET_TAIL
             || (g.by_swap && cfg_swap)
             || (g.writes & host_writes) != 0;
    end else begin
      if (!core_armed) begin
        return;
      end
      cycle = core_cycle;
      allowed = core_cycle - core_reset_last <= RESET_TAIL
             || (g.by_beat && beats_seen[1])
             || (g.by_block && in_block(g, core_cycle))
             || (g.by_swap && core_swap);
    end
    if (allowed) begin
      return;
    end
    judged[index]++;
    if (gated_clock !== 1'b0) begin
      violations[index]++;
      messages++;
      if (messages <= MAX_MESSAGES) begin
        $display("ERROR %s cycle %0d: clock gate %s open %s",
                 g.config_clock ? "clk_cfg" : "clk_core", cycle, g.name, why_closed(g, cycle));
      end
    end
  endfunction

  // every gate has one checker and is judged closed at least once
  function automatic int finish();
    int problems = strangers;
    int cells = 0;
    int closed = 0;
    int opened = 0;
    for (int index = 0; index < GATES; index++) begin
      cells += checkers[index];
      closed += judged[index];
      opened += violations[index];
      problems += violations[index];
      if (checkers[index] != 1) begin
        problems++;
        $display("ERROR clock gate %s has %0d checkers, expected 1", gate(index).name, checkers[index]);
      end else if (judged[index] == 0) begin
        problems++;
        $display("ERROR clock gate %s was never in a cycle in which it must be closed", gate(index).name);
      end else if (violations[index] > 0) begin
        $display("ERROR clock gate %s open in %0d of %0d cycles in which it must be closed",
                 gate(index).name, violations[index], judged[index]);
      end
    end
    if (read_frames == 0) begin
      problems++;
      $display("ERROR no block reached its read frame");
    end
    $display("GATES %0d of %0d clock gates seen, %0d read frames, %0d gate cycles that must be closed, %0d of them open",
             cells, GATES, read_frames, closed, opened);
    return problems;
  endfunction

endpackage

// bound into every clock gate cell
module cde_gate_check (
  input wire CLK,
  input wire GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SETTLE_NS = 0.05;

  int index;

  initial begin
    index = cde_gating::enlist($sformatf("%m"));
  end

  always @(posedge CLK) begin
    #(SETTLE_NS);
    cde_gating::judge(index, GCLK);
  end

endmodule

// bound into the bench: the ports as the slice samples them, and the bench's swap state
module cde_gating_ports (
  input wire        clk_core,
  input wire        clk_cfg,
  input wire        rst_n,
  input wire        in_valid,
  input wire        in_sob,
  input wire        cfg_req,
  input wire        cfg_we,
  input wire  [7:0] cfg_addr,
  input wire        swap_window
);

  always @(posedge clk_core) begin
    cde_gating::core_edge(rst_n, in_valid, in_sob, swap_window);
  end

  always @(posedge clk_cfg) begin
    cde_gating::cfg_edge(rst_n, cfg_req, cfg_we, cfg_addr, swap_window);
  end

  // the bench ends every run with $finish
  final begin
    if (cde_gating::finish() == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL");
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cde_gate_check u_gate_check (.CLK(CLK), .GCLK(GCLK));

bind cde_slice_tb cde_gating_ports u_gating_ports (
  .clk_core   (clk_core),
  .clk_cfg    (clk_cfg),
  .rst_n      (rst_n),
  .in_valid   (in_valid),
  .in_sob     (in_sob),
  .cfg_req    (cfg_req),
  .cfg_we     (cfg_we),
  .cfg_addr   (cfg_addr),
  .swap_window(swap_window)
);
