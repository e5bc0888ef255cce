// ============================================================================
// corner_turn_tb.sv
// Corner-turn unit testbench against reference vectors
// ============================================================================

`timescale 1ns/1ps

module corner_turn_tb;

  localparam int BLOCKS   = 46;
  localparam int SAMPLES  = 4096;
  localparam int WATCHDOG = 5000;

  // ---------------------------------------------------------------- vectors
  logic [103:0] blocks    [BLOCKS];
  logic [63:0]  matrix    [BLOCKS * 1024];
  logic [5:0]   exponents [BLOCKS * 32];
  logic [15:0]  expected  [BLOCKS * SAMPLES];

  // ---------------------------------------------------------------- unit
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic        done;
  logic [31:0] signs = '0;
  logic [31:0] slip_rate = '0;
  logic [15:0] block_index = '0;
  logic [5:0]  block_exponent;
  logic        cm_we = 1'b0;
  logic [1:0]  cm_bank = '0;
  logic [7:0]  cm_addr = '0;
  logic [63:0] cm_wdata = '0;
  logic        rexp_we = 1'b0;
  logic [4:0]  rexp_period = '0;
  logic [5:0]  rexp_value = '0;
  logic        out_valid;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_last;

  acq_corner_turn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .abort          (abort),
    .done           (done),
    .signs          (signs),
    .slip_rate      (slip_rate),
    .block_index    (block_index),
    .block_exponent (block_exponent),
    .cm_we          (cm_we),
    .cm_bank        (cm_bank),
    .cm_addr        (cm_addr),
    .cm_wdata       (cm_wdata),
    .rexp_we        (rexp_we),
    .rexp_period    (rexp_period),
    .rexp_value     (rexp_value),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_last       (out_last)
  );

  always #3.7 clk = ~clk;

  // ---------------------------------------------------------------- stream checks
  int   errors = 0;
  int   active = 0;
  int   received = 0;
  int   done_count = 0;
  bit   checking = 1'b0;
  bit   streaming = 1'b0;
  bit   ended = 1'b0;

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (block_exponent !== blocks[active][5:0]) begin
        errors++;
        if (errors < 20) $display("block %0d: exponent %0d, want %0d", active,
                                  block_exponent, blocks[active][5:0]);
      end
      if (out_valid) begin
        if (ended) begin
          errors++;
          $display("block %0d: sample after the last", active);
        end else if (received > 0 && !streaming) begin
          errors++;
          $display("block %0d: gap before sample %0d", active, received);
        end
        if (received < SAMPLES && {out_q, out_i} !== expected[SAMPLES * active + received]) begin
          errors++;
          if (errors < 20) $display("block %0d sample %0d (d %0d p %0d): got %h, want %h",
                                    active, received, received / 32, received % 32,
                                    {out_q, out_i}, expected[SAMPLES * active + received]);
        end
        if (out_last != (received == SAMPLES - 1) || done != out_last) begin
          errors++;
          $display("block %0d sample %0d: last %b done %b", active, received, out_last, done);
        end
        received++;
        streaming = 1'b1;
        ended = out_last;
      end else begin
        streaming = 1'b0;
        if (done || out_last) begin
          errors++;
          $display("block %0d: done without a sample", active);
        end
      end
      if (done) begin
        done_count++;
      end
    end
  end

  // ---------------------------------------------------------------- matrix writes
  task automatic write_matrix(int n);
    for (int p = 0; p < 32; p++) begin
      for (int m = 0; m < 32; m++) begin
        while ($urandom_range(7) == 0) begin
          cm_we    = 1'b0;
          cm_bank  = 2'($urandom);
          cm_addr  = 8'($urandom);
          cm_wdata = {$urandom, $urandom};
          @(negedge clk);
        end
        cm_we       = 1'b1;
        cm_bank     = 2'(p % 4);
        cm_addr     = 8'(32 * (p / 4) + m);
        cm_wdata    = matrix[1024 * n + 32 * p + m];
        rexp_we     = (m == 31);
        rexp_period = 5'(p);
        rexp_value  = exponents[32 * n + p];
        @(negedge clk);
        rexp_we     = 1'b0;
        rexp_period = 5'($urandom);
        rexp_value  = 6'($urandom);
      end
    end
    cm_we = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int cycles;
    int abort_cycle;
    int latency;
    int total;

    $readmemh("build/window/corner_blocks.hex", blocks);
    $readmemh("build/window/corner_matrix.hex", matrix);
    $readmemh("build/window/corner_exponents.hex", exponents);
    $readmemh("build/window/corner_expect.hex", expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < BLOCKS; n++) begin
      write_matrix(n);
      repeat (1 + $urandom_range(4)) @(negedge clk);

      checking    = 1'b0;
      active      = n;
      received    = 0;
      done_count  = 0;
      ended       = 1'b0;
      abort_cycle = int'(blocks[n][23:8]);
      slip_rate   = blocks[n][87:56];
      signs       = blocks[n][55:24];
      block_index = blocks[n][103:88];
      start       = 1'b1;
      @(negedge clk);
      start       = 1'b0;
      signs       = $urandom;
      block_index = 16'($urandom);
      checking    = 1'b1;

      cycles  = 1;
      latency = 0;
      while (done_count == 0 && cycles < WATCHDOG) begin
        abort = (cycles == abort_cycle);
        @(negedge clk);
        cycles++;
        if (received == 0) begin
          latency = cycles;
        end
        if (abort) begin
          abort    = 1'b0;
          ended    = 1'b1;
          received = SAMPLES;
          repeat (50) @(negedge clk);
          if (done_count != 0) begin
            errors++;
            $display("block %0d: done after abort", n);
          end
          break;
        end
      end
      if (abort_cycle != 0) begin
        $display("block %0d index %0d: aborted %0d cycles after start", n,
                 blocks[n][103:88], abort_cycle);
        continue;
      end
      @(negedge clk);
      if (cycles >= WATCHDOG || received != SAMPLES || done_count != 1) begin
        errors++;
        $display("block %0d: %0d samples, %0d done", n, received, done_count);
      end
      total = cycles;
      $display("block %0d index %0d rate %h: first sample in cycle %0d, done in cycle %0d",
               n, blocks[n][103:88], blocks[n][87:56], latency, total);
    end

    checking = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
