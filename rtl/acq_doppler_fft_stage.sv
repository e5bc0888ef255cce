// ============================================================================
// acq_doppler_fft_stage.sv
// Delay-feedback butterfly of one Doppler FFT stage
// ============================================================================

module acq_doppler_fft_stage #(
  parameter int STAGE = 1
) (
  input  logic                       clk,
  input  logic [4:0]                 phase,
  input  logic signed [6+STAGE:0]    x_i,
  input  logic signed [6+STAGE:0]    x_q,
  output logic signed [7+STAGE:0]    y_i,
  output logic signed [7+STAGE:0]    y_q,
  output logic [3:0]                 y_twiddle
);

  localparam int SPAN  = 32 >> STAGE;
  localparam int WIDTH = 8 + STAGE;

  logic signed [WIDTH-1:0] line_i [SPAN];
  logic signed [WIDTH-1:0] line_q [SPAN];
  logic signed [WIDTH-1:0] head_i;
  logic signed [WIDTH-1:0] head_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:0] diff_i;
  logic signed [WIDTH-1:0] diff_q;
  logic                    second_half;
  logic [4:0]              butterfly;

  assign head_i      = line_i[SPAN-1];
  assign head_q      = line_q[SPAN-1];
  assign second_half = phase[$clog2(SPAN)];
  assign butterfly   = phase & 5'(SPAN - 1);

  // ---------------------------------------------------------------- butterfly
  assign sum_i  = head_i + WIDTH'(x_i);
  assign sum_q  = head_q + WIDTH'(x_q);
  assign diff_i = head_i - WIDTH'(x_i);
  assign diff_q = head_q - WIDTH'(x_q);

  // ---------------------------------------------------------------- delay line
  always_ff @(posedge clk) begin
    line_i[0] <= second_half ? diff_i : WIDTH'(x_i);
    line_q[0] <= second_half ? diff_q : WIDTH'(x_q);
    for (int n = 1; n < SPAN; n++) begin
      line_i[n] <= line_i[n-1];
      line_q[n] <= line_q[n-1];
    end
  end

  // ---------------------------------------------------------------- output
  // Stages with twiddles 0 and 8 alone turn the difference by -j here. The
  // negation never overflows because a - b stays above the lowest value.
  generate
    if (SPAN == 2) begin : g_quarter_turn
      always_ff @(posedge clk) begin
        if (second_half) begin
          y_i <= sum_i;
          y_q <= sum_q;
        end else if (butterfly[0]) begin
          y_i <= head_q;
          y_q <= -head_i;
        end else begin
          y_i <= head_i;
          y_q <= head_q;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        y_i <= second_half ? sum_i : head_i;
        y_q <= second_half ? sum_q : head_q;
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    y_twiddle <= second_half ? 4'd0 : 4'(butterfly << (STAGE - 1));
  end

endmodule
