// ============================================================================
// window_tb.sv
// Window unit testbench against reference vectors
// ============================================================================

`timescale 1ns/1ps

module window_tb;

  localparam int CASES       = 19;
  localparam int ROW_LINES   = 33;
  localparam int CODE_LINES  = 512;
  localparam int EXPECTED_SIZE = 16 * ROW_LINES + 3 * CODE_LINES;
  localparam int WATCHDOG    = 2000;

  // ---------------------------------------------------------------- vectors
  logic [31:0] cases  [CASES];
  logic [47:0] buffer [CASES * 1024];
  logic [79:0] expected [EXPECTED_SIZE];

  // ---------------------------------------------------------------- unit
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         code_mode = 1'b0;
  logic         abort = 1'b0;
  logic         done;
  logic [10:0]  window_start = '0;
  logic [4:0]   period = '0;
  logic [5:0]   fft_exponent = '0;
  logic         wb_read_re;
  logic [7:0]   wb_read_addr;
  logic [191:0] wb_read_data;
  logic         cs_we;
  logic [8:0]   cs_addr;
  logic [63:0]  cs_wdata;
  logic         cm_we;
  logic [1:0]   cm_bank;
  logic [7:0]   cm_addr;
  logic [63:0]  cm_wdata;
  logic         rexp_we;
  logic [4:0]   rexp_period;
  logic [5:0]   rexp_value;

  acq_window dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .code_mode    (code_mode),
    .abort        (abort),
    .done         (done),
    .window_start (window_start),
    .period       (period),
    .fft_exponent (fft_exponent),
    .wb_read_re   (wb_read_re),
    .wb_read_addr (wb_read_addr),
    .wb_read_data (wb_read_data),
    .cs_we        (cs_we),
    .cs_addr      (cs_addr),
    .cs_wdata     (cs_wdata),
    .cm_we        (cm_we),
    .cm_bank      (cm_bank),
    .cm_addr      (cm_addr),
    .cm_wdata     (cm_wdata),
    .rexp_we      (rexp_we),
    .rexp_period  (rexp_period),
    .rexp_value   (rexp_value)
  );

  always #3.7 clk = ~clk;

  // ---------------------------------------------------------------- read port model
  // Data is valid only in the third cycle after the request; other cycles
  // carry noise so that a wrong sampling cycle fails.
  int          active_case = 0;
  logic        read_pipe [2];
  logic [7:0]  addr_pipe [2];
  int          reads = 0;

  function automatic logic [191:0] group_data(int base, logic [7:0] addr);
    for (int k = 0; k < 4; k++) begin
      group_data[48*k +: 48] = buffer[base + 4 * int'(addr) + k];
    end
  endfunction

  always @(posedge clk) begin
    read_pipe[0] <= wb_read_re;
    addr_pipe[0] <= wb_read_addr;
    read_pipe[1] <= read_pipe[0];
    addr_pipe[1] <= addr_pipe[0];
    if (read_pipe[1]) begin
      wb_read_data <= group_data(1024 * active_case, addr_pipe[1]);
    end else begin
      wb_read_data <= {6{$urandom}};
    end
    if (wb_read_re) begin
      reads++;
    end
  end

  // ---------------------------------------------------------------- write checks
  int   errors = 0;
  int   expected_base = 0;
  int   matrix_writes = 0;
  int   code_writes = 0;
  int   exponent_writes = 0;
  int   done_count = 0;
  bit   seen [CODE_LINES];

  task automatic check(string what, int index, logic [3:0] kind, logic [11:0] address,
                       logic [63:0] data);
    logic [79:0] want;
    want = expected[expected_base + index];
    if (want !== {kind, address, data}) begin
      errors++;
      if (errors < 20) begin
        $display("case %0d %s %0d: got %h %h %h, want %h", active_case, what, index,
                 kind, address, data, want);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (cm_we) begin
        matrix_writes++;
        check("matrix", int'(cm_addr[4:0]), 4'd1, {2'b0, cm_bank, cm_addr}, cm_wdata);
        if (seen[cm_addr[4:0]]) begin
          errors++;
          $display("case %0d matrix word %0d written twice", active_case, cm_addr[4:0]);
        end
        seen[cm_addr[4:0]] = 1'b1;
      end
      if (cs_we) begin
        code_writes++;
        check("code", int'(cs_addr), 4'd2, {3'b0, cs_addr}, cs_wdata);
        if (seen[cs_addr]) begin
          errors++;
          $display("case %0d code word %0d written twice", active_case, cs_addr);
        end
        seen[cs_addr] = 1'b1;
      end
      if (rexp_we) begin
        exponent_writes++;
        if (!cm_we || cm_addr[4:0] != 5'd31 || matrix_writes != 32) begin
          errors++;
          $display("case %0d row exponent not with the last matrix write", active_case);
        end
        check("exponent", 32, 4'd3, {7'b0, rexp_period}, {58'b0, rexp_value});
      end
      if (done) begin
        done_count++;
      end
    end
  end

  // ---------------------------------------------------------------- sequence
  task automatic run_case(int n, int abort_after, output int cycles);
    logic [31:0] line;
    line = cases[n];
    active_case     = n;
    matrix_writes   = 0;
    code_writes     = 0;
    exponent_writes = 0;
    done_count      = 0;
    reads           = 0;
    foreach (seen[i]) seen[i] = 1'b0;

    @(negedge clk);
    window_start = line[26:16];
    fft_exponent = line[5:0];
    code_mode    = line[28];
    period       = line[12:8];
    start        = 1'b1;
    @(negedge clk);
    start     = 1'b0;
    code_mode = 1'($urandom);
    period    = 5'($urandom);
    cycles    = 1;
    while (done_count == 0 && cycles < WATCHDOG) begin
      if (cycles == abort_after) begin
        abort = 1'b1;
      end
      @(negedge clk);
      abort = 1'b0;
      cycles++;
    end
    if (abort_after > 0) begin
      repeat (100) @(negedge clk);
      if (done_count != 0 || wb_read_re || cm_we || cs_we) begin
        errors++;
        $display("case %0d still active after abort", n);
      end
      return;
    end
    if (cycles >= WATCHDOG) begin
      errors++;
      $display("case %0d: watchdog", n);
    end
    @(negedge clk);
    if (done_count != 1) begin
      errors++;
      $display("case %0d: %0d done pulses", n, done_count);
    end
    if (line[28]) begin
      if (code_writes != 512 || matrix_writes != 0 || exponent_writes != 0 || reads != 1024) begin
        errors++;
        $display("case %0d: %0d code, %0d matrix writes, %0d reads", n, code_writes,
                 matrix_writes, reads);
      end
      expected_base += CODE_LINES;
    end else begin
      if (matrix_writes != 32 || code_writes != 0 || exponent_writes != 1 || reads != 66) begin
        errors++;
        $display("case %0d: %0d matrix, %0d code writes, %0d reads", n, matrix_writes,
                 code_writes, reads);
      end
      expected_base += ROW_LINES;
    end
  endtask

  initial begin
    int cycles;
    $readmemh("build/window/window_cases.hex", cases);
    $readmemh("build/window/window_wb.hex", buffer);
    $readmemh("build/window/window_expect.hex", expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      if (n == 1) begin
        run_case(1, 20, cycles);
        repeat (3) @(negedge clk);
      end
      run_case(n, 0, cycles);
      $display("case %0d %s start %0d: %0d cycles from start to done",
               n, cases[n][28] ? "code" : "row ", cases[n][26:16], cycles);
      repeat (2 + n % 3) @(negedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
