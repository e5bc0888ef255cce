// ============================================================================
// acq_link_checker.sv
// Port rules of the engine links and resets
// ============================================================================

`timescale 1ns / 1ps

module acq_link_checker (
  input  logic        armed,
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        seq_cfg_ready,
  input  logic        seq_res_valid,
  input  logic [31:0] seq_res_data,
  input  logic        seq_res_ready,
  input  logic        s_axis_tready
);

  int          acq_since_release  = 0;
  logic        acq_reset_seen     = 1'b1;
  logic        held_valid         = 1'b0;
  logic [31:0] held_data          = '0;

  int          smp_since_acq_fall = 0;
  int          smp_since_release  = 0;
  logic        smp_release_armed  = 1'b0;
  logic        smp_ready_seen     = 1'b0;
  int          acq_high_at_release = 0;
  realtime     smp_edge_time      = 0.0;

  task automatic fail(input string message);
    $display("BENCH FAIL link rule: %s at %0.3f ns", message, $realtime);
    $finish(0);
    forever #1000.0;
  endtask

  // ---------------------------------------------------------------- clk_acq side
  always @(negedge rst_acq_n) acq_reset_seen = 1'b1;

  always @(posedge clk_acq) begin
    if (!rst_acq_n) begin
      acq_since_release = 0;
      held_valid        = 1'b0;
      if (armed && seq_cfg_ready)
        fail("seq_cfg_ready must be low while rst_acq_n is low");
      if (armed && seq_res_valid)
        fail("seq_res_valid must be low while rst_acq_n is low");
    end else begin
      if (acq_since_release < 1000000) acq_since_release++;
      if (armed && acq_since_release >= 4 && !seq_cfg_ready)
        fail($sformatf("seq_cfg_ready low %0d cycles after rst_acq_n rose, expected high outside reset",
                       acq_since_release));
      if (armed && held_valid && !acq_reset_seen) begin
        if (!seq_res_valid)
          fail("seq_res_valid fell before its word was taken");
        else if (seq_res_data != held_data)
          fail($sformatf("seq_res_data changed from %h to %h while held by seq_res_ready low",
                         held_data, seq_res_data));
      end
      held_valid = seq_res_valid && !seq_res_ready;
      held_data  = seq_res_data;
    end
    acq_reset_seen = !rst_acq_n;
  end

  // ---------------------------------------------------------------- clk_smp side
  always @(negedge rst_acq_n) smp_since_acq_fall = 0;

  always @(negedge rst_smp_n) begin
    #0.001;
    if (armed && s_axis_tready)
      fail("s_axis_tready must fall asynchronously with rst_smp_n");
  end

  always @(posedge rst_smp_n) begin
    smp_since_release   = 0;
    smp_release_armed   = 1'b1;
    smp_ready_seen      = 1'b0;
    acq_high_at_release = acq_since_release;
  end

  always @(posedge clk_smp) begin
    smp_edge_time = $realtime;

    if (!rst_smp_n) begin
      smp_release_armed = 1'b0;
      if (armed && s_axis_tready)
        fail("s_axis_tready must be low while rst_smp_n is low");
    end

    if (!rst_acq_n) begin
      smp_since_acq_fall++;
      if (armed && smp_since_acq_fall >= 4 && s_axis_tready)
        fail("s_axis_tready still high three clk_smp cycles after rst_acq_n fell");
    end

    // Ready must rise within six cycles of the release, unless clk_acq
    // was in reset or left it too recently for the handshake of the FIFO.
    if (rst_smp_n && smp_release_armed) begin
      smp_since_release++;
      if (s_axis_tready) smp_ready_seen = 1'b1;
      if (!rst_acq_n || acq_high_at_release < 8) smp_release_armed = 1'b0;
      else if (smp_since_release >= 7) begin
        if (armed && !smp_ready_seen)
          fail("s_axis_tready did not rise within six clk_smp cycles of rst_smp_n rising");
        smp_release_armed = 1'b0;
      end
    end
  end

  always @(s_axis_tready) begin
    if (armed && rst_smp_n && $realtime != smp_edge_time)
      fail($sformatf("s_axis_tready changed to %0d between clk_smp edges", s_axis_tready));
  end

endmodule
