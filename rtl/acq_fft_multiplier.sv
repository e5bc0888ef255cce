// ============================================================================
// acq_fft_multiplier.sv
// Two-stage rounded complex multiplier
// ============================================================================

module acq_fft_multiplier #(
  parameter int DATA_BITS   = 11,
  parameter int COEFF_BITS  = 12,
  parameter int LOW_BITS    = 6,
  parameter int ROUND_SHIFT = 10,
  parameter int OUT_BITS    = 12
) (
  input  logic                         clk,
  input  logic signed [DATA_BITS-1:0]  data_re,
  input  logic signed [DATA_BITS-1:0]  data_im,
  input  logic signed [COEFF_BITS-1:0] coeff_re,
  input  logic signed [COEFF_BITS-1:0] coeff_im,
  output logic signed [OUT_BITS-1:0]   product_re,
  output logic signed [OUT_BITS-1:0]   product_im
);

  localparam int HIGH_BITS = COEFF_BITS - LOW_BITS;
  localparam int PART_BITS = DATA_BITS + LOW_BITS + 1;
  localparam int SUM_BITS  = DATA_BITS + COEFF_BITS + 1;

  logic signed [LOW_BITS:0]    re_low;
  logic signed [LOW_BITS:0]    im_low;
  logic signed [HIGH_BITS-1:0] re_high;
  logic signed [HIGH_BITS-1:0] im_high;

  logic signed [PART_BITS-1:0] rr_low, rr_high;
  logic signed [PART_BITS-1:0] ii_low, ii_high;
  logic signed [PART_BITS-1:0] ri_low, ri_high;
  logic signed [PART_BITS-1:0] ir_low, ir_high;

  logic signed [SUM_BITS-1:0]  sum_re;
  logic signed [SUM_BITS-1:0]  sum_im;

  // ---------------------------------------------------------------- partial products
  // Each coefficient is split into an unsigned low part and a signed high part.
  assign re_low  = $signed({1'b0, coeff_re[LOW_BITS-1:0]});
  assign im_low  = $signed({1'b0, coeff_im[LOW_BITS-1:0]});
  assign re_high = coeff_re[COEFF_BITS-1:LOW_BITS];
  assign im_high = coeff_im[COEFF_BITS-1:LOW_BITS];

  always_ff @(posedge clk) begin
    rr_low  <= PART_BITS'(data_re * re_low);
    rr_high <= PART_BITS'(data_re * re_high);
    ii_low  <= PART_BITS'(data_im * im_low);
    ii_high <= PART_BITS'(data_im * im_high);
    ri_low  <= PART_BITS'(data_re * im_low);
    ri_high <= PART_BITS'(data_re * im_high);
    ir_low  <= PART_BITS'(data_im * re_low);
    ir_high <= PART_BITS'(data_im * re_high);
  end

  // ---------------------------------------------------------------- sum and rounding
  assign sum_re = ((SUM_BITS'(rr_high) - SUM_BITS'(ii_high)) <<< LOW_BITS)
                + SUM_BITS'(rr_low) - SUM_BITS'(ii_low)
                + (SUM_BITS'(1) <<< (ROUND_SHIFT - 1));
  assign sum_im = ((SUM_BITS'(ri_high) + SUM_BITS'(ir_high)) <<< LOW_BITS)
                + SUM_BITS'(ri_low) + SUM_BITS'(ir_low)
                + (SUM_BITS'(1) <<< (ROUND_SHIFT - 1));

  always_ff @(posedge clk) begin
    product_re <= sum_re[ROUND_SHIFT +: OUT_BITS];
    product_im <= sum_im[ROUND_SHIFT +: OUT_BITS];
  end

endmodule
