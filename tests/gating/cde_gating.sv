package cde_gating;

  import cde_pkg::*;

`ifdef CDE_GATING_RF
  // release 2.2: two gates in each register file's wrapper, held to an exact rule at the macro's pins
  localparam int GATES = 31;
  localparam int RF_GATE = 21;
  localparam int RF_FILES = 5;
  localparam int RF_PINS = 2 * RF_FILES;
`else
  localparam int GATES = 21;
`endif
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
`ifdef CDE_GATING_RF
      // judged at the register file's pins by cde_rf_check, not by a window
      21: return event_gate("u_iro_ram.u_wclk_icg", 1'b0, 1'b0, 1'b0, 0);
      22: return event_gate("u_iro_ram.u_rclk_icg", 1'b0, 1'b0, 1'b0, 0);
      23: return event_gate("u_coef_ram.u_wclk_icg", 1'b1, 1'b0, 1'b0, 0);
      24: return event_gate("u_coef_ram.u_rclk_icg", 1'b0, 1'b0, 1'b0, 0);
      25: return event_gate("u_hist0_ram.u_wclk_icg", 1'b0, 1'b0, 1'b0, 0);
      26: return event_gate("u_hist0_ram.u_rclk_icg", 1'b0, 1'b0, 1'b0, 0);
      27: return event_gate("u_hist1_ram.u_wclk_icg", 1'b0, 1'b0, 1'b0, 0);
      28: return event_gate("u_hist1_ram.u_rclk_icg", 1'b0, 1'b0, 1'b0, 0);
      29: return event_gate("u_oro_ram.u_wclk_icg", 1'b0, 1'b0, 1'b0, 0);
      30: return event_gate("u_oro_ram.u_rclk_icg", 1'b0, 1'b0, 1'b0, 0);
`endif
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
  int gate_cycles[GATES] = '{default: 0};
  int gate_edges[GATES] = '{default: 0};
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
    if (g.config_clock ? !cfg_armed : !core_armed) begin
      return;
    end
    gate_cycles[index]++;
    if (gated_clock === 1'b1) begin
      gate_edges[index]++;
    end
`ifdef CDE_GATING_RF
    // a register file's gate has its own rule, judged at the macro's pins (rf_judge)
    if (index >= RF_GATE) begin
      return;
    end
`endif
    if (g.config_clock) begin
      cycle = cfg_cycle;
      allowed = cfg_cycle - cfg_reset_last <= RESET_TAIL
             || (g.by_swap && cfg_swap)
             || (g.writes & host_writes) != 0;
    end else begin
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

`ifdef CDE_GATING_RF
  // The register files' gates (release 2.2): in every cycle of its port's clock, the macro's clock pin
  // rises exactly when the port's enable at the macro (wen_in or ren_in) or scan_en is high at the
  // clock's rising edge, and never at another time. A pin is 2 * file + port, port 0 the write side.
  int rf_checkers[RF_FILES] = '{default: 0};
  int pin_cycles[RF_PINS] = '{default: 0};
  int pin_edges[RF_PINS] = '{default: 0};
  int pin_access[RF_PINS] = '{default: 0};
  int pin_shift[RF_PINS] = '{default: 0};
  int pin_closed[RF_PINS] = '{default: 0};
  int pin_missing[RF_PINS] = '{default: 0};
  int pin_extra[RF_PINS] = '{default: 0};
  int pin_glitches[RF_PINS] = '{default: 0};
  // rdata: cycles without a read edge in which it must hold the last read's word, and every cycle
  // after a read against the word that the port would hold with a free-running clock
  int held_cycles[RF_FILES] = '{default: 0};
  int held_changed[RF_FILES] = '{default: 0};
  int free_cycles[RF_FILES] = '{default: 0};
  int free_differ[RF_FILES] = '{default: 0};
  // the shift window that cde_gating_ports opens in the first reset
  int shift_core_cycles = 0;
  int shift_cfg_cycles = 0;
  int shift_problems = 0;

  function automatic string rf_name(int file);
    case (file)
      0: return "u_iro_ram";
      1: return "u_coef_ram";
      2: return "u_hist0_ram";
      3: return "u_hist1_ram";
      4: return "u_oro_ram";
      default: return "";
    endcase
  endfunction

  function automatic string pin_name(int pin);
    return {rf_name(pin / 2), pin % 2 == 1 ? ".rclk" : ".wclk"};
  endfunction

  function automatic int rf_enlist(string path);
    for (int file = 0; file < RF_FILES; file++) begin
      if (path == {"cde_slice_tb.dut.", rf_name(file), ".u_rf_check"}) begin
        rf_checkers[file]++;
        return file;
      end
    end
    strangers++;
    $display("ERROR register file checker %s is not in the table", path);
    return -1;
  endfunction

  function automatic void rf_error(string text);
    messages++;
    if (messages <= MAX_MESSAGES) begin
      $display("ERROR %s", text);
    end
  endfunction

  // one cycle of a port, judged after its clock's rising edge at edge_ns: the enable and scan_en
  // before that edge, the pin's rises since the last cycle, how many of its rises and falls came
  // at another time than the clock's own edge, and the pin's level now
  function automatic void rf_judge(int file, int port, realtime edge_ns, bit enable, bit shift,
                                   int rises, int stray, logic pin_now);
    int pin;
    bit wanted;
    string where;
    if (file < 0) begin
      return;
    end
    pin = 2 * file + port;
    wanted = enable | shift;
    where = $sformatf("%s edge at %0.3f ns", pin_name(pin), edge_ns);
    pin_cycles[pin]++;
    pin_edges[pin] += rises;
    if (stray > 0 || rises > 1 || (rises == 1 && pin_now !== 1'b1)) begin
      pin_glitches[pin]++;
      rf_error($sformatf("%s: glitch, %0d rises, %0d rises or falls off the clock's edges, pin %b after the edge",
                         where, rises, stray, pin_now));
    end
    if (wanted && rises == 0) begin
      pin_missing[pin]++;
      if (enable) begin
        rf_error($sformatf("%s: no edge at the pin with the enable high", where));
      end else begin
        rf_error($sformatf("%s: no edge at the pin with scan_en high", where));
      end
    end else if (!wanted && rises > 0) begin
      pin_extra[pin]++;
      rf_error($sformatf("%s: edge at the pin with the enable and scan_en low", where));
    end else if (wanted && enable) begin
      pin_access[pin]++;
    end else if (wanted) begin
      pin_shift[pin]++;
    end else begin
      pin_closed[pin]++;
    end
  endfunction

  // rdata after a read clock cycle: read tells whether the pin had an edge in it
  function automatic void rf_rdata(int file, realtime edge_ns, bit read, bit read_before, logic [63:0] rdata,
                                   logic [63:0] last_read, logic [63:0] free_word, logic [63:0] free_known);
    if (file < 0) begin
      return;
    end
    if (!read && read_before) begin
      held_cycles[file]++;
      if (rdata !== last_read) begin
        held_changed[file]++;
        rf_error($sformatf("%s edge at %0.3f ns: rdata %016h without a read, the last read gave %016h",
                           rf_name(file), edge_ns, rdata, last_read));
      end
    end
    if (free_known != '0) begin
      free_cycles[file]++;
      if (((rdata ^ free_word) & free_known) != '0) begin
        free_differ[file]++;
        rf_error($sformatf("%s edge at %0.3f ns: rdata %016h, with a free clock %016h (known bits %016h)",
                           rf_name(file), edge_ns, rdata, free_word, free_known));
      end
    end
  endfunction

  // per gate: cycles, edges and what the rule found; the register files' lines, then their summary
  function automatic int rf_finish();
    int problems = shift_problems;
    int cycles = 0;
    int edges = 0;
    int access = 0;
    int shift = 0;
    int wrong = 0;
    int files = 0;
    int held = 0;
    int changed = 0;
    int compared = 0;
    int differ = 0;
    for (int index = 0; index < RF_GATE; index++) begin
      $display("GATE %-32s cycles %0d edges %0d, closed by the rule in %0d, open in %0d of them",
               gate(index).name, gate_cycles[index], gate_edges[index], judged[index], violations[index]);
    end
    for (int pin = 0; pin < RF_PINS; pin++) begin
      int bad;
      bad = pin_missing[pin] + pin_extra[pin] + pin_glitches[pin];
      $display("GATE %-32s cycles %0d edges %0d at %s (%0d by access, %0d in shift), closed in %0d, %0d missing, %0d extra, %0d glitches",
               gate(RF_GATE + pin).name, pin_cycles[pin], pin_edges[pin], pin_name(pin), pin_access[pin],
               pin_shift[pin], pin_closed[pin], pin_missing[pin], pin_extra[pin], pin_glitches[pin]);
      cycles += pin_cycles[pin];
      edges += pin_edges[pin];
      access += pin_access[pin];
      shift += pin_shift[pin];
      wrong += bad;
      problems += bad;
      if (rf_checkers[pin / 2] != 1) begin
        // counted once a file, below
      end else if (pin_cycles[pin] == 0 || pin_closed[pin] == 0 || pin_shift[pin] == 0) begin
        problems++;
        $display("ERROR %s: %0d cycles, %0d closed, %0d edges in shift; each must be above zero",
                 pin_name(pin), pin_cycles[pin], pin_closed[pin], pin_shift[pin]);
      end
    end
    for (int file = 0; file < RF_FILES; file++) begin
      $display("RDATA %-12s %0d cycles without a read held the last read's word, %0d did not; %0d cycles against a free clock, %0d differ",
               rf_name(file), held_cycles[file], held_changed[file], free_cycles[file], free_differ[file]);
      files += rf_checkers[file];
      held += held_cycles[file];
      changed += held_changed[file];
      compared += free_cycles[file];
      differ += free_differ[file];
      problems += held_changed[file] + free_differ[file];
      if (rf_checkers[file] != 1) begin
        problems++;
        $display("ERROR register file %s has %0d checkers, expected 1", rf_name(file), rf_checkers[file]);
      end else if (held_cycles[file] == 0 || free_cycles[file] == 0) begin
        problems++;
        $display("ERROR register file %s: no cycle held its rdata or none was compared", rf_name(file));
      end
    end
    if (shift_core_cycles == 0 || shift_cfg_cycles == 0) begin
      problems++;
      $display("ERROR the shift window took %0d clk_core and %0d clk_cfg edges; it needs both", shift_core_cycles,
               shift_cfg_cycles);
    end
    $display("RF GATES %0d of %0d register-file clock pins, %0d cycles, %0d edges (%0d by access, %0d in shift), %0d wrong; RDATA %0d of %0d files, %0d held cycles, %0d changed, %0d against a free clock, %0d differ; shift window %0d clk_core and %0d clk_cfg edges",
             2 * files, RF_PINS, cycles, edges, access, shift, wrong, files, RF_FILES, held, changed, compared, differ,
             shift_core_cycles, shift_cfg_cycles);
    return problems;
  endfunction
`endif

  // every gate has one checker and is judged closed at least once
  function automatic int finish();
    int problems = strangers;
    int cells = 0;
    int closed = 0;
    int opened = 0;
`ifdef CDE_GATING_RF
    // a register file's gate counts the cycles in which its pin must stay low, and the edges in them
    for (int pin = 0; pin < RF_PINS; pin++) begin
      judged[RF_GATE + pin] = pin_closed[pin] + pin_extra[pin];
      violations[RF_GATE + pin] = pin_extra[pin];
    end
    problems += rf_finish();
`endif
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
`ifdef CDE_GATING_RF
  input wire        scan_en,
  input wire        rst_core,
  input wire        rst_cfg,
`endif
  input wire        swap_window
);

  timeunit 1ns;
  timeprecision 1ps;

`ifdef CDE_GATING_RF
  // A request's rise that clk_core's synchronizer holds when clk_core stops for a reset of clk_cfg
  // alone reaches u_ctrl within two edges after clk_core runs again, though u_cfg dropped the request.
  localparam int RESTART_EDGES = 2;

  realtime core_last_ns = -1.0;
  realtime cfg_reset_ns = -1.0;
  int restart_edges = 0;

  always @(posedge clk_core) begin
    if (cfg_reset_ns > core_last_ns && core_last_ns >= 0.0) begin
      restart_edges = RESTART_EDGES;
    end else if (restart_edges > 0) begin
      restart_edges--;
    end
    core_last_ns = $realtime;
    cde_gating::core_edge(rst_n, in_valid, in_sob, swap_window || restart_edges > 0);
  end
`else
  always @(posedge clk_core) begin
    cde_gating::core_edge(rst_n, in_valid, in_sob, swap_window);
  end
`endif

  always @(posedge clk_cfg) begin
    cde_gating::cfg_edge(rst_n, cfg_req, cfg_we, cfg_addr, swap_window);
`ifdef CDE_GATING_RF
    if (rst_n !== 1'b1) begin
      cfg_reset_ns = $realtime;
    end
`endif
  end

`ifdef CDE_GATING_RF
  // Shift window: the bench holds scan_en low, so the checker raises it at the slice for up to
  // SHIFT_CYCLES clk_core cycles of the first reset, while rst_n is low and both synchronized resets
  // are high. Every other gate is open then by its reset, and a register file's port takes no access
  // with its enable low, so the window changes nothing that the bench sees. It ends after
  // SHIFT_CYCLES cycles, or at the first clk_core edge after rst_n rises, two edges of each clock
  // before either reset falls.
  localparam int SHIFT_CYCLES = 24;
  localparam real SHIFT_OFFSET_NS = 0.1;

  bit shift_on = 1'b0;
  bit shift_done = 1'b0;
  int shift_cycles = 0;
  realtime shift_change_ns = -1.0;
  realtime cfg_rise_ns = -1.0;

  initial begin
    force cde_slice_tb.dut.scan_en = scan_en | shift_on;
  end

  // scan_en changes inside clk_core's high phase, and never at a clk_cfg edge, so no latch takes it
  // at the edge that closes it
  always @(posedge clk_core) begin
    #(SHIFT_OFFSET_NS);
    if (shift_on) begin
      cde_gating::shift_core_cycles++;
    end
    if (!shift_done && !shift_on && rst_n === 1'b0 && rst_core === 1'b1 && rst_cfg === 1'b1) begin
      shift_on = 1'b1;
      shift_change_ns = $realtime;
    end else if (shift_on && (rst_n !== 1'b0 || shift_cycles >= SHIFT_CYCLES - 1
                               || rst_core !== 1'b1 || rst_cfg !== 1'b1)) begin
      shift_on = 1'b0;
      shift_done = 1'b1;
      shift_change_ns = $realtime;
    end else if (shift_on) begin
      shift_cycles++;
    end
    if (shift_change_ns == $realtime && cfg_rise_ns == $realtime) begin
      cde_gating::shift_problems++;
      $display("ERROR the shift window changed scan_en at a clk_cfg edge, %0.3f ns", $realtime);
    end
  end

  always @(posedge clk_cfg) begin
    cfg_rise_ns = $realtime;
    if (shift_on) begin
      cde_gating::shift_cfg_cycles++;
    end
    if (shift_change_ns == $realtime) begin
      cde_gating::shift_problems++;
      $display("ERROR the shift window changed scan_en at a clk_cfg edge, %0.3f ns", $realtime);
    end
  end
`endif

  // the bench ends every run with $finish
  final begin
    if (cde_gating::finish() == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL");
    end
  end

endmodule

`ifdef CDE_GATING_RF
// bound into each register file's wrapper: its own clocks and scan_en, and the macro's pins
module cde_rf_check #(
  parameter int ABITS = 6
) (
  input wire             wclk,
  input wire             rclk,
  input wire             scan_en,
  input wire             pin_wclk,
  input wire             pin_wen,
  input wire [ABITS-1:0] pin_waddr,
  input wire [63:0]      pin_wdata,
  input wire [63:0]      pin_wmask,
  input wire             pin_rclk,
  input wire             pin_ren,
  input wire [ABITS-1:0] pin_raddr,
  input wire [63:0]      pin_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SETTLE_NS = 0.05;
  localparam int WORDS = 1 << ABITS;

  int file;

  // each clock's last edges, and the pin's rises and falls since the last judged cycle
  realtime wclk_rise_ns = -1.0;
  realtime wclk_fall_ns = -1.0;
  realtime rclk_rise_ns = -1.0;
  realtime rclk_fall_ns = -1.0;
  realtime write_rises[$];
  realtime write_falls[$];
  realtime read_rises[$];
  realtime read_falls[$];

  // the port as a free-running clock would run it; bits that no write has set are unknown
  logic [63:0] free_words[WORDS];
  logic [63:0] free_known[WORDS];
  logic [63:0] free_rdata;
  logic [63:0] free_rdata_known;
  logic [63:0] last_read;
  bit          read_before;

  initial begin
    file = cde_gating::rf_enlist($sformatf("%m"));
    for (int word = 0; word < WORDS; word++) begin
      free_known[word] = '0;
    end
    free_rdata_known = '0;
    read_before = 1'b0;
  end

  // at time zero the pins settle from their random start, before any clock edge
  always @(posedge pin_wclk) begin
    if ($realtime > 0.0) begin
      write_rises.push_back($realtime);
    end
  end

  always @(negedge pin_wclk) begin
    if ($realtime > 0.0) begin
      write_falls.push_back($realtime);
    end
  end

  always @(posedge pin_rclk) begin
    if ($realtime > 0.0) begin
      read_rises.push_back($realtime);
    end
  end

  always @(negedge pin_rclk) begin
    if ($realtime > 0.0) begin
      read_falls.push_back($realtime);
    end
  end

  always @(negedge wclk) begin
    wclk_fall_ns = $realtime;
  end

  always @(negedge rclk) begin
    rclk_fall_ns = $realtime;
  end

  // a rise at the clock's rising edge of this cycle, and a fall at its last falling edge, are the gate's own
  function automatic int stray_edges(realtime rises[$], realtime falls[$], realtime rise_ns, realtime fall_ns);
    int count = 0;
    foreach (rises[position]) begin
      if (rises[position] != rise_ns) begin
        count++;
      end
    end
    foreach (falls[position]) begin
      if (falls[position] != fall_ns) begin
        count++;
      end
    end
    return count;
  endfunction

  // the values before the edge, as the macro and the gate's latch take them
  always @(posedge wclk) begin
    bit              enable;
    bit              shift;
    logic [ABITS-1:0] address;
    enable = pin_wen === 1'b1;
    shift = scan_en === 1'b1;
    address = pin_waddr;
    wclk_rise_ns = $realtime;
    if (enable) begin
      free_words[address] <= (free_words[address] & ~pin_wmask) | (pin_wdata & pin_wmask);
      free_known[address] <= free_known[address] | pin_wmask;
    end
    #(SETTLE_NS);
    cde_gating::rf_judge(file, 0, wclk_rise_ns, enable, shift, write_rises.size(),
                         stray_edges(write_rises, write_falls, wclk_rise_ns, wclk_fall_ns), pin_wclk);
    write_rises.delete();
    write_falls.delete();
  end

  always @(posedge rclk) begin
    bit enable;
    bit shift;
    bit read;
    enable = pin_ren === 1'b1;
    shift = scan_en === 1'b1;
    rclk_rise_ns = $realtime;
    if (enable) begin
      free_rdata <= free_words[pin_raddr];
      free_rdata_known <= free_known[pin_raddr];
    end
    #(SETTLE_NS);
    read = read_rises.size() > 0;
    cde_gating::rf_judge(file, 1, rclk_rise_ns, enable, shift, read_rises.size(),
                         stray_edges(read_rises, read_falls, rclk_rise_ns, rclk_fall_ns), pin_rclk);
    cde_gating::rf_rdata(file, rclk_rise_ns, read, read_before, pin_rdata, last_read, free_rdata, free_rdata_known);
    if (read) begin
      last_read = pin_rdata;
      read_before = 1'b1;
    end
    read_rises.delete();
    read_falls.delete();
  end

endmodule
`endif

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
`ifdef CDE_GATING_RF
  .scan_en    (scan_en),
  .rst_core   (dut.rst_core),
  .rst_cfg    (dut.rst_cfg),
  // Since release 1.1 a restore sends the page again through the swap handshake, and the trials at an
  // acknowledge send their swap without the bench's swap window, so the swap's gates open in a restore
  // (or one that the bench holds unsure) and in a trial too.
  .swap_window(swap_window || restore_window || restore_unsure || trial_on)
`else
  .swap_window(swap_window)
`endif
);
`ifdef CDE_GATING_RF

bind cde_rf64x64 cde_rf_check #(.ABITS(6)) u_rf_check (
  .wclk     (wclk),
  .rclk     (rclk),
  .scan_en  (scan_en),
  .pin_wclk (u_mem.wclk),
  .pin_wen  (u_mem.wen_in),
  .pin_waddr(u_mem.waddr_in),
  .pin_wdata(u_mem.wdata_in),
  .pin_wmask(u_mem.wmask_in),
  .pin_rclk (u_mem.rclk),
  .pin_ren  (u_mem.ren_in),
  .pin_raddr(u_mem.raddr_in),
  .pin_rdata(u_mem.rdata_out)
);

bind cde_rf128x64 cde_rf_check #(.ABITS(7)) u_rf_check (
  .wclk     (wclk),
  .rclk     (rclk),
  .scan_en  (scan_en),
  .pin_wclk (u_mem.wclk),
  .pin_wen  (u_mem.wen_in),
  .pin_waddr(u_mem.waddr_in),
  .pin_wdata(u_mem.wdata_in),
  .pin_wmask(u_mem.wmask_in),
  .pin_rclk (u_mem.rclk),
  .pin_ren  (u_mem.ren_in),
  .pin_raddr(u_mem.raddr_in),
  .pin_rdata(u_mem.rdata_out)
);
`endif
