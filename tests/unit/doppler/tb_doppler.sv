// ============================================================================
// tb_doppler.sv
// Unit testbench of the Doppler FFT against reference vectors
// ============================================================================

`timescale 1ns/1ps

module tb_doppler;

  localparam int MAX_BLOCKS = 8;
  localparam int LATENCY    = 46;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               abort = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [7:0]  in_i = '0;
  logic signed [7:0]  in_q = '0;
  logic               in_last = 1'b0;
  logic               out_valid;
  logic signed [12:0] out_i;
  logic signed [12:0] out_q;
  logic               out_last;

  always #5 clk = ~clk;

  acq_doppler_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .abort     (abort),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_last  (out_last)
  );

  logic [15:0] inputs   [MAX_BLOCKS * 4096];
  logic [25:0] expected [MAX_BLOCKS * 4096];
  logic [31:0] blocks   [1];

  int errors       = 0;
  int checked      = 0;
  int cycle        = 0;
  int base         = 0;
  int position     = 0;
  int first_in     = -1;
  int first_out    = -1;
  bit expect_quiet = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- checker
  always @(posedge clk) begin
    if (out_valid) begin
      if (expect_quiet) begin
        errors <= errors + 1;
        $error("output after abort at cycle %0d", cycle);
      end
      if (first_out < 0) first_out <= cycle;
      if ({out_i, out_q} !== expected[base + position]) begin
        errors <= errors + 1;
        if (errors < 10)
          $error("block %0d delay %0d position %0d: got %0d %0d, expected %0d %0d",
                 base / 4096, position / 32, position % 32, out_i, out_q,
                 $signed(expected[base + position][25:13]),
                 $signed(expected[base + position][12:0]));
      end
      if (out_last !== (position == 4095)) begin
        errors <= errors + 1;
        $error("out_last wrong at position %0d", position);
      end
      position <= position + 1;
      checked  <= checked + 1;
    end else if (out_last) begin
      errors <= errors + 1;
      $error("out_last without out_valid");
    end
  end

  task automatic drive(int block, int samples, bit last);
    for (int n = 0; n < samples; n++) begin
      in_valid <= 1'b1;
      {in_i, in_q} <= inputs[block * 4096 + n];
      in_last <= last && n == samples - 1;
      if (n == 0) first_in = cycle;
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_last  <= 1'b0;
  endtask

  task automatic start_block(int block);
    base      = block * 4096;
    position  = 0;
    first_out = -1;
  endtask

  // ---------------------------------------------------------------- stimulus
  initial begin
    $readmemh("build/back/doppler/doppler_in.hex", inputs);
    $readmemh("build/back/doppler/doppler_out.hex", expected);
    $readmemh("build/back/doppler/doppler_blocks.hex", blocks);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int block = 0; block < int'(blocks[0]); block++) begin
      // Abort before the first output and in the middle of a block
      if (block == 1) begin
        foreach (drive_lengths[k]) begin
          start_block(block);
          drive(block, drive_lengths[k], 1'b0);
          abort <= 1'b1;
          @(posedge clk);
          abort <= 1'b0;
          @(posedge clk);
          expect_quiet = 1'b1;
          repeat (100) @(posedge clk);
          expect_quiet = 1'b0;
        end
      end

      start_block(block);
      drive(block, 4096, 1'b1);
      wait (position == 4096);
      @(posedge clk);
      if (first_out - first_in != LATENCY) begin
        errors++;
        $error("block %0d latency %0d", block, first_out - first_in);
      end
      repeat (block + 1) @(posedge clk);
    end

    repeat (60) @(posedge clk);
    if (checked < int'(blocks[0]) * 4096) errors++;
    $display("checked %0d outputs of %0d blocks, latency %0d, %0d errors",
             checked, blocks[0], first_out - first_in, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  int drive_lengths [2] = '{30, 1000};

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
