// ============================================================================
// tb_grid.sv
// Unit testbench of the noncoherent grid against reference vectors
// ============================================================================

`timescale 1ns/1ps

module tb_grid;

  localparam int MAX_BLOCKS = 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               first_block = 1'b0;
  logic [5:0]         block_exponent = '0;
  logic               abort = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [12:0] in_i = '0;
  logic signed [12:0] in_q = '0;
  logic               in_last = 1'b0;
  logic               cell_valid;
  logic [15:0]        cell_value;
  logic [6:0]         cell_delay;
  logic [4:0]         cell_bin;
  logic               cell_last;
  logic [27:0]        grid_sum;
  logic [5:0]         grid_exponent;

  always #5 clk = ~clk;

  acq_grid dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .first_block    (first_block),
    .block_exponent (block_exponent),
    .abort          (abort),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_last        (in_last),
    .cell_valid     (cell_valid),
    .cell_value     (cell_value),
    .cell_delay     (cell_delay),
    .cell_bin       (cell_bin),
    .cell_last      (cell_last),
    .grid_sum       (grid_sum),
    .grid_exponent  (grid_exponent)
  );

  logic [25:0] stimulus [MAX_BLOCKS * 4097];
  logic [27:0] expected [MAX_BLOCKS * 4096];
  logic [33:0] sums     [MAX_BLOCKS];
  logic [31:0] blocks   [1];

  int  errors   = 0;
  int  checked  = 0;
  int  block    = 0;
  int  position = 0;
  bit  quiet    = 1'b0;
  bit  finished = 1'b0;
  bit  aborting = 1'b0;
  int  skipped  = 0;

  // ---------------------------------------------------------------- checker
  always @(posedge clk) begin
    if (cell_valid && aborting) begin
      skipped <= skipped + 1;
    end else if (cell_valid) begin
      if (quiet) begin
        errors <= errors + 1;
        $error("cell after abort");
      end
      if ({cell_value, cell_delay, cell_bin} !== expected[block * 4096 + position]) begin
        errors <= errors + 1;
        if (errors < 10)
          $error("block %0d cell %0d: got %0d d %0d bin %0d, expected %h",
                 block, position, cell_value, cell_delay, cell_bin,
                 expected[block * 4096 + position]);
      end
      if (cell_last !== (position == 4095)) begin
        errors <= errors + 1;
        $error("cell_last wrong at cell %0d", position);
      end
      if (cell_last && {grid_exponent, grid_sum} !== sums[block]) begin
        errors <= errors + 1;
        $error("block %0d: grid sum %0d exponent %0d, expected %h",
               block, grid_sum, grid_exponent, sums[block]);
      end
      position <= position + 1;
      checked  <= checked + 1;
      finished <= cell_last;
    end
  end

  // ---------------------------------------------------------------- stimulus
  initial begin
    logic [7:0] header;
    int         gap;
    logic [27:0] held;

    $readmemh("build/back/grid/grid_in.hex", stimulus);
    $readmemh("build/back/grid/grid_out.hex", expected);
    $readmemh("build/back/grid/grid_sum.hex", sums);
    $readmemh("build/back/grid/grid_blocks.hex", blocks);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int b = 0; b < int'(blocks[0]); b++) begin
      header   = stimulus[b * 4097][7:0];
      block    = b;
      position = 0;
      finished = 1'b0;
      aborting = header[7];
      start          <= 1'b1;
      first_block    <= header[7:6] == 2'd1;
      block_exponent <= header[5:0];
      @(posedge clk);
      start <= 1'b0;
      gap = 1 + (b * 7) % 20;
      repeat (gap) @(posedge clk);

      for (int n = 0; n < 4096; n++) begin
        if (header[7] && n == 1500) break;
        in_valid <= 1'b1;
        {in_i, in_q} <= stimulus[b * 4097 + 1 + n];
        in_last <= n == 4095;
        @(posedge clk);
      end
      in_valid <= 1'b0;
      in_last  <= 1'b0;

      if (header[7]) begin
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        @(posedge clk);
        aborting = 1'b0;
        quiet    = 1'b1;
        repeat (20) @(posedge clk);
        quiet    = 1'b0;
      end else begin
        wait (finished);
        held = grid_sum;
        repeat (10) @(posedge clk);
        if (grid_sum !== held) begin
          errors++;
          $error("grid sum not held");
        end
      end
    end

    $display("checked %0d cells of %0d blocks, %0d cells of the aborted block, %0d errors",
             checked, blocks[0], skipped, errors);
    if (errors == 0 && checked == (int'(blocks[0]) - 1) * 4096 && skipped > 1400 && skipped < 1500)
      $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
