// ============================================================================
// acq_fft_tb.sv
// Unit testbench of acq_fft against reference vectors
// ============================================================================

module acq_fft_tb #(
  parameter int BUTTERFLIES = 2
);

  localparam int WATCHDOG = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         code_mode = 1'b0;
  logic         abort = 1'b0;
  logic         done;
  logic [5:0]   exponent;
  logic         fill_we = 1'b0;
  logic [7:0]   fill_addr = '0;
  logic         fill_half = 1'b0;
  logic [95:0]  fill_data = '0;
  logic         chip_re = 1'b0;
  logic [4:0]   chip_addr = '0;
  logic [31:0]  chip_rdata;
  logic         tw_we = 1'b0;
  logic [7:0]   tw_addr = '0;
  logic [31:0]  tw_wdata = '0;
  logic         chip_we = 1'b0;
  logic [4:0]   chip_waddr = '0;
  logic [31:0]  chip_wdata = '0;
  logic         wb_read_re = 1'b0;
  logic [7:0]   wb_read_addr = '0;
  logic [191:0] wb_read_data;
  logic         cs_we = 1'b0;
  logic [8:0]   cs_addr = '0;
  logic [63:0]  cs_wdata = '0;

  logic [95:0]  fill_image  [512];
  logic [31:0]  tw_image    [256];
  logic [63:0]  cs_image    [512];
  logic [191:0] out_image   [256];
  logic [31:0]  chip_image  [32];

  string        vectors;
  int           expected_exponent;
  int           abort_at;
  int           errors = 0;
  int           cycles;
  int           done_count = 0;

  always #3.7025 clk = ~clk;

  acq_fft #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .code_mode    (code_mode),
    .abort        (abort),
    .done         (done),
    .exponent     (exponent),
    .fill_we      (fill_we),
    .fill_addr    (fill_addr),
    .fill_half    (fill_half),
    .fill_data    (fill_data),
    .chip_re      (chip_re),
    .chip_addr    (chip_addr),
    .chip_rdata   (chip_rdata),
    .tw_we        (tw_we),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata),
    .chip_we      (chip_we),
    .chip_waddr   (chip_waddr),
    .chip_wdata   (chip_wdata),
    .wb_read_re   (wb_read_re),
    .wb_read_addr (wb_read_addr),
    .wb_read_data (wb_read_data),
    .cs_we        (cs_we),
    .cs_addr      (cs_addr),
    .cs_wdata     (cs_wdata)
  );

  always @(posedge clk) begin
    if (done) begin
      done_count <= done_count + 1;
    end
  end

  // ---------------------------------------------------------------- loads
  task automatic load_tables();
    for (int m = 0; m < 256; m++) begin
      @(negedge clk);
      tw_we    = 1'b1;
      tw_addr  = 8'(m);
      tw_wdata = tw_image[m];
    end
    @(negedge clk);
    tw_we = 1'b0;
    for (int w = 0; w < 512; w++) begin
      @(negedge clk);
      cs_we    = 1'b1;
      cs_addr  = 9'(w);
      cs_wdata = cs_image[w];
    end
    @(negedge clk);
    cs_we = 1'b0;
  endtask

  task automatic fill();
    for (int g = 0; g < 512; g++) begin
      @(negedge clk);
      fill_we   = 1'b1;
      fill_half = g[8];
      fill_addr = g[7:0];
      fill_data = fill_image[g];
    end
    @(negedge clk);
    fill_we = 1'b0;
  endtask

  // ---------------------------------------------------------------- chip port
  // Reads are issued back to back and checked in the third cycle after each request.
  task automatic check_chip_port();
    for (int j = 0; j < 32; j++) begin
      chip_image[j] = $urandom;
      @(negedge clk);
      chip_we    = 1'b1;
      chip_waddr = 5'(j);
      chip_wdata = chip_image[j];
    end
    @(negedge clk);
    chip_we = 1'b0;
    for (int j = 0; j < 35; j++) begin
      if (j >= 3 && chip_rdata !== chip_image[j-3]) begin
        $display("BENCH FAIL chip word %0d: %h, expected %h", j - 3, chip_rdata, chip_image[j-3]);
        errors++;
      end
      chip_re   = j < 32;
      chip_addr = 5'(j);
      @(negedge clk);
    end
    chip_re = 1'b0;
  endtask

  // ---------------------------------------------------------------- run
  task automatic run(output int elapsed);
    @(negedge clk);
    start     = 1'b1;
    code_mode = 1'(expected_code_mode());
    @(negedge clk);
    start  = 1'b0;
    elapsed = 1;
    while (!done && elapsed < WATCHDOG) begin
      @(negedge clk);
      elapsed++;
    end
    if (!done) begin
      $display("BENCH FAIL no done within %0d cycles", WATCHDOG);
      errors++;
    end
    @(negedge clk);
    if (done) begin
      $display("BENCH FAIL done longer than one cycle");
      errors++;
    end
  endtask

  function automatic int expected_code_mode();
    int value = 0;
    void'($value$plusargs("code_mode=%d", value));
    return value;
  endfunction

  task automatic check_result();
    if (int'(exponent) != expected_exponent) begin
      $display("BENCH FAIL exponent %0d, expected %0d", exponent, expected_exponent);
      errors++;
    end
    for (int g = 0; g < 259; g++) begin
      if (g >= 3 && wb_read_data !== out_image[g-3]) begin
        if (errors < 10) begin
          $display("BENCH FAIL group %0d: %h, expected %h", g - 3, wb_read_data, out_image[g-3]);
        end
        errors++;
      end
      wb_read_re   = g < 256;
      wb_read_addr = g[7:0];
      @(negedge clk);
    end
    wb_read_re = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int passes;
    int abort_cycles;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors");
      $finish;
    end
    void'($value$plusargs("exponent=%d", expected_exponent));
    abort_at = 0;
    void'($value$plusargs("abort_at=%d", abort_at));
    $readmemh({vectors, "_fill.hex"}, fill_image);
    $readmemh({vectors, "_tw.hex"}, tw_image);
    $readmemh({vectors, "_cs.hex"}, cs_image);
    $readmemh({vectors, "_out.hex"}, out_image);
    passes = (expected_code_mode() != 0) ? 11 : 21;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    check_chip_port();
    load_tables();
    fill();

    if (abort_at > 0) begin
      @(negedge clk);
      start     = 1'b1;
      code_mode = 1'(expected_code_mode());
      @(negedge clk);
      start = 1'b0;
      repeat (abort_at) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      fill();
      abort_cycles = 0;
      while (abort_cycles < 12000) begin
        @(negedge clk);
        abort_cycles++;
      end
      if (done_count != 0) begin
        $display("BENCH FAIL done after abort");
        errors++;
      end
    end

    run(cycles);
    check_result();

    $display("FIGURE fft_cycles %0d", cycles);
    $display("FIGURE pass_cycles %0d", (cycles - 1) / passes);
    $display("butterflies %0d passes %0d exponent %0d done_count %0d", BUTTERFLIES, passes, exponent, done_count);
    if (errors == 0 && done_count == 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
