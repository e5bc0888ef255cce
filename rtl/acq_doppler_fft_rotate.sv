// ============================================================================
// acq_doppler_fft_rotate.sv
// Pipelined twiddle multiply with rounding and saturation
// ============================================================================

module acq_doppler_fft_rotate #(
  parameter int WIDTH = 9
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_i,
  input  logic signed [WIDTH-1:0] x_q,
  input  logic [3:0]              twiddle,
  output logic signed [WIDTH-1:0] y_i,
  output logic signed [WIDTH-1:0] y_q
);

  localparam int PART = WIDTH + 6;
  localparam int SUM  = WIDTH + 11;
  localparam int ROUNDED = SUM - 8;

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [5:0]  cosine_low;
  logic signed [4:0]  cosine_high;
  logic signed [5:0]  sine_low;
  logic signed [4:0]  sine_high;

  // ---------------------------------------------------------------- twiddles
  always_comb begin
    case (twiddle)
      4'd0:    begin cosine =  10'sd256; sine =  10'sd0;   end
      4'd1:    begin cosine =  10'sd251; sine =  10'sd50;  end
      4'd2:    begin cosine =  10'sd237; sine =  10'sd98;  end
      4'd3:    begin cosine =  10'sd213; sine =  10'sd142; end
      4'd4:    begin cosine =  10'sd181; sine =  10'sd181; end
      4'd5:    begin cosine =  10'sd142; sine =  10'sd213; end
      4'd6:    begin cosine =  10'sd98;  sine =  10'sd237; end
      4'd7:    begin cosine =  10'sd50;  sine =  10'sd251; end
      4'd8:    begin cosine =  10'sd0;   sine =  10'sd256; end
      4'd9:    begin cosine = -10'sd50;  sine =  10'sd251; end
      4'd10:   begin cosine = -10'sd98;  sine =  10'sd237; end
      4'd11:   begin cosine = -10'sd142; sine =  10'sd213; end
      4'd12:   begin cosine = -10'sd181; sine =  10'sd181; end
      4'd13:   begin cosine = -10'sd213; sine =  10'sd142; end
      4'd14:   begin cosine = -10'sd237; sine =  10'sd98;  end
      default: begin cosine = -10'sd251; sine =  10'sd50;  end
    endcase
  end

  // Each twiddle is split into a signed upper part and an unsigned 5-bit
  // lower part, so one stage holds only narrow partial products.
  assign cosine_low  = {1'b0, cosine[4:0]};
  assign cosine_high = cosine[9:5];
  assign sine_low    = {1'b0, sine[4:0]};
  assign sine_high   = sine[9:5];

  // ---------------------------------------------------------------- partial products
  logic signed [PART-1:0] ic_low, ic_high, qs_low, qs_high;
  logic signed [PART-1:0] qc_low, qc_high, is_low, is_high;

  always_ff @(posedge clk) begin
    ic_low  <= x_i * cosine_low;
    ic_high <= x_i * cosine_high;
    qs_low  <= x_q * sine_low;
    qs_high <= x_q * sine_high;
    qc_low  <= x_q * cosine_low;
    qc_high <= x_q * cosine_high;
    is_low  <= x_i * sine_low;
    is_high <= x_i * sine_high;
  end

  // ---------------------------------------------------------------- sums
  logic signed [SUM-1:0] sum_i, sum_q;

  always_ff @(posedge clk) begin
    sum_i <= SUM'(ic_low) + (SUM'(ic_high) <<< 5) + SUM'(qs_low) + (SUM'(qs_high) <<< 5)
           + SUM'(128);
    sum_q <= SUM'(qc_low) + (SUM'(qc_high) <<< 5) - SUM'(is_low) - (SUM'(is_high) <<< 5)
           + SUM'(128);
  end

  // ---------------------------------------------------------------- rounding and saturation
  localparam logic signed [ROUNDED-1:0] HIGHEST = ROUNDED'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [ROUNDED-1:0] LOWEST  = -ROUNDED'(1 << (WIDTH - 1));

  logic signed [ROUNDED-1:0] rounded_i, rounded_q;

  assign rounded_i = ROUNDED'(sum_i >>> 8);
  assign rounded_q = ROUNDED'(sum_q >>> 8);

  always_ff @(posedge clk) begin
    if (rounded_i > HIGHEST)     y_i <= HIGHEST[WIDTH-1:0];
    else if (rounded_i < LOWEST) y_i <= LOWEST[WIDTH-1:0];
    else                         y_i <= rounded_i[WIDTH-1:0];
    if (rounded_q > HIGHEST)     y_q <= HIGHEST[WIDTH-1:0];
    else if (rounded_q < LOWEST) y_q <= LOWEST[WIDTH-1:0];
    else                         y_q <= rounded_q[WIDTH-1:0];
  end

endmodule
