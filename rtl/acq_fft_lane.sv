// ============================================================================
// acq_fft_lane.sv
// Butterfly lane of the FFT datapath
// ============================================================================

module acq_fft_lane (
  input  logic        clk,
  input  logic [1:0]  shift,
  input  logic        forward,
  input  logic        inverse,
  input  logic        fused,

  input  logic [23:0] point_a,
  input  logic [23:0] point_b,
  input  logic [31:0] twiddle_word,
  input  logic        twiddle_zero,
  input  logic        twiddle_swap,
  input  logic        twiddle_quadrant,
  input  logic [31:0] code_word,

  output logic [23:0] result_a,
  output logic [23:0] result_b,
  output logic        wide10,
  output logic        wide11
);

  typedef logic signed [9:0]  value10_t;
  typedef logic signed [10:0] value11_t;
  typedef logic signed [11:0] value12_t;

  value10_t a2_re, a2_im, b2_re, b2_im;
  value12_t coeff2_re, coeff2_im;
  logic [15:0] code2;

  value11_t sum3_re, sum3_im, diff3_re, diff3_im;
  value12_t coeff3_re, coeff3_im;
  logic [15:0] code3;

  value11_t mul_data_re, mul_data_im;
  value12_t mul_coeff_re, mul_coeff_im;
  value12_t product_re, product_im;
  value11_t code_product_re, code_product_im;

  value11_t sum4_re, sum4_im;
  value12_t y5a_re, y5a_im, y5b_re, y5b_im;
  value12_t x6a_re, x6a_im, x6b_re, x6b_im;
  value12_t next_a_re, next_a_im, next_b_re, next_b_im;

  value12_t twiddle_re, twiddle_im;

  // ---------------------------------------------------------------- input shift
  function automatic value10_t scale(input logic [11:0] value, input logic [1:0] amount);
    case (amount)
      2'd0:    scale = value[9:0];
      2'd1:    scale = value[10:1];
      default: scale = value[11:2];
    endcase
  endfunction

  acq_fft_twiddle u_twiddle (
    .word       (twiddle_word),
    .zero       (twiddle_zero),
    .swap       (twiddle_swap),
    .quadrant   (twiddle_quadrant),
    .forward    (forward),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // ---------------------------------------------------------------- edge 2
  // The fused pass multiplies by twice the second code bin, so the rounding
  // of 10 bits gives the rounding of 9 that the code product needs.
  always_ff @(posedge clk) begin
    a2_re <= scale(point_a[11:0], shift);
    a2_im <= scale(point_a[23:12], shift);
    b2_re <= scale(point_b[11:0], shift);
    b2_im <= scale(point_b[23:12], shift);
    if (fused) begin
      coeff2_re <= {{3{code_word[23]}}, code_word[23:16], 1'b0};
      coeff2_im <= {{3{code_word[31]}}, code_word[31:24], 1'b0};
    end else begin
      coeff2_re <= twiddle_re;
      coeff2_im <= twiddle_im;
    end
    code2 <= code_word[15:0];
  end

  // ---------------------------------------------------------------- edge 3
  always_ff @(posedge clk) begin
    sum3_re   <= value11_t'(a2_re) + (inverse ? value11_t'(0) : value11_t'(b2_re));
    sum3_im   <= value11_t'(a2_im) + (inverse ? value11_t'(0) : value11_t'(b2_im));
    diff3_re  <= value11_t'(a2_re) - value11_t'(b2_re);
    diff3_im  <= value11_t'(a2_im) - value11_t'(b2_im);
    coeff3_re <= coeff2_re;
    coeff3_im <= coeff2_im;
    code3     <= code2;
  end

  // ---------------------------------------------------------------- multipliers
  // The inverse pass multiplies b before the butterfly, one stage earlier
  // than the forward and fused passes multiply the difference.
  assign mul_data_re  = inverse ? value11_t'(b2_re) : diff3_re;
  assign mul_data_im  = inverse ? value11_t'(b2_im) : diff3_im;
  assign mul_coeff_re = inverse ? coeff2_re : coeff3_re;
  assign mul_coeff_im = inverse ? coeff2_im : coeff3_im;

  acq_fft_multiplier #(
    .DATA_BITS   (11),
    .COEFF_BITS  (12),
    .LOW_BITS    (6),
    .ROUND_SHIFT (10),
    .OUT_BITS    (12)
  ) u_twiddle_multiplier (
    .clk        (clk),
    .data_re    (mul_data_re),
    .data_im    (mul_data_im),
    .coeff_re   (mul_coeff_re),
    .coeff_im   (mul_coeff_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  acq_fft_multiplier #(
    .DATA_BITS   (11),
    .COEFF_BITS  (8),
    .LOW_BITS    (4),
    .ROUND_SHIFT (9),
    .OUT_BITS    (11)
  ) u_code_multiplier (
    .clk        (clk),
    .data_re    (sum3_re),
    .data_im    (sum3_im),
    .coeff_re   (code3[7:0]),
    .coeff_im   (code3[15:8]),
    .product_re (code_product_re),
    .product_im (code_product_im)
  );

  // ---------------------------------------------------------------- edges 4 and 5
  always_ff @(posedge clk) begin
    sum4_re <= sum3_re;
    sum4_im <= sum3_im;
    y5a_re  <= value12_t'(sum4_re) + (inverse ? product_re : value12_t'(0));
    y5a_im  <= value12_t'(sum4_im) + (inverse ? product_im : value12_t'(0));
    y5b_re  <= value12_t'(sum4_re) - product_re;
    y5b_im  <= value12_t'(sum4_im) - product_im;
  end

  // ---------------------------------------------------------------- edge 6
  always_comb begin
    if (fused) begin
      next_a_re = value12_t'(code_product_re) + product_re;
      next_a_im = value12_t'(code_product_im) + product_im;
      next_b_re = value12_t'(code_product_re) - product_re;
      next_b_im = value12_t'(code_product_im) - product_im;
    end else begin
      next_a_re = y5a_re;
      next_a_im = y5a_im;
      next_b_re = inverse ? y5b_re : product_re;
      next_b_im = inverse ? y5b_im : product_im;
    end
  end

  function automatic logic outside10(input value12_t value);
    outside10 = (value[11:9] != 3'b000) && (value[11:9] != 3'b111);
  endfunction

  function automatic logic outside11(input value12_t value);
    outside11 = value[11] != value[10];
  endfunction

  always_ff @(posedge clk) begin
    x6a_re <= next_a_re;
    x6a_im <= next_a_im;
    x6b_re <= next_b_re;
    x6b_im <= next_b_im;
    wide10 <= outside10(next_a_re) | outside10(next_a_im) | outside10(next_b_re) | outside10(next_b_im);
    wide11 <= outside11(next_a_re) | outside11(next_a_im) | outside11(next_b_re) | outside11(next_b_im);
  end

  assign result_a = {x6a_im, x6a_re};
  assign result_b = {x6b_im, x6b_re};

endmodule
