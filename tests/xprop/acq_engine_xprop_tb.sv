// ============================================================================
// acq_engine_xprop_tb.sv
// Four-state reset check of the engine outputs
// ============================================================================

`timescale 1ns/1ps

module acq_engine_xprop_tb;

  localparam real ACQ_PERIOD   = 7.405;
  localparam real SMP_PERIOD   = 15.273;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 500;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_acq   = 1'b0;
  logic clk_smp   = 1'b0;
  logic rst_acq_n;
  logic rst_smp_n;

  always #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;

  // ---------------------------------------------------------------- inputs held idle
  // The result sink is held not ready, so that an output register without a
  // reset keeps its X instead of loading a known value.
  logic [31:0] s_axis_tdata  = 32'd0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] seq_cfg_data  = 32'd0;
  logic        seq_cfg_valid = 1'b0;
  logic        seq_res_ready = 1'b0;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = 8'd0;

  wire         s_axis_tready;
  wire         seq_cfg_ready;
  wire  [31:0] seq_res_data;
  wire         seq_res_valid;
  wire  [7:0]  scan_out;

  acq_engine dut (
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .seq_cfg_data  (seq_cfg_data),
    .seq_cfg_valid (seq_cfg_valid),
    .seq_cfg_ready (seq_cfg_ready),
    .seq_res_data  (seq_res_data),
    .seq_res_valid (seq_res_valid),
    .seq_res_ready (seq_res_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- checks
  int   failures = 0;
  logic checking = 1'b0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // Outputs are sampled mid-cycle, away from the edges that change them.
  always @(negedge clk_acq) begin
    if (checking) begin
      if ($isunknown(seq_cfg_ready)) fail($sformatf("seq_cfg_ready is %b", seq_cfg_ready));
      if ($isunknown(seq_res_valid)) begin
        fail($sformatf("seq_res_valid is %b", seq_res_valid));
      end else if (seq_res_valid) begin
        fail("seq_res_valid high without traffic");
        if ($isunknown(seq_res_data)) fail($sformatf("seq_res_data is %h while valid", seq_res_data));
      end
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge clk_smp) begin
    if (checking && $isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
  end

  // ---------------------------------------------------------------- sequence
  // The resets fall from X after 1 ns, as at power-up, so that every
  // asynchronous reset sees its edge before the first clock edge. Checks
  // start in the second half of the reset, once the synchronous fall of
  // s_axis_tready has had its three clk_smp cycles.
  initial begin
    #1;
    rst_acq_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clk_smp);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk_smp);
    #1;
    rst_acq_n = 1'b1;
    rst_smp_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_acq);
    #1;
    if (seq_cfg_ready !== 1'b1) fail($sformatf("seq_cfg_ready is %b, not high, after reset", seq_cfg_ready));
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b, not high, after reset", s_axis_tready));

    if (failures == 0) begin
      $display("BENCH PASS: outputs known from reset cycle %0d to %0d clk_acq cycles after release",
               RESET_CYCLES / 2 + 1, RUN_CYCLES);
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
