// ============================================================================
// tb_peak.sv
// Unit testbench of the peak list against reference vectors
// ============================================================================

`timescale 1ns/1ps

module tb_peak;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_LISTS  = 32;
  localparam int LATENCY    = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         cell_valid = 1'b0;
  logic [15:0]  cell_value = '0;
  logic [6:0]   cell_delay = '0;
  logic [4:0]   cell_bin = '0;
  logic         cell_last = 1'b0;
  logic         done;
  logic [127:0] peak_value;
  logic [55:0]  peak_delay;
  logic [39:0]  peak_bin;

  always #5 clk = ~clk;

  acq_peak dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .clear      (clear),
    .cell_valid (cell_valid),
    .cell_value (cell_value),
    .cell_delay (cell_delay),
    .cell_bin   (cell_bin),
    .cell_last  (cell_last),
    .done       (done),
    .peak_value (peak_value),
    .peak_delay (peak_delay),
    .peak_bin   (peak_bin)
  );

  logic [31:0] stimulus [MAX_CYCLES];
  logic [27:0] expected [MAX_LISTS * 8];
  logic [31:0] counts   [2];

  int errors    = 0;
  int lists     = 0;
  int cycle     = 0;
  int last_seen = -100;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- checker
  always @(posedge clk) begin
    if (cell_valid && cell_last) last_seen <= cycle;
    if (done) begin
      if (cycle - last_seen != LATENCY) begin
        errors <= errors + 1;
        $error("done %0d cycles after cell_last", cycle - last_seen);
      end
      for (int e = 0; e < 8; e++) begin
        if ({peak_value[16*e +: 16], peak_delay[7*e +: 7], peak_bin[5*e +: 5]}
            !== expected[8 * lists + e]) begin
          errors <= errors + 1;
          $error("list %0d entry %0d: got %0d d %0d bin %0d, expected %h", lists, e,
                 peak_value[16*e +: 16], peak_delay[7*e +: 7], peak_bin[5*e +: 5],
                 expected[8 * lists + e]);
        end
      end
      lists <= lists + 1;
    end
  end

  // ---------------------------------------------------------------- stimulus
  initial begin
    $readmemh("build/back/peak/peak_in.hex", stimulus);
    $readmemh("build/back/peak/peak_out.hex", expected);
    $readmemh("build/back/peak/peak_counts.hex", counts);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int n = 0; n < int'(counts[0]); n++) begin
      clear      <= stimulus[n][30];
      cell_valid <= stimulus[n][29];
      cell_last  <= stimulus[n][28];
      {cell_value, cell_delay, cell_bin} <= stimulus[n][27:0];
      @(posedge clk);
    end
    clear      <= 1'b0;
    cell_valid <= 1'b0;
    cell_last  <= 1'b0;
    repeat (10) @(posedge clk);

    $display("checked %0d lists, %0d errors", lists, errors);
    if (errors == 0 && lists == int'(counts[1])) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
