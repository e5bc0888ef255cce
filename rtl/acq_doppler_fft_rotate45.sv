// ============================================================================
// acq_doppler_fft_rotate45.sv
// Multiples of 45 degree rotation for Doppler FFT stage 3
// ============================================================================

module acq_doppler_fft_rotate45 #(
  parameter int WIDTH = 11
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_i,
  input  logic signed [WIDTH-1:0] x_q,
  input  logic [3:0]              twiddle,
  output logic signed [WIDTH-1:0] y_i,
  output logic signed [WIDTH-1:0] y_q
);

  localparam int OPERAND = WIDTH + 2;
  localparam int PRODUCT = OPERAND + 9;
  localparam int ROUNDED = PRODUCT - 8;

  // ---------------------------------------------------------------- operands
  // Twiddles 4 and 12 have equal cosine and sine magnitudes of 181, so each
  // component is 181 times a sum or difference. The others pass at scale 256.
  logic signed [OPERAND-1:0] sum, difference;
  logic signed [OPERAND-1:0] operand_i, operand_q;
  logic                      pass;

  assign sum        = OPERAND'(x_i) + OPERAND'(x_q);
  assign difference = OPERAND'(x_q) - OPERAND'(x_i);

  always_ff @(posedge clk) begin
    pass <= ~twiddle[2];
    case (twiddle[3:2])
      2'd0: begin operand_i <= OPERAND'(x_i); operand_q <= OPERAND'(x_q);  end
      2'd1: begin operand_i <= sum;           operand_q <= difference;     end
      2'd2: begin operand_i <= OPERAND'(x_q); operand_q <= -OPERAND'(x_i); end
      2'd3: begin operand_i <= difference;    operand_q <= -sum;           end
    endcase
  end

  // ---------------------------------------------------------------- products
  function automatic logic signed [PRODUCT-1:0] scale(logic signed [OPERAND-1:0] value,
                                                       logic                      unit);
    logic signed [PRODUCT-1:0] wide;
    wide = PRODUCT'(value);
    if (unit) scale = (wide <<< 8) + PRODUCT'(128);
    else      scale = (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide
                    + PRODUCT'(128);
  endfunction

  logic signed [PRODUCT-1:0] product_i, product_q;

  always_ff @(posedge clk) begin
    product_i <= scale(operand_i, pass);
    product_q <= scale(operand_q, pass);
  end

  // ---------------------------------------------------------------- rounding and saturation
  localparam logic signed [ROUNDED-1:0] HIGHEST = ROUNDED'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [ROUNDED-1:0] LOWEST  = -ROUNDED'(1 << (WIDTH - 1));

  logic signed [ROUNDED-1:0] rounded_i, rounded_q;

  assign rounded_i = ROUNDED'(product_i >>> 8);
  assign rounded_q = ROUNDED'(product_q >>> 8);

  always_ff @(posedge clk) begin
    if (rounded_i > HIGHEST)     y_i <= HIGHEST[WIDTH-1:0];
    else if (rounded_i < LOWEST) y_i <= LOWEST[WIDTH-1:0];
    else                         y_i <= rounded_i[WIDTH-1:0];
    if (rounded_q > HIGHEST)     y_q <= HIGHEST[WIDTH-1:0];
    else if (rounded_q < LOWEST) y_q <= LOWEST[WIDTH-1:0];
    else                         y_q <= rounded_q[WIDTH-1:0];
  end

endmodule
