module cde_cmul (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               i_valid,
  input  logic               i_first,
  input  logic [79:0]        i_data,
  input  cde_pkg::page_tag_t i_tag,

  output logic               coef_ren,
  output logic [5:0]         coef_raddr,
  input  logic [63:0]        coef_rdata,

  output logic               o_valid,
  output logic               o_first,
  output logic [79:0]        o_data
);

  // stages: delay 1, operands 2 (coefficient read in 1), products 3, sums 4, saturate 5
  localparam int STAGES = 5;

  if (STAGES != cde_pkg::LAT_CMUL) begin : g_latency_check
    $error("cde_cmul: LAT_CMUL in cde_pkg differs from the pipeline depth");
  end

  // coefficients carry 7 fraction bits
  localparam logic signed [18:0] HALF = 19'sd64;

  function automatic logic [9:0] sat10(logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'h1ff;
    end
    if (value < -12'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  // block control on the free clock
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] first_pipe;
  logic [STAGES-2:0] page_valid_pipe;
  logic [3:0] word_next;
  cde_pkg::page_tag_t tag;
  logic [3:0] word;
  cde_pkg::page_tag_t block_tag;
  logic block_start;

  assign block_start = i_valid & i_first;
  assign word = block_start ? 4'd0 : word_next;
  assign block_tag = block_start ? i_tag : tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      page_valid_pipe <= '0;
      word_next <= '0;
      tag <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], i_valid};
      first_pipe <= {first_pipe[STAGES-2:0], block_start};
      page_valid_pipe <= {page_valid_pipe[STAGES-3:0], block_tag.valid};
      word_next <= word + 4'd1;
      if (block_start) begin
        tag <= i_tag;
      end
    end
  end

  assign o_valid = valid_pipe[STAGES-1];
  assign o_first = first_pipe[STAGES-1];

  // coefficient word page * 16 + c, read in the word's own cycle
  assign coef_ren = i_valid & block_tag.valid;
  assign coef_raddr = {1'b0, block_tag.page, word};

  // clock gate, open while a word is in flight
  logic gate_en;
  logic gclk;

  assign gate_en = rst | i_valid | (|valid_pipe[STAGES-2:0]);

  cde_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // stage 1: the data waits for the read
  logic [79:0] data_delay;

  always_ff @(posedge gclk) begin
    data_delay <= i_data;
  end

  // stage 2: operands; the read data goes straight into its register
  logic [79:0] operand;
  logic [63:0] coefficient;

  always_ff @(posedge gclk) begin
    operand <= data_delay;
    coefficient <= coef_rdata;
  end

  // stages 3-5 on each lane k3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [9:0] data_re;
    logic signed [9:0] data_im;
    logic signed [7:0] coef_re;
    logic signed [7:0] coef_im;

    assign data_re = operand[20*lane+10 +: 10];
    assign data_im = operand[20*lane +: 10];
    assign coef_re = coefficient[16*lane+8 +: 8];
    assign coef_im = coefficient[16*lane +: 8];

    // stage 3: products
    logic signed [17:0] product_rr;
    logic signed [17:0] product_ii;
    logic signed [17:0] product_ri;
    logic signed [17:0] product_ir;

    always_ff @(posedge gclk) begin
      product_rr <= data_re * coef_re;
      product_ii <= data_im * coef_im;
      product_ri <= data_re * coef_im;
      product_ir <= data_im * coef_re;
    end

    // stage 4: sums with half an lsb, shifted
    logic signed [11:0] rounded_re;
    logic signed [11:0] rounded_im;

    always_ff @(posedge gclk) begin
      rounded_re <= 12'((19'(product_rr) - 19'(product_ii) + HALF) >>> 7);
      rounded_im <= 12'((19'(product_ri) + 19'(product_ir) + HALF) >>> 7);
    end

    // stage 5: saturate; a block without a valid page gives zero
    always_ff @(posedge gclk) begin
      if (page_valid_pipe[STAGES-2]) begin
        o_data[20*lane+10 +: 10] <= sat10(rounded_re);
        o_data[20*lane +: 10] <= sat10(rounded_im);
      end else begin
        o_data[20*lane+10 +: 10] <= '0;
        o_data[20*lane +: 10] <= '0;
      end
    end
  end

endmodule
