package cde_pkg;

  // sizing
  // Four edge taps: the first synthesis gave 38,378 cells at two and 41,986 at
  // four, and four lands nearer the planned 52,000.
`ifdef CDE_EDGE_TAPS
  localparam int EDGE_TAPS = `CDE_EDGE_TAPS;
`else
  localparam int EDGE_TAPS = 4;
`endif
  localparam int NPAIR = EDGE_TAPS / 2;
  localparam int N0 = 8 + NPAIR;
  localparam int NOUT = 48 - EDGE_TAPS;
  localparam int NBEAT = (NOUT + 3) / 4;

  // word lengths
  localparam int SW = 8;
  localparam int DW = 10;
  localparam int CW = 8;
  localparam int TWW = 10;

  // butterfly shift of each stage
  localparam int FFT_SHIFT_1 = 2;
  localparam int FFT_SHIFT_2 = 1;
  localparam int FFT_SHIFT_3 = 1;
  localparam int IFFT_SHIFT_1 = 1;
  localparam int IFFT_SHIFT_2 = 1;
  localparam int IFFT_SHIFT_3 = 0;

  // unit latencies in clk_core cycles, first word in to first word out
  localparam int LAT_FFT = 27;
  localparam int LAT_CMUL = 5;
  localparam int LAT_IFFT = 28;

  // order of the corner turns: read cycle r takes natural beat 4 (r mod 4) + r div 4,
  // so natural beat b is read in cycle 4 (b mod 4) + b div 4
  function automatic int turn_cycle(int beat);
    return 4 * (beat % 4) + beat / 4;
  endfunction

  // the input reorder read may start once every beat is read after its write
  function automatic int iro_start();
    int lead = 0;
    for (int beat = 0; beat < 16; beat++) begin
      if (beat - turn_cycle(beat) > lead) begin
        lead = beat - turn_cycle(beat);
      end
    end
    return lead + 1;
  endfunction

  // output reorder: first read after the write of every beat that it reads
  localparam int ORO_FIRST_BEAT = N0 / 4;
  localparam int ORO_LANE_SHIFT = N0 % 4;
  localparam int ORO_READS = NBEAT + (ORO_LANE_SHIFT != 0 ? 1 : 0);

  function automatic int oro_gap();
    int gap = 0;
    for (int k = 0; k < ORO_READS; k++) begin
      if (turn_cycle(ORO_FIRST_BEAT + k) - k > gap) begin
        gap = turn_cycle(ORO_FIRST_BEAT + k) - k;
      end
    end
    return gap + 1;
  endfunction

  // frame and wait
  // Blocks enter the reorder read at the 16-cycle frame, after a wait of 0 to WAIT_MAX cycles.
  localparam int FRAME = 16;
  localparam int WAIT_MAX = FRAME - 1;
  localparam int IRO_START = iro_start();
  localparam int IRO_READY_BEAT = IRO_START - 1;

  // core unit latencies, first word in to first word out
  //   u_in     LAT_IN     2   port register, framing register
  //   u_iro    LAT_IRO   16   10 until the read may start, address, macro, landing, turn 3, output
  //   wait     WAIT_MAX  15   absorbed again by u_oro
  //   u_fft    LAT_FFT
  //   u_cmul   LAT_CMUL
  //   u_ifft   LAT_IFFT
  //   u_sum    LAT_SUM    2   add, round and saturate
  //   u_oro    LAT_ORO   20   turn 3, write register, gap 12, address, macro, landing, output
  //   LATENCY  the sum, 115 with LAT_FD = 60
  // u_hist and u_td run beside the FD path and land on the IFFT output.
  localparam int LAT_IN = 2;
  localparam int IRO_READ_TO_OUT = 6;
  localparam int LAT_IRO = IRO_START + IRO_READ_TO_OUT;
  localparam int LAT_FD = LAT_FFT + LAT_CMUL + LAT_IFFT;
  localparam int LAT_SUM = 2;
  localparam int ORO_TURN = 4;
  localparam int ORO_GAP = oro_gap();
  localparam int ORO_READ_TO_OUT = 3 + (ORO_LANE_SHIFT != 0 ? 1 : 0);
  localparam int LAT_ORO = ORO_TURN + ORO_GAP + ORO_READ_TO_OUT;
  localparam int LATENCY = LAT_IN + LAT_IRO + WAIT_MAX + LAT_FD + LAT_SUM + LAT_ORO;

  // edge-tap path: history address, macro, landing, then E words of window,
  // pre-add, product and sum registers
  localparam int TD_STAGES = 3;
  localparam int HIST_LEAD = 2 + EDGE_TAPS + TD_STAGES;
  localparam int TD_BITS = 18 + $clog2(NPAIR);
  localparam int SUM_BITS = TD_BITS + 2;

  // cycles after a read frame starts at which each unit takes the frame record
  localparam int AT_CMUL = IRO_READ_TO_OUT + LAT_FFT;
  localparam int AT_HIST = IRO_READ_TO_OUT + LAT_FD - HIST_LEAD - 1;
  localparam int AT_TD = IRO_READ_TO_OUT + LAT_FD - HIST_LEAD + 2;
  localparam int AT_ORO = IRO_READ_TO_OUT + LAT_FD + LAT_SUM + ORO_TURN + ORO_GAP - 2;

  // record k holds the block whose read frame began 16 (k + 1) to 16 (k + 1) + 15 cycles ago
  localparam int REC_CMUL = AT_CMUL / FRAME - 1;
  localparam int REC_HIST = AT_HIST / FRAME - 1;
  localparam int REC_TD = AT_TD / FRAME - 1;
  localparam int REC_ORO = AT_ORO / FRAME - 1;
  localparam int REC_DEPTH = REC_ORO + 1;

  // page swap drain in clk_core cycles
  // A block stays less than LATENCY + 16 <= 146 cycles between opening at u_in
  // and leaving u_td, so 160 cycles after the tag switch no old-page block is left.
  localparam int T_DRAIN = 160;

  // configuration map
  localparam logic [7:0] ADDR_TAP = 8'h40;
  localparam logic [7:0] ADDR_CTRL = 8'h50;
  localparam logic [7:0] ADDR_STATUS = 8'h51;
  localparam logic [7:0] ADDR_ERR_CLEAR = 8'h52;
  localparam logic [7:0] ADDR_ID = 8'h53;
  localparam logic [15:0] ID_WORD = {8'hCE, 4'h0, 4'(EDGE_TAPS)};

  // page tag carried by every block from u_in to u_cmul and u_td
  typedef struct packed {
    logic page;
    logic valid;
  } page_tag_t;

  // one read frame of u_iro: a block, whether it was dropped, its wait and its tag
  typedef struct packed {
    logic       active;
    logic       dropped;
    logic [3:0] wait_cycles;
    page_tag_t  tag;
  } frame_rec_t;

endpackage
