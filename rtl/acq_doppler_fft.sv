// ============================================================================
// acq_doppler_fft.sv
// 32-point radix-2 delay-feedback Doppler FFT
// ============================================================================

module acq_doppler_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,
  input  logic               in_valid,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  input  logic               in_last,
  output logic               out_valid,
  output logic signed [12:0] out_i,
  output logic signed [12:0] out_q,
  output logic               out_last
);

  // Count values at which each stage input holds sample 0, and the first
  // and last count at which the output register holds a result.
  localparam int OFFSET_2    = 20;
  localparam int OFFSET_3    = 32;
  localparam int OFFSET_4    = 40;
  localparam int OFFSET_5    = 43;
  localparam int FIRST_COUNT = 45;
  localparam int LAST_COUNT  = FIRST_COUNT + 4095;

  // ---------------------------------------------------------------- control
  logic        active;
  logic [12:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      count     <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (abort) begin
      active    <= 1'b0;
      count     <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (!active) begin
        active <= in_valid;
        count  <= '0;
      end else begin
        active <= count != 13'(LAST_COUNT);
        count  <= count + 13'd1;
      end
      out_valid <= active && count >= 13'(FIRST_COUNT - 1) && count < 13'(LAST_COUNT);
      out_last  <= active && count == 13'(LAST_COUNT - 1);
    end
  end

  // The input arrives in 4,096 consecutive cycles, so the count alone marks
  // the end of the block.
  always_ff @(posedge clk) begin
    if (rst_n && active && in_last) begin
      assert (count == 13'd4094);
    end
  end

  // ---------------------------------------------------------------- input register
  logic signed [7:0] sample_i, sample_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // ---------------------------------------------------------------- clock gate
  logic pipe_clk;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ---------------------------------------------------------------- stage 1
  logic signed [8:0]  stage1_i, stage1_q, rotated1_i, rotated1_q;
  logic [3:0]         stage1_twiddle;

  acq_doppler_fft_stage #(.STAGE(1)) u_stage1 (
    .clk       (pipe_clk),
    .phase     (count[4:0]),
    .x_i       (sample_i),
    .x_q       (sample_q),
    .y_i       (stage1_i),
    .y_q       (stage1_q),
    .y_twiddle (stage1_twiddle)
  );

  acq_doppler_fft_rotate #(.WIDTH(9)) u_rotate1 (
    .clk     (pipe_clk),
    .x_i     (stage1_i),
    .x_q     (stage1_q),
    .twiddle (stage1_twiddle),
    .y_i     (rotated1_i),
    .y_q     (rotated1_q)
  );

  // ---------------------------------------------------------------- stage 2
  logic signed [9:0]  stage2_i, stage2_q, rotated2_i, rotated2_q;
  logic [3:0]         stage2_twiddle;

  acq_doppler_fft_stage #(.STAGE(2)) u_stage2 (
    .clk       (pipe_clk),
    .phase     (count[4:0] - 5'(OFFSET_2)),
    .x_i       (rotated1_i),
    .x_q       (rotated1_q),
    .y_i       (stage2_i),
    .y_q       (stage2_q),
    .y_twiddle (stage2_twiddle)
  );

  acq_doppler_fft_rotate #(.WIDTH(10)) u_rotate2 (
    .clk     (pipe_clk),
    .x_i     (stage2_i),
    .x_q     (stage2_q),
    .twiddle (stage2_twiddle),
    .y_i     (rotated2_i),
    .y_q     (rotated2_q)
  );

  // ---------------------------------------------------------------- stage 3
  logic signed [10:0] stage3_i, stage3_q, rotated3_i, rotated3_q;
  logic [3:0]         stage3_twiddle;

  acq_doppler_fft_stage #(.STAGE(3)) u_stage3 (
    .clk       (pipe_clk),
    .phase     (count[4:0] - 5'(OFFSET_3)),
    .x_i       (rotated2_i),
    .x_q       (rotated2_q),
    .y_i       (stage3_i),
    .y_q       (stage3_q),
    .y_twiddle (stage3_twiddle)
  );

  acq_doppler_fft_rotate45 #(.WIDTH(11)) u_rotate3 (
    .clk     (pipe_clk),
    .x_i     (stage3_i),
    .x_q     (stage3_q),
    .twiddle (stage3_twiddle),
    .y_i     (rotated3_i),
    .y_q     (rotated3_q)
  );

  // ---------------------------------------------------------------- stages 4 and 5
  logic signed [11:0] stage4_i, stage4_q;

  acq_doppler_fft_stage #(.STAGE(4)) u_stage4 (
    .clk       (pipe_clk),
    .phase     (count[4:0] - 5'(OFFSET_4)),
    .x_i       (rotated3_i),
    .x_q       (rotated3_q),
    .y_i       (stage4_i),
    .y_q       (stage4_q),
    .y_twiddle ()
  );

  acq_doppler_fft_stage #(.STAGE(5)) u_stage5 (
    .clk       (pipe_clk),
    .phase     (count[4:0] - 5'(OFFSET_5)),
    .x_i       (stage4_i),
    .x_q       (stage4_q),
    .y_i       (out_i),
    .y_q       (out_q),
    .y_twiddle ()
  );

endmodule
